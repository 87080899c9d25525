// Bank controller of one megabyte of eDRAM last-level cache.
module llc_bank #(
  parameter GROUPS = 8
) (
  // RING STOP
  input                                  rs_req_valid,
  output                                 rs_req_ready,
  input  [2:0]                           rs_req_op,
  input  [45:0]                          rs_req_addr,
  input  [11:0]                          rs_req_id,
  input                                  rs_wr_valid,
  output                                 rs_wr_ready,
  input  [255:0]                         rs_wr_data,
  input  [31:0]                          rs_wr_be,
  output                                 rs_rd_valid,
  input                                  rs_rd_ready,
  output [255:0]                         rs_rd_data,
  output [11:0]                          rs_rd_id,
  output                                 rs_rd_last,
  output                                 rs_cpl_valid,
  input                                  rs_cpl_ready,
  output [11:0]                          rs_cpl_id,
  output [2:0]                           rs_cpl_status,
  output [2:0]                           rs_cpl_state,
  output [39:0]                          rs_cpl_addr,

  // GROUP PORTS
  output [GROUPS-1:0]                    grp_cmd_valid,
  output [GROUPS*2-1:0]                  grp_cmd_op,
  output [GROUPS*(14-$clog2(GROUPS))-1:0] grp_cmd_line,
  output [GROUPS-1:0]                    grp_wr_valid,
  output [GROUPS*144-1:0]                grp_wr_beat,
  input  [GROUPS-1:0]                    grp_rd_valid,
  input  [GROUPS*144-1:0]                grp_rd_beat,

  // REGISTER RING
  input                                  rr_in_valid,
  input  [7:0]                           rr_in_data,
  output                                 rr_out_valid,
  output [7:0]                           rr_out_data,

  // TEST
  input                                  scan_en,
  input                                  scan_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  [31:0]                          scan_in,               // chains are stitched in layout
  /* verilator lint_on UNUSEDSIGNAL */
  output [31:0]                          scan_out,

  // CLOCKS AND RESETS
  input                                  core_clk,
  input                                  core_rst_n,
  input                                  ring_clk,
  input                                  ring_rst_n
);

  localparam GROUP_BITS = $clog2(GROUPS);
  localparam LINE_W = 14 - GROUP_BITS;
  localparam HALF = GROUPS / 2;
  localparam SLOTS = 8;

  localparam [1:0] ROUTE_READ = 2'd0;
  localparam [1:0] ROUTE_WRITE = 2'd2;
  localparam [1:0] ROUTE_NONE = 2'd3;
  localparam [2:0] STATUS_ERROR = 3'd4;

  // RESETS
  wire core_reset_n;
  wire ring_reset_n;

  llc_reset_sync u_core_reset (
    .clk       (core_clk),
    .rst_in_n  (core_rst_n),
    .scan_mode (scan_mode),
    .rst_out_n (core_reset_n)
  );

  llc_reset_sync u_ring_reset (
    .clk       (ring_clk),
    .rst_in_n  (ring_rst_n),
    .scan_mode (scan_mode),
    .rst_out_n (ring_reset_n)
  );

  assign scan_out = 32'd0;

  // RESET COPIES
  // The synchronized core reset drives only the port qualifiers below and
  // one register per unit, and each unit takes its reset from its own copy.
  // The units therefore enter and leave reset one cycle after the ports,
  // while the qualifiers keep the ports low for the whole interval.
  localparam UNITS = GROUPS + 15;

  reg  [UNITS-1:0] unit_reset_q;
  wire [UNITS-1:0] unit_reset_n;

  always @(posedge core_clk) begin
    unit_reset_q <= {UNITS{core_reset_n}};
  end

  // Test mode holds the units out of reset, as the synchronizer does
  assign unit_reset_n = unit_reset_q | {UNITS{scan_mode}};

  // PORT QUALIFIERS
  // The synchronized reset masks the handshake and valid outputs, so they
  // fall at the edge that synchronizes the reset, two edges before the
  // units clear their port registers.
  wire              req_ready_q;
  wire              wr_ready_q;
  wire              rd_valid_q;
  wire              cpl_valid_q;
  wire [GROUPS-1:0] cmd_valid_q;
  wire [GROUPS-1:0] wr_valid_q;
  wire              ring_out_valid;

  assign rs_req_ready = req_ready_q & core_reset_n;
  assign rs_wr_ready = wr_ready_q & core_reset_n;
  assign rs_rd_valid = rd_valid_q & core_reset_n;
  assign rs_cpl_valid = cpl_valid_q & core_reset_n;
  assign grp_cmd_valid = cmd_valid_q & {GROUPS{core_reset_n}};
  assign grp_wr_valid = wr_valid_q & {GROUPS{core_reset_n}};
  assign rr_out_valid = ring_out_valid & ring_reset_n;

  // REGISTER RING
  wire       cfg_valid;
  wire       cfg_refresh_en;
  wire       cfg_rowbuf_en;
  wire [7:0] cfg_interval;
  wire [7:0] cfg_threshold;
  wire       inject_single;
  wire       inject_double;
  wire [3:0] error_corr;
  wire [3:0] error_unc;
  wire [4:0] tag_corr;
  wire [4:0] tag_unc;

  llc_register_ring u_register_ring (
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_reset_n),
    .core_clk       (core_clk),
    .core_rst_n     (unit_reset_n[0]),
    .scan_en        (scan_en),
    .rr_in_valid    (rr_in_valid),
    .rr_in_data     (rr_in_data),
    .rr_out_valid   (ring_out_valid),
    .rr_out_data    (rr_out_data),
    .cfg_valid      (cfg_valid),
    .cfg_refresh_en (cfg_refresh_en),
    .cfg_rowbuf_en  (cfg_rowbuf_en),
    .cfg_interval   (cfg_interval),
    .cfg_threshold  (cfg_threshold),
    .inject_single  (inject_single),
    .inject_double  (inject_double),
    .err_data_corr  (error_corr),
    .err_data_unc   (error_unc),
    .err_tag_corr   (tag_corr),
    .err_tag_unc    (tag_unc)
  );

  // REQUEST INPUT
  wire        sweep_busy;
  wire        port_enable;
  wire        req_valid;
  wire        req_ready;
  wire [2:0]  req_op;
  wire [39:0] req_line;
  wire [11:0] req_id;

  assign port_enable = cfg_valid & ~sweep_busy;

  llc_request_input u_request_input (
    .clk          (core_clk),
    .rst_n        (unit_reset_n[1]),
    .scan_en      (scan_en),
    .enable       (port_enable),
    .rs_req_valid (rs_req_valid),
    .rs_req_ready (req_ready_q),
    .rs_req_op    (rs_req_op),
    .rs_req_addr  (rs_req_addr),
    .rs_req_id    (rs_req_id),
    .req_valid    (req_valid),
    .req_taken    (req_ready),
    .req_op       (req_op),
    .req_line     (req_line),
    .req_id       (req_id)
  );

  // TAG PIPELINE
  wire              out_valid;
  wire              out_ready;
  wire [2:0]        out_op;
  wire [11:0]       out_id;
  wire [39:0]       out_line;
  wire [9:0]        out_set;
  wire [3:0]        out_way;
  wire              out_hit;
  wire              out_evict;
  wire [39:0]       out_victim_line;
  wire [2:0]        out_victim_state;
  wire [2:0]        out_state_old;
  wire              out_tag_error;
  wire [2:0]        out_status;
  wire [2:0]        out_cpl_state;
  wire [GROUPS-1:0] pipe_group_mask;

  llc_tag_pipe #(
    .GROUPS (GROUPS)
  ) u_tag_pipe (
    .clk              (core_clk),
    .rst_n            (unit_reset_n[2]),
    .scan_en          (scan_en),
    .in_valid         (req_valid),
    .in_ready         (req_ready),
    .in_op            (req_op),
    .in_line          (req_line),
    .in_id            (req_id),
    .out_valid        (out_valid),
    .out_ready        (out_ready),
    .out_op           (out_op),
    .out_id           (out_id),
    .out_line         (out_line),
    .out_set          (out_set),
    .out_way          (out_way),
    .out_hit          (out_hit),
    .out_evict        (out_evict),
    .out_victim_line  (out_victim_line),
    .out_victim_state (out_victim_state),
    .out_state_old    (out_state_old),
    .out_state_new    (),
    .out_tag_error    (out_tag_error),
    .out_status       (out_status),
    .out_cpl_state    (out_cpl_state),
    .out_cpl_line     (),
    .stage_group_mask (pipe_group_mask),
    .sweep_busy       (sweep_busy),
    .tag_corr_count   (tag_corr),
    .tag_unc_count    (tag_unc),
    .inject_single    (inject_single),
    .inject_double    (inject_double)
  );

  // REFRESH MASK OF STAGES 0 TO 4
  wire [GROUP_BITS-1:0] input_group;
  wire [GROUPS-1:0]     stage4_group;
  wire [GROUPS-1:0]     stage_mask;

  assign input_group = req_line[GROUP_BITS-1:0] ^ req_line[10 +: GROUP_BITS];
  // The valid masks the decoded group rather than being shifted by it. The line has no reset, and a shift by an
  // unknown amount is unknown in every bit, even with a zero valid.
  assign stage_mask = ({GROUPS{req_valid}} & ({{(GROUPS-1){1'b0}}, 1'b1} << input_group)) | pipe_group_mask | stage4_group;

  // SHARED NETS
  wire [15:0]            picked;
  wire [1:0]             pick_route;
  wire                   pick_valid;
  wire [3:0]             pick_entry;
  wire [GROUPS-1:0]      pick_group;
  wire [LINE_W-1:0]      pick_line;
  wire [11:0]            pick_id;
  wire [45:0]            pick_completion;
  wire                   pick_ring;
  wire                   pick_read_request;
  wire [1:0]             pick_lane;
  wire [GROUPS-1:0]      busy_next;
  wire [GROUPS-1:0]      busy_soon;
  wire                   return_take;
  wire [15:0]            buffer_go;
  wire                   buffer_soon;
  wire [11:0]            buffer_id;
  wire [45:0]            buffer_completion;
  wire [2:0]             buffer_return_slot;
  wire                   pick_beat_lane;
  wire                   lane_push;
  wire [3:0]             lane_push_entry;
  wire [57:0]            lane_push_data;
  wire [3:0]             write_pick;
  wire [2:0]             return_slot;
  wire [3:0]             return_free_base;
  wire                   cpl_room;
  wire                   cpl_room_next;
  wire [4:0]             next_slot;
  wire                   late_read;
  wire                   late_write;
  wire [GROUPS-1:0]      late_group;
  wire [LINE_W-1:0]      late_line;
  wire                   late_present;
  wire [4:0]             late_slot;
  wire                   alloc_event;
  wire                   alloc_new;
  wire [4:0]             alloc_slot;
  wire                   clear_event;
  wire                   replace_event;
  wire                   resolve_event;
  wire [GROUPS-1:0]      resolve_group;
  wire [4:0]             resolve_slot;
  wire                   resolve_ok;

  // ROW-BUFFER EVENTS
  // A READ request reuses the row-buffer slot that holds its line, else it
  // takes the group's next FIFO slot. A WRITE clears the slot of its line.
  // Both apply one cycle after the pick, to every copy of the row-buffer
  // state at once, so that the state stays consistent while the pick
  // itself never waits on it.
  assign alloc_event = late_read;
  assign alloc_new = ~late_present;
  assign alloc_slot = late_present ? late_slot : next_slot;
  assign clear_event = late_write & late_present;
  assign replace_event = (alloc_event & alloc_new) | clear_event;

  // REQUEST QUEUE
  wire [GROUPS-1:0]     lookup_group;
  wire [LINE_W-1:0]     lookup_line;
  wire                  lookup_present;
  wire [4:0]            lookup_slot;
  wire                  lookup_valid;
  wire [5:0]            data_lookup_slot;
  wire [6:0]            data_line_count;
  wire                  data_lookup_partial;
  wire                  data_done;
  wire [5:0]            data_done_slot;
  wire                  data_done_partial;
  wire [GROUPS-1:0]     preread_group;
  wire [4:0]            preread_slot;
  wire [15:0]           preread_entry;
  wire                  preread_fast;
  wire [3:0]            lane_free;
  wire [15:0]           lane_entry;
  wire [3:0]            lane_loaded;
  wire [3:0]            lane_staged;
  wire [3:0]            lane_poisoned;
  wire [3:0]            lane_stream_busy;
  wire [3:0]            lane_take;
  wire [3:0]            take_entry;
  wire [5:0]            take_slot;
  wire                  take_partial;
  wire [15:0]           cand_read;
  wire [15:0]           cand_ring;
  wire [15:0]           cand_buffer;
  wire [15:0]           cand_write;
  wire [31:0]           cand_write_lane;
  wire [15:0]           cand_write_cpl;
  wire [15:0]           cand_none;
  wire [16*GROUPS-1:0]  cand_group;
  wire [255:0]          older;
  wire                  drop_release;
  wire [5:0]            drop_slot;
  wire [39:0]           order_line;
  wire [39:0]           order_victim;
  wire                  order_has_victim;
  wire [SLOTS-1:0]      slot_match;
  wire [SLOTS-1:0]      slot_release;
  wire [3:0]            lane_match;
  wire [3:0]            lane_cpl_push;
  wire                  cpl_match;
  wire [3:0]            cpl_pushed;
  wire [3:0]            cpl_sent;

  llc_row_tags #(
    .GROUPS (GROUPS),
    .LINE_W (LINE_W)
  ) u_row_tags (
    .clk            (core_clk),
    .rst_n          (unit_reset_n[3]),
    .scan_en        (scan_en),
    .lookup_group   (lookup_group),
    .lookup_line    (lookup_line),
    .lookup_present (lookup_present),
    .lookup_slot    (lookup_slot),
    .lookup_valid   (lookup_valid),
    .alloc          (alloc_event),
    .alloc_group    (late_group),
    .alloc_new      (alloc_new),
    .alloc_slot     (alloc_slot),
    .command_line   (grp_cmd_line),
    .next_slot      (next_slot),
    .clear          (clear_event),
    .clear_group    (late_group),
    .clear_slot     (late_slot),
    .resolve        (resolve_event),
    .resolve_group  (resolve_group),
    .resolve_slot   (resolve_slot),
    .resolve_ok     (resolve_ok)
  );

  llc_request_queue #(
    .GROUPS (GROUPS),
    .LINE_W (LINE_W),
    .SLOTS  (SLOTS)
  ) u_request_queue (
    .clk                 (core_clk),
    .rst_n               (unit_reset_n[4]),
    .scan_en             (scan_en),
    .cfg_rowbuf_en       (cfg_rowbuf_en),
    .out_valid           (out_valid),
    .out_ready           (out_ready),
    .out_op              (out_op),
    .out_id              (out_id),
    .out_line            (out_line),
    .out_set             (out_set),
    .out_way             (out_way),
    .out_hit             (out_hit),
    .out_evict           (out_evict),
    .out_victim_line     (out_victim_line),
    .out_victim_state    (out_victim_state),
    .out_state_old       (out_state_old),
    .out_tag_error       (out_tag_error),
    .out_status          (out_status),
    .out_cpl_state       (out_cpl_state),
    .lookup_group        (lookup_group),
    .lookup_line         (lookup_line),
    .lookup_present      (lookup_present),
    .lookup_slot         (lookup_slot),
    .lookup_valid        (lookup_valid),
    .stage4_group        (stage4_group),
    .data_lookup_slot    (data_lookup_slot),
    .data_line_count     (data_line_count),
    .data_lookup_partial (data_lookup_partial),
    .data_done           (data_done),
    .data_done_slot      (data_done_slot),
    .data_done_partial   (data_done_partial),
    .alloc_event         (alloc_event),
    .alloc_group         (late_group),
    .alloc_slot          (alloc_slot),
    .alloc_line          (late_line),
    .alloc_new           (alloc_new),
    .clear_event         (clear_event),
    .clear_group         (late_group),
    .clear_slot          (late_slot),
    .resolve_event       (resolve_event),
    .resolve_group       (resolve_group),
    .resolve_slot        (resolve_slot),
    .resolve_ok          (resolve_ok),
    .busy_next           (busy_next),
    .busy_soon           (busy_soon),
    .preread_group       (preread_group),
    .preread_slot        (preread_slot),
    .preread_entry       (preread_entry),
    .preread_fast        (preread_fast),
    .lane_free           (lane_free),
    .lane_entry          (lane_entry),
    .lane_loaded         (lane_loaded),
    .lane_staged         (lane_staged),
    .lane_take           (lane_take),
    .take_entry          (take_entry),
    .take_slot           (take_slot),
    .take_partial        (take_partial),
    .cand_read           (cand_read),
    .cand_ring           (cand_ring),
    .cand_buffer         (cand_buffer),
    .cand_write          (cand_write),
    .cand_write_lane     (cand_write_lane),
    .cand_write_cpl      (cand_write_cpl),
    .cand_none           (cand_none),
    .cand_group          (cand_group),
    .older               (older),
    .buffer_go           (buffer_go),
    .buffer_id           (buffer_id),
    .buffer_completion   (buffer_completion),
    .picked              (picked),
    .pick_route          (pick_route),
    .pick_entry          (pick_entry),
    .pick_group          (pick_group),
    .pick_line           (pick_line),
    .pick_id             (pick_id),
    .pick_completion     (pick_completion),
    .pick_ring           (pick_ring),
    .pick_read_request   (pick_read_request),
    .pick_lane           (pick_lane),
    .late_read           (late_read),
    .late_write          (late_write),
    .late_group          (late_group),
    .late_line           (late_line),
    .late_present        (late_present),
    .late_slot           (late_slot),
    .drop_release        (drop_release),
    .drop_slot           (drop_slot),
    .return_slot         (return_slot),
    .buffer_return_slot  (buffer_return_slot),
    .order_line          (order_line),
    .order_victim        (order_victim),
    .order_has_victim    (order_has_victim),
    .slot_match          (slot_match),
    .slot_release        (slot_release),
    .lane_match          (lane_match),
    .lane_release        (lane_cpl_push),
    .lane_cpl_event      (lane_push),
    .lane_cpl_event_entry (lane_push_entry),
    .cpl_match           (cpl_match),
    .cpl_pushed          (cpl_pushed),
    .cpl_sent            (cpl_sent)
  );

  // REFRESH
  wire [GROUPS-1:0]   refresh_issue;
  wire [GROUPS-1:0]   refresh_want;
  wire [GROUPS-1:0]   refresh_forced;
  wire [GROUPS-1:0]   block_next;
  wire [GROUPS*9-1:0] refresh_row;

  llc_refresh #(
    .GROUPS (GROUPS)
  ) u_refresh (
    .clk            (core_clk),
    .rst_n          (unit_reset_n[5]),
    .enable         (port_enable),
    .cfg_refresh_en (cfg_refresh_en),
    .cfg_interval   (cfg_interval),
    .cfg_threshold  (cfg_threshold),
    .refresh_issue  (refresh_issue),
    .refresh_want   (refresh_want),
    .refresh_forced (refresh_forced),
    .block_next     (block_next),
    .refresh_row    (refresh_row)
  );

  // ISSUE SCHEDULER
  wire [GROUPS-1:0]        cmd_valid;
  wire [GROUPS*2-1:0]      cmd_op;
  wire [GROUPS*LINE_W-1:0] cmd_line;

  llc_issue_scheduler #(
    .GROUPS (GROUPS),
    .LINE_W (LINE_W)
  ) u_issue_scheduler (
    .clk              (core_clk),
    .rst_n            (unit_reset_n[6]),
    .cand_read        (cand_read),
    .cand_ring        (cand_ring),
    .cand_buffer      (cand_buffer),
    .cand_write       (cand_write),
    .cand_write_lane  (cand_write_lane),
    .cand_write_cpl   (cand_write_cpl),
    .cand_none        (cand_none),
    .cand_group       (cand_group),
    .older            (older),
    .preread_entry    (preread_entry),
    .preread_fast     (preread_fast),
    .return_free_base (return_free_base),
    .cpl_room_next    (cpl_room_next),
    .stream_busy_next (lane_stream_busy),
    .block_next       (block_next),
    .refresh_want     (refresh_want),
    .refresh_forced   (refresh_forced),
    .stage_mask       (stage_mask),
    .refresh_row      (refresh_row),
    .refresh_issue    (refresh_issue),
    .picked           (picked),
    .pick_route       (pick_route),
    .pick_valid       (pick_valid),
    .pick_group       (pick_group),
    .pick_line        (pick_line),
    .pick_ring        (pick_ring),
    .pick_lane        (pick_lane),
    .pick_beat_lane   (pick_beat_lane),
    .return_take      (return_take),
    .buffer_go        (buffer_go),
    .buffer_soon      (buffer_soon),
    .write_pick       (write_pick),
    .busy_next        (busy_next),
    .busy_soon        (busy_soon),
    .cmd_valid        (cmd_valid),
    .cmd_op           (cmd_op),
    .cmd_line         (cmd_line)
  );

  // WRITE BUFFER
  wire [3:0]   lane_want_low;
  wire [3:0]   lane_want_high;
  wire [23:0]  lane_slot;
  wire [3:0]   grant_low;
  wire [3:0]   grant_high;
  wire [255:0] read_low;
  wire [255:0] read_high;
  wire [3:0]   lane_release;
  wire [63:0]  take_mask;

  llc_write_buffer u_write_buffer (
    .clk            (core_clk),
    .rst_n          (unit_reset_n[7]),
    .scan_en        (scan_en),
    .enable         (port_enable),
    .rs_wr_valid    (rs_wr_valid),
    .rs_wr_ready    (wr_ready_q),
    .rs_wr_data     (rs_wr_data),
    .rs_wr_be       (rs_wr_be),
    .line_done      (data_done),
    .line_slot      (data_done_slot),
    .line_partial   (data_done_partial),
    .lookup_slot    (data_lookup_slot),
    .line_count     (data_line_count),
    .lookup_partial (data_lookup_partial),
    .lane_take      (lane_take),
    .enable_slot    (take_slot),
    .enable_mask    (take_mask),
    .lane_want_low  (lane_want_low),
    .lane_want_high (lane_want_high),
    .lane_slot      (lane_slot),
    .grant_low      (grant_low),
    .grant_high     (grant_high),
    .read_low       (read_low),
    .read_high      (read_high),
    .lane_release   (lane_release),
    .drop_release   (drop_release),
    .drop_slot      (drop_slot)
  );

  // READ PATH
  wire [GROUPS-1:0]     edge_valid;
  wire [GROUPS*128-1:0] edge_data;
  wire [GROUPS*2-1:0]   edge_single;
  wire [GROUPS*2-1:0]   edge_double;
  wire [3:0]            quarter_valid;
  wire [11:0]           quarter_slot;
  wire [511:0]          quarter_data;
  wire [7:0]            quarter_double;
  wire [3:0]            merge_valid_north;
  wire [3:0]            merge_valid_south;
  wire [GROUPS-1:0]     fill;
  wire [GROUPS-1:0]     fill_word;
  wire [GROUPS*5-1:0]   fill_slot;
  wire [GROUPS*256-1:0] fill_data;
  wire [GROUPS-1:0]     fill_dropped;
  wire [GROUPS-1:0]     buffer_valid;
  wire [GROUPS*256-1:0] buffer_data;
  wire                  buffer_word_valid;
  wire                  buffer_word;
  wire [2:0]            buffer_slot;
  wire [255:0]          buffer_word_data;

  llc_read_path #(
    .GROUPS (GROUPS)
  ) u_read_path (
    .clk               (core_clk),
    .scan_en           (scan_en),
    .rst_n             (unit_reset_n[8]),
    .edge_valid        (edge_valid),
    .edge_data         (edge_data),
    .edge_single       (edge_single),
    .edge_double       (edge_double),
    .pick              (pick_valid & (pick_route == ROUTE_READ)),
    .pick_group        (pick_group),
    .pick_ring         (pick_ring),
    .pick_slot         (return_slot),
    .pick_beat_lane    (pick_beat_lane),
    .pick_fill         (pick_read_request),
    .late_fill_slot    (alloc_slot),
    .replace           (replace_event),
    .replace_group     (late_group),
    .replace_slot      (alloc_slot),
    .quarter_valid     (quarter_valid),
    .quarter_slot      (quarter_slot),
    .quarter_data      (quarter_data),
    .quarter_double    (quarter_double),
    .merge_valid_north (merge_valid_north),
    .merge_valid_south (merge_valid_south),
    .fill              (fill),
    .fill_word         (fill_word),
    .fill_slot         (fill_slot),
    .fill_data         (fill_data),
    .fill_dropped      (fill_dropped),
    .resolve           (resolve_event),
    .resolve_group     (resolve_group),
    .resolve_slot      (resolve_slot),
    .resolve_ok        (resolve_ok),
    .buffer_valid      (buffer_valid),
    .buffer_data       (buffer_data),
    .buffer_pick       (|buffer_go),
    .buffer_pick_slot  (buffer_return_slot),
    .buffer_word_valid (buffer_word_valid),
    .buffer_word       (buffer_word),
    .buffer_slot       (buffer_slot),
    .buffer_word_data  (buffer_word_data),
    .error_corr        (error_corr),
    .error_unc         (error_unc)
  );

  // WRITE LANES
  // Two lanes serve each tier. Each lane streams a WRITE's four beats in
  // four cycles, so two lanes would cap writes at exactly the line rate
  // and lose rate at every group conflict. The first lane of each tier
  // also merges partial writes.
  wire [57:0]     pick_record;
  wire [3:0]      lane_cpl_entry [0:3];
  wire [57:0]     lane_cpl_data  [0:3];
  wire [HALF-1:0] lane_beat_valid [0:3];
  wire [HALF-1:0] lane_beat_group [0:3];
  wire [143:0]    lane_beat_data  [0:3];
  wire [3:0]      lane_valid;

  genvar lane;
  generate
    for (lane = 0; lane < 4; lane = lane + 1) begin : g_lane
      localparam SOUTH = lane / 2;

      llc_write_lane #(
        .WIDTH (HALF),
        .MERGE ((lane % 2) == 0)
      ) u_write_lane (
        .clk              (core_clk),
        .rst_n            (unit_reset_n[9+lane]),
        .scan_en          (scan_en),
        .take             (lane_take[lane]),
        .take_entry       (take_entry),
        .take_slot        (take_slot),
        .take_partial     (take_partial),
        .take_mask        (take_mask),
        .want_low         (lane_want_low[lane]),
        .want_high        (lane_want_high[lane]),
        .slot             (lane_slot[lane*6 +: 6]),
        .grant_low        (grant_low[lane]),
        .grant_high       (grant_high[lane]),
        .read_low         (read_low),
        .read_high        (read_high),
        .slot_release     (lane_release[lane]),
        .merge_valid      ((SOUTH != 0) ? merge_valid_south : merge_valid_north),
        .merge_data       (quarter_data),
        .merge_double     (quarter_double),
        .free             (lane_free[lane]),
        .entry            (lane_entry[lane*4 +: 4]),
        .loaded           (lane_loaded[lane]),
        .staged           (lane_staged[lane]),
        .poisoned         (lane_poisoned[lane]),
        .stream_busy_next (lane_stream_busy[lane]),
        .pick             (write_pick[lane]),
        .pick_group       (pick_group[SOUTH*HALF +: HALF]),
        .pick_cpl         (~pick_ring),
        .pick_entry       (pick_entry),
        .pick_completion  (pick_record),
        .cpl_push         (lane_cpl_push[lane]),
        .cpl_entry        (lane_cpl_entry[lane]),
        .cpl_data         (lane_cpl_data[lane]),
        .order_line       (order_line),
        .order_victim     (order_victim),
        .order_has_victim (order_has_victim),
        .order_match      (lane_match[lane]),
        .beat_valid       (lane_valid[lane]),
        .beat_group       (lane_beat_group[lane]),
        .beat_data        (lane_beat_data[lane])
      );

      assign lane_beat_valid[lane] = lane_beat_group[lane] & {HALF{lane_valid[lane]}};
    end
  endgenerate

  // GROUP SLICES
  genvar slice;
  generate
    for (slice = 0; slice < GROUPS; slice = slice + 1) begin : g_group
      localparam FIRST = (slice / HALF) * 2;
      localparam PLACE = slice % HALF;

      wire       first_beat;

      assign first_beat = lane_beat_valid[FIRST][PLACE];

      llc_group_edge #(
        .LINE_W (LINE_W)
      ) u_edge (
        .clk           (core_clk),
        .rst_n         (unit_reset_n[13+slice]),
        .cmd_valid     (cmd_valid[slice]),
        .cmd_op        (cmd_op[slice*2 +: 2]),
        .cmd_line      (cmd_line[slice*LINE_W +: LINE_W]),
        .grp_cmd_valid (cmd_valid_q[slice]),
        .grp_cmd_op    (grp_cmd_op[slice*2 +: 2]),
        .grp_cmd_line  (grp_cmd_line[slice*LINE_W +: LINE_W]),
        .wr_valid      (first_beat | lane_beat_valid[FIRST+1][PLACE]),
        .wr_beat       (first_beat ? lane_beat_data[FIRST] : lane_beat_data[FIRST+1]),
        .grp_wr_valid  (wr_valid_q[slice]),
        .grp_wr_beat   (grp_wr_beat[slice*144 +: 144]),
        .grp_rd_valid  (grp_rd_valid[slice]),
        .grp_rd_beat   (grp_rd_beat[slice*144 +: 144]),
        .rd_valid      (edge_valid[slice]),
        .rd_data       (edge_data[slice*128 +: 128]),
        .rd_single     (edge_single[slice*2 +: 2]),
        .rd_double     (edge_double[slice*2 +: 2])
      );

      llc_row_buffer u_row_buffer (
        .clk            (core_clk),
        .rst_n          (unit_reset_n[13+slice]),
        .preread        (preread_group[slice]),
        .preread_slot   (preread_slot),
        .fill           (fill[slice]),
        .fill_word      (fill_word[slice]),
        .fill_slot      (fill_slot[slice*5 +: 5]),
        .fill_data      (fill_data[slice*256 +: 256]),
        .fill_dropped   (fill_dropped[slice]),
        .read_valid     (buffer_valid[slice]),
        .rdata          (buffer_data[slice*256 +: 256])
      );
    end
  endgenerate

  // RETURN BUFFER
  // An array line picked in cycle P has its command at the pins in P+1 and
  // its beats there in P+4 to P+7. Its quarters are written in P+7 to
  // P+10, its completion is pushed in P+10 and its ring beats are on rs_rd
  // in P+10 and P+11, the fourth quarter straight from the read path. The
  // slot counts as free while the last beat is on rs_rd, so a pick in P+12
  // can have it again, and the line keeps its same-line order until the
  // ring has taken that beat. Twelve cycles at one line every two cycles
  // take six slots. Two more absorb the bursts of the pick.
  wire        line_push;
  wire [57:0] line_data;

  llc_return_buffer #(
    .SLOTS (SLOTS)
  ) u_return_buffer (
    .clk              (core_clk),
    .rst_n            (unit_reset_n[13+GROUPS]),
    .scan_en          (scan_en),
    .alloc            (return_take),
    .alloc_id         (pick_id),
    .alloc_completion (pick_completion),
    .alloc_slot       (return_slot),
    .buffer_alloc     (|buffer_go),
    .buffer_soon      (buffer_soon),
    .buffer_id        (buffer_id),
    .buffer_completion (buffer_completion),
    .buffer_slot      (buffer_return_slot),
    .free_base        (return_free_base),
    .order_line       (order_line),
    .order_victim     (order_victim),
    .order_has_victim (order_has_victim),
    .order_match      (slot_match),
    .release_now      (slot_release),
    .quarter_valid    (quarter_valid),
    .quarter_slot     (quarter_slot),
    .quarter_data     (quarter_data),
    .quarter_double   (quarter_double),
    .word_valid       (buffer_word_valid),
    .word             (buffer_word),
    .word_slot        (buffer_slot),
    .word_data        (buffer_word_data),
    .cpl_room         (cpl_room),
    .cpl_push         (line_push),
    .cpl_data         (line_data),
    .rs_rd_valid      (rd_valid_q),
    .rs_rd_ready      (rs_rd_ready),
    .rs_rd_data       (rs_rd_data),
    .rs_rd_id         (rs_rd_id),
    .rs_rd_last       (rs_rd_last)
  );

  // COMPLETIONS
  // A partial write that poisons a word completes ERROR with state M. A
  // WRITE keeps a place in the buffer and its lane pushes the completion
  // with the last beat.
  wire        pick_push;
  wire        reserve;
  wire [2:0]  pick_status;
  wire        pick_poisoned;

  assign pick_push = pick_valid & (pick_route == ROUTE_NONE);
  assign reserve = pick_valid & (pick_route == ROUTE_WRITE) & ~pick_ring;
  assign pick_poisoned = (pick_route == ROUTE_WRITE) & lane_poisoned[pick_lane];
  assign pick_status = pick_poisoned ? STATUS_ERROR : pick_completion[45:43];
  assign pick_record = {pick_id, pick_status, pick_completion[42:0]};
  // Lanes are picked in different cycles, so at most one pushes at a time
  assign lane_push = |lane_cpl_push;
  assign lane_push_entry = ({4{lane_cpl_push[0]}} & lane_cpl_entry[0]) | ({4{lane_cpl_push[1]}} & lane_cpl_entry[1])
                         | ({4{lane_cpl_push[2]}} & lane_cpl_entry[2]) | ({4{lane_cpl_push[3]}} & lane_cpl_entry[3]);
  assign lane_push_data = ({58{lane_cpl_push[0]}} & lane_cpl_data[0]) | ({58{lane_cpl_push[1]}} & lane_cpl_data[1])
                        | ({58{lane_cpl_push[2]}} & lane_cpl_data[2]) | ({58{lane_cpl_push[3]}} & lane_cpl_data[3]);

  llc_completion_buffer #(
    .DEPTH (8)
  ) u_completion_buffer (
    .clk              (core_clk),
    .rst_n            (unit_reset_n[14+GROUPS]),
    .scan_en          (scan_en),
    .pick_push        (pick_push),
    .pick_data        (pick_record),
    .line_push        (line_push),
    .line_data        (line_data),
    .reserve          (reserve),
    .lane_push        (lane_push),
    .lane_data        (lane_push_data),
    .room             (cpl_room),
    .room_next        (cpl_room_next),
    .order_line       (order_line),
    .order_victim     (order_victim),
    .order_has_victim (order_has_victim),
    .order_match      (cpl_match),
    .pushed           (cpl_pushed),
    .sent             (cpl_sent),
    .rs_cpl_valid     (cpl_valid_q),
    .rs_cpl_ready     (rs_cpl_ready),
    .rs_cpl_id        (rs_cpl_id),
    .rs_cpl_status    (rs_cpl_status),
    .rs_cpl_state     (rs_cpl_state),
    .rs_cpl_addr      (rs_cpl_addr)
  );

endmodule

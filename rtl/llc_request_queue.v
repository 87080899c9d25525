// Request queue of 16 entries with stage 4, same-line order, and row-buffer and write-lane bookkeeping.
module llc_request_queue #(
  parameter GROUPS = 16,
  parameter LINE_W = 10,
  parameter SLOTS = 7
) (
  input                   clk,
  input                   rst_n,
  input                   scan_en,
  input                   cfg_rowbuf_en,

  // LOOKUP RESULT IN STAGE 3
  input                   out_valid,
  output                  out_ready,
  input  [2:0]            out_op,
  input  [11:0]           out_id,
  input  [39:0]           out_line,
  input  [9:0]            out_set,
  input  [3:0]            out_way,
  input                   out_hit,
  input                   out_evict,
  input  [39:0]           out_victim_line,
  input  [2:0]            out_victim_state,
  input  [2:0]            out_state_old,
  input                   out_tag_error,
  input  [2:0]            out_status,
  input  [2:0]            out_cpl_state,

  // ROW-BUFFER LOOKUP FOR STAGE 3
  output [GROUPS-1:0]     lookup_group,
  output [LINE_W-1:0]     lookup_line,
  input                   lookup_present,
  input  [4:0]            lookup_slot,
  input                   lookup_valid,

  output [GROUPS-1:0]     stage4_group,

  // WRITE BUFFER
  output [5:0]            data_lookup_slot,
  input  [6:0]            data_line_count,   // lines received, in sequence
  input                   data_lookup_partial,
  input                   data_done,
  input  [5:0]            data_done_slot,
  input                   data_done_partial,

  // ROW-BUFFER EVENTS
  input                   alloc_event,
  input  [GROUPS-1:0]     alloc_group,
  input  [4:0]            alloc_slot,
  input  [LINE_W-1:0]     alloc_line,
  input                   alloc_new,
  input                   clear_event,
  input  [GROUPS-1:0]     clear_group,
  input  [4:0]            clear_slot,
  input                   resolve_event,
  input  [GROUPS-1:0]     resolve_group,
  input  [4:0]            resolve_slot,
  input                   resolve_ok,

  // ROW-BUFFER PRE-READ
  input  [GROUPS-1:0]     busy_next,
  input  [GROUPS-1:0]     busy_soon,
  output [GROUPS-1:0]     preread_group,     // row buffers that start a pre-read now
  output [4:0]            preread_slot,
  output [15:0]           preread_entry,
  output                  preread_fast,      // the pre-read is for the READ in stage 4

  // WRITE LANES, TWO PER TIER
  input  [3:0]            lane_free,
  input  [15:0]           lane_entry,
  input  [3:0]            lane_loaded,
  input  [3:0]            lane_staged,
  output [3:0]            lane_take,
  output [3:0]            take_entry,
  output [5:0]            take_slot,
  output                  take_partial,

  // CANDIDATES FOR THE NEXT PICK
  output [15:0]           cand_read,
  output [15:0]           cand_ring,
  output [15:0]           cand_buffer,
  output [15:0]           cand_write,
  output [31:0]           cand_write_lane,
  output [15:0]           cand_write_cpl,
  output [15:0]           cand_none,
  output [16*GROUPS-1:0]  cand_group,
  output [255:0]          older,             // row e: entries older than e

  // ROW-BUFFER READ ISSUED BESIDE THE PICK
  input  [15:0]           buffer_go,
  output [11:0]           buffer_id,
  output [45:0]           buffer_completion,

  // PICK
  input  [15:0]           picked,
  input  [1:0]            pick_route,
  output [3:0]            pick_entry,
  output [GROUPS-1:0]     pick_group,
  output [LINE_W-1:0]     pick_line,
  output [11:0]           pick_id,
  output [45:0]           pick_completion,   // {status, state, addr}
  output                  pick_ring,
  output                  pick_read_request,
  output [1:0]            pick_lane,

  // PICK OF LAST CYCLE
  // Row-buffer events and the write-buffer release of a pick are formed
  // here from registers, one cycle after the pick.
  output                  late_read,         // array READ that fills the row buffer
  output                  late_write,        // array WRITE
  output [GROUPS-1:0]     late_group,
  output [LINE_W-1:0]     late_line,
  output                  late_present,      // the line holds a row-buffer slot
  output [4:0]            late_slot,
  output                  drop_release,
  output [5:0]            drop_slot,

  // LINES IN FLIGHT
  // A READ or WRITE leaves the queue at its pick. Its return-buffer slot or
  // write lane keeps the line's order until the slot is released or the
  // lane pushes the completion, and the completion buffer keeps it until
  // the completion is sent.
  input  [2:0]            return_slot,       // slot that a READ picked now takes
  input  [2:0]            buffer_return_slot,
  output [39:0]           order_line,        // request in stage 4
  output [39:0]           order_victim,
  output                  order_has_victim,
  input  [SLOTS-1:0]      slot_match,
  input  [SLOTS-1:0]      slot_release,
  input  [3:0]            lane_match,
  input  [3:0]            lane_release,
  input                   lane_cpl_event,
  input  [3:0]            lane_cpl_event_entry,

  // COMPLETIONS NOT YET SENT
  input                   cpl_match,         // a completion in the buffer is for the line in stage 4
  input  [3:0]            cpl_pushed,
  input  [3:0]            cpl_sent
);

  function integer log2;
    input integer value;
    begin
      log2 = 0;
      while ((1 << log2) < value)
        log2 = log2 + 1;
    end
  endfunction

  localparam GROUP_BITS = log2(GROUPS);
  localparam HALF = GROUPS / 2;

  localparam [2:0] OP_READ = 3'd0;
  localparam [2:0] OP_WRITE = 3'd1;
  localparam [2:0] OP_INVAL = 3'd2;
  localparam [2:0] OP_FILL_M = 3'd6;
  localparam [2:0] STATE_M = 3'd4;

  localparam [1:0] ROUTE_READ = 2'd0;
  localparam [1:0] ROUTE_WRITE = 2'd2;
  localparam [1:0] ROUTE_NONE = 2'd3;

  // STAGE 3 DECODE
  wire              s3_fill;
  wire              s3_write;
  wire              s3_consume;
  wire              s3_ring;
  wire              s3_write_need;
  wire              s3_read_request;
  wire              s3_located;
  wire              accept;
  wire              s4_valid_next;
  wire              s3_present;
  wire [4:0]        s3_slot;
  wire              s3_buffer_valid;
  wire [GROUPS-1:0] s3_group;

  assign s3_fill = (out_op >= 3'd3) & (out_op <= OP_FILL_M);
  assign s3_write = out_op == OP_WRITE;
  assign s3_consume = s3_write | s3_fill;
  assign s3_ring = ~out_tag_error & (((out_op == OP_READ) & out_hit)
                 | ((out_op == OP_INVAL) & out_hit & (out_state_old == STATE_M))
                 | (out_evict & (out_victim_state == STATE_M)));
  assign s3_write_need = ~out_tag_error & ((s3_write & out_hit)
                       | (s3_fill & ~(out_hit & (out_state_old == STATE_M) & (out_op != OP_FILL_M))));
  assign s3_read_request = ~out_tag_error & (out_op == OP_READ) & out_hit;
  assign s3_located = out_hit | (s3_fill & ~out_tag_error);
  assign s3_group = {{(GROUPS-1){1'b0}}, 1'b1} << out_set[GROUP_BITS-1:0];

  assign lookup_group = s3_group;
  assign lookup_line = {out_set[9:GROUP_BITS], out_way};

  // QUEUE ROOM
  // Stage 4 never waits: a lookup leaves stage 3 only when an entry is
  // free for it beside the one that stage 4 takes now.
  wire [15:0] valid_q;
  reg         s4_valid;
  reg  [4:0]  free_count;
  integer     index;

  always @(*) begin
    free_count = 5'd0;
    for (index = 0; index < 16; index = index + 1)
      free_count = free_count + {4'd0, ~valid_q[index]};
  end

  assign out_ready = free_count > {4'd0, s4_valid};
  assign accept = out_valid & out_ready;
  assign s4_valid_next = accept;

  // Row-buffer events of this cycle already apply to the stage 3 lookup
  llc_buffer_track #(
    .GROUPS (GROUPS),
    .LINE_W (LINE_W)
  ) u_s3_track (
    .group         (s3_group & {GROUPS{s3_located}}),
    .line          (lookup_line),
    .present       (lookup_present & s3_located),
    .slot          (lookup_slot),
    .valid         (lookup_valid & s3_located),
    .alloc         (alloc_event),
    .alloc_group   (alloc_group),
    .alloc_slot    (alloc_slot),
    .alloc_line    (alloc_line),
    .alloc_new     (alloc_new),
    .clear         (clear_event),
    .clear_group   (clear_group),
    .clear_slot    (clear_slot),
    .resolve       (resolve_event),
    .resolve_group (resolve_group),
    .resolve_slot  (resolve_slot),
    .resolve_ok    (resolve_ok),
    .present_next  (s3_present),
    .slot_next     (s3_slot),
    .valid_next    (s3_buffer_valid)
  );

  // STAGE 4 REGISTER
  reg  [6:0]        data_sequence;
  reg  [GROUPS-1:0] s4_group;
  reg  [LINE_W-1:0] s4_loc;
  reg               s4_located;
  reg  [39:0]       s4_line;
  reg  [39:0]       s4_victim;
  reg               s4_has_victim;
  reg  [11:0]       s4_id;
  reg  [2:0]        s4_status;
  reg  [2:0]        s4_state;
  reg  [6:0]        s4_sequence;
  wire [5:0]        s4_slot;
  reg               s4_consume;
  reg               s4_write;
  reg               s4_ring;
  reg               s4_write_need;
  reg               s4_read_request;
  reg               s4_present;
  reg  [4:0]        s4_buffer_slot;
  reg               s4_buffer_valid;

  always @(posedge clk) begin
    if (!rst_n) begin
      s4_valid <= 1'b0;
      data_sequence <= 7'd0;
      s4_present <= 1'b0;
      s4_buffer_slot <= 5'd0;
      s4_buffer_valid <= 1'b0;
    end else begin
      s4_valid <= s4_valid_next;
      data_sequence <= data_sequence + {6'd0, accept & s3_consume};
      if (accept) begin
        s4_present <= s3_present;
        s4_buffer_slot <= s3_slot;
        s4_buffer_valid <= s3_buffer_valid;
      end
    end
  end

  wire s4_clk;

  llc_clock_gate u_s4_gate (
    .clk         (clk),
    .enable      (accept),
    .test_enable (scan_en),
    .gated_clk   (s4_clk)
  );

  always @(posedge s4_clk) begin
    s4_group <= s3_group;
    s4_loc <= lookup_line;
    s4_located <= s3_located;
    s4_line <= out_line;
    s4_victim <= out_victim_line;
    s4_has_victim <= out_evict;
    s4_id <= out_id;
    s4_status <= out_status;
    s4_state <= out_cpl_state;
    s4_sequence <= data_sequence;
    s4_consume <= s3_consume;
    s4_write <= s3_write;
    s4_ring <= s3_ring;
    s4_write_need <= s3_write_need;
    s4_read_request <= s3_read_request;
  end

  assign stage4_group = s4_group & {GROUPS{s4_valid}};
  assign s4_slot = s4_sequence[5:0];
  assign data_lookup_slot = s4_slot;

  // STAGE 4 ROW-BUFFER STATE
  wire       s4_present_next;
  wire [4:0] s4_slot_next;
  wire       s4_buffer_next;

  llc_buffer_track #(
    .GROUPS (GROUPS),
    .LINE_W (LINE_W)
  ) u_s4_track (
    .group         (s4_group & {GROUPS{s4_located}}),
    .line          (s4_loc),
    .present       (s4_present),
    .slot          (s4_buffer_slot),
    .valid         (s4_buffer_valid),
    .alloc         (alloc_event),
    .alloc_group   (alloc_group),
    .alloc_slot    (alloc_slot),
    .alloc_line    (alloc_line),
    .alloc_new     (alloc_new),
    .clear         (clear_event),
    .clear_group   (clear_group),
    .clear_slot    (clear_slot),
    .resolve       (resolve_event),
    .resolve_group (resolve_group),
    .resolve_slot  (resolve_slot),
    .resolve_ok    (resolve_ok),
    .present_next  (s4_present_next),
    .slot_next     (s4_slot_next),
    .valid_next    (s4_buffer_next)
  );

  // STAGE 4 ENTRY CHOICE
  wire [15:0] free_onehot;
  wire [15:0] alloc_onehot;

  assign free_onehot = ~valid_q & (valid_q + 16'd1);
  assign alloc_onehot = free_onehot & {16{s4_valid}};

  // STAGE 4 DATA STATE
  wire s4_here;
  wire s4_partial;
  wire s4_read_pending;
  wire s4_none;

  // A slot can still hold the line of 64 requests earlier, so whether this
  // request's line is in comes from the count of lines received.
  wire [6:0] data_lead;
  wire       s4_stored;

  assign data_lead = data_line_count - s4_sequence - 7'd1;
  assign s4_stored = data_lead < 7'd64;
  assign s4_here = s4_consume & (s4_stored | (data_done & (data_done_slot == s4_slot)));
  assign s4_partial = s4_here & (s4_stored ? data_lookup_partial : data_done_partial);
  assign s4_read_pending = s4_ring | (s4_write & s4_write_need & s4_partial);
  assign s4_none = ~s4_ring & ~s4_write_need;

  // ENTRIES
  wire [15:0]          deps_ok;
  wire [15:0]          retire;
  wire [15:0]          entry_read;
  wire [15:0]          entry_ring;
  wire [15:0]          entry_buffer;
  wire [15:0]          entry_write;
  wire [31:0]          entry_lane;
  wire [15:0]          entry_tier;
  wire [15:0]          entry_none;
  wire [15:0]          entry_pending;
  wire [15:0]          entry_read_request;
  wire [15:0]          entry_present;
  wire [15:0]          entry_consume;
  wire [15:0]          entry_partial_write;
  wire [15:0]          entry_match;
  wire [15:0]          buffer_cand_q;
  wire [15:0]          stage_cand_q;
  wire [16*GROUPS-1:0] entry_group;
  wire [16*LINE_W-1:0] entry_loc;
  wire [16*12-1:0]     entry_id;
  wire [16*46-1:0]     entry_completion;
  wire [16*5-1:0]      entry_buffer_slot;
  wire [16*6-1:0]      entry_data_slot;
  wire [255:0]         age_matrix;
  wire [15:0]          take_onehot;
  wire [1:0]           take_lane;
  wire [15:0]          staged;
  wire [15:0]          loaded;
  wire                 pick_retires;
  wire [SLOTS+3:0]     pick_holder;
  wire [SLOTS+3:0]     buffer_holder;
  wire [SLOTS+3:0]     holder_match;
  wire [SLOTS+3:0]     holder_release;

  // An entry that retires at its pick hands its dependants to its slot or
  // lane. A FILL with a victim stays until its completion is sent.
  assign pick_retires = |(picked & retire);
  assign pick_holder = {({3'd0, pick_retires & (pick_route == ROUTE_WRITE) & ~pick_ring} << pick_lane),
                        ({{(SLOTS-1){1'b0}}, pick_retires & (pick_route == ROUTE_READ)} << return_slot)};
  assign buffer_holder = {4'd0, {{(SLOTS-1){1'b0}}, |buffer_go} << buffer_return_slot};
  assign holder_match = {lane_match, slot_match};
  assign holder_release = {lane_release, slot_release};

  genvar entry;
  generate
    for (entry = 0; entry < 16; entry = entry + 1) begin : g_entry
      // static fields
      reg  [GROUPS-1:0] group_q;
      reg  [LINE_W-1:0] loc_q;
      reg               located_q;
      reg  [39:0]       line_q;
      reg  [39:0]       victim_q;
      reg               has_victim_q;
      reg  [11:0]       id_q;
      reg  [2:0]        status_q;
      reg  [2:0]        state_q;
      reg  [5:0]        slot_q;
      reg               consume_q;
      reg               write_q;
      reg               ring_q;
      reg               read_request_q;
      wire              field_clk;

      llc_clock_gate u_field_gate (
        .clk         (clk),
        .enable      (alloc_onehot[entry]),
        .test_enable (scan_en),
        .gated_clk   (field_clk)
      );

      always @(posedge field_clk) begin
        group_q <= s4_group;
        loc_q <= s4_loc;
        located_q <= s4_located;
        line_q <= s4_line;
        victim_q <= s4_victim;
        has_victim_q <= s4_has_victim;
        id_q <= s4_id;
        status_q <= s4_status;
        state_q <= s4_state;
        slot_q <= s4_slot;
        consume_q <= s4_consume;
        write_q <= s4_write;
        ring_q <= s4_ring;
        read_request_q <= s4_read_request;
      end

      // Same-line match of the request in stage 4. A later request whose
      // victim is this entry's line, or shares its victim, also shares its
      // location, so the location compare covers both.
      wire line_line;
      wire line_victim;
      wire location;

      assign line_line = s4_line == line_q;
      assign line_victim = has_victim_q & (s4_line == victim_q);
      assign location = s4_located & located_q & (|(s4_group & group_q)) & (s4_loc == loc_q);
      assign entry_match[entry] = valid_q[entry] & (line_line | line_victim | location);

      // dynamic state
      reg             valid_r;
      reg             here_q;
      reg             partial_q;
      reg             read_pending_q;
      reg             write_pending_q;
      reg             none_pending_q;
      reg             lane_cpl_q;
      reg             slot_busy_q;
      reg  [2:0]      slot_index_q;
      reg             lane_held_q;
      reg  [1:0]      lane_q;
      reg             present_q;
      reg  [4:0]      buffer_slot_q;
      reg             buffer_valid_q;
      reg             buffer_cand;
      reg             stage_cand;
      reg  [15:0]     dep_q;
      reg  [SLOTS+3:0] hold_q;
      reg             blocked_q;
      reg             drain_q;
      reg  [3:0]      drain_mark_q;
      reg             tail_q;
      reg             tail_start_q;
      reg  [15:0]     older_q;
      wire            mine;
      wire            data_arrives;
      wire            present_next;
      wire [4:0]      buffer_slot_next;
      wire            buffer_valid_next;
      wire            read_pending_next;
      wire            write_pending_next;
      wire            none_pending_next;
      wire            lane_cpl_next;
      wire            slot_busy_next;
      wire            ring_pick;
      wire [15:0]     dep_source;
      wire [SLOTS+3:0] hold_source;
      wire [SLOTS+3:0] hold_next;
      wire            work_done;
      wire            tail_set;
      wire            released;
      wire            drain_start;
      wire            drain_next;

      assign mine = picked[entry];
      assign data_arrives = valid_q[entry] & consume_q & ~here_q & data_done & (data_done_slot == slot_q);
      assign ring_pick = mine & (pick_route == ROUTE_READ) & ring_q;

      llc_buffer_track #(
        .GROUPS (GROUPS),
        .LINE_W (LINE_W)
      ) u_track (
        .group         (group_q & {GROUPS{located_q}}),
        .line          (loc_q),
        .present       (present_q),
        .slot          (buffer_slot_q),
        .valid         (buffer_valid_q),
        .alloc         (alloc_event),
        .alloc_group   (alloc_group),
        .alloc_slot    (alloc_slot),
        .alloc_line    (alloc_line),
        .alloc_new     (alloc_new),
        .clear         (clear_event),
        .clear_group   (clear_group),
        .clear_slot    (clear_slot),
        .resolve       (resolve_event),
        .resolve_group (resolve_group),
        .resolve_slot  (resolve_slot),
        .resolve_ok    (resolve_ok),
        .present_next  (present_next),
        .slot_next     (buffer_slot_next),
        .valid_next    (buffer_valid_next)
      );

      // An entry retires at its last pick, except that a WRITE waits for its
      // lane to push the completion, and a FILL whose dirty victim leaves
      // on rs_rd waits until that line's slot is released.
      assign read_pending_next = (read_pending_q & ~(mine & (pick_route == ROUTE_READ)) & ~buffer_go[entry])
                               | (data_arrives & write_q & write_pending_q & data_done_partial);
      assign write_pending_next = write_pending_q & ~(mine & (pick_route == ROUTE_WRITE));
      assign none_pending_next = none_pending_q & ~(mine & (pick_route == ROUTE_NONE));
      assign lane_cpl_next = (lane_cpl_q | (mine & (pick_route == ROUTE_WRITE) & ~ring_q & has_victim_q))
                           & ~(lane_cpl_event & (lane_cpl_event_entry == entry));
      assign slot_busy_next = (slot_busy_q & ~slot_release[slot_index_q]) | (ring_pick & write_pending_q);
      assign work_done = ~read_pending_next & ~write_pending_next & ~none_pending_next & ~lane_cpl_next & ~slot_busy_next;

      // Once its work is done, a FILL with a victim stays until its
      // completion has been sent, because the completion carries only the
      // victim's address and the entry alone keeps the order of the FILL's
      // own line.
      assign tail_set = valid_q[entry] & has_victim_q & work_done & ~tail_q;
      assign retire[entry] = valid_q[entry] & work_done & (~has_victim_q | (tail_q & ~tail_start_q & ~drain_q));

      // DRAIN WAIT
      // A slot or lane frees its dependants once the completion is pushed,
      // but the ring may not have taken it yet. An entry that sends a line
      // on rs_rd therefore also waits, after its last dependency clears,
      // until every completion pushed by then has been sent. The mark is
      // taken one cycle after the clear, from registers, so that the pick
      // does not reach it, and it then counts the completion pushed by the
      // pick or lane that cleared the dependency.
      assign released = ring_q & blocked_q & ~|dep_q & ~|hold_q;
      assign drain_start = released | tail_start_q;
      assign drain_next = drain_start ? (cpl_sent != cpl_pushed) : (drain_q & (cpl_sent != drain_mark_q));

      // Dependants of an entry that retires into a slot or lane wait on it.
      // A return slot can be released and taken by a new line in one cycle,
      // so the release clears the old holds before the pick adds new ones.
      assign dep_source = alloc_onehot[entry] ? entry_match : dep_q;
      assign hold_source = alloc_onehot[entry] ? holder_match : hold_q;
      assign hold_next = (hold_source & ~holder_release)
                       | ({(SLOTS+4){|(dep_source & picked)}} & pick_holder)
                       | ({(SLOTS+4){|(dep_source & buffer_go)}} & buffer_holder);

      always @(posedge clk) begin
        if (!rst_n) begin
          valid_r <= 1'b0;
          here_q <= 1'b0;
          partial_q <= 1'b0;
          read_pending_q <= 1'b0;
          write_pending_q <= 1'b0;
          none_pending_q <= 1'b0;
          lane_cpl_q <= 1'b0;
          slot_busy_q <= 1'b0;
          slot_index_q <= 3'd0;
          lane_held_q <= 1'b0;
          lane_q <= 2'd0;
          present_q <= 1'b0;
          buffer_slot_q <= 5'd0;
          buffer_valid_q <= 1'b0;
          buffer_cand <= 1'b0;
          stage_cand <= 1'b0;
          dep_q <= 16'd0;
          hold_q <= {(SLOTS+4){1'b0}};
          blocked_q <= 1'b0;
          drain_q <= 1'b0;
          drain_mark_q <= 4'd0;
          tail_q <= 1'b0;
          tail_start_q <= 1'b0;
          older_q <= 16'd0;
        end else begin
          dep_q <= dep_source & ~retire;
          hold_q <= hold_next;
          if (drain_start)
            drain_mark_q <= cpl_pushed;
          if (alloc_onehot[entry]) begin
            blocked_q <= (|entry_match) | (|holder_match) | cpl_match;
            drain_q <= 1'b0;
            tail_q <= 1'b0;
            tail_start_q <= 1'b0;
            valid_r <= 1'b1;
            here_q <= s4_here;
            partial_q <= s4_partial;
            read_pending_q <= s4_read_pending;
            write_pending_q <= s4_write_need;
            none_pending_q <= s4_none;
            lane_cpl_q <= 1'b0;
            slot_busy_q <= 1'b0;
            lane_held_q <= 1'b0;
            present_q <= s4_present_next;
            buffer_slot_q <= s4_slot_next;
            buffer_valid_q <= s4_buffer_next;
            buffer_cand <= cand_buffer[entry] & (|(s4_group & busy_next)) & ~preread_entry[entry];
            stage_cand <= 1'b0;
            older_q <= valid_q;
          end else begin
            blocked_q <= (|dep_q) | (|hold_q);
            drain_q <= drain_next;
            tail_q <= tail_q | tail_set;
            tail_start_q <= tail_set;
            valid_r <= valid_r & ~retire[entry];
            if (data_arrives) begin
              here_q <= 1'b1;
              partial_q <= data_done_partial;
            end
            read_pending_q <= read_pending_next;
            write_pending_q <= write_pending_next;
            none_pending_q <= none_pending_next;
            lane_cpl_q <= lane_cpl_next;
            slot_busy_q <= slot_busy_next;
            if (ring_pick)
              slot_index_q <= return_slot;
            lane_held_q <= (lane_held_q | take_onehot[entry]) & ~(mine & (pick_route == ROUTE_WRITE));
            if (take_onehot[entry])
              lane_q <= take_lane;
            present_q <= present_next;
            buffer_slot_q <= buffer_slot_next;
            buffer_valid_q <= buffer_valid_next;
            buffer_cand <= cand_buffer[entry] & (|(group_q & busy_next)) & ~mine & ~buffer_go[entry] & ~preread_entry[entry];
            stage_cand <= valid_q[entry] & write_pending_q & here_q & ~lane_held_q & deps_ok[entry] & ~take_onehot[entry];
            older_q <= older_q & ~alloc_onehot;
          end
        end
      end

      assign valid_q[entry] = valid_r;

      // WRITE LANE STATE
      assign staged[entry] = (lane_staged[0] & (lane_entry[3:0] == entry)) | (lane_staged[1] & (lane_entry[7:4] == entry))
                           | (lane_staged[2] & (lane_entry[11:8] == entry)) | (lane_staged[3] & (lane_entry[15:12] == entry));
      assign loaded[entry] = (lane_loaded[0] & (lane_entry[3:0] == entry)) | (lane_loaded[1] & (lane_entry[7:4] == entry))
                           | (lane_loaded[2] & (lane_entry[11:8] == entry)) | (lane_loaded[3] & (lane_entry[15:12] == entry));

      // ENTRY OUTPUTS
      assign deps_ok[entry] = ~|dep_q & ~|hold_q & ~(ring_q & (blocked_q | drain_q));
      assign entry_read[entry] = valid_q[entry] & read_pending_q & deps_ok[entry] & (ring_q | loaded[entry]);
      assign entry_ring[entry] = ring_q;
      assign entry_buffer[entry] = valid_q[entry] & read_pending_q & read_request_q & buffer_valid_q & cfg_rowbuf_en & deps_ok[entry];
      assign entry_write[entry] = valid_q[entry] & write_pending_q & ~read_pending_q & staged[entry] & deps_ok[entry];
      assign entry_lane[entry*2 +: 2] = lane_q;
      assign entry_tier[entry] = |group_q[GROUPS-1:HALF];
      assign entry_none[entry] = valid_q[entry] & none_pending_q & deps_ok[entry] & (~consume_q | here_q);
      // The pre-read guess of a busy group counts every queued array access,
      // ready or not, so that it is formed from registers alone.
      assign entry_pending[entry] = valid_q[entry] & (read_pending_q | write_pending_q);
      assign entry_read_request[entry] = read_request_q;
      assign entry_present[entry] = present_q;
      assign entry_consume[entry] = consume_q;
      assign entry_partial_write[entry] = partial_q & write_q;
      assign buffer_cand_q[entry] = buffer_cand;
      assign stage_cand_q[entry] = stage_cand;
      assign entry_group[entry*GROUPS +: GROUPS] = group_q;
      assign entry_loc[entry*LINE_W +: LINE_W] = loc_q;
      assign entry_id[entry*12 +: 12] = id_q;
      assign entry_completion[entry*46 +: 46] = {status_q, state_q, has_victim_q ? victim_q : line_q};
      assign entry_buffer_slot[entry*5 +: 5] = buffer_slot_q;
      assign entry_data_slot[entry*6 +: 6] = slot_q;
      assign age_matrix[entry*16 +: 16] = older_q;

      // CANDIDATES, WITH THE ENTRY THAT STAGE 4 WRITES NOW
      wire new_entry;
      wire new_free;
      wire new_ring_free;

      assign new_entry = alloc_onehot[entry];
      assign new_free = ~|entry_match & ~|holder_match;
      assign new_ring_free = new_free & ~cpl_match;
      assign cand_read[entry] = new_entry ? (s4_ring & new_ring_free) : entry_read[entry];
      assign cand_ring[entry] = new_entry ? s4_ring : ring_q;
      assign cand_buffer[entry] = new_entry ? (s4_read_request & s4_buffer_next & cfg_rowbuf_en & new_ring_free) : entry_buffer[entry];
      assign cand_write[entry] = ~new_entry & entry_write[entry];
      assign cand_write_lane[entry*2 +: 2] = lane_q;
      assign cand_write_cpl[entry] = new_entry ? ~s4_ring : ~ring_q;
      assign cand_none[entry] = new_entry ? (s4_none & new_free & (~s4_consume | s4_here)) : entry_none[entry];
      assign cand_group[entry*GROUPS +: GROUPS] = new_entry ? s4_group : group_q;
    end
  endgenerate

  assign older = age_matrix;
  assign order_line = s4_line;
  assign order_victim = s4_victim;
  assign order_has_victim = s4_has_victim;

  // ROW-BUFFER PRE-READ
  // One pre-read every two cycles. The oldest queued candidate goes first.
  // A READ in stage 4 takes the port when none waits and its group looks
  // busy for the pick, which gives the seventh-cycle row-buffer beat.
  reg          preread_busy;
  reg  [GROUPS-1:0] queued_or;         // groups that a queued access waits for
  wire [15:0]  queued_choice;
  wire         queued_any;
  wire         fast;
  wire         fast_base;
  wire [GROUPS-1:0] fast_group;
  reg  [GROUPS-1:0] queued_group;
  reg  [4:0]   queued_slot;

  generate
    for (entry = 0; entry < 16; entry = entry + 1) begin : g_preread
      assign queued_choice[entry] = buffer_cand_q[entry] & ~|(buffer_cand_q & age_matrix[entry*16 +: 16]);
    end
  endgenerate

  always @(*) begin
    queued_group = {GROUPS{1'b0}};
    queued_slot = 5'd0;
    for (index = 0; index < 16; index = index + 1) begin
      if (queued_choice[index]) begin
        queued_group = queued_group | entry_group[index*GROUPS +: GROUPS];
        queued_slot = queued_slot | entry_buffer_slot[index*5 +: 5];
      end
    end
  end

  assign queued_any = |buffer_cand_q & ~preread_busy;
  // Each group forms its own port enable, so that the busy guess meets the
  // registered terms only at the group.
  assign fast_base = ~preread_busy & ~|buffer_cand_q & s4_valid & s4_read_request & s4_buffer_valid & cfg_rowbuf_en;
  assign fast_group = s4_group & (busy_soon | queued_or) & {GROUPS{fast_base}};
  assign fast = |fast_group;

  always @(posedge clk) begin
    if (!rst_n)
      preread_busy <= 1'b0;
    else
      preread_busy <= queued_any | fast;
  end

  assign preread_group = queued_any ? queued_group : fast_group;
  assign preread_slot = queued_any ? queued_slot : s4_buffer_slot;
  assign preread_entry = queued_any ? queued_choice : (alloc_onehot & {16{fast}});
  assign preread_fast = fast;

  // WRITE LANE TAKE
  // One take a cycle, the oldest candidate whose tier has a lane free. A
  // partial write needs the first lane of its tier, the one with a merge.
  wire [15:0] stage_ok;
  wire [15:0] stage_choice;
  wire [1:0]  tier_free;
  reg  [5:0]  stage_slot;
  reg  [3:0]  stage_index;
  reg         stage_partial;
  reg         stage_tier;
  wire        take_any;

  assign tier_free = {lane_free[2] | lane_free[3], lane_free[0] | lane_free[1]};

  generate
    for (entry = 0; entry < 16; entry = entry + 1) begin : g_stage
      assign stage_ok[entry] = stage_cand_q[entry]
                             & (entry_partial_write[entry] ? lane_free[{entry_tier[entry], 1'b0}] : tier_free[entry_tier[entry]]);
      assign stage_choice[entry] = stage_ok[entry] & ~|(stage_ok & age_matrix[entry*16 +: 16]);
    end
  endgenerate

  always @(*) begin
    stage_slot = 6'd0;
    stage_index = 4'd0;
    stage_partial = 1'b0;
    stage_tier = 1'b0;
    for (index = 0; index < 16; index = index + 1) begin
      if (stage_choice[index]) begin
        stage_slot = stage_slot | entry_data_slot[index*6 +: 6];
        stage_index = stage_index | index[3:0];
        stage_partial = stage_partial | entry_partial_write[index];
        stage_tier = stage_tier | entry_tier[index];
      end
    end
  end

  assign take_any = |stage_ok;
  assign take_lane = {stage_tier, ~stage_partial & ~lane_free[{stage_tier, 1'b0}]};
  assign take_onehot = stage_choice;
  assign lane_take = {4{take_any}} & ({3'd0, 1'b1} << take_lane);
  assign take_entry = stage_index;
  assign take_slot = stage_slot;
  assign take_partial = stage_partial;

  // LATE PICK
  // An entry's fields still hold the picked request in the next cycle even
  // when it retired at the pick, and its row-buffer state by then has every
  // earlier pick's events applied.
  reg  [15:0]       late_pick;
  reg  [1:0]        late_route;
  reg  [GROUPS-1:0] late_group_or;
  reg  [LINE_W-1:0] late_line_or;
  reg  [4:0]        late_slot_or;
  reg  [5:0]        late_data_or;
  reg               late_present_or;
  reg               late_request_or;
  reg               late_consume_or;

  always @(posedge clk) begin
    if (!rst_n) begin
      late_pick <= 16'd0;
      late_route <= ROUTE_NONE;
    end else begin
      late_pick <= picked;
      late_route <= pick_route;
    end
  end

  always @(*) begin
    late_group_or = {GROUPS{1'b0}};
    late_line_or = {LINE_W{1'b0}};
    late_slot_or = 5'd0;
    late_data_or = 6'd0;
    late_present_or = 1'b0;
    late_request_or = 1'b0;
    late_consume_or = 1'b0;
    for (index = 0; index < 16; index = index + 1) begin
      if (late_pick[index]) begin
        late_group_or = late_group_or | entry_group[index*GROUPS +: GROUPS];
        late_line_or = late_line_or | entry_loc[index*LINE_W +: LINE_W];
        late_slot_or = late_slot_or | entry_buffer_slot[index*5 +: 5];
        late_data_or = late_data_or | entry_data_slot[index*6 +: 6];
        late_present_or = late_present_or | entry_present[index];
        late_request_or = late_request_or | entry_read_request[index];
        late_consume_or = late_consume_or | entry_consume[index];
      end
    end
  end

  assign late_read = late_request_or & (late_route == ROUTE_READ);
  assign late_write = (|late_pick) & (late_route == ROUTE_WRITE);
  assign late_group = late_group_or;
  assign late_line = late_line_or;
  assign late_present = late_present_or;
  assign late_slot = late_slot_or;
  assign drop_release = late_consume_or & (late_route == ROUTE_NONE);
  assign drop_slot = late_data_or;

  // PICKED ENTRY
  reg [3:0]        pick_index;
  reg [GROUPS-1:0] pick_group_or;
  reg [LINE_W-1:0] pick_line_or;
  reg [11:0]       pick_id_or;
  reg [45:0]       pick_completion_or;
  reg              pick_ring_or;
  reg              pick_request_or;
  reg [1:0]        pick_lane_or;

  always @(*) begin
    pick_index = 4'd0;
    pick_group_or = {GROUPS{1'b0}};
    pick_line_or = {LINE_W{1'b0}};
    pick_id_or = 12'd0;
    pick_completion_or = 46'd0;
    pick_ring_or = 1'b0;
    pick_request_or = 1'b0;
    pick_lane_or = 2'd0;
    for (index = 0; index < 16; index = index + 1) begin
      if (picked[index]) begin
        pick_index = pick_index | index[3:0];
        pick_group_or = pick_group_or | entry_group[index*GROUPS +: GROUPS];
        pick_line_or = pick_line_or | entry_loc[index*LINE_W +: LINE_W];
        pick_id_or = pick_id_or | entry_id[index*12 +: 12];
        pick_completion_or = pick_completion_or | entry_completion[index*46 +: 46];
        pick_ring_or = pick_ring_or | entry_ring[index];
        pick_request_or = pick_request_or | entry_read_request[index];
        pick_lane_or = pick_lane_or | entry_lane[index*2 +: 2];
      end
    end
  end

  // ROW-BUFFER ENTRY
  reg [3:0]        buffer_index;
  reg [11:0]       buffer_id_or;
  reg [45:0]       buffer_completion_or;

  always @(*) begin
    buffer_index = 4'd0;
    buffer_id_or = 12'd0;
    buffer_completion_or = 46'd0;
    queued_or = {GROUPS{1'b0}};
    for (index = 0; index < 16; index = index + 1) begin
      if (buffer_go[index]) begin
        buffer_index = buffer_index | index[3:0];
        buffer_id_or = buffer_id_or | entry_id[index*12 +: 12];
        buffer_completion_or = buffer_completion_or | entry_completion[index*46 +: 46];
      end
      if (entry_pending[index])
        queued_or = queued_or | entry_group[index*GROUPS +: GROUPS];
    end
  end

  assign buffer_id = buffer_id_or;
  assign buffer_completion = buffer_completion_or;

  assign pick_entry = pick_index;
  assign pick_group = pick_group_or;
  assign pick_line = pick_line_or;
  assign pick_id = pick_id_or;
  assign pick_completion = pick_completion_or;
  assign pick_ring = pick_ring_or;
  assign pick_read_request = pick_request_or;
  assign pick_lane = pick_lane_or;

endmodule

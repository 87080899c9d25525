// Issue pick over the queue, group and read-lane busy timers, refresh issue and the group command inputs.
module llc_issue_scheduler #(
  parameter GROUPS = 16,
  parameter LINE_W = 10
) (
  input                      clk,
  input                      rst_n,

  // candidates for the next pick
  input  [15:0]              cand_read,
  input  [15:0]              cand_ring,
  input  [15:0]              cand_buffer,
  input  [15:0]              cand_write,
  input  [31:0]              cand_write_lane,
  input  [15:0]              cand_write_cpl,
  input  [15:0]              cand_none,
  input  [16*GROUPS-1:0]     cand_group,
  input  [255:0]             older,
  input  [15:0]              preread_entry,
  input                      preread_fast,

  // resources
  input  [3:0]               return_free_base,
  input                      cpl_room_next,
  input  [3:0]               stream_busy_next,
  input  [GROUPS-1:0]        block_next,

  // refresh
  input  [GROUPS-1:0]        refresh_want,
  input  [GROUPS-1:0]        refresh_forced,
  input  [GROUPS-1:0]        stage_mask,
  input  [GROUPS*9-1:0]      refresh_row,
  output [GROUPS-1:0]        refresh_issue,

  // pick
  output [15:0]              picked,
  output [1:0]               pick_route,
  output                     pick_valid,
  input  [GROUPS-1:0]        pick_group,
  input  [LINE_W-1:0]        pick_line,
  input                      pick_ring,
  input  [1:0]               pick_lane,
  output                     pick_beat_lane,
  output                     return_take,
  output [15:0]              buffer_go,          // row-buffer READ issued beside the pick
  output                     buffer_soon,        // a row-buffer READ that met no queue may issue now
  output [3:0]               write_pick,
  output [GROUPS-1:0]        busy_next,
  output [GROUPS-1:0]        busy_soon,         // busy next cycle, or a ready access waits for it

  // group command inputs, registered at the edges
  output [GROUPS-1:0]        cmd_valid,
  output [GROUPS*2-1:0]      cmd_op,
  output [GROUPS*LINE_W-1:0] cmd_line
);

  localparam HALF = GROUPS / 2;
  localparam [1:0] PASS_LIMIT = 2'd3;

  localparam [1:0] ROUTE_READ = 2'd0;
  localparam [1:0] ROUTE_WRITE = 2'd2;
  localparam [1:0] ROUTE_NONE = 2'd3;

  localparam [1:0] GRP_READ = 2'd0;
  localparam [1:0] GRP_WRITE = 2'd1;
  localparam [1:0] GRP_REFRESH = 2'd2;

  // PICK
  // A ready WRITE goes before any other entry, and within each kind the
  // oldest goes first. A WRITE waits in its lane, and picking it frees the
  // lane for the next line, which the write-buffer macros need to stay
  // busy. Ready bits and routes are registered, so the pick is a masked
  // AND-OR over the age matrix.
  //
  // An entry that waits for its array READ counts the WRITEs picked to its
  // group. After the third, WRITEs to that group wait until the READ has
  // gone, whatever else it still waits for, so that READs to the other
  // groups of its tier cannot take the beat lanes in every cycle in which
  // its group is free.
  reg  [15:0] ready_q;
  reg  [31:0] route_q;
  reg  [1:0]  passes_q [0:15];
  wire [15:0] passed_q;
  reg  [1:0]  route_or;
  wire [15:0] write_ready;
  integer     index;

  genvar entry;
  generate
    for (entry = 0; entry < 16; entry = entry + 1) begin : g_pick
      assign write_ready[entry] = ready_q[entry] & (route_q[entry*2 +: 2] == ROUTE_WRITE);
      assign picked[entry] = ready_q[entry]
                           & ~|((route_q[entry*2 +: 2] == ROUTE_WRITE) ? (write_ready & older[entry*16 +: 16])
                                                                     : (write_ready | (ready_q & older[entry*16 +: 16])));
    end
  endgenerate

  always @(*) begin
    route_or = 2'd0;
    for (index = 0; index < 16; index = index + 1) begin
      if (picked[index])
        route_or = route_or | route_q[index*2 +: 2];
    end
  end

  assign pick_valid = |ready_q;
  assign pick_route = route_or;

  // GROUP TIMERS
  // A command picked in cycle t reloads its group's timer, which lets the
  // next command go in cycle t+4.
  wire              array_pick;
  wire [GROUPS-1:0] array_group;
  wire [GROUPS-1:0] start;
  reg  [2:0]        timer [0:GROUPS-1];
  wire [GROUPS-1:0] idle;
  integer           group;

  assign array_pick = pick_valid & ((route_or == ROUTE_READ) | (route_or == ROUTE_WRITE));
  assign array_group = pick_group & {GROUPS{array_pick}};

  genvar slice;
  generate
    for (slice = 0; slice < GROUPS; slice = slice + 1) begin : g_group
      assign idle[slice] = timer[slice] == 3'd0;
      assign refresh_issue[slice] = idle[slice] & refresh_want[slice] & (refresh_forced[slice] | ~stage_mask[slice]) & ~array_group[slice];
      assign start[slice] = array_group[slice] | refresh_issue[slice];
      assign busy_next[slice] = start[slice] | timer[slice][2] | timer[slice][1];
    end
  endgenerate

  // An early copy of busy_next for the row-buffer pre-read, built from
  // registers only, so that it stays off the issue loop.
  reg [GROUPS-1:0] ready_groups;

  always @(*) begin
    ready_groups = {GROUPS{1'b0}};
    for (index = 0; index < 16; index = index + 1) begin
      if (ready_q[index] & ~route_q[index*2])
        ready_groups = ready_groups | cand_group[index*GROUPS +: GROUPS];
    end
  end

  generate
    for (slice = 0; slice < GROUPS; slice = slice + 1) begin : g_soon
      assign busy_soon[slice] = timer[slice][2] | timer[slice][1] | ready_groups[slice];
    end
  endgenerate

  always @(posedge clk) begin
    if (!rst_n) begin
      for (group = 0; group < GROUPS; group = group + 1)
        timer[group] <= 3'd0;
    end else begin
      for (group = 0; group < GROUPS; group = group + 1)
        timer[group] <= start[group] ? 3'b111 : {1'b0, timer[group][2:1]};
    end
  end

  // READ LANE TIMERS
  // Each tier has two beat lanes. A READ takes the first lane of its tier
  // that is idle now, and holds it for its four beats.
  reg  [2:0] lane_timer [0:3];
  wire [1:0] first_idle;              // lane 0 of each tier is idle now
  wire [3:0] lane_start;
  wire [3:0] lane_busy_next;
  wire [1:0] tier_free_next;
  wire       read_pick;
  wire       pick_south;
  wire       beat_lane;
  integer    lane;

  assign read_pick = pick_valid & (route_or == ROUTE_READ);
  assign pick_south = |pick_group[GROUPS-1:HALF];
  assign first_idle = {lane_timer[2] == 3'd0, lane_timer[0] == 3'd0};
  assign beat_lane = ~first_idle[pick_south];
  assign lane_start = {4{read_pick}} & ({3'd0, 1'b1} << {pick_south, beat_lane});

  generate
    for (slice = 0; slice < 4; slice = slice + 1) begin : g_lane
      assign lane_busy_next[slice] = lane_start[slice] | lane_timer[slice][2] | lane_timer[slice][1];
    end
  endgenerate

  assign tier_free_next = {~lane_busy_next[2] | ~lane_busy_next[3], ~lane_busy_next[0] | ~lane_busy_next[1]};

  always @(posedge clk) begin
    if (!rst_n) begin
      for (lane = 0; lane < 4; lane = lane + 1)
        lane_timer[lane] <= 3'd0;
    end else begin
      for (lane = 0; lane < 4; lane = lane + 1)
        lane_timer[lane] <= lane_start[lane] ? 3'b111 : {1'b0, lane_timer[lane][2:1]};
    end
  end

  // RESOURCES FOR THE NEXT PICK
  wire [GROUPS-1:0] read_free;
  wire [GROUPS-1:0] write_free;
  wire              return_avail;

  generate
    for (slice = 0; slice < GROUPS; slice = slice + 1) begin : g_free
      assign read_free[slice] = ~busy_next[slice] & tier_free_next[slice >= HALF] & ~block_next[slice];
      assign write_free[slice] = ~busy_next[slice] & ~block_next[slice];
    end
  endgenerate

  // A row-buffer READ issues on its own port, beside the pick, so it takes
  // the second free slot. Slots are counted as if it issues.
  reg  [15:0] buffer_q;
  reg         buffer_fast_q;
  wire [4:0]  free_after;
  wire        buffer_avail;

  assign return_take = pick_valid & (route_or == ROUTE_READ) & pick_ring;
  assign free_after = {1'b0, return_free_base} - {4'd0, return_take} - {4'd0, |buffer_q};
  assign return_avail = free_after >= 5'd1;
  assign buffer_avail = free_after >= 5'd2;
  assign buffer_go = buffer_q & ~picked;
  assign buffer_soon = (|buffer_q) & buffer_fast_q;

  // READY BITS
  wire [15:0] ready_next;
  wire [31:0] route_next;
  reg  [GROUPS-1:0] write_hold;

  always @(*) begin
    write_hold = {GROUPS{1'b0}};
    for (index = 0; index < 16; index = index + 1) begin
      if (passed_q[index] & cand_read[index])
        write_hold = write_hold | cand_group[index*GROUPS +: GROUPS];
    end
  end

  generate
    for (entry = 0; entry < 16; entry = entry + 1) begin : g_ready
      wire [GROUPS-1:0] group_onehot;
      wire              array_read;
      wire              array_write;
      wire              complete;

      assign group_onehot = cand_group[entry*GROUPS +: GROUPS];
      assign array_read = cand_read[entry] & (|(group_onehot & read_free)) & (~cand_ring[entry] | return_avail);
      assign array_write = cand_write[entry] & (|(group_onehot & write_free & ~write_hold)) & ~stream_busy_next[cand_write_lane[entry*2 +: 2]]
                         & (~cand_write_cpl[entry] | cpl_room_next);
      assign complete = cand_none[entry] & cpl_room_next;
      assign ready_next[entry] = ~picked[entry] & ~buffer_go[entry] & (array_read | array_write | complete);
      assign route_next[entry*2 +: 2] = array_read ? ROUTE_READ : (array_write ? ROUTE_WRITE : ROUTE_NONE);
    end
  endgenerate

  // PASSED COUNTS
  wire [15:0] passed_now;

  generate
    for (entry = 0; entry < 16; entry = entry + 1) begin : g_passed
      assign passed_q[entry] = passes_q[entry] == PASS_LIMIT;
      assign passed_now[entry] = cand_read[entry] & (|write_ready) & (|(array_group & cand_group[entry*GROUPS +: GROUPS]));
    end
  endgenerate

  // The entry pre-read now may take the row-buffer port next cycle, unless
  // the pick takes it to the array first.
  always @(posedge clk) begin
    if (!rst_n) begin
      ready_q <= 16'd0;
      route_q <= 32'd0;
      for (index = 0; index < 16; index = index + 1)
        passes_q[index] <= 2'd0;
      buffer_q <= 16'd0;
      buffer_fast_q <= 1'b0;
    end else begin
      ready_q <= ready_next;
      route_q <= route_next;
      for (index = 0; index < 16; index = index + 1) begin
        if (picked[index] | buffer_go[index] | ~cand_read[index])
          passes_q[index] <= 2'd0;
        else if (passed_now[index] & ~passed_q[index])
          passes_q[index] <= passes_q[index] + 2'd1;
      end
      buffer_q <= preread_entry & cand_buffer & ~picked & {16{buffer_avail}};
      buffer_fast_q <= preread_fast;
    end
  end

  // GROUP COMMANDS
  generate
    for (slice = 0; slice < GROUPS; slice = slice + 1) begin : g_command
      assign cmd_valid[slice] = start[slice];
      assign cmd_op[slice*2 +: 2] = refresh_issue[slice] ? GRP_REFRESH : ((route_or == ROUTE_WRITE) ? GRP_WRITE : GRP_READ);
      assign cmd_line[slice*LINE_W +: LINE_W] = refresh_issue[slice] ? {refresh_row[slice*9 +: 9], {(LINE_W-9){1'b0}}} : pick_line;
    end
  endgenerate

  assign pick_beat_lane = beat_lane;
  assign write_pick = {4{pick_valid & (route_or == ROUTE_WRITE)}} & ({3'd0, 1'b1} << pick_lane);

endmodule

// Write-data intake, the 64-line write buffer and its partial-write byte-enable table.
module llc_write_buffer (
  input          clk,
  input          rst_n,
  input          scan_en,
  input          enable,               // sweep and configuration copy done

  input          rs_wr_valid,
  output         rs_wr_ready,
  input  [255:0] rs_wr_data,
  input  [31:0]  rs_wr_be,

  // a line has both beats in the buffer
  output         line_done,
  output [5:0]   line_slot,
  output         line_partial,

  // state of the slot of the request in stage 4
  input  [5:0]   lookup_slot,
  output [6:0]   line_count,
  output         lookup_partial,

  // byte enables of the slot that a write lane took last cycle
  input  [3:0]   lane_take,
  input  [5:0]   enable_slot,
  output [63:0]  enable_mask,

  // write lane reads, lane 0 first
  input  [3:0]   lane_want_low,
  input  [3:0]   lane_want_high,
  input  [23:0]  lane_slot,
  output [3:0]   grant_low,
  output [3:0]   grant_high,
  output [255:0] read_low,
  output [255:0] read_high,

  // slots given back
  input  [3:0]   lane_release,
  input          drop_release,
  input  [5:0]   drop_slot
);

  // INTAKE CONTROL
  reg          ready_q;
  reg          beat;                 // next beat to accept is beat 1
  reg  [5:0]   pointer;
  reg          in_valid;
  reg          in_beat;
  reg  [5:0]   in_slot;
  reg  [255:0] in_data;
  reg  [31:0]  in_enable;
  reg  [31:0]  first_enable;
  reg  [63:0]  slot_busy;
  reg  [6:0]   count_q;
  reg  [63:0]  slot_partial;
  reg  [2:0]   slot_table [0:63];
  reg  [7:0]   table_valid;
  wire         accept;
  wire         beat_next;
  wire [5:0]   pointer_next;
  wire [63:0]  release_mask;
  wire [63:0]  busy_next;
  wire [7:0]   table_next;
  wire         line_end;
  wire         line_whole;
  wire [7:0]   table_free;
  wire [7:0]   table_take;
  reg  [2:0]   table_index;
  integer      index;

  assign accept = rs_wr_valid & ready_q;
  assign beat_next = beat ^ accept;
  assign pointer_next = pointer + {5'd0, accept & beat};

  assign release_mask = ({64{lane_release[0]}} & (64'd1 << lane_slot[5:0]))
                      | ({64{lane_release[1]}} & (64'd1 << lane_slot[11:6]))
                      | ({64{lane_release[2]}} & (64'd1 << lane_slot[17:12]))
                      | ({64{lane_release[3]}} & (64'd1 << lane_slot[23:18]))
                      | ({64{drop_release}} & (64'd1 << drop_slot));
  assign busy_next = (slot_busy | ({64{accept & ~beat}} & (64'd1 << pointer))) & ~release_mask;

  // A line holds its table entry until its slot is given back
  assign line_end = in_valid & in_beat;
  assign line_whole = &{in_enable, first_enable};
  assign table_free = ~table_valid & (table_valid + 8'd1);
  assign table_take = {8{line_end & ~line_whole}} & table_free;

  always @(*) begin
    table_index = 3'd0;
    for (index = 0; index < 8; index = index + 1) begin
      if (table_free[index])
        table_index = index[2:0];
    end
  end

  reg [7:0] table_release;

  always @(*) begin
    table_release = 8'd0;
    for (index = 0; index < 64; index = index + 1) begin
      if (release_mask[index] & slot_partial[index])
        table_release = table_release | (8'd1 << slot_table[index]);
    end
  end

  assign table_next = (table_valid | table_take) & ~table_release;

  // Room for the next beat, worked out for both outcomes of the port
  // handshake so that rs_wr_valid only selects between them. A slot given
  // back now counts as free from the next cycle on, which keeps the lane
  // grants off this register.
  wire [5:0] pointer_step;
  wire       ready_idle;
  wire       ready_taken;

  assign pointer_step = pointer + 6'd1;
  assign ready_idle = beat | ~slot_busy[pointer];
  assign ready_taken = ~beat | ~slot_busy[pointer_step];

  always @(posedge clk) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
      beat <= 1'b0;
      pointer <= 6'd0;
      in_valid <= 1'b0;
      slot_busy <= 64'd0;
      count_q <= 7'd0;
      slot_partial <= 64'd0;
      table_valid <= 8'd0;
    end else begin
      ready_q <= enable & (accept ? ready_taken : ready_idle) & ~&table_next;
      beat <= beat_next;
      pointer <= pointer_next;
      in_valid <= accept;
      slot_busy <= busy_next;
      count_q <= count_q + {6'd0, line_end};
      slot_partial <= (slot_partial | ({64{line_end & ~line_whole}} & (64'd1 << in_slot))) & ~release_mask;
      table_valid <= table_next;
    end
  end

  // INTAKE REGISTER
  wire in_clk;

  llc_clock_gate u_in_gate (
    .clk         (clk),
    .enable      (accept),
    .test_enable (scan_en),
    .gated_clk   (in_clk)
  );

  always @(posedge in_clk) begin
    in_beat <= beat;
    in_slot <= pointer;
    in_data <= rs_wr_data;
    in_enable <= rs_wr_be;
  end

  wire first_clk;

  llc_clock_gate u_first_gate (
    .clk         (clk),
    .enable      (in_valid & ~in_beat),
    .test_enable (scan_en),
    .gated_clk   (first_clk)
  );

  always @(posedge first_clk) begin
    first_enable <= in_enable;
  end

  always @(posedge clk) begin
    if (line_end & ~line_whole)
      slot_table[in_slot] <= table_index;
  end

  // BYTE-ENABLE TABLE
  wire [63:0] table_mask [0:7];

  genvar entry;
  generate
    for (entry = 0; entry < 8; entry = entry + 1) begin : g_table
      wire        table_clk;
      reg  [63:0] mask_q;

      llc_clock_gate u_gate (
        .clk         (clk),
        .enable      (table_take[entry]),
        .test_enable (scan_en),
        .gated_clk   (table_clk)
      );

      always @(posedge table_clk) begin
        mask_q <= {in_enable, first_enable};
      end

      assign table_mask[entry] = mask_q;
    end
  endgenerate

  reg [5:0] enable_slot_q;

  always @(posedge clk) begin
    if (|lane_take)
      enable_slot_q <= enable_slot;
  end

  assign enable_mask = slot_partial[enable_slot_q] ? table_mask[slot_table[enable_slot_q]] : {64{1'b1}};

  // MACRO PORTS
  // The intake writes in the cycle after each beat is taken. A lane read
  // of the same macro in that cycle is granted as well, and the beat is
  // written into the row being read, because the macro reads before it
  // writes. Each macro therefore does one access a cycle for both, and
  // the rows of a line are found through a map from its slot.
  wire       intake_low;
  wire       intake_high;
  reg  [5:0] low_lane_slot;
  reg  [5:0] high_lane_slot;

  assign intake_low = in_valid & ~in_beat;
  assign intake_high = in_valid & in_beat;

  // Lanes are served in the order they took their lines. Row k of the age
  // matrix marks the lanes that took theirs before lane k.
  reg  [3:0] lane_older [0:3];
  wire [3:0] lane_waiting;

  assign lane_waiting = lane_want_low | lane_want_high;

  always @(posedge clk) begin
    if (!rst_n) begin
      for (index = 0; index < 4; index = index + 1)
        lane_older[index] <= 4'd0;
    end else begin
      for (index = 0; index < 4; index = index + 1)
        lane_older[index] <= lane_take[index] ? lane_waiting : (lane_older[index] & ~lane_take);
    end
  end

  genvar lane;
  generate
    for (lane = 0; lane < 4; lane = lane + 1) begin : g_grant
      assign grant_low[lane] = lane_want_low[lane] & ~|(lane_want_low & lane_older[lane]);
      assign grant_high[lane] = lane_want_high[lane] & ~|(lane_want_high & lane_older[lane]);
    end
  endgenerate

  always @(*) begin
    low_lane_slot = 6'd0;
    high_lane_slot = 6'd0;
    for (index = 0; index < 4; index = index + 1) begin
      if (grant_low[index])
        low_lane_slot = low_lane_slot | lane_slot[index*6 +: 6];
      if (grant_high[index])
        high_lane_slot = high_lane_slot | lane_slot[index*6 +: 6];
    end
  end

  // ROW MAPS
  // Side 0 is the macro of beat 0 and side 1 that of beat 1. A row is
  // taken by an intake write and freed by the lane read of its word, or
  // by the drop of a line that no WRITE uses.
  wire [1:0] side_intake;
  wire [1:0] side_read;
  wire [5:0] side_read_slot [0:1];
  wire [5:0] side_addr [0:1];

  assign side_intake = {intake_high, intake_low};
  assign side_read = {|grant_high, |grant_low};
  assign side_read_slot[0] = low_lane_slot;
  assign side_read_slot[1] = high_lane_slot;

  genvar side;
  generate
    for (side = 0; side < 2; side = side + 1) begin : g_side
      reg  [63:0] row_free;
      reg  [5:0]  row_map [0:63];
      reg  [5:0]  free_row;
      reg  [5:0]  next_free;
      integer     row;
      wire [5:0]  read_row;
      wire [5:0]  write_row;
      wire [63:0] row_take;
      wire [63:0] row_give;
      wire [63:0] row_left;

      // The next free row is chosen a cycle ahead from the rows that stay
      // free, so that no search stands before the macro address. Rows
      // given back now join the choice a cycle later.
      assign row_left = row_free & ~row_take;

      always @(*) begin
        next_free = 6'd0;
        for (row = 63; row >= 0; row = row - 1) begin
          if (row_left[row])
            next_free = row[5:0];
        end
      end

      assign read_row = row_map[side_read_slot[side]];
      assign write_row = side_read[side] ? read_row : free_row;
      assign row_take = {64{side_intake[side] & ~side_read[side]}} & (64'd1 << free_row);
      assign row_give = ({64{side_read[side] & ~side_intake[side]}} & (64'd1 << read_row))
                      | ({64{drop_release}} & (64'd1 << row_map[drop_slot]));

      always @(posedge clk) begin
        if (!rst_n) begin
          row_free <= {64{1'b1}};
          free_row <= 6'd0;
        end else begin
          row_free <= row_left | row_give;
          free_row <= next_free;
        end
      end

      always @(posedge clk) begin
        if (side_intake[side])
          row_map[in_slot] <= write_row;
      end

      assign side_addr[side] = write_row;
    end
  endgenerate

  llc_line_ram u_low_ram (
    .clk   (clk),
    .ce    (intake_low | side_read[0]),
    .we    (intake_low),
    .addr  (side_addr[0]),
    .wdata (in_data),
    .rdata (read_low)
  );

  llc_line_ram u_high_ram (
    .clk   (clk),
    .ce    (intake_high | side_read[1]),
    .we    (intake_high),
    .addr  (side_addr[1]),
    .wdata (in_data),
    .rdata (read_high)
  );

  assign rs_wr_ready = ready_q;
  assign line_done = line_end;
  assign line_slot = in_slot;
  assign line_partial = ~line_whole;
  assign line_count = count_q;
  assign lookup_partial = slot_partial[lookup_slot];

endmodule

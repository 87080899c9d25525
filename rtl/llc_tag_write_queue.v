// Four-row tag write queue that drains set updates into idle tag sub-banks.
module llc_tag_write_queue (
  input            clk,
  input            rst_n,
  input            scan_en,

  // LOOKUP IN THE INPUT REGISTER
  input            lookup_valid,
  input            lookup_read,         // the lookup is taken and reads its sub-bank
  input      [1:0] lookup_sub_bank,
  input            hold,
  output     [2:0] dirty_count,
  output           drain_sure,          // a row drains this cycle whether or not the lookup is taken
  output     [3:0] free_slot,           // lowest slot without a pending write

  // SWEEP
  input            sweep_busy,
  input      [7:0] sweep_row,

  // WRITE FROM STAGE 2
  input      [3:0] fill_slot,           // one-hot, from registers
  input            fill_reuse,          // that slot holds the set
  input            push,                // the set changed: mark the slot pending
  input      [9:0] push_set,
  input    [527:0] push_row,
  input      [3:0] push_inject_way,
  input            push_inject_single,
  input            push_inject_double,

  // CONTENTS FOR BYPASS
  output     [3:0] slot_valid,
  output    [39:0] slot_set,
  output  [2111:0] slot_row,
  output    [15:0] slot_inject_way,
  output     [3:0] slot_inject_single,
  output     [3:0] slot_inject_double,

  // TAG MACRO WRITE
  output     [3:0] write_sub_bank,      // one-hot, all four during the sweep
  output     [7:0] write_row,
  output   [639:0] write_data
);

  localparam SLOTS = 4;
  localparam WAYS = 16;

  reg  [SLOTS-1:0]       valid_q;
  reg  [SLOTS-1:0]       dirty_q;
  reg  [SLOTS*SLOTS-1:0] older_q;       // bit i*4+j: slot i became pending before slot j

  wire [SLOTS*2-1:0]     slot_sub_bank;
  wire [SLOTS*640-1:0]   slot_codeword;
  wire [639:0]           push_codeword;
  wire [SLOTS-1:0]       same_sub_bank;
  wire [SLOTS-1:0]       eligible;
  wire [SLOTS-1:0]       drain;

  // PUSH ENCODING
  // Rows are held as codewords, so a drain goes to the macros without an
  // encoder in its path. Way w is bits [40w+39:40w]: check, state, tag.
  genvar way;
  generate
    for (way = 0; way < WAYS; way = way + 1) begin : g_encode
      wire [6:0] check;

      llc_secded40_enc u_encoder (
        .data  (push_row[way*33 +: 33]),
        .check (check)
      );

      assign push_codeword[way*40 +: 40] = {check, push_row[way*33 +: 33]};
    end
  endgenerate

  // SLOT STORAGE
  genvar slot;
  generate
    for (slot = 0; slot < SLOTS; slot = slot + 1) begin : g_slot
      wire        slot_clk;
      reg  [9:0]  set_q;
      reg  [1:0]  sub_bank_q;
      reg  [639:0] codeword_q;
      reg  [3:0]  inject_way_q;
      reg         inject_single_q;
      reg         inject_double_q;

      llc_clock_gate u_gate (
        .clk         (clk),
        .enable      (fill_slot[slot]),
        .test_enable (scan_en),
        .gated_clk   (slot_clk)
      );

      always @(posedge slot_clk) begin
        set_q <= push_set;
        sub_bank_q <= push_set[1:0] ^ push_set[3:2] ^ push_set[5:4] ^ push_set[7:6] ^ push_set[9:8];
        codeword_q <= push_codeword;
        if (push) begin
          inject_way_q <= push_inject_way;
          inject_single_q <= push_inject_single;
          inject_double_q <= push_inject_double;
        end
      end

      assign slot_set[slot*10 +: 10] = set_q;
      assign slot_sub_bank[slot*2 +: 2] = sub_bank_q;
      assign slot_codeword[slot*640 +: 640] = codeword_q;
      assign slot_inject_way[slot*4 +: 4] = inject_way_q;
      assign slot_inject_single[slot] = inject_single_q;
      assign slot_inject_double[slot] = inject_double_q;
      assign same_sub_bank[slot] = (sub_bank_q == lookup_sub_bank);

      for (way = 0; way < WAYS; way = way + 1) begin : g_way
        assign slot_row[slot*528+way*33 +: 33] = codeword_q[way*40 +: 33];
      end
    end
  endgenerate

  // SLOT STATE
  // A lookup that may update writes its set into the slot that already
  // holds it, else into a free one, before it knows whether the set
  // changes. Only push makes the row pending. A reused slot is rewritten
  // with the set it holds, and a free slot that gets no push is dropped.
  integer index;
  integer other;
  integer pick;

  always @(posedge clk) begin
    if (!rst_n) begin
      valid_q <= {SLOTS{1'b0}};
      dirty_q <= {SLOTS{1'b0}};
      older_q <= {SLOTS*SLOTS{1'b0}};
    end else begin
      for (index = 0; index < SLOTS; index = index + 1) begin
        if (fill_slot[index] && push) begin
          valid_q[index] <= 1'b1;
          dirty_q[index] <= 1'b1;
          for (other = 0; other < SLOTS; other = other + 1) begin
            if (other != index) begin
              older_q[index*SLOTS+other] <= 1'b0;
              older_q[other*SLOTS+index] <= 1'b1;
            end
          end
        end else if (fill_slot[index] && !fill_reuse) begin
          valid_q[index] <= 1'b0;
        end else if (drain[index]) begin
          dirty_q[index] <= 1'b0;
        end
      end
    end
  end

  assign slot_valid = valid_q;
  assign dirty_count = {2'b00, dirty_q[0]} + {2'b00, dirty_q[1]} + {2'b00, dirty_q[2]} + {2'b00, dirty_q[3]};
  assign free_slot = ~dirty_q & (dirty_q + 4'd1);
  assign drain_sure = (|dirty_q) & (!lookup_valid | (|(dirty_q & ~same_sub_bank)));

  // DRAIN CHOICE
  // The oldest pending row whose sub-bank the lookup leaves idle is written.
  // Nothing drains while the pipe is held, so a held lookup keeps its read data.
  assign eligible = dirty_q & ~({SLOTS{lookup_read}} & same_sub_bank) & {SLOTS{!hold && !sweep_busy}};

  genvar peer;
  generate
    for (slot = 0; slot < SLOTS; slot = slot + 1) begin : g_drain
      wire [SLOTS-1:0] older_than_slot;
      for (peer = 0; peer < SLOTS; peer = peer + 1) begin : g_peer
        assign older_than_slot[peer] = (peer != slot) && older_q[peer*SLOTS+slot];
      end
      assign drain[slot] = eligible[slot] && !(|(eligible & older_than_slot));
    end
  endgenerate

  // WRITE ROW
  reg  [639:0] drain_codeword;
  reg  [7:0]   drain_set_row;
  reg  [1:0]   drain_sub_bank;
  reg  [3:0]   drain_inject_way;
  reg          drain_inject_single;
  reg          drain_inject_double;
  wire [6:0]   empty_check;

  always @(*) begin
    drain_codeword = 640'd0;
    drain_set_row = 8'd0;
    drain_sub_bank = 2'd0;
    drain_inject_way = 4'd0;
    drain_inject_single = 1'b0;
    drain_inject_double = 1'b0;
    for (pick = 0; pick < SLOTS; pick = pick + 1) begin
      if (drain[pick]) begin
        drain_codeword = drain_codeword | slot_codeword[pick*640 +: 640];
        drain_set_row = drain_set_row | slot_set[pick*10+2 +: 8];
        drain_sub_bank = drain_sub_bank | slot_sub_bank[pick*2 +: 2];
        drain_inject_way = drain_inject_way | slot_inject_way[pick*4 +: 4];
        drain_inject_single = drain_inject_single | slot_inject_single[pick];
        drain_inject_double = drain_inject_double | slot_inject_double[pick];
      end
    end
  end

  // The sweep selects no slot and writes the codeword of an all-zero way
  // (state I) into every way
  llc_secded40_enc u_empty_encoder (
    .data  (33'd0),
    .check (empty_check)
  );

  generate
    for (way = 0; way < WAYS; way = way + 1) begin : g_write
      wire flip_low;
      wire flip_high;

      assign flip_low = (drain_inject_way == way) && (drain_inject_single || drain_inject_double);
      assign flip_high = (drain_inject_way == way) && drain_inject_double;
      assign write_data[way*40+33 +: 7] = drain_codeword[way*40+33 +: 7] | ({7{sweep_busy}} & empty_check);
      assign write_data[way*40+2 +: 31] = drain_codeword[way*40+2 +: 31];
      assign write_data[way*40+1] = drain_codeword[way*40+1] ^ flip_high;
      assign write_data[way*40] = drain_codeword[way*40] ^ flip_low;
    end
  endgenerate

  assign write_sub_bank = {4{sweep_busy}} | ({4{|drain}} & (4'b0001 << drain_sub_bank));
  assign write_row = sweep_busy ? sweep_row : drain_set_row;

endmodule

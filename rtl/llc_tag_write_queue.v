// Four-row tag write queue that holds set updates as codewords until an idle tag sub-bank takes them.
module llc_tag_write_queue (
  input             clk,
  input             rst_n,
  input             scan_en,

  // PUSH FROM STAGE 3
  input             push,
  input      [9:0]  push_set,
  input      [639:0] push_codeword,

  // DRAIN
  input             drain,                // the oldest row is written this cycle
  output     [2:0]  dirty_count,
  output     [3:0]  write_bank,           // one-hot sub-bank of the oldest row, 0 when none
  output     [7:0]  write_row,
  output     [639:0] write_data,

  // CONTENTS FOR BYPASS
  output     [3:0]  slot_valid,
  output     [39:0] slot_set,
  output    [2559:0] slot_codeword
);

  localparam SLOTS = 4;

  reg  [SLOTS-1:0]       valid_q;
  reg  [SLOTS-1:0]       dirty_q;
  reg  [SLOTS*SLOTS-1:0] older_q;        // bit i*4+j: slot i became pending before slot j
  reg  [SLOTS-1:0]       oldest_q;       // one-hot, the pending row written next
  reg  [3:0]             oldest_bank_q;

  wire [1:0]             push_bank;
  wire [SLOTS-1:0]       reuse_slot;
  wire [SLOTS-1:0]       free_slot;
  wire [SLOTS-1:0]       fill_slot;
  wire [SLOTS*2-1:0]     slot_bank;

  // SLOT CHOICE
  // A set that already holds a slot keeps it, so a set is never in two slots
  genvar slot;
  generate
    for (slot = 0; slot < SLOTS; slot = slot + 1) begin : g_reuse
      assign reuse_slot[slot] = valid_q[slot] && (slot_set[slot*10 +: 10] == push_set);
    end
  endgenerate

  assign push_bank = push_set[1:0] ^ push_set[3:2] ^ push_set[5:4] ^ push_set[7:6] ^ push_set[9:8];
  assign free_slot = ~dirty_q & (dirty_q + 4'd1);
  assign fill_slot = {SLOTS{push}} & ((|reuse_slot) ? reuse_slot : free_slot);

  // SLOT STORAGE
  generate
    for (slot = 0; slot < SLOTS; slot = slot + 1) begin : g_slot
      wire         slot_clk;
      reg  [9:0]   set_q;
      reg  [1:0]   bank_q;
      reg  [639:0] codeword_q;

      llc_clock_gate u_gate (
        .clk         (clk),
        .enable      (fill_slot[slot]),
        .test_enable (scan_en),
        .gated_clk   (slot_clk)
      );

      always @(posedge slot_clk) begin
        set_q <= push_set;
        bank_q <= push_bank;
        codeword_q <= push_codeword;
      end

      assign slot_set[slot*10 +: 10] = set_q;
      assign slot_bank[slot*2 +: 2] = bank_q;
      assign slot_codeword[slot*640 +: 640] = codeword_q;
    end
  endgenerate

  // SLOT STATE
  reg  [SLOTS-1:0]       dirty_next;
  reg  [SLOTS*SLOTS-1:0] older_next;
  reg  [SLOTS-1:0]       oldest_next;
  reg  [3:0]             oldest_bank_next;
  reg  [1:0]             bank_next;
  integer                index;
  integer                other;

  always @(*) begin
    dirty_next = dirty_q & ~({SLOTS{drain}} & oldest_q);
    older_next = older_q;
    for (index = 0; index < SLOTS; index = index + 1) begin
      if (fill_slot[index]) begin
        dirty_next[index] = 1'b1;
        for (other = 0; other < SLOTS; other = other + 1) begin
          if (other != index) begin
            older_next[index*SLOTS+other] = 1'b0;
            older_next[other*SLOTS+index] = 1'b1;
          end
        end
      end
    end
  end

  // The next row to write is chosen a cycle ahead, so the write bus is a
  // select of registers by a register
  always @(*) begin
    oldest_next = {SLOTS{1'b0}};
    oldest_bank_next = 4'd0;
    for (index = 0; index < SLOTS; index = index + 1) begin
      oldest_next[index] = dirty_next[index];
      for (other = 0; other < SLOTS; other = other + 1) begin
        if (other != index && dirty_next[other] && older_next[other*SLOTS+index])
          oldest_next[index] = 1'b0;
      end
      bank_next = fill_slot[index] ? push_bank : slot_bank[index*2 +: 2];
      if (oldest_next[index])
        oldest_bank_next = oldest_bank_next | (4'b0001 << bank_next);
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      valid_q <= {SLOTS{1'b0}};
      dirty_q <= {SLOTS{1'b0}};
      older_q <= {SLOTS*SLOTS{1'b0}};
      oldest_q <= {SLOTS{1'b0}};
      oldest_bank_q <= 4'd0;
    end else begin
      valid_q <= valid_q | fill_slot;
      dirty_q <= dirty_next;
      older_q <= older_next;
      oldest_q <= oldest_next;
      oldest_bank_q <= oldest_bank_next;
    end
  end

  assign slot_valid = valid_q;
  assign dirty_count = {2'b00, dirty_q[0]} + {2'b00, dirty_q[1]} + {2'b00, dirty_q[2]} + {2'b00, dirty_q[3]};

  // WRITE BUS
  reg  [639:0] oldest_codeword;
  reg  [7:0]   oldest_row;
  integer      pick;

  always @(*) begin
    oldest_codeword = 640'd0;
    oldest_row = 8'd0;
    for (pick = 0; pick < SLOTS; pick = pick + 1) begin
      if (oldest_q[pick]) begin
        oldest_codeword = oldest_codeword | slot_codeword[pick*640 +: 640];
        oldest_row = oldest_row | slot_set[pick*10+2 +: 8];
      end
    end
  end

  assign write_bank = oldest_bank_q;
  assign write_row = oldest_row;
  assign write_data = oldest_codeword;

endmodule

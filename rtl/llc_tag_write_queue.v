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
  input             drain_low,            // the low pair's row is written this cycle
  input             drain_high,           // the high pair's row is written this cycle
  output            all_pending,          // every slot holds a pending row
  output            low_first,            // the low pair's row goes first when both pairs may write

  // ROW OFFERED TO SUB-BANKS 0 AND 1
  output     [3:0]  low_bank,             // one-hot sub-bank, 0 when none
  output     [7:0]  low_row,
  output     [639:0] low_data,

  // ROW OFFERED TO SUB-BANKS 2 AND 3
  output     [3:0]  high_bank,
  output     [7:0]  high_row,
  output     [639:0] high_data,

  // CONTENTS FOR BYPASS
  output     [3:0]  slot_valid,
  output     [39:0] slot_set,
  output    [2559:0] slot_codeword
);

  localparam SLOTS = 4;

  reg  [SLOTS-1:0]       valid_q;
  reg  [SLOTS-1:0]       dirty_q;
  reg  [SLOTS*SLOTS-1:0] older_q;        // bit i*4+j: slot i became pending before slot j
  reg  [SLOTS-1:0]       low_q;          // one-hot, the oldest pending row of sub-banks 0 and 1
  reg  [SLOTS-1:0]       high_q;         // one-hot, the oldest pending row of sub-banks 2 and 3
  reg  [3:0]             low_bank_q;
  reg  [3:0]             high_bank_q;
  reg                    low_first_q;       // low row pending, and older than the high row if any

  wire [1:0]             push_bank;
  wire [SLOTS-1:0]       reuse_slot;
  wire [SLOTS-1:0]       free_slot;
  wire [SLOTS-1:0]       fill_slot;
  wire [SLOTS*2-1:0]     slot_bank;

  // SLOT CHOICE
  // A set that already holds a slot keeps it, so a set is never in two
  // slots. With all four slots pending the older offered row is forced out
  // this cycle, and the push takes its slot.
  genvar slot;
  generate
    for (slot = 0; slot < SLOTS; slot = slot + 1) begin : g_reuse
      assign reuse_slot[slot] = valid_q[slot] && (slot_set[slot*10 +: 10] == push_set);
    end
  endgenerate

  assign all_pending = &dirty_q;
  assign push_bank = push_set[1:0] ^ push_set[3:2] ^ push_set[5:4] ^ push_set[7:6] ^ push_set[9:8];
  assign free_slot = all_pending ? (low_first_q ? low_q : high_q) : (~dirty_q & (dirty_q + 4'd1));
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
  reg  [SLOTS*SLOTS-1:0] older_next;
  reg  [SLOTS*2-1:0]     bank_next;
  integer                index;
  integer                other;

  always @(*) begin
    older_next = older_q;
    for (index = 0; index < SLOTS; index = index + 1) begin
      bank_next[index*2 +: 2] = fill_slot[index] ? push_bank : slot_bank[index*2 +: 2];
      if (fill_slot[index]) begin
        for (other = 0; other < SLOTS; other = other + 1) begin
          if (other != index) begin
            older_next[index*SLOTS+other] = 1'b0;
            older_next[other*SLOTS+index] = 1'b1;
          end
        end
      end
    end
  end

  // Oldest pending row of each pair, packed as {low_first, high_bank,
  // low_bank, high_slot, low_slot}
  function [16:0] offer;
    input [SLOTS-1:0]       pending;
    input [SLOTS*SLOTS-1:0] older;
    input [SLOTS*2-1:0]     banks;
    reg   [SLOTS-1:0]       low_slot;
    reg   [SLOTS-1:0]       high_slot;
    reg   [3:0]             low_bank_onehot;
    reg   [3:0]             high_bank_onehot;
    reg                     first;
    integer                 slot_index;
    integer                 peer;
    begin
      low_slot = {SLOTS{1'b0}};
      high_slot = {SLOTS{1'b0}};
      low_bank_onehot = 4'd0;
      high_bank_onehot = 4'd0;
      first = 1'b0;
      for (slot_index = 0; slot_index < SLOTS; slot_index = slot_index + 1) begin
        low_slot[slot_index] = pending[slot_index] && !banks[slot_index*2+1];
        high_slot[slot_index] = pending[slot_index] && banks[slot_index*2+1];
        for (peer = 0; peer < SLOTS; peer = peer + 1) begin
          if (peer != slot_index && pending[peer] && (banks[peer*2+1] == banks[slot_index*2+1]) && older[peer*SLOTS+slot_index]) begin
            low_slot[slot_index] = 1'b0;
            high_slot[slot_index] = 1'b0;
          end
        end
      end
      for (slot_index = 0; slot_index < SLOTS; slot_index = slot_index + 1) begin
        if (low_slot[slot_index])
          low_bank_onehot = low_bank_onehot | (4'b0001 << banks[slot_index*2 +: 2]);
        if (high_slot[slot_index])
          high_bank_onehot = high_bank_onehot | (4'b0001 << banks[slot_index*2 +: 2]);
        for (peer = 0; peer < SLOTS; peer = peer + 1) begin
          if (peer != slot_index && low_slot[slot_index] && high_slot[peer] && older[slot_index*SLOTS+peer])
            first = 1'b1;
        end
      end
      if (!(|high_slot))
        first = |low_slot;
      offer = {first, high_bank_onehot, low_bank_onehot, high_slot, low_slot};
    end
  endfunction

  // Each pair of sub-banks is offered its oldest pending row a cycle ahead,
  // so each pair's write bus is a select of registers by a register. The
  // offer is worked out for each drain outcome and picked late, because
  // the drain depends on the lookup in the input register.
  wire [SLOTS-1:0] dirty_stay;
  wire [SLOTS-1:0] dirty_low;
  wire [SLOTS-1:0] dirty_high;
  wire [SLOTS-1:0] dirty_next;
  wire [16:0]      offer_stay;
  wire [16:0]      offer_low;
  wire [16:0]      offer_high;
  wire [16:0]      offer_next;

  assign dirty_stay = dirty_q | fill_slot;
  assign dirty_low = (dirty_q & ~low_q) | fill_slot;
  assign dirty_high = (dirty_q & ~high_q) | fill_slot;
  assign offer_stay = offer(dirty_stay, older_next, bank_next);
  assign offer_low = offer(dirty_low, older_next, bank_next);
  assign offer_high = offer(dirty_high, older_next, bank_next);

  assign dirty_next = drain_low ? dirty_low : (drain_high ? dirty_high : dirty_stay);
  assign offer_next = drain_low ? offer_low : (drain_high ? offer_high : offer_stay);

  always @(posedge clk) begin
    if (!rst_n) begin
      valid_q <= {SLOTS{1'b0}};
      dirty_q <= {SLOTS{1'b0}};
      older_q <= {SLOTS*SLOTS{1'b0}};
      low_q <= {SLOTS{1'b0}};
      high_q <= {SLOTS{1'b0}};
      low_bank_q <= 4'd0;
      high_bank_q <= 4'd0;
      low_first_q <= 1'b0;
    end else begin
      valid_q <= valid_q | fill_slot;
      dirty_q <= dirty_next;
      older_q <= older_next;
      low_q <= offer_next[3:0];
      high_q <= offer_next[7:4];
      low_bank_q <= offer_next[11:8];
      high_bank_q <= offer_next[15:12];
      low_first_q <= offer_next[16];
    end
  end

  assign slot_valid = valid_q;
  assign low_first = low_first_q;

  // WRITE BUSES
  reg  [639:0] low_codeword;
  reg  [639:0] high_codeword;
  reg  [7:0]   low_set_row;
  reg  [7:0]   high_set_row;
  integer      pick;

  always @(*) begin
    low_codeword = 640'd0;
    high_codeword = 640'd0;
    low_set_row = 8'd0;
    high_set_row = 8'd0;
    for (pick = 0; pick < SLOTS; pick = pick + 1) begin
      if (low_q[pick]) begin
        low_codeword = low_codeword | slot_codeword[pick*640 +: 640];
        low_set_row = low_set_row | slot_set[pick*10+2 +: 8];
      end
      if (high_q[pick]) begin
        high_codeword = high_codeword | slot_codeword[pick*640 +: 640];
        high_set_row = high_set_row | slot_set[pick*10+2 +: 8];
      end
    end
  end

  assign low_bank = low_bank_q;
  assign low_row = low_set_row;
  assign low_data = low_codeword;
  assign high_bank = high_bank_q;
  assign high_row = high_set_row;
  assign high_data = high_codeword;

endmodule

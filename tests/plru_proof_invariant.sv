module plru_proof_codeword (
  input  [639:0] codeword,
  output [111:0] syndrome,
  output [15:0]  valid                  // state field after correction
);

  genvar way;
  genvar bit_index;
  generate
    for (bit_index = 30; bit_index < 33; bit_index = bit_index + 1) begin : g_column
      wire [6:0] column;

      llc_secded40_enc u_column (
        .data  (33'd1 << bit_index),
        .check (column)
      );
    end

    for (way = 0; way < 16; way = way + 1) begin : g_way
      wire [32:0] data;
      wire [6:0]  check;
      wire [2:0]  state;

      assign data = codeword[way*40 +: 33];

      llc_secded40_enc u_encoder (
        .data  (data),
        .check (check)
      );

      assign syndrome[way*7 +: 7] = check ^ codeword[way*40+33 +: 7];
      assign state[0] = data[30] ^ (syndrome[way*7 +: 7] == g_column[30].column);
      assign state[1] = data[31] ^ (syndrome[way*7 +: 7] == g_column[31].column);
      assign state[2] = data[32] ^ (syndrome[way*7 +: 7] == g_column[32].column);
      assign valid[way] = |state;
    end
  endgenerate

endmodule


// The newest copy of a set's tag row is its queue slot, else the macro row
module plru_proof_newest (
  input  [9:0]    set,
  input  [639:0]  stored_row,
  input  [3:0]    slot_valid,
  input  [39:0]   slot_set,
  input  [2559:0] slot_codeword,
  output [639:0]  codeword
);

  reg [639:0] slot_pick;
  integer     slot;

  always @* begin
    slot_pick = 640'd0;
    for (slot = 0; slot < 4; slot = slot + 1) begin
      if (slot_valid[slot] && slot_set[slot*10 +: 10] == set)
        slot_pick = slot_pick | slot_codeword[slot*640 +: 640];
    end
  end

  assign codeword = (|slot_match(slot_valid, slot_set, set)) ? slot_pick : stored_row;

  function [3:0] slot_match;
    input [3:0]  valid;
    input [39:0] sets;
    input [9:0]  wanted;
    integer      index;
    begin
      for (index = 0; index < 4; index = index + 1)
        slot_match[index] = valid[index] && sets[index*10 +: 10] == wanted;
    end
  endfunction

endmodule


// Two trees agree on every node above a valid way
module plru_proof_agree (
  input  [15:0] valid,
  input  [14:0] tree_original,
  input  [14:0] tree_mutant,
  output        agree
);

  wire [14:0] differ;
  wire [15:0] way_agrees;

  assign differ = tree_original ^ tree_mutant;

  genvar way;
  generate
    for (way = 0; way < 16; way = way + 1) begin : g_way
      localparam [3:0]  WAY = way;
      localparam [14:0] PATH = (15'd1 << 0) | (15'd1 << (1 + WAY[3])) | (15'd1 << (3 + WAY[3:2]))
                               | (15'd1 << (7 + WAY[3:1]));

      assign way_agrees[way] = !valid[way] || !(|(differ & PATH));
    end
  endgenerate

  assign agree = &way_agrees;

endmodule


// What holds for every set, shown here for one
module plru_proof_set (
  input           busy,
  input  [7:0]    row,
  input  [3:0]    slot_valid,
  input  [3:0]    slot_dirty,
  input  [39:0]   slot_set,
  input  [2559:0] slot_codeword,
  input           last_valid,
  input  [9:0]    last_set,
  input  [14:0]   last_tree_original,
  input  [14:0]   last_tree_mutant,

  // THE SET
  input  [9:0]    set,
  input  [639:0]  stored_row,           // tag macro row of the set
  input  [14:0]   stored_tree_original, // tree in the pseudo-LRU macro
  input  [14:0]   stored_tree_mutant,
  output [3:0]    holds
);

  wire [639:0] newest;
  wire [111:0] syndrome;
  wire [15:0]  valid;
  wire         agree;
  reg          slots_clean;
  integer      slot;

  plru_proof_newest u_newest (
    .set           (set),
    .stored_row    (stored_row),
    .slot_valid    (slot_valid),
    .slot_set      (slot_set),
    .slot_codeword (slot_codeword),
    .codeword      (newest)
  );

  plru_proof_codeword u_codeword (
    .codeword (newest),
    .syndrome (syndrome),
    .valid    (valid)
  );

  plru_proof_agree u_agree (
    .valid         (valid),
    .tree_original (stored_tree_original),
    .tree_mutant   (stored_tree_mutant),
    .agree         (agree)
  );

  always @* begin
    slots_clean = 1'b1;
    for (slot = 0; slot < 4; slot = slot + 1) begin
      if (slot_valid[slot] && !slot_dirty[slot] && slot_set[slot*10 +: 10] == set
          && slot_codeword[slot*640 +: 640] != stored_row)
        slots_clean = 1'b0;
    end
  end

  // The sweep has cleared every row below its counter. After it, a tree differs only on nodes whose ways are all
  // invalid, a written-back slot matches its row, and the last pseudo-LRU write matches its macro lane.
  assign holds[0] = !busy || set[9:2] >= row || stored_row == 640'd0;
  assign holds[1] = busy || agree;
  assign holds[2] = busy || slots_clean;
  assign holds[3] = !(last_valid && last_set == set)
                    || (last_tree_original == stored_tree_original && last_tree_mutant == stored_tree_mutant);

endmodule


// What holds for the pipeline, the tag write queue and the read registers
module plru_proof_state (
  input           busy,
  input           s1_valid,
  input           s2_valid,
  input           s3_valid,
  input           stale,
  input           fresh,
  input           last_valid,
  input  [9:0]    last_set,

  // STAGES
  input  [9:0]    s1_set,
  input  [3:0]    s1_bank,
  input  [9:0]    s2_set,
  input           s2_prev_match,
  input  [527:0]  s2_data,
  input  [111:0]  s2_syndrome,
  input  [9:0]    s3_set,
  input  [527:0]  s3_row,
  input  [15:0]   s3_use,
  input  [3:0]    s3_way,
  input           s3_touch,
  input  [2:0]    s3_state_new,

  // TAG WRITE QUEUE
  input  [3:0]    slot_valid,
  input  [3:0]    slot_dirty,
  input  [15:0]   older,
  input  [3:0]    low_slot,
  input  [3:0]    high_slot,
  input  [3:0]    low_bank,
  input  [3:0]    high_bank,
  input           low_first,
  input  [39:0]   slot_set,
  input  [7:0]    slot_bank,
  input  [2559:0] slot_codeword,

  // TREES OF BOTH COPIES
  input  [14:0]   s2_tree_original,
  input  [14:0]   s2_tree_mutant,
  input  [14:0]   s3_tree_original,
  input  [14:0]   s3_tree_mutant,
  input  [14:0]   held_tree_original,
  input  [14:0]   held_tree_mutant,
  input  [14:0]   last_tree_original,
  input  [14:0]   last_tree_mutant,

  // MACRO READ REGISTERS
  input  [2559:0] tag_read,             // sub-bank * 5 + macro
  input  [127:0]  plru_read_original,   // macro
  input  [127:0]  plru_read_mutant,

  // MACRO CONTENTS OF THE SETS IN STAGES 1 TO 3
  input  [639:0]  s1_stored_row,
  input  [639:0]  s2_newest,            // newest tag row of the set in stage 2
  input  [14:0]   s1_stored_tree_original,
  input  [14:0]   s1_stored_tree_mutant,
  input  [14:0]   s2_stored_tree_original,
  input  [14:0]   s2_stored_tree_mutant,
  input  [14:0]   s3_stored_tree_original,
  input  [14:0]   s3_stored_tree_mutant,
  output [18:0]   holds
);

  function [1:0] sub_bank;
    input [9:0] set;
    begin
      sub_bank = set[1:0] ^ set[3:2] ^ set[5:4] ^ set[7:6] ^ set[9:8];
    end
  endfunction

  function [4:0] select_bank5;
    input [19:0] bits;
    input [1:0]  bank;
    begin
      select_bank5 = bank[1] ? (bank[0] ? bits[19:15] : bits[14:10]) : (bank[0] ? bits[9:5] : bits[4:0]);
    end
  endfunction

  function [39:0] select_bank40;
    input [159:0] bits;
    input [1:0]   bank;
    begin
      select_bank40 = bank[1] ? (bank[0] ? bits[159:120] : bits[119:80]) : (bank[0] ? bits[79:40] : bits[39:0]);
    end
  endfunction

  function [639:0] select_bank640;
    input [2559:0] bits;
    input [1:0]    bank;
    begin
      select_bank640 = bank[1] ? (bank[0] ? bits[2559:1920] : bits[1919:1280]) : (bank[0] ? bits[1279:640] : bits[639:0]);
    end
  endfunction

  function one_or_none;
    input [3:0] bits;
    begin
      one_or_none = (bits & (bits - 4'd1)) == 4'd0;
    end
  endfunction

  // QUEUE ORDER
  // Slot i is older than slot j when older[i*4+j] is set. Among filled slots that is a strict total order.
  reg order_holds;
  reg sets_differ;
  reg banks_match;
  integer first;
  integer second;
  integer third;

  always @* begin
    order_holds = 1'b1;
    sets_differ = 1'b1;
    banks_match = 1'b1;
    for (first = 0; first < 4; first = first + 1) begin
      if (slot_valid[first] && slot_bank[first*2 +: 2] != sub_bank(slot_set[first*10 +: 10]))
        banks_match = 1'b0;
      for (second = 0; second < 4; second = second + 1) begin
        if (first != second && slot_valid[first] && slot_valid[second]) begin
          if (older[first*4+second] == older[second*4+first])
            order_holds = 1'b0;
          if (slot_set[first*10 +: 10] == slot_set[second*10 +: 10])
            sets_differ = 1'b0;
        end
        for (third = 0; third < 4; third = third + 1) begin
          if (first != second && third != first && third != second && slot_valid[first] && slot_valid[second]
              && slot_valid[third] && older[first*4+second] && older[second*4+third] && !older[first*4+third])
            order_holds = 1'b0;
        end
      end
    end
  end

  // OFFERED ROWS
  // Each pair's offered slot is pending, belongs to the pair, and its sub-bank is the one offered.
  reg  [3:0] low_bank_expected;
  reg  [3:0] high_bank_expected;
  integer    slot;

  always @* begin
    low_bank_expected = 4'd0;
    high_bank_expected = 4'd0;
    for (slot = 0; slot < 4; slot = slot + 1) begin
      if (low_slot[slot])
        low_bank_expected = low_bank_expected | (4'b0001 << slot_bank[slot*2 +: 2]);
      if (high_slot[slot])
        high_bank_expected = high_bank_expected | (4'b0001 << slot_bank[slot*2 +: 2]);
    end
  end

  wire all_pending;
  wire offers_hold;

  assign all_pending = &slot_dirty;
  assign offers_hold = one_or_none(low_slot) && one_or_none(high_slot)
                       && (low_slot & ~slot_dirty) == 4'd0 && (high_slot & ~slot_dirty) == 4'd0
                       && (low_slot & {slot_bank[7], slot_bank[5], slot_bank[3], slot_bank[1]}) == 4'd0
                       && (high_slot & ~{slot_bank[7], slot_bank[5], slot_bank[3], slot_bank[1]}) == 4'd0
                       && low_bank == low_bank_expected && high_bank == high_bank_expected
                       && (!low_first || low_slot != 4'd0)
                       && (low_first || !all_pending || high_slot != 4'd0);

  // STAGE 1
  // Its tag read register holds its row unless a pending slot holds a newer one, and its tree read register, or the
  // lane kept from it, holds its tree unless the last write is newer.
  wire [639:0] s1_read_row;
  reg          s1_pending;

  assign s1_read_row = select_bank640(tag_read, sub_bank(s1_set));

  always @* begin
    s1_pending = 1'b0;
    for (slot = 0; slot < 4; slot = slot + 1) begin
      if (slot_valid[slot] && slot_dirty[slot] && slot_set[slot*10 +: 10] == s1_set)
        s1_pending = 1'b1;
    end
  end

  wire [63:0] s1_plru_row_original;
  wire [63:0] s1_plru_row_mutant;
  wire [14:0] s1_lane_original;
  wire [14:0] s1_lane_mutant;
  wire        s1_last;

  assign s1_plru_row_original = s1_set[9] ? plru_read_original[127:64] : plru_read_original[63:0];
  assign s1_plru_row_mutant = s1_set[9] ? plru_read_mutant[127:64] : plru_read_mutant[63:0];
  assign s1_lane_original = fresh ? s1_plru_row_original >> {s1_set[1:0], 4'd0} : held_tree_original;
  assign s1_lane_mutant = fresh ? s1_plru_row_mutant >> {s1_set[1:0], 4'd0} : held_tree_mutant;
  assign s1_last = last_valid && last_set == s1_set;

  // STAGE 2
  wire [111:0] s2_newest_syndrome;
  wire [15:0]  s2_newest_valid;
  reg  [527:0] s2_newest_data;

  plru_proof_codeword u_s2_codeword (
    .codeword (s2_newest),
    .syndrome (s2_newest_syndrome),
    .valid    (s2_newest_valid)
  );

  integer way;

  always @* begin
    for (way = 0; way < 16; way = way + 1)
      s2_newest_data[way*33 +: 33] = s2_newest[way*40 +: 33];
  end

  // STAGE 3
  // A way that the update makes valid was valid before, or is the one way that the tree moves away from.
  reg [15:0] s3_valid_ways;
  reg        s3_use_holds;

  always @* begin
    s3_use_holds = 1'b1;
    for (way = 0; way < 16; way = way + 1) begin
      s3_valid_ways[way] = |s3_row[way*33+30 +: 3];
      if (s3_use[way] && s3_state_new != 3'd0 && !s3_valid_ways[way] && !(s3_touch && s3_way == way))
        s3_use_holds = 1'b0;
    end
  end

  wire s3_agree;

  plru_proof_agree u_s3_agree (
    .valid         (s3_valid_ways),
    .tree_original (s3_tree_original),
    .tree_mutant   (s3_tree_mutant),
    .agree         (s3_agree)
  );

  // The pipeline and the queue are empty while the sweep runs
  assign holds[0] = !busy || (!s1_valid && !s2_valid && !s3_valid && !stale && !fresh && !last_valid
                              && slot_valid == 4'd0 && slot_dirty == 4'd0 && older == 16'd0
                              && low_slot == 4'd0 && high_slot == 4'd0 && low_bank == 4'd0 && high_bank == 4'd0
                              && !low_first);

  assign holds[1] = (slot_dirty & ~slot_valid) == 4'd0;
  assign holds[2] = sets_differ;
  assign holds[3] = banks_match;
  assign holds[4] = order_holds;
  assign holds[5] = offers_hold;

  // A reread follows a hold, which pushes nothing while a forced row leaves
  assign holds[6] = !stale || (s1_valid && !all_pending);

  assign holds[7] = !s1_valid || s1_bank == (4'b0001 << sub_bank(s1_set));
  assign holds[8] = !s1_valid || stale || s1_pending || s1_read_row == s1_stored_row;
  assign holds[9] = !s1_valid || stale || s1_last || s1_lane_original == s1_stored_tree_original;
  assign holds[10] = !s1_valid || stale || s1_last || s1_lane_mutant == s1_stored_tree_mutant;

  assign holds[11] = !s2_valid || s2_prev_match == (s3_valid && s3_set == s2_set);
  assign holds[12] = !s2_valid || (s2_data == s2_newest_data && s2_syndrome == s2_newest_syndrome);
  assign holds[13] = !s2_valid || s2_tree_original == s2_stored_tree_original;
  assign holds[14] = !s2_valid || s2_tree_mutant == s2_stored_tree_mutant;

  assign holds[15] = !s3_valid || s3_tree_original == s3_stored_tree_original;
  assign holds[16] = !s3_valid || s3_tree_mutant == s3_stored_tree_mutant;
  assign holds[17] = !s3_valid || s3_agree;
  assign holds[18] = !s3_valid || s3_use_holds;

endmodule


// One set's lane of a pseudo-LRU macro pair, next, and what a read of its row returns
module plru_proof_lane (
  input  [9:0]   set,
  input  [14:0]  tree,
  input  [1:0]   read_enable,
  input  [13:0]  read_address,
  input  [127:0] read_value,
  input  [1:0]   write_enable,
  input  [13:0]  write_address,
  input  [127:0] write_data,
  input  [127:0] write_mask,
  output [14:0]  tree_next,
  output         read_matches
);

  wire        reads;
  wire        writes;
  wire [63:0] mask;
  wire [63:0] data;
  wire [63:0] value;

  assign reads = set[9] ? (read_enable[1] && read_address[13:7] == set[8:2]) : (read_enable[0] && read_address[6:0] == set[8:2]);
  assign writes = set[9] ? (write_enable[1] && write_address[13:7] == set[8:2]) : (write_enable[0] && write_address[6:0] == set[8:2]);
  assign mask = (set[9] ? write_mask[127:64] : write_mask[63:0]) >> {set[1:0], 4'd0};
  assign data = (set[9] ? write_data[127:64] : write_data[63:0]) >> {set[1:0], 4'd0};
  assign value = (set[9] ? read_value[127:64] : read_value[63:0]) >> {set[1:0], 4'd0};

  assign tree_next = writes ? ((tree & ~mask[14:0]) | (data[14:0] & mask[14:0])) : tree;
  assign read_matches = !reads || value[14:0] == tree;

endmodule


// Both copies' macros, seen through five sets: any set, the set looked up, and the sets in stages 1 to 3. The state
// invariant is assumed now and asserted next, and the set invariant is assumed for every probe and asserted for the
// first, which stands for every set.
module plru_proof_harness (
  input  [39:0]   in_line,
  input           s1_load,              // clock gates of stages 1 to 3
  input           s2_load,
  input           s3_load,
  input           push,                 // stage 3 writes its set back
  input  [639:0]  push_codeword,
  input  [639:0]  s1_codeword,          // stage 1's newest row, as the pipe sees it

  // PROBES
  input  [49:0]   probe_set,
  input  [3199:0] probe_row,
  input  [74:0]   probe_tree_original,
  input  [74:0]   probe_tree_mutant,

  // TAG MACROS, SHARED
  input  [19:0]   tag_enable,
  input  [19:0]   tag_write,
  input  [159:0]  tag_address,
  input  [2559:0] tag_write_data,
  input  [2559:0] tag_read_value,       // what an enabled macro reads
  input  [2559:0] tag_read_now,

  // PSEUDO-LRU MACROS OF EACH COPY
  input  [1:0]    plru_read_enable_original,
  input  [13:0]   plru_read_address_original,
  input  [1:0]    plru_write_enable_original,
  input  [13:0]   plru_write_address_original,
  input  [127:0]  plru_write_data_original,
  input  [127:0]  plru_write_mask_original,
  input  [127:0]  plru_read_value_original,
  input  [127:0]  plru_read_original_now,
  input  [1:0]    plru_read_enable_mutant,
  input  [13:0]   plru_read_address_mutant,
  input  [1:0]    plru_write_enable_mutant,
  input  [13:0]   plru_write_address_mutant,
  input  [127:0]  plru_write_data_mutant,
  input  [127:0]  plru_write_mask_mutant,
  input  [127:0]  plru_read_value_mutant,
  input  [127:0]  plru_read_mutant_now,

  // REGISTERS NOW
  input           busy_now,
  input  [7:0]    row_now,
  input           s1_valid_now,
  input           s2_valid_now,
  input           s3_valid_now,
  input           stale_now,
  input           fresh_now,
  input           last_valid_now,
  input  [9:0]    last_set_now,
  input  [9:0]    s1_set_now,
  input  [3:0]    s1_bank_now,
  input  [9:0]    s2_set_now,
  input           s2_prev_match_now,
  input  [527:0]  s2_data_now,
  input  [111:0]  s2_syndrome_now,
  input  [9:0]    s3_set_now,
  input  [527:0]  s3_row_now,
  input  [15:0]   s3_use_now,
  input  [3:0]    s3_way_now,
  input           s3_touch_now,
  input  [2:0]    s3_state_new_now,
  input  [3:0]    slot_valid_now,
  input  [3:0]    slot_dirty_now,
  input  [15:0]   older_now,
  input  [3:0]    low_slot_now,
  input  [3:0]    high_slot_now,
  input  [3:0]    low_bank_now,
  input  [3:0]    high_bank_now,
  input           low_first_now,
  input  [39:0]   slot_set_now,
  input  [7:0]    slot_bank_now,
  input  [2559:0] slot_codeword_now,
  input  [14:0]   s2_tree_original_now,
  input  [14:0]   s2_tree_mutant_now,
  input  [14:0]   s3_tree_original_now,
  input  [14:0]   s3_tree_mutant_now,
  input  [14:0]   held_tree_original_now,
  input  [14:0]   held_tree_mutant_now,
  input  [14:0]   last_tree_original_now,
  input  [14:0]   last_tree_mutant_now,

  // REGISTERS NEXT
  input           busy_next,
  input  [7:0]    row_next,
  input           s1_valid_next,
  input           s2_valid_next,
  input           s3_valid_next,
  input           stale_next,
  input           fresh_next,
  input           last_valid_next,
  input  [9:0]    last_set_next,
  input  [9:0]    s1_set_next,
  input  [3:0]    s1_bank_next,
  input  [9:0]    s2_set_next,
  input           s2_prev_match_next,
  input  [527:0]  s2_data_next,
  input  [111:0]  s2_syndrome_next,
  input  [9:0]    s3_set_next,
  input  [527:0]  s3_row_next,
  input  [15:0]   s3_use_next,
  input  [3:0]    s3_way_next,
  input           s3_touch_next,
  input  [2:0]    s3_state_new_next,
  input  [3:0]    slot_valid_next,
  input  [3:0]    slot_dirty_next,
  input  [15:0]   older_next,
  input  [3:0]    low_slot_next,
  input  [3:0]    high_slot_next,
  input  [3:0]    low_bank_next,
  input  [3:0]    high_bank_next,
  input           low_first_next,
  input  [39:0]   slot_set_next,
  input  [7:0]    slot_bank_next,
  input  [2559:0] slot_codeword_next,
  input  [14:0]   s2_tree_original_next,
  input  [14:0]   s2_tree_mutant_next,
  input  [14:0]   s3_tree_original_next,
  input  [14:0]   s3_tree_mutant_next,
  input  [14:0]   held_tree_original_next,
  input  [14:0]   held_tree_mutant_next,
  input  [14:0]   last_tree_original_next,
  input  [14:0]   last_tree_mutant_next
);

  localparam PROBES = 5;

  function [1:0] sub_bank;
    input [9:0] set;
    begin
      sub_bank = set[1:0] ^ set[3:2] ^ set[5:4] ^ set[7:6] ^ set[9:8];
    end
  endfunction

  function [4:0] select_bank5;
    input [19:0] bits;
    input [1:0]  bank;
    begin
      select_bank5 = bank[1] ? (bank[0] ? bits[19:15] : bits[14:10]) : (bank[0] ? bits[9:5] : bits[4:0]);
    end
  endfunction

  function [39:0] select_bank40;
    input [159:0] bits;
    input [1:0]   bank;
    begin
      select_bank40 = bank[1] ? (bank[0] ? bits[159:120] : bits[119:80]) : (bank[0] ? bits[79:40] : bits[39:0]);
    end
  endfunction

  function [639:0] select_bank640;
    input [2559:0] bits;
    input [1:0]    bank;
    begin
      select_bank640 = bank[1] ? (bank[0] ? bits[2559:1920] : bits[1919:1280]) : (bank[0] ? bits[1279:640] : bits[639:0]);
    end
  endfunction

  // MACRO READ REGISTERS NEXT
  reg [2559:0] tag_read_next;
  reg [127:0]  plru_read_original_next;
  reg [127:0]  plru_read_mutant_next;
  integer      index;

  always @* begin
    for (index = 0; index < 20; index = index + 1)
      tag_read_next[index*128 +: 128] = tag_enable[index] ? tag_read_value[index*128 +: 128] : tag_read_now[index*128 +: 128];
    for (index = 0; index < 2; index = index + 1) begin
      plru_read_original_next[index*64 +: 64] = plru_read_enable_original[index] ? plru_read_value_original[index*64 +: 64]
                                                                                  : plru_read_original_now[index*64 +: 64];
      plru_read_mutant_next[index*64 +: 64] = plru_read_enable_mutant[index] ? plru_read_value_mutant[index*64 +: 64]
                                                                              : plru_read_mutant_now[index*64 +: 64];
    end
  end

  // PROBED ROWS NEXT
  // A macro reads its old row in the cycle that it writes it, and the pseudo-LRU macros write under a bit mask.
  wire [3199:0] probe_row_next;
  wire [74:0]   probe_tree_original_next;
  wire [74:0]   probe_tree_mutant_next;
  wire [PROBES-1:0] reads_match;
  wire [PROBES*2-1:0] plru_reads_match;

  genvar probe;
  genvar macro;
  generate
    for (probe = 0; probe < PROBES; probe = probe + 1) begin : g_probe
      wire [9:0]    set;
      wire [5:0]    lane;
      wire [4:0]    enable;
      wire [4:0]    write;
      wire [39:0]   address;
      wire [639:0]  write_data;
      wire [639:0]  read_value;
      wire [14:0]   tree_original;
      wire [14:0]   tree_mutant;
      wire [4:0]    tag_reads_match;

      assign set = probe_set[probe*10 +: 10];
      assign lane = {set[1:0], 4'd0};
      assign tree_original = probe_tree_original[probe*15 +: 15];
      assign tree_mutant = probe_tree_mutant[probe*15 +: 15];

      // The five macros of the set's sub-bank
      assign enable = select_bank5(tag_enable, sub_bank(set));
      assign write = select_bank5(tag_write, sub_bank(set));
      assign address = select_bank40(tag_address, sub_bank(set));
      assign write_data = select_bank640(tag_write_data, sub_bank(set));
      assign read_value = select_bank640(tag_read_value, sub_bank(set));

      for (macro = 0; macro < 5; macro = macro + 1) begin : g_macro
        wire hit;

        assign hit = enable[macro] && address[macro*8 +: 8] == set[9:2];
        assign probe_row_next[probe*640 + macro*128 +: 128] = (hit && write[macro]) ? write_data[macro*128 +: 128]
                                                                                  : probe_row[probe*640 + macro*128 +: 128];
        assign tag_reads_match[macro] = !hit || read_value[macro*128 +: 128] == probe_row[probe*640 + macro*128 +: 128];
      end

      plru_proof_lane u_original (
        .set          (set),
        .tree         (tree_original),
        .read_enable  (plru_read_enable_original),
        .read_address (plru_read_address_original),
        .read_value   (plru_read_value_original),
        .write_enable (plru_write_enable_original),
        .write_address(plru_write_address_original),
        .write_data   (plru_write_data_original),
        .write_mask   (plru_write_mask_original),
        .tree_next    (probe_tree_original_next[probe*15 +: 15]),
        .read_matches (plru_reads_match[probe*2])
      );

      plru_proof_lane u_mutant (
        .set          (set),
        .tree         (tree_mutant),
        .read_enable  (plru_read_enable_mutant),
        .read_address (plru_read_address_mutant),
        .read_value   (plru_read_value_mutant),
        .write_enable (plru_write_enable_mutant),
        .write_address(plru_write_address_mutant),
        .write_data   (plru_write_data_mutant),
        .write_mask   (plru_write_mask_mutant),
        .tree_next    (probe_tree_mutant_next[probe*15 +: 15]),
        .read_matches (plru_reads_match[probe*2+1])
      );

      assign reads_match[probe] = &tag_reads_match;
    end
  endgenerate

  // Probes of one set see one row
  reg probes_agree;
  integer first;
  integer second;

  always @* begin
    probes_agree = 1'b1;
    for (first = 0; first < PROBES; first = first + 1) begin
      for (second = 0; second < PROBES; second = second + 1) begin
        if (probe_set[first*10 +: 10] == probe_set[second*10 +: 10]
            && (probe_row[first*640 +: 640] != probe_row[second*640 +: 640]
                || probe_tree_original[first*15 +: 15] != probe_tree_original[second*15 +: 15]
                || probe_tree_mutant[first*15 +: 15] != probe_tree_mutant[second*15 +: 15]))
          probes_agree = 1'b0;
      end
    end
  end

  wire [669:0] probe_next [0:PROBES-1];

  generate
    for (probe = 0; probe < PROBES; probe = probe + 1) begin : g_probe_next
      assign probe_next[probe] = {probe_tree_mutant_next[probe*15 +: 15], probe_tree_original_next[probe*15 +: 15],
                                  probe_row_next[probe*640 +: 640]};
    end
  endgenerate

  wire [669:0] s1_now;
  wire [669:0] s2_now;
  wire [669:0] s3_now;
  wire [669:0] s1_next;
  wire [669:0] s2_next;
  wire [669:0] s3_next;
  wire         roles_probed;

  assign s1_now = {probe_tree_mutant[44:30], probe_tree_original[44:30], probe_row[2*640 +: 640]};
  assign s2_now = {probe_tree_mutant[59:45], probe_tree_original[59:45], probe_row[3*640 +: 640]};
  assign s3_now = {probe_tree_mutant[74:60], probe_tree_original[74:60], probe_row[4*640 +: 640]};
  // A stage that loads takes the set of the stage or lookup before it
  assign s1_next = s1_load ? probe_next[1] : probe_next[2];
  assign s2_next = s2_load ? probe_next[2] : probe_next[3];
  assign s3_next = s3_load ? probe_next[3] : probe_next[4];
  assign roles_probed = probe_set[19:10] == (in_line[9:0] ^ in_line[19:10]) && probe_set[29:20] == s1_set_now
                        && probe_set[39:30] == s2_set_now && probe_set[49:40] == s3_set_now;

  // STATE NOW AND NEXT
  wire [18:0] state_now;
  wire [18:0] state_next;

  plru_proof_state u_state_now (
    .busy                    (busy_now),
    .s1_valid                (s1_valid_now),
    .s2_valid                (s2_valid_now),
    .s3_valid                (s3_valid_now),
    .stale                   (stale_now),
    .fresh                   (fresh_now),
    .last_valid              (last_valid_now),
    .last_set                (last_set_now),
    .s1_set                  (s1_set_now),
    .s1_bank                 (s1_bank_now),
    .s2_set                  (s2_set_now),
    .s2_prev_match           (s2_prev_match_now),
    .s2_data                 (s2_data_now),
    .s2_syndrome             (s2_syndrome_now),
    .s3_set                  (s3_set_now),
    .s3_row                  (s3_row_now),
    .s3_use                  (s3_use_now),
    .s3_way                  (s3_way_now),
    .s3_touch                (s3_touch_now),
    .s3_state_new            (s3_state_new_now),
    .slot_valid              (slot_valid_now),
    .slot_dirty              (slot_dirty_now),
    .older                   (older_now),
    .low_slot                (low_slot_now),
    .high_slot               (high_slot_now),
    .low_bank                (low_bank_now),
    .high_bank               (high_bank_now),
    .low_first               (low_first_now),
    .slot_set                (slot_set_now),
    .slot_bank               (slot_bank_now),
    .slot_codeword           (slot_codeword_now),
    .s2_tree_original        (s2_tree_original_now),
    .s2_tree_mutant          (s2_tree_mutant_now),
    .s3_tree_original        (s3_tree_original_now),
    .s3_tree_mutant          (s3_tree_mutant_now),
    .held_tree_original      (held_tree_original_now),
    .held_tree_mutant        (held_tree_mutant_now),
    .last_tree_original      (last_tree_original_now),
    .last_tree_mutant        (last_tree_mutant_now),
    .tag_read                (tag_read_now),
    .plru_read_original      (plru_read_original_now),
    .plru_read_mutant        (plru_read_mutant_now),
    .s1_stored_row           (s1_now[639:0]),
    .s2_newest               (s2_newest_now),
    .s1_stored_tree_original (s1_now[654:640]),
    .s1_stored_tree_mutant   (s1_now[669:655]),
    .s2_stored_tree_original (s2_now[654:640]),
    .s2_stored_tree_mutant   (s2_now[669:655]),
    .s3_stored_tree_original (s3_now[654:640]),
    .s3_stored_tree_mutant   (s3_now[669:655]),
    .holds                   (state_now)
  );

  plru_proof_state u_state_next (
    .busy                    (busy_next),
    .s1_valid                (s1_valid_next),
    .s2_valid                (s2_valid_next),
    .s3_valid                (s3_valid_next),
    .stale                   (stale_next),
    .fresh                   (fresh_next),
    .last_valid              (last_valid_next),
    .last_set                (last_set_next),
    .s1_set                  (s1_set_next),
    .s1_bank                 (s1_bank_next),
    .s2_set                  (s2_set_next),
    .s2_prev_match           (s2_prev_match_next),
    .s2_data                 (s2_data_next),
    .s2_syndrome             (s2_syndrome_next),
    .s3_set                  (s3_set_next),
    .s3_row                  (s3_row_next),
    .s3_use                  (s3_use_next),
    .s3_way                  (s3_way_next),
    .s3_touch                (s3_touch_next),
    .s3_state_new            (s3_state_new_next),
    .slot_valid              (slot_valid_next),
    .slot_dirty              (slot_dirty_next),
    .older                   (older_next),
    .low_slot                (low_slot_next),
    .high_slot               (high_slot_next),
    .low_bank                (low_bank_next),
    .high_bank               (high_bank_next),
    .low_first               (low_first_next),
    .slot_set                (slot_set_next),
    .slot_bank               (slot_bank_next),
    .slot_codeword           (slot_codeword_next),
    .s2_tree_original        (s2_tree_original_next),
    .s2_tree_mutant          (s2_tree_mutant_next),
    .s3_tree_original        (s3_tree_original_next),
    .s3_tree_mutant          (s3_tree_mutant_next),
    .held_tree_original      (held_tree_original_next),
    .held_tree_mutant        (held_tree_mutant_next),
    .last_tree_original      (last_tree_original_next),
    .last_tree_mutant        (last_tree_mutant_next),
    .tag_read                (tag_read_next),
    .plru_read_original      (plru_read_original_next),
    .plru_read_mutant        (plru_read_mutant_next),
    .s1_stored_row           (s1_next[639:0]),
    .s2_newest               (s2_load ? s1_newest_next : s2_newest_next),
    .s1_stored_tree_original (s1_next[654:640]),
    .s1_stored_tree_mutant   (s1_next[669:655]),
    .s2_stored_tree_original (s2_next[654:640]),
    .s2_stored_tree_mutant   (s2_next[669:655]),
    .s3_stored_tree_original (s3_next[654:640]),
    .s3_stored_tree_mutant   (s3_next[669:655]),
    .holds                   (state_next)
  );

  // SETS NOW AND NEXT
  wire [PROBES*4-1:0] sets_now;
  wire [3:0]          set_next;

  generate
    for (probe = 0; probe < PROBES; probe = probe + 1) begin : g_set_now
      plru_proof_set u_set (
        .busy                 (busy_now),
        .row                  (row_now),
        .slot_valid           (slot_valid_now),
        .slot_dirty           (slot_dirty_now),
        .slot_set             (slot_set_now),
        .slot_codeword        (slot_codeword_now),
        .last_valid           (last_valid_now),
        .last_set             (last_set_now),
        .last_tree_original   (last_tree_original_now),
        .last_tree_mutant     (last_tree_mutant_now),
        .set                  (probe_set[probe*10 +: 10]),
        .stored_row           (probe_row[probe*640 +: 640]),
        .stored_tree_original (probe_tree_original[probe*15 +: 15]),
        .stored_tree_mutant   (probe_tree_mutant[probe*15 +: 15]),
        .holds                (sets_now[probe*4 +: 4])
      );
    end
  endgenerate

  plru_proof_set u_set_next (
    .busy                 (busy_next),
    .row                  (row_next),
    .slot_valid           (slot_valid_next),
    .slot_dirty           (slot_dirty_next),
    .slot_set             (slot_set_next),
    .slot_codeword        (slot_codeword_next),
    .last_valid           (last_valid_next),
    .last_set             (last_set_next),
    .last_tree_original   (last_tree_original_next),
    .last_tree_mutant     (last_tree_mutant_next),
    .set                  (probe_set[9:0]),
    .stored_row           (probe_row_next[639:0]),
    .stored_tree_original (probe_tree_original_next[14:0]),
    .stored_tree_mutant   (probe_tree_mutant_next[14:0]),
    .holds                (set_next)
  );

  // NEWEST ROWS ACROSS THE STEP
  // These codeword equalities are proved on their own and then assumed, so that the solver meets the check-bit
  // logic of the invariant only where it sees equal codewords.
  wire [639:0] s1_newest_next;
  wire [639:0] s2_newest_now;
  wire [639:0] s2_newest_next;
  wire [639:0] any_newest_now;
  wire [639:0] any_newest_next;
  wire         any_pushed;

  plru_proof_newest u_s1_newest_next (
    .set           (probe_set[29:20]),
    .stored_row    (probe_row_next[2*640 +: 640]),
    .slot_valid    (slot_valid_next),
    .slot_set      (slot_set_next),
    .slot_codeword (slot_codeword_next),
    .codeword      (s1_newest_next)
  );

  plru_proof_newest u_s2_newest_now (
    .set           (probe_set[39:30]),
    .stored_row    (probe_row[3*640 +: 640]),
    .slot_valid    (slot_valid_now),
    .slot_set      (slot_set_now),
    .slot_codeword (slot_codeword_now),
    .codeword      (s2_newest_now)
  );

  plru_proof_newest u_s2_newest_next (
    .set           (probe_set[39:30]),
    .stored_row    (probe_row_next[3*640 +: 640]),
    .slot_valid    (slot_valid_next),
    .slot_set      (slot_set_next),
    .slot_codeword (slot_codeword_next),
    .codeword      (s2_newest_next)
  );

  plru_proof_newest u_any_newest_now (
    .set           (probe_set[9:0]),
    .stored_row    (probe_row[639:0]),
    .slot_valid    (slot_valid_now),
    .slot_set      (slot_set_now),
    .slot_codeword (slot_codeword_now),
    .codeword      (any_newest_now)
  );

  plru_proof_newest u_any_newest_next (
    .set           (probe_set[9:0]),
    .stored_row    (probe_row_next[639:0]),
    .slot_valid    (slot_valid_next),
    .slot_set      (slot_set_next),
    .slot_codeword (slot_codeword_next),
    .codeword      (any_newest_next)
  );

  assign any_pushed = push && s3_set_now == probe_set[9:0];

  wire [2:0] lemmas;
  reg  [1:0] s1_source;                 // stage 3's row, a slot, or the macro
  integer    slot;

  always @* begin
    s1_source = 2'd2;
    for (slot = 0; slot < 4; slot = slot + 1) begin
      if (slot_valid_now[slot] && slot_set_now[slot*10 +: 10] == s1_set_now)
        s1_source = 2'd1;
    end
    if (push && s3_set_now == s1_set_now)
      s1_source = 2'd0;
  end

  assign lemmas[0] = !(s2_load && s2_valid_next) || s1_codeword == s1_newest_next;
  assign lemmas[1] = !(s2_valid_next && !s2_load) || s2_newest_next == s2_newest_now;
  assign lemmas[2] = busy_now || busy_next || any_newest_next == (any_pushed ? push_codeword : any_newest_now);

  // Each task assumes only the parts of the invariant that its assertions use, which keeps the solver's problem small
`ifdef PROVE_LEMMAS
  localparam [18:0] STATE_USED = 19'b000_0000_1001_1111_1111;
  localparam [3:0]  SET_USED = 4'b0101;
`elsif PROVE_SYNDROME
  localparam [18:0] STATE_USED = 19'b000_0001_0000_0000_0000;
  localparam [3:0]  SET_USED = 4'b0000;
`else
  localparam [18:0] STATE_USED = {19{1'b1}};
  localparam [3:0]  SET_USED = 4'b1111;
`endif

  always @* begin
    assume (probes_agree);
    assume (roles_probed);
    assume (&reads_match);
    assume (&(state_now | ~STATE_USED));
    assume (&(sets_now | ~{PROBES{SET_USED}}));

`ifdef PROVE_LEMMA_PUSHED
    assert (s1_source != 2'd0 || lemmas[0]);
    assert (!any_pushed || lemmas[2]);
`elsif PROVE_LEMMA_SLOT
    assert (s1_source != 2'd1 || lemmas[0]);
`elsif PROVE_LEMMA_HELD
    assert (lemmas[1]);
`elsif PROVE_LEMMA_MACRO
    assert (s1_source != 2'd2 || lemmas[0]);
`elsif PROVE_LEMMA_KEPT
    assert (any_pushed || lemmas[2]);
`else
    assume (&lemmas);
    assume (&plru_reads_match);
`endif

`ifdef PROVE_SYNDROME
`ifdef SYNDROME_LOADED
    assert (!s2_load || state_next[12]);
`else
    assert (s2_load || state_next[12]);
`endif
`endif

`ifdef PROVE_STATE
    assert (state_next[0]);
    assert (state_next[1]);
    assert (state_next[2]);
    assert (state_next[3]);
    assert (state_next[4]);
    assert (state_next[5]);
    assert (state_next[6]);
    assert (state_next[7]);
    assert (state_next[8]);
    assert (state_next[9]);
    assert (state_next[10]);
    assert (state_next[11]);
    assert (state_next[13]);
    assert (state_next[14]);
    assert (state_next[15]);
    assert (state_next[16]);
    assert (state_next[17]);
    assert (state_next[18]);
`endif

`ifdef PROVE_SETS_PUSHED
    assert (!any_pushed || set_next[1]);
`endif

`ifdef PROVE_SETS_KEPT
    assert (any_pushed || set_next[1]);
`endif

`ifdef PROVE_SETS
    assert (set_next[0]);
    assert (set_next[2]);
    assert (set_next[3]);
`endif
  end

endmodule

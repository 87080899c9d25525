// Tag lookup over 16 ways by 1,024 sets, with SEC-DED tags and a tag write queue.
module llc_tag_pipe #(
  parameter GROUPS = 16
) (
  input               clk,
  input               rst_n,
  input               scan_en,

  // REQUEST IN THE INPUT REGISTER
  input               in_valid,
  output              in_ready,
  input  [2:0]        in_op,
  input  [39:0]       in_line,
  input  [11:0]       in_id,

  // LOOKUP RESULT
  output              out_valid,
  input               out_ready,
  output [2:0]        out_op,
  output [11:0]       out_id,
  output [39:0]       out_line,
  output [9:0]        out_set,
  output [3:0]        out_way,
  output              out_hit,
  output              out_evict,
  output [39:0]       out_victim_line,
  output [2:0]        out_victim_state,
  output [2:0]        out_state_old,
  output [2:0]        out_state_new,
  output              out_tag_error,
  output [2:0]        out_status,
  output [2:0]        out_cpl_state,
  output [39:0]       out_cpl_line,

  // STATUS
  output [GROUPS-1:0] stage_group_mask,
  output              sweep_busy,
  output [4:0]        tag_corr_count,
  output [4:0]        tag_unc_count,
  input               inject_single,
  input               inject_double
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
  localparam WAYS = 16;
  localparam SLOTS = 4;

  // The way that the node bits lead to, as a one-hot vector
  function [WAYS-1:0] victim_onehot;
    input [14:0] tree;
    integer way;
    begin
      for (way = 0; way < WAYS; way = way + 1)
        victim_onehot[way] = (tree[0] == way[3]) && (tree[1 + way[3]] == way[2]) && (tree[3 + way[3:2]] == way[1]) && (tree[7 + way[3:1]] == way[0]);
    end
  endfunction

  // Every node on the way's path points away from it
  function [14:0] touch_way;
    input [14:0] tree;
    input [3:0]  way;
    begin
      touch_way = tree;
      touch_way[0] = ~way[3];
      touch_way[1 + way[3]] = ~way[2];
      touch_way[3 + way[3:2]] = ~way[1];
      touch_way[7 + way[3:1]] = ~way[0];
    end
  endfunction

  function [3:0] encode_way;
    input [WAYS-1:0] onehot;
    integer way;
    begin
      encode_way = 4'd0;
      for (way = 0; way < WAYS; way = way + 1) begin
        if (onehot[way])
          encode_way = encode_way | way[3:0];
      end
    end
  endfunction

  function [4:0] count_ways;
    input [WAYS-1:0] flags;
    integer way;
    begin
      count_ways = 5'd0;
      for (way = 0; way < WAYS; way = way + 1)
        count_ways = count_ways + {4'd0, flags[way]};
    end
  endfunction

  function [GROUPS-1:0] group_bit;
    input                  valid;
    input [GROUP_BITS-1:0] group;
    begin
      group_bit = {GROUPS{1'b0}};
      group_bit[group] = valid;
    end
  endfunction

  // PIPE CONTROL
  // Stages 0 to 2 advance together. Stage 2 also advances alone while
  // stage 1 waits for its sub-bank to be read again.
  reg          s1_valid;
  reg          s2_valid;
  reg          s3_valid;
  reg          stale_q;                  // stage 1 read data was overwritten
  reg  [2:0]   s1_op;
  reg  [2:0]   s2_op;
  reg  [9:0]   s1_set;
  reg  [9:0]   s2_set;
  reg  [9:0]   s3_set;
  reg          s3_update;
  reg          s3_touch;
  wire         hold;
  wire         advance;
  wire         accept;

  assign hold = s3_valid && !out_ready;
  assign advance = !hold && !stale_q;

  // SWEEP
  wire [7:0]   sweep_row;

  llc_tag_sweep u_sweep (
    .clk   (clk),
    .rst_n (rst_n),
    .busy  (sweep_busy),
    .row   (sweep_row)
  );

  // STAGE 0 MAPPING
  wire [9:0]   lookup_set;
  wire [1:0]   lookup_sub_bank;
  wire [3:0]   lookup_want;

  assign lookup_set = in_line[9:0] ^ in_line[19:10];
  assign lookup_sub_bank = lookup_set[1:0] ^ lookup_set[3:2] ^ lookup_set[5:4] ^ lookup_set[7:6] ^ lookup_set[9:8];
  assign lookup_want = {4{in_valid && !stale_q}} & (4'b0001 << lookup_sub_bank);

  // SUB-BANK ACCESS
  // Reads go out whether or not the lookup is taken, so no enable waits for
  // the hold. A stage 1 whose data was overwritten reads its row again.
  // Each pair of sub-banks has its oldest row on its own write bus, and the
  // older of the two rows whose sub-bank is left idle is written. With all
  // four slots pending the older row is forced, a lookup of its sub-bank
  // waits, and a push takes the slot. A forced row never meets a reread,
  // because a reread follows a hold, which pushes nothing while the forced
  // row leaves.
  reg  [3:0]   s1_bank;
  wire [3:0]   low_bank;
  wire [3:0]   high_bank;
  wire [7:0]   low_row;
  wire [7:0]   high_row;
  wire [639:0] low_data;
  wire [639:0] high_data;
  wire         all_pending;
  wire         low_first;
  wire [3:0]   bank_reread;
  wire         force_low;
  wire         force_high;
  wire [3:0]   forced_bank;
  wire [3:0]   bank_write;
  wire [3:0]   bank_read;
  wire [3:0]   bank_enable;
  wire         drain_low;
  wire         drain_high;

  assign bank_reread = {4{stale_q}} & s1_bank;
  assign force_low = all_pending && low_first;
  assign force_high = all_pending && !low_first;
  assign forced_bank = ({4{force_low}} & low_bank) | ({4{force_high}} & high_bank);

  // The write for each sub-bank that the lookup may read, and for no
  // lookup, is worked out from registers, and the lookup's sub-bank picks
  // one last. A lookup in stage 0 means no reread this cycle.
  function [5:0] write_choice;                  // {drain_high, drain_low, banks}
    input [11:0] state;                         // {force_high, force_low, all_pending, low_first, high_bank, low_bank}
    input [3:0]  busy;
    reg          low_pending;
    reg          high_pending;
    reg          low_clash;
    reg          high_clash;
    reg          take_low;
    reg          take_high;
    begin
      low_pending = |state[3:0];
      high_pending = |state[7:4];
      low_clash = |(state[3:0] & busy);
      high_clash = |(state[7:4] & busy);
      take_low = state[10] || (low_pending && !state[9] && !low_clash && (state[8] || high_clash || !high_pending));
      take_high = state[11] || (high_pending && !state[9] && !high_clash && (!state[8] || low_clash || !low_pending));
      write_choice = {take_high, take_low, ({4{take_low}} & state[3:0]) | ({4{take_high}} & state[7:4])};
    end
  endfunction

  wire [11:0]  offer;
  wire         lookup_active;
  wire [5:0]   write_idle;
  reg  [5:0]   write_lookup;
  reg  [3:0]   enable_lookup;
  wire [5:0]   write_now;

  assign offer = {force_high, force_low, all_pending, low_first, high_bank, low_bank};
  assign lookup_active = in_valid && !stale_q;
  assign write_idle = write_choice(offer, bank_reread);

  always @(*) begin
    case (lookup_sub_bank)
      2'd0: write_lookup = write_choice(offer, 4'b0001);
      2'd1: write_lookup = write_choice(offer, 4'b0010);
      2'd2: write_lookup = write_choice(offer, 4'b0100);
      default: write_lookup = write_choice(offer, 4'b1000);
    endcase
    enable_lookup = write_lookup[3:0] | ((4'b0001 << lookup_sub_bank) & ~forced_bank);
  end

  assign write_now = lookup_active ? write_lookup : write_idle;
  assign bank_write = {4{sweep_busy}} | write_now[3:0];
  assign bank_read = lookup_want & ~forced_bank & ~{4{sweep_busy}};
  assign bank_enable = {4{sweep_busy}} | bank_reread | (lookup_active ? enable_lookup : write_idle[3:0]);
  assign drain_low = write_now[4];
  assign drain_high = write_now[5];

  assign in_ready = !sweep_busy && !hold && !stale_q && !(|(lookup_want & forced_bank));
  assign accept = in_valid && in_ready;

  wire [4*640-1:0] bank_read_data;

  genvar bank;
  genvar macro;
  generate
    for (bank = 0; bank < 4; bank = bank + 1) begin : g_bank
      wire [7:0]   address;
      wire [7:0]   write_row;
      wire [639:0] write_data;

      // Sub-banks 0 and 1 take the low pair's bus, 2 and 3 the high pair's
      if (bank < 2) begin : g_low
        assign write_row = sweep_busy ? sweep_row : low_row;
        assign write_data = low_data;
      end else begin : g_high
        assign write_row = sweep_busy ? sweep_row : high_row;
        assign write_data = high_data;
      end

      assign address = bank_reread[bank] ? s1_set[9:2] : (bank_read[bank] ? lookup_set[9:2] : write_row);

      for (macro = 0; macro < 5; macro = macro + 1) begin : g_macro
        llc_tag_ram u_ram (
          .clk   (clk),
          .ce    (bank_enable[bank]),
          .we    (bank_write[bank]),
          .addr  (address),
          .wdata (write_data[macro*128 +: 128]),
          .rdata (bank_read_data[bank*640+macro*128 +: 128])
        );
      end
    end
  endgenerate

  // STALE READ DATA
  // While stage 1 is held, a read or write of its sub-bank replaces its
  // data on the macro outputs. It then reads the row again before it moves.
  always @(posedge clk) begin
    if (!rst_n)
      stale_q <= 1'b0;
    else
      stale_q <= s1_valid && hold && !stale_q && (|(s1_bank & (bank_read | bank_write)));
  end

  // STAGE 1 REGISTERS
  reg  [39:0]  s1_line;
  reg  [11:0]  s1_id;
  wire         s1_clk;

  llc_clock_gate u_s1_gate (
    .clk         (clk),
    .enable      (accept),
    .test_enable (scan_en),
    .gated_clk   (s1_clk)
  );

  always @(posedge s1_clk) begin
    s1_op <= in_op;
    s1_line <= in_line;
    s1_id <= in_id;
    s1_set <= lookup_set;
    s1_bank <= 4'b0001 << lookup_sub_bank;
  end

  always @(posedge clk) begin
    if (!rst_n)
      s1_valid <= 1'b0;
    else if (advance)
      s1_valid <= accept;
  end

  // TAG WRITE QUEUE
  wire                 push;
  wire [9:0]           push_set;
  wire [639:0]         push_codeword;
  wire [SLOTS-1:0]     slot_valid;
  wire [SLOTS*10-1:0]  slot_set;
  wire [SLOTS*640-1:0] slot_codeword;

  llc_tag_write_queue u_queue (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .push          (push),
    .push_set      (push_set),
    .push_codeword (push_codeword),
    .drain_low     (drain_low),
    .drain_high    (drain_high),
    .all_pending   (all_pending),
    .low_first     (low_first),
    .low_bank      (low_bank),
    .low_row       (low_row),
    .low_data      (low_data),
    .high_bank     (high_bank),
    .high_row      (high_row),
    .high_data     (high_data),
    .slot_valid    (slot_valid),
    .slot_set      (slot_set),
    .slot_codeword (slot_codeword)
  );

  // STAGE 1 NEWEST COPY
  // The row that stage 3 writes at the end of this cycle is newer than a
  // queued row, and a queued row is newer than the macro copy. A bypassed
  // row is taken as a codeword, so it decodes with the flips that the
  // macro will hold.
  wire [14:0]          s3_tree_new;
  wire [14:0]          stored_tree;
  wire [14:0]          s1_tree;
  wire                 s1_prev_match;
  wire                 s1_stage3_match;
  wire [SLOTS-1:0]     s1_slot_match;
  reg  [639:0]         slot_pick;
  reg  [639:0]         bank_pick;
  wire [639:0]         s1_codeword;
  wire [WAYS*33-1:0]   s1_data;
  wire [WAYS*7-1:0]    s1_syndrome;
  integer              pick;

  assign s1_stage3_match = s3_valid && s3_update && (s3_set == s1_set);
  assign s1_prev_match = s2_valid && (s2_set == s1_set);
  assign s1_tree = (s3_valid && s3_touch && (s3_set == s1_set)) ? s3_tree_new : stored_tree;

  genvar slot;
  generate
    for (slot = 0; slot < SLOTS; slot = slot + 1) begin : g_slot_match
      assign s1_slot_match[slot] = slot_valid[slot] && (slot_set[slot*10 +: 10] == s1_set);
    end
  endgenerate

  always @(*) begin
    slot_pick = 640'd0;
    for (pick = 0; pick < SLOTS; pick = pick + 1) begin
      if (s1_slot_match[pick])
        slot_pick = slot_pick | slot_codeword[pick*640 +: 640];
    end
  end

  always @(*) begin
    bank_pick = 640'd0;
    for (pick = 0; pick < 4; pick = pick + 1) begin
      if (s1_bank[pick])
        bank_pick = bank_pick | bank_read_data[pick*640 +: 640];
    end
  end

  assign s1_codeword = s1_stage3_match ? push_codeword : ((|s1_slot_match) ? slot_pick : bank_pick);

  // STAGE 1 SYNDROMES
  genvar way;
  generate
    for (way = 0; way < WAYS; way = way + 1) begin : g_syndrome
      wire [6:0] check;

      llc_secded40_enc u_encoder (
        .data  (s1_codeword[way*40 +: 33]),
        .check (check)
      );

      assign s1_data[way*33 +: 33] = s1_codeword[way*40 +: 33];
      assign s1_syndrome[way*7 +: 7] = check ^ s1_codeword[way*40+33 +: 7];
    end
  endgenerate

  // PSEUDO-LRU STORE
  // Stage 3 writes its tree as it moves on, and in a cycle that reads the
  // tag row again that is not the edge that takes stage 1 on. The tree is
  // then read again too, so one write after the read is all that the
  // store's bypass needs to cover.
  wire               plru_write;

  llc_plru u_plru (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .sweep_busy  (sweep_busy),
    .sweep_row   (sweep_row[6:0]),
    .read        (in_valid || stale_q),
    .take        (accept || stale_q),
    .read_set    (stale_q ? s1_set[9:2] : lookup_set[9:2]),
    .lookup_set  (s1_set),
    .lookup_tree (stored_tree),
    .write       (plru_write),
    .write_set   (s3_set),
    .write_tree  (s3_tree_new)
  );

  // STAGE 2 REGISTERS
  reg  [39:0]        s2_line;
  reg  [11:0]        s2_id;
  reg  [WAYS*33-1:0] s2_data;
  reg  [WAYS*7-1:0]  s2_syndrome;
  reg  [14:0]        s2_tree;
  reg                s2_prev_match;
  wire               s2_clk;

  llc_clock_gate u_s2_gate (
    .clk         (clk),
    .enable      (s1_valid && advance),
    .test_enable (scan_en),
    .gated_clk   (s2_clk)
  );

  always @(posedge s2_clk) begin
    s2_op <= s1_op;
    s2_line <= s1_line;
    s2_id <= s1_id;
    s2_set <= s1_set;
    s2_data <= s1_data;
    s2_syndrome <= s1_syndrome;
    s2_tree <= s1_tree;
    s2_prev_match <= s1_prev_match;
  end

  always @(posedge clk) begin
    if (!rst_n)
      s2_valid <= 1'b0;
    else if (!hold)
      s2_valid <= s1_valid && !stale_q;
  end

  // STAGE 2 CORRECTION
  // When the lookup ahead of this one changed the set, its new row replaces
  // the read data and carries only the flips injected with it. Syndrome
  // columns come from the encoder, which makes them the decoder's columns.
  reg  [WAYS*33-1:0] s3_row;
  reg  [WAYS-1:0]    s3_use;
  reg  [2:0]         s3_state_new;
  reg  [29:0]        s3_tag;
  reg                armed_single_q;
  reg                armed_double_q;
  wire               inject_now_single;
  wire               inject_now_double;
  wire [WAYS*33-1:0] s3_new_row;
  wire               prev_update;
  wire               prev_touch;
  wire [WAYS*33-1:0] way_data;
  wire [WAYS-1:0]    way_single;
  wire [WAYS-1:0]    way_double;
  wire [14:0]        s2_tree_newest;

  assign inject_now_single = armed_single_q && !armed_double_q;
  assign inject_now_double = armed_double_q;
  assign prev_update = s2_prev_match && s3_update;
  assign prev_touch = s2_prev_match && s3_touch;
  assign s2_tree_newest = prev_touch ? s3_tree_new : s2_tree;

  genvar bit_index;
  generate
    for (bit_index = 0; bit_index < 33; bit_index = bit_index + 1) begin : g_column
      wire [6:0] column;

      llc_secded40_enc u_column (
        .data  (33'd1 << bit_index),
        .check (column)
      );
    end

    for (way = 0; way < WAYS; way = way + 1) begin : g_correct
      wire [6:0]  syndrome;
      wire [32:0] flip;
      wire        odd;

      assign syndrome = s2_syndrome[way*7 +: 7];
      assign odd = ^syndrome;

      for (bit_index = 0; bit_index < 33; bit_index = bit_index + 1) begin : g_flip
        assign flip[bit_index] = (syndrome == g_column[bit_index].column);
      end

      assign way_data[way*33 +: 33] = prev_update ? s3_new_row[way*33 +: 33] : (s2_data[way*33 +: 33] ^ flip);
      assign way_single[way] = prev_update ? (s3_use[way] && inject_now_single) : odd;
      assign way_double[way] = prev_update ? (s3_use[way] && inject_now_double) : ((|syndrome) && !odd);
    end
  endgenerate

  // STAGE 2 COMPARE
  wire [29:0]        s2_tag;
  wire [WAYS-1:0]    way_valid;
  wire [WAYS-1:0]    way_hit;

  assign s2_tag = s2_line[39:10];

  generate
    for (way = 0; way < WAYS; way = way + 1) begin : g_compare
      assign way_valid[way] = |way_data[way*33+30 +: 3];
      assign way_hit[way] = way_valid[way] && (way_data[way*33 +: 30] == s2_tag);
    end
  endgenerate

  // STAGE 2 WAY CHOICE
  wire               tag_error;
  wire               hit;
  reg  [2:0]         state_old;
  reg  [2:0]         victim_state;
  reg  [29:0]        victim_tag;
  wire               any_free;
  wire [WAYS-1:0]    free_onehot;
  wire [WAYS-1:0]    lru_onehot;
  wire [WAYS-1:0]    fill_onehot;
  integer            choice_way;

  assign tag_error = |way_double;
  assign hit = |way_hit;
  assign any_free = ~&way_valid;
  assign free_onehot = ~way_valid & (way_valid + 16'd1);
  assign lru_onehot = victim_onehot(s2_tree_newest);
  assign fill_onehot = any_free ? free_onehot : lru_onehot;

  // The victim fields matter only when no way is free
  always @(*) begin
    state_old = 3'd0;
    victim_state = 3'd0;
    victim_tag = 30'd0;
    for (choice_way = 0; choice_way < WAYS; choice_way = choice_way + 1) begin
      if (way_hit[choice_way])
        state_old = state_old | way_data[choice_way*33+30 +: 3];
      if (lru_onehot[choice_way]) begin
        victim_state = victim_state | way_data[choice_way*33+30 +: 3];
        victim_tag = victim_tag | way_data[choice_way*33 +: 30];
      end
    end
  end

  // STAGE 2 OUTCOME
  wire [2:0]         status;
  wire [2:0]         state_new;
  wire [2:0]         cpl_state;
  wire               hit_used;
  wire               install;
  wire               evict;
  wire               update;
  wire               touch;
  wire [WAYS-1:0]    use_onehot;
  wire [3:0]         use_way;
  wire [39:0]        victim_line;

  llc_tag_outcome u_outcome (
    .op           (s2_op),
    .tag_error    (tag_error),
    .hit          (hit),
    .state_old    (state_old),
    .any_free     (any_free),
    .victim_state (victim_state),
    .status       (status),
    .state_new    (state_new),
    .cpl_state    (cpl_state),
    .hit_used     (hit_used),
    .install      (install),
    .evict        (evict),
    .update       (update),
    .touch        (touch)
  );

  assign use_onehot = ({WAYS{hit_used}} & way_hit) | ({WAYS{install}} & fill_onehot);
  assign use_way = encode_way(use_onehot);
  assign victim_line = {victim_tag, s2_set ^ victim_tag[9:0]};

  // STAGE 3 REGISTERS
  // The set, way and new state for the row update are kept apart from the
  // output copies, which only the core loads.
  reg  [2:0]   out_op_q;
  reg  [11:0]  out_id_q;
  reg  [39:0]  out_line_q;
  reg  [9:0]   out_set_q;
  reg  [3:0]   out_way_q;
  reg          out_hit_q;
  reg          out_evict_q;
  reg  [39:0]  out_victim_line_q;
  reg  [2:0]   out_victim_state_q;
  reg  [2:0]   out_state_old_q;
  reg  [2:0]   out_state_new_q;
  reg          out_tag_error_q;
  reg  [2:0]   out_status_q;
  reg  [2:0]   out_cpl_state_q;
  reg  [39:0]  out_cpl_line_q;
  reg  [3:0]   s3_way;
  reg  [14:0]  s3_tree;
  reg  [4:0]   corr_count_q;
  reg  [4:0]   unc_count_q;
  wire         s3_clk;

  llc_clock_gate u_s3_gate (
    .clk         (clk),
    .enable      (s2_valid && !hold),
    .test_enable (scan_en),
    .gated_clk   (s3_clk)
  );

  always @(posedge s3_clk) begin
    out_op_q <= s2_op;
    out_id_q <= s2_id;
    out_line_q <= s2_line;
    out_set_q <= s2_set;
    out_way_q <= use_way;
    out_hit_q <= hit_used;
    out_evict_q <= evict;
    out_victim_line_q <= evict ? victim_line : 40'd0;
    out_victim_state_q <= evict ? victim_state : 3'd0;
    out_state_old_q <= hit_used ? state_old : 3'd0;
    out_state_new_q <= state_new;
    out_tag_error_q <= tag_error;
    out_status_q <= status;
    out_cpl_state_q <= cpl_state;
    out_cpl_line_q <= evict ? victim_line : s2_line;
    s3_set <= s2_set;
    s3_tag <= s2_tag;
    s3_row <= way_data;
    s3_use <= use_onehot;
    s3_way <= use_way;
    s3_state_new <= state_new;
    s3_update <= update;
    s3_touch <= touch;
    s3_tree <= s2_tree_newest;
  end

  always @(posedge clk) begin
    if (!rst_n)
      s3_valid <= 1'b0;
    else if (!hold)
      s3_valid <= s2_valid;
  end

  // Error counts are given once, in the cycle the lookup enters stage 3
  always @(posedge clk) begin
    if (!rst_n) begin
      corr_count_q <= 5'd0;
      unc_count_q <= 5'd0;
    end else begin
      corr_count_q <= (s2_valid && !hold) ? count_ways(way_single) : 5'd0;
      unc_count_q <= (s2_valid && !hold) ? count_ways(way_double) : 5'd0;
    end
  end

  // STAGE 3 SET UPDATE
  // The whole set is written back from corrected ways, which also clears
  // any single-bit error in it. An armed injection flips codeword bit 0, and
  // bit 1 too for a double error, of the way that the lookup writes.
  generate
    for (way = 0; way < WAYS; way = way + 1) begin : g_update
      wire [6:0]  check;
      wire        flip_low;
      wire        flip_high;

      assign s3_new_row[way*33 +: 33] = s3_use[way] ? {s3_state_new, s3_tag} : s3_row[way*33 +: 33];

      llc_secded40_enc u_encoder (
        .data  (s3_new_row[way*33 +: 33]),
        .check (check)
      );

      assign flip_low = s3_use[way] && (inject_now_single || inject_now_double);
      assign flip_high = s3_use[way] && inject_now_double;
      assign push_codeword[way*40 +: 40] = {check, s3_new_row[way*33+2 +: 31], s3_new_row[way*33+1] ^ flip_high, s3_new_row[way*33] ^ flip_low};
    end
  endgenerate

  assign push = s3_valid && s3_update && !hold;
  assign push_set = s3_set;
  assign s3_tree_new = touch_way(s3_tree, s3_way);
  assign plru_write = s3_valid && s3_touch && !hold;

  // TAG ERROR INJECTION
  always @(posedge clk) begin
    if (!rst_n) begin
      armed_single_q <= 1'b0;
      armed_double_q <= 1'b0;
    end else begin
      armed_single_q <= inject_single || (armed_single_q && !push);
      armed_double_q <= inject_double || (armed_double_q && !push);
    end
  end

  // OUTPUTS
  assign out_valid = s3_valid;
  assign out_op = out_op_q;
  assign out_id = out_id_q;
  assign out_line = out_line_q;
  assign out_set = out_set_q;
  assign out_way = out_way_q;
  assign out_hit = out_hit_q;
  assign out_evict = out_evict_q;
  assign out_victim_line = out_victim_line_q;
  assign out_victim_state = out_victim_state_q;
  assign out_state_old = out_state_old_q;
  assign out_state_new = out_state_new_q;
  assign out_tag_error = out_tag_error_q;
  assign out_status = out_status_q;
  assign out_cpl_state = out_cpl_state_q;
  assign out_cpl_line = out_cpl_line_q;
  assign tag_corr_count = corr_count_q;
  assign tag_unc_count = unc_count_q;
  assign stage_group_mask = group_bit(s1_valid, s1_set[GROUP_BITS-1:0]) | group_bit(s2_valid, s2_set[GROUP_BITS-1:0]) | group_bit(s3_valid, s3_set[GROUP_BITS-1:0]);

endmodule

// Three-stage tag lookup over 16 ways by 1,024 sets, with SEC-DED tags and a tag write queue.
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

  localparam [2:0] OP_READ = 3'd0;
  localparam [2:0] OP_RESERVED = 3'd7;

  // Only these ops can change a set, so only they need a queue slot
  function may_update;
    input [2:0] op;
    begin
      may_update = (op != OP_READ) && (op != OP_RESERVED);
    end
  endfunction

  function [3:0] victim_way;
    input [14:0] tree;
    reg   [3:0]  way;
    begin
      way[3] = tree[0];
      way[2] = tree[1 + way[3]];
      way[1] = tree[3 + way[3:2]];
      way[0] = tree[7 + way[3:1]];
      victim_way = way;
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
  reg          s1_valid;
  reg          s2_valid;
  reg          s3_valid;
  wire         hold;
  wire         accept;

  // The whole pipe stops while the result waits, and no macro is enabled,
  // so stage 1 finds its read data still on the macro outputs.
  assign hold = s3_valid && !out_ready;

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
  wire [3:0]   lookup_read;

  assign lookup_set = in_line[9:0] ^ in_line[19:10];
  assign lookup_sub_bank = lookup_set[1:0] ^ lookup_set[3:2] ^ lookup_set[5:4] ^ lookup_set[7:6] ^ lookup_set[9:8];
  assign lookup_read = {4{accept}} & (4'b0001 << lookup_sub_bank);

  // QUEUE ROOM
  // A taken lookup needs a slot two cycles later. The lookups in stages 1
  // and 2 may take one each before it, and a row that drains this cycle
  // frees one in time.
  reg  [2:0]   s1_op;
  reg  [2:0]   s2_op;
  wire [2:0]   dirty_count;
  wire         drain_sure;
  wire [3:0]   free_slot;
  wire [2:0]   update_demand;
  wire [3:0]   slot_demand;
  wire         queue_room;

  assign update_demand = {2'd0, in_valid && may_update(in_op)} + {2'd0, s1_valid && may_update(s1_op)} + {2'd0, s2_valid && may_update(s2_op)};
  assign slot_demand = {1'b0, dirty_count} + {1'b0, update_demand};
  assign queue_room = slot_demand <= (drain_sure ? 4'd5 : 4'd4);
  assign in_ready = !sweep_busy && !hold && queue_room;
  assign accept = in_valid && in_ready;

  // TAG WRITE QUEUE
  wire                 push;
  wire [3:0]           fill_slot;
  wire                 fill_reuse;
  wire [9:0]           push_set;
  wire [WAYS*33-1:0]   push_row;
  wire [3:0]           push_inject_way;
  wire                 push_inject_single;
  wire                 push_inject_double;
  wire [SLOTS-1:0]     slot_valid;
  wire [SLOTS*10-1:0]  slot_set;
  wire [SLOTS*528-1:0] slot_row;
  wire [SLOTS*4-1:0]   slot_inject_way;
  wire [SLOTS-1:0]     slot_inject_single;
  wire [SLOTS-1:0]     slot_inject_double;
  wire [3:0]           write_sub_bank;
  wire [7:0]           write_row;
  wire [639:0]         write_data;

  llc_tag_write_queue u_queue (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (scan_en),
    .lookup_valid       (in_valid),
    .lookup_read        (accept),
    .lookup_sub_bank    (lookup_sub_bank),
    .hold               (hold),
    .dirty_count        (dirty_count),
    .drain_sure         (drain_sure),
    .free_slot          (free_slot),
    .sweep_busy         (sweep_busy),
    .sweep_row          (sweep_row),
    .fill_slot          (fill_slot),
    .fill_reuse         (fill_reuse),
    .push               (push),
    .push_set           (push_set),
    .push_row           (push_row),
    .push_inject_way    (push_inject_way),
    .push_inject_single (push_inject_single),
    .push_inject_double (push_inject_double),
    .slot_valid         (slot_valid),
    .slot_set           (slot_set),
    .slot_row           (slot_row),
    .slot_inject_way    (slot_inject_way),
    .slot_inject_single (slot_inject_single),
    .slot_inject_double (slot_inject_double),
    .write_sub_bank     (write_sub_bank),
    .write_row          (write_row),
    .write_data         (write_data)
  );

  // TAG MACROS
  // Sub-bank b holds the sets whose folded index is b, five macros to a
  // row. Way w is bits [40w+39:40w] of the row: check, state, tag.
  wire [4*640-1:0] bank_read_data;

  genvar bank;
  genvar macro;
  generate
    for (bank = 0; bank < 4; bank = bank + 1) begin : g_bank
      for (macro = 0; macro < 5; macro = macro + 1) begin : g_macro
        llc_tag_ram u_ram (
          .clk   (clk),
          .ce    (lookup_read[bank] | write_sub_bank[bank]),
          .we    (write_sub_bank[bank]),
          .addr  (lookup_read[bank] ? lookup_set[9:2] : write_row),
          .wdata (write_data[macro*128 +: 128]),
          .rdata (bank_read_data[bank*640+macro*128 +: 128])
        );
      end
    end
  endgenerate

  // STAGE 1 REGISTERS
  reg  [39:0]  s1_line;
  reg  [11:0]  s1_id;
  reg  [9:0]   s1_set;
  reg  [3:0]   s1_bank;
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
    s1_bank <= lookup_read;
  end

  always @(posedge clk) begin
    if (!rst_n)
      s1_valid <= 1'b0;
    else if (!hold)
      s1_valid <= accept;
  end

  // STAGE 1 READ AND CORRECTION
  reg  [639:0]        read_row;
  wire [WAYS*33-1:0]  s1_way_data;
  wire [WAYS-1:0]     s1_way_single;
  wire [WAYS-1:0]     s1_way_double;
  integer             read_bank;

  always @(*) begin
    read_row = 640'd0;
    for (read_bank = 0; read_bank < 4; read_bank = read_bank + 1) begin
      if (s1_bank[read_bank])
        read_row = read_row | bank_read_data[read_bank*640 +: 640];
    end
  end

  genvar way;
  generate
    for (way = 0; way < WAYS; way = way + 1) begin : g_decode
      llc_secded40_dec u_decoder (
        .data     (read_row[way*40 +: 33]),
        .check    (read_row[way*40+33 +: 7]),
        .data_out (s1_way_data[way*33 +: 33]),
        .single   (s1_way_single[way]),
        .double   (s1_way_double[way])
      );
    end
  endgenerate

  // STAGE 1 BYPASS MATCHES
  // The pseudo-LRU tree of a lookup still in stage 3 is newer than the
  // macro copy. So is a queued row of the set, and the row that the lookup
  // now in stage 2 writes back at the end of this cycle.
  reg  [9:0]        s2_set;
  reg  [9:0]        s3_set;
  reg  [14:0]       s3_tree;
  reg               s3_touch;
  wire [14:0]       stored_tree;
  wire [14:0]       s1_tree;
  wire              s1_prev_match;
  wire [SLOTS-1:0]  s1_slot_match;

  assign s1_tree = (s3_valid && s3_touch && (s3_set == s1_set)) ? s3_tree : stored_tree;
  assign s1_prev_match = s2_valid && (s2_set == s1_set);

  genvar slot;
  generate
    for (slot = 0; slot < SLOTS; slot = slot + 1) begin : g_slot_match
      assign s1_slot_match[slot] = slot_valid[slot] && (slot_set[slot*10 +: 10] == s1_set);
    end
  endgenerate

  // A queued row carries its injected flips as flags, so a lookup that
  // takes it sees the error that the macro will hold
  reg  [WAYS*33-1:0] slot_pick_row;
  reg  [WAYS-1:0]    slot_pick_single;
  reg  [WAYS-1:0]    slot_pick_double;
  integer            pick_slot;

  always @(*) begin
    slot_pick_row = {WAYS*33{1'b0}};
    slot_pick_single = {WAYS{1'b0}};
    slot_pick_double = {WAYS{1'b0}};
    for (pick_slot = 0; pick_slot < SLOTS; pick_slot = pick_slot + 1) begin
      if (s1_slot_match[pick_slot]) begin
        slot_pick_row = slot_pick_row | slot_row[pick_slot*528 +: 528];
        slot_pick_single = slot_pick_single | ({WAYS{slot_inject_single[pick_slot] & !slot_inject_double[pick_slot]}} & (16'd1 << slot_inject_way[pick_slot*4 +: 4]));
        slot_pick_double = slot_pick_double | ({WAYS{slot_inject_double[pick_slot]}} & (16'd1 << slot_inject_way[pick_slot*4 +: 4]));
      end
    end
  end

  // PSEUDO-LRU STORE
  llc_plru u_plru (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .sweep_busy  (sweep_busy),
    .sweep_row   (sweep_row[6:0]),
    .read        (accept),
    .read_set    (lookup_set[9:2]),
    .lookup_set  (s1_set),
    .lookup_tree (stored_tree),
    .write       (s3_valid && s3_touch && !hold),
    .write_set   (s3_set),
    .write_tree  (s3_tree)
  );

  // STAGE 2 REGISTERS
  reg  [39:0]        s2_line;
  reg  [11:0]        s2_id;
  reg  [WAYS*33-1:0] s2_way_data;
  reg  [WAYS-1:0]    s2_way_single;
  reg  [WAYS-1:0]    s2_way_double;
  reg  [14:0]        s2_tree;
  reg                s2_prev_match;
  reg  [SLOTS-1:0]   s2_slot_match;
  reg  [SLOTS-1:0]   last_push_q;
  wire               s2_clk;
  wire [WAYS-1:0]    prev_single;
  wire [WAYS-1:0]    prev_double;
  wire [14:0]        tree_next;

  llc_clock_gate u_s2_gate (
    .clk         (clk),
    .enable      (s1_valid && !hold),
    .test_enable (scan_en),
    .gated_clk   (s2_clk)
  );

  always @(posedge s2_clk) begin
    s2_op <= s1_op;
    s2_line <= s1_line;
    s2_id <= s1_id;
    s2_set <= s1_set;
    s2_prev_match <= s1_prev_match;
    s2_slot_match <= s1_slot_match;
    if (s1_prev_match) begin
      s2_way_data <= push_row;
      s2_way_single <= prev_single;
      s2_way_double <= prev_double;
      s2_tree <= tree_next;
    end else if (|s1_slot_match) begin
      s2_way_data <= slot_pick_row;
      s2_way_single <= slot_pick_single;
      s2_way_double <= slot_pick_double;
      s2_tree <= s1_tree;
    end else begin
      s2_way_data <= s1_way_data;
      s2_way_single <= s1_way_single;
      s2_way_double <= s1_way_double;
      s2_tree <= s1_tree;
    end
  end

  always @(posedge clk) begin
    if (!rst_n)
      s2_valid <= 1'b0;
    else if (!hold)
      s2_valid <= s1_valid;
  end

  // The slot that took a row at the end of the last cycle now holds the set
  // of the lookup that was then in stage 2
  always @(posedge clk) begin
    if (!rst_n)
      last_push_q <= {SLOTS{1'b0}};
    else if (!hold)
      last_push_q <= push ? fill_slot : {SLOTS{1'b0}};
  end

  // STAGE 2 QUEUE SLOT
  wire [29:0]        s2_tag;
  wire [SLOTS-1:0]   reuse_slot;

  assign s2_tag = s2_line[39:10];
  assign reuse_slot = (last_push_q & {SLOTS{s2_prev_match}}) | (~last_push_q & s2_slot_match);
  assign fill_reuse = |reuse_slot;
  assign fill_slot = {SLOTS{s2_valid && !hold && may_update(s2_op)}} & (fill_reuse ? reuse_slot : free_slot);

  // STAGE 2 COMPARE
  wire [WAYS-1:0]    way_valid;
  wire [WAYS-1:0]    way_hit;

  generate
    for (way = 0; way < WAYS; way = way + 1) begin : g_compare
      assign way_valid[way] = |s2_way_data[way*33+30 +: 3];
      assign way_hit[way] = way_valid[way] && (s2_way_data[way*33 +: 30] == s2_tag);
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
  wire [3:0]         victim;
  wire [WAYS-1:0]    fill_onehot;
  integer            choice_way;

  assign tag_error = |s2_way_double;
  assign hit = |way_hit;
  assign any_free = ~&way_valid;
  assign free_onehot = ~way_valid & (way_valid + 16'd1);

  assign victim = victim_way(s2_tree);
  assign fill_onehot = any_free ? free_onehot : (16'd1 << victim);

  always @(*) begin
    state_old = 3'd0;
    victim_state = 3'd0;
    victim_tag = 30'd0;
    for (choice_way = 0; choice_way < WAYS; choice_way = choice_way + 1) begin
      if (way_hit[choice_way])
        state_old = state_old | s2_way_data[choice_way*33+30 +: 3];
      if (fill_onehot[choice_way]) begin
        victim_state = victim_state | s2_way_data[choice_way*33+30 +: 3];
        victim_tag = victim_tag | s2_way_data[choice_way*33 +: 30];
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

  // STAGE 2 SET UPDATE
  // The whole set is written back from corrected ways, which also clears
  // any single-bit error in it. A set with a queued row reuses that slot.
  reg                armed_single_q;
  reg                armed_double_q;

  generate
    for (way = 0; way < WAYS; way = way + 1) begin : g_update
      assign push_row[way*33 +: 33] = use_onehot[way] ? {state_new, s2_tag} : s2_way_data[way*33 +: 33];
    end
  endgenerate

  assign push = s2_valid && !hold && update;
  assign push_set = s2_set;
  assign push_inject_way = use_way;
  assign push_inject_single = armed_single_q && !armed_double_q;
  assign push_inject_double = armed_double_q;

  // ROW AND TREE FOR THE NEXT LOOKUP
  wire [WAYS-1:0]    use_inject_way;

  assign use_inject_way = update ? (16'd1 << use_way) : 16'd0;
  assign prev_single = update ? (use_inject_way & {WAYS{push_inject_single}}) : s2_way_single;
  assign prev_double = update ? (use_inject_way & {WAYS{push_inject_double}}) : s2_way_double;
  assign tree_next = touch ? touch_way(s2_tree, use_way) : s2_tree;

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

  // STAGE 3 REGISTERS
  reg  [2:0]   s3_op;
  reg  [11:0]  s3_id;
  reg  [39:0]  s3_line;
  reg  [3:0]   s3_way;
  reg          s3_hit;
  reg          s3_evict;
  reg  [39:0]  s3_victim_line;
  reg  [2:0]   s3_victim_state;
  reg  [2:0]   s3_state_old;
  reg  [2:0]   s3_state_new;
  reg          s3_tag_error;
  reg  [2:0]   s3_status;
  reg  [2:0]   s3_cpl_state;
  reg  [39:0]  s3_cpl_line;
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
    s3_op <= s2_op;
    s3_id <= s2_id;
    s3_line <= s2_line;
    s3_set <= s2_set;
    s3_way <= use_way;
    s3_hit <= hit_used;
    s3_evict <= evict;
    s3_victim_line <= evict ? victim_line : 40'd0;
    s3_victim_state <= evict ? victim_state : 3'd0;
    s3_state_old <= hit_used ? state_old : 3'd0;
    s3_state_new <= state_new;
    s3_tag_error <= tag_error;
    s3_status <= status;
    s3_cpl_state <= cpl_state;
    s3_cpl_line <= evict ? victim_line : s2_line;
    s3_tree <= tree_next;
    s3_touch <= touch;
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
      corr_count_q <= (s2_valid && !hold) ? count_ways(s2_way_single) : 5'd0;
      unc_count_q <= (s2_valid && !hold) ? count_ways(s2_way_double) : 5'd0;
    end
  end

  // OUTPUTS
  assign out_valid = s3_valid;
  assign out_op = s3_op;
  assign out_id = s3_id;
  assign out_line = s3_line;
  assign out_set = s3_set;
  assign out_way = s3_way;
  assign out_hit = s3_hit;
  assign out_evict = s3_evict;
  assign out_victim_line = s3_victim_line;
  assign out_victim_state = s3_victim_state;
  assign out_state_old = s3_state_old;
  assign out_state_new = s3_state_new;
  assign out_tag_error = s3_tag_error;
  assign out_status = s3_status;
  assign out_cpl_state = s3_cpl_state;
  assign out_cpl_line = s3_cpl_line;
  assign tag_corr_count = corr_count_q;
  assign tag_unc_count = unc_count_q;
  assign stage_group_mask = group_bit(s1_valid, s1_set[GROUP_BITS-1:0]) | group_bit(s2_valid, s2_set[GROUP_BITS-1:0]) | group_bit(s3_valid, s3_set[GROUP_BITS-1:0]);

endmodule

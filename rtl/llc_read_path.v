// Corrected array beats and row-buffer words on their way from the tiers to the spine.
module llc_read_path #(
  parameter GROUPS = 16
) (
  input                   clk,
  input                   rst_n,
  input                   scan_en,

  // corrected beats at the group edges
  input  [GROUPS-1:0]     edge_valid,
  input  [GROUPS*128-1:0] edge_data,
  input  [GROUPS*2-1:0]   edge_single,
  input  [GROUPS*2-1:0]   edge_double,

  // array READ picked
  input                   pick,
  input  [GROUPS-1:0]     pick_group,
  input                   pick_ring,         // line leaves on rs_rd, else it merges in a write lane
  input  [2:0]            pick_slot,         // return buffer slot
  input                   pick_beat_lane,    // beat lane within the group's tier
  input                   pick_fill,         // the line fills the group's row buffer
  input  [4:0]            late_fill_slot,    // its row-buffer slot, one cycle after the pick

  // row-buffer slot taken by a new line, or its line written
  input                   replace,
  input  [GROUPS-1:0]     replace_group,
  input  [4:0]            replace_slot,

  // quarters of a line for the return buffer
  output [3:0]            quarter_valid,
  output [11:0]           quarter_slot,
  output [511:0]          quarter_data,
  output [7:0]            quarter_double,

  // quarters of a line for the merging write lane of each tier
  output [3:0]            merge_valid_north,
  output [3:0]            merge_valid_south,

  // row-buffer fills
  output [GROUPS-1:0]     fill,
  output [GROUPS-1:0]     fill_word,
  output [GROUPS*5-1:0]   fill_slot,
  output [GROUPS*256-1:0] fill_data,
  input  [GROUPS-1:0]     fill_dropped,      // registered, one cycle after the fill
  output                  resolve,
  output [GROUPS-1:0]     resolve_group,
  output [4:0]            resolve_slot,
  output                  resolve_ok,

  // row-buffer words
  input  [GROUPS-1:0]     buffer_valid,
  input  [GROUPS*256-1:0] buffer_data,
  input                   buffer_pick,
  input  [2:0]            buffer_pick_slot,
  output                  buffer_word_valid,
  output                  buffer_word,
  output [2:0]            buffer_slot,
  output [255:0]          buffer_word_data,

  // words corrected and uncorrectable this cycle
  output [3:0]            error_corr,
  output [3:0]            error_unc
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

  // READ DELAY LINE
  // Stage k holds the READ picked k cycles ago. Its beat j is in a lane
  // register at stage 7 + j, so the four quarters in flight never share
  // a beat number.
  reg  [10:1]           line_valid;
  reg  [GROUP_BITS-1:0] line_group [1:10];
  reg  [1:0]            line_lane  [1:10];
  reg  [10:1]           line_ring;
  reg  [2:0]            line_slot  [1:10];
  reg  [10:1]           line_fill;
  reg  [4:0]            line_fill_slot [2:10];
  reg  [10:1]           line_double;
  reg  [10:1]           line_dropped;

  // LANE TREES
  // Each tier has two beat lanes. A READ takes a free lane of its tier at
  // the pick, and its group steers its beats there while the READ's beats
  // are at the edge, at stages 6 to 9 of the delay line.
  reg  [127:0]      lane_tree   [0:3];
  reg  [1:0]        single_tree [0:3];
  reg  [1:0]        double_tree [0:3];
  reg  [GROUPS-1:0] steer;
  integer           group;
  integer           lane;
  integer           stage;

  always @(*) begin
    steer = {GROUPS{1'b0}};
    for (stage = 6; stage <= 9; stage = stage + 1) begin
      if (line_valid[stage])
        steer = steer | ({{(GROUPS-1){1'b0}}, line_lane[stage][0]} << line_group[stage]);
    end
  end

  always @(*) begin
    for (lane = 0; lane < 4; lane = lane + 1) begin
      lane_tree[lane] = 128'd0;
      single_tree[lane] = 2'd0;
      double_tree[lane] = 2'd0;
    end
    for (group = 0; group < GROUPS; group = group + 1) begin
      if (edge_valid[group]) begin
        lane_tree[{group >= HALF, steer[group]}] = lane_tree[{group >= HALF, steer[group]}] | edge_data[group*128 +: 128];
        single_tree[{group >= HALF, steer[group]}] = single_tree[{group >= HALF, steer[group]}] | edge_single[group*2 +: 2];
        double_tree[{group >= HALF, steer[group]}] = double_tree[{group >= HALF, steer[group]}] | edge_double[group*2 +: 2];
      end
    end
  end

  // LANE REGISTERS
  reg  [127:0] lane_data   [0:3];
  reg  [1:0]   lane_single [0:3];
  reg  [1:0]   lane_double [0:3];

  always @(posedge clk) begin
    for (lane = 0; lane < 4; lane = lane + 1)
      lane_data[lane] <= lane_tree[lane];
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      for (lane = 0; lane < 4; lane = lane + 1) begin
        lane_single[lane] <= 2'd0;
        lane_double[lane] <= 2'd0;
      end
    end else begin
      for (lane = 0; lane < 4; lane = lane + 1) begin
        lane_single[lane] <= single_tree[lane];
        lane_double[lane] <= double_tree[lane];
      end
    end
  end

  reg  [GROUP_BITS-1:0] pick_index;

  always @(*) begin
    pick_index = {GROUP_BITS{1'b0}};
    for (group = 0; group < GROUPS; group = group + 1) begin
      if (pick_group[group])
        pick_index = pick_index | group[GROUP_BITS-1:0];
    end
  end

  wire [GROUPS-1:0] stage7_group;
  wire [GROUPS-1:0] stage8_group;
  wire [GROUPS-1:0] stage9_group;
  wire [GROUPS-1:0] stage10_group;
  wire              drop8;
  wire              drop10;

  // A dropped fill is reported by its group in the next cycle, when its
  // line has moved on by one stage. A group takes a command at most every
  // four cycles, so the flag can only belong to that line.
  assign stage7_group = {{(GROUPS-1){1'b0}}, line_valid[7] & line_fill[7]} << line_group[7];
  assign stage8_group = {{(GROUPS-1){1'b0}}, line_valid[8] & line_fill[8]} << line_group[8];
  assign stage9_group = {{(GROUPS-1){1'b0}}, line_valid[9] & line_fill[9]} << line_group[9];
  assign stage10_group = {{(GROUPS-1){1'b0}}, line_valid[10] & line_fill[10]} << line_group[10];
  assign drop8 = |(fill_dropped & stage8_group);
  assign drop10 = |(fill_dropped & stage10_group);

  // A fill resolves only for the allocation it was picked for. Once its
  // slot goes to another line, or a WRITE to its line is picked, the fill
  // resolves as lost. The new line's own fill overwrites both words before
  // it resolves.
  reg [9:1] replaced;

  always @(*) begin
    replaced = 9'd0;
    for (stage = 2; stage <= 9; stage = stage + 1)
      replaced[stage] = replace & replace_group[line_group[stage]] & (replace_slot == line_fill_slot[stage]);
  end

  always @(posedge clk) begin
    if (!rst_n)
      line_valid <= 10'd0;
    else
      line_valid <= {line_valid[9:1], pick};
  end

  always @(posedge clk) begin
    line_group[1] <= pick_index;
    line_lane[1] <= {pick_index[GROUP_BITS-1], pick_beat_lane};
    line_ring[1] <= pick_ring;
    line_slot[1] <= pick_slot;
    line_fill[1] <= pick_fill;
    line_double[1] <= 1'b0;
    line_dropped[1] <= 1'b0;
    for (stage = 2; stage <= 10; stage = stage + 1) begin
      line_group[stage] <= line_group[stage-1];
      line_lane[stage] <= line_lane[stage-1];
      line_ring[stage] <= line_ring[stage-1];
      line_slot[stage] <= line_slot[stage-1];
      line_fill[stage] <= line_fill[stage-1];
      line_double[stage] <= line_double[stage-1] | ((stage > 7) ? (|lane_double[line_lane[stage-1]]) : 1'b0);
      line_dropped[stage] <= line_dropped[stage-1] | replaced[stage-1];
    end
    line_fill_slot[2] <= late_fill_slot;
    for (stage = 3; stage <= 10; stage = stage + 1)
      line_fill_slot[stage] <= line_fill_slot[stage-1];
    line_dropped[9] <= line_dropped[8] | replaced[8] | drop8;
  end

  // QUARTERS
  genvar quarter;
  generate
    for (quarter = 0; quarter < 4; quarter = quarter + 1) begin : g_quarter
      wire [1:0] source;

      assign source = line_lane[7+quarter];
      assign quarter_valid[quarter] = line_valid[7+quarter] & line_ring[7+quarter];
      assign quarter_slot[quarter*3 +: 3] = line_slot[7+quarter];
      assign quarter_data[quarter*128 +: 128] = lane_data[source];
      assign quarter_double[quarter*2 +: 2] = lane_double[source];
      assign merge_valid_north[quarter] = line_valid[7+quarter] & ~line_ring[7+quarter] & ~source[1];
      assign merge_valid_south[quarter] = line_valid[7+quarter] & ~line_ring[7+quarter] & source[1];
    end
  endgenerate

  // ROW-BUFFER FILLS
  // Word 0 is beat 1 at the edge with beat 0 held beside it, two cycles
  // later word 1 is beat 3 with beat 2. Each group holds its own previous
  // beat, so that no fill data crosses the tier.
  genvar index;
  generate
    for (index = 0; index < GROUPS; index = index + 1) begin : g_fill
      wire         held_clk;
      reg  [127:0] held_beat;

      llc_clock_gate u_held_gate (
        .clk         (clk),
        .enable      (edge_valid[index]),
        .test_enable (scan_en),
        .gated_clk   (held_clk)
      );

      always @(posedge held_clk) begin
        held_beat <= edge_data[index*128 +: 128];
      end

      assign fill[index] = stage7_group[index] | stage9_group[index];
      assign fill_word[index] = stage9_group[index];
      assign fill_slot[index*5 +: 5] = stage9_group[index] ? line_fill_slot[9] : line_fill_slot[7];
      assign fill_data[index*256 +: 256] = {edge_data[index*128 +: 128], held_beat};
    end
  endgenerate

  assign resolve = line_valid[10] & line_fill[10];
  assign resolve_group = {{(GROUPS-1){1'b0}}, 1'b1} << line_group[10];
  assign resolve_slot = line_fill_slot[10];
  assign resolve_ok = ~line_dropped[10] & ~drop10 & ~line_double[10] & ~|lane_double[line_lane[10]];

  // ROW-BUFFER RETURN TREES
  reg  [255:0] north_tree;
  reg  [255:0] south_tree;
  reg  [255:0] north_word;
  reg  [255:0] south_word;
  reg          first_valid;
  reg          second_valid;
  reg  [2:0]   first_slot;
  reg  [2:0]   second_slot;

  always @(*) begin
    north_tree = 256'd0;
    south_tree = 256'd0;
    for (group = 0; group < GROUPS; group = group + 1) begin
      if (buffer_valid[group]) begin
        if (group < HALF)
          north_tree = north_tree | buffer_data[group*256 +: 256];
        else
          south_tree = south_tree | buffer_data[group*256 +: 256];
      end
    end
  end

  always @(posedge clk) begin
    north_word <= north_tree;
    south_word <= south_tree;
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      first_valid <= 1'b0;
      second_valid <= 1'b0;
    end else begin
      first_valid <= buffer_pick;
      second_valid <= first_valid;
    end
  end

  always @(posedge clk) begin
    first_slot <= buffer_pick_slot;
    second_slot <= first_slot;
  end

  assign buffer_word_valid = first_valid | second_valid;
  assign buffer_word = second_valid;
  assign buffer_slot = second_valid ? second_slot : first_slot;
  assign buffer_word_data = north_word | south_word;

  // ERROR COUNTS
  reg  [3:0] corr_count;
  reg  [3:0] unc_count;
  reg  [3:0] corr_q;
  reg  [3:0] unc_q;

  always @(*) begin
    corr_count = 4'd0;
    unc_count = 4'd0;
    for (lane = 0; lane < 4; lane = lane + 1) begin
      corr_count = corr_count + {3'd0, lane_single[lane][0]} + {3'd0, lane_single[lane][1]};
      unc_count = unc_count + {3'd0, lane_double[lane][0]} + {3'd0, lane_double[lane][1]};
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      corr_q <= 4'd0;
      unc_q <= 4'd0;
    end else begin
      corr_q <= corr_count;
      unc_q <= unc_count;
    end
  end

  assign error_corr = corr_q;
  assign error_unc = unc_q;

endmodule

// Pseudo-LRU tree store for 1,024 sets in two register-file macros.
module llc_plru (
  input         clk,
  input         rst_n,
  input         scan_en,
  input         sweep_busy,
  input  [6:0]  sweep_row,

  // READ IN STAGE 0, TREE IN STAGE 1
  input         read,                   // may read for a lookup that is not taken
  input         take,                   // the lookup enters stage 1
  input  [9:2]  read_set,
  input  [9:0]  lookup_set,
  output [14:0] lookup_tree,

  // WRITE-BACK FROM STAGE 3
  input         write,
  input  [9:0]  write_set,
  input  [14:0] write_tree
);

  wire [63:0] read_data [0:1];
  wire [63:0] write_mask;
  wire [63:0] write_data;
  wire [6:0]  write_address;

  // MACROS
  // set[9] picks the macro, set[8:2] the row and set[1:0] the 16-bit lane.
  assign write_mask = sweep_busy ? {64{1'b1}} : ({48'd0, 16'h7fff} << {write_set[1:0], 4'd0});
  assign write_data = sweep_busy ? 64'd0 : {4{1'b0, write_tree}};
  assign write_address = sweep_busy ? sweep_row : write_set[8:2];

  genvar macro;
  generate
    for (macro = 0; macro < 2; macro = macro + 1) begin : g_macro
      llc_plru_ram u_ram (
        .clk     (clk),
        .rd_en   (read && (read_set[9] == macro)),
        .rd_addr (read_set[8:2]),
        .rd_data (read_data[macro]),
        .wr_en   (sweep_busy || (write && (write_set[9] == macro))),
        .wr_addr (write_address),
        .wr_data (write_data),
        .wr_mask (write_mask)
      );
    end
  endgenerate

  // READ LANE
  // The lane is kept in a register after the lookup's first cycle in stage 1,
  // because the macros are read again while that lookup waits there.
  reg         fresh_q;
  reg  [14:0] held_tree_q;
  wire        held_clk;
  wire [63:0] read_row;
  wire [14:0] read_lane;
  wire [14:0] stored_tree;

  assign read_row = lookup_set[9] ? read_data[1] : read_data[0];
  assign read_lane = read_row[{lookup_set[1:0], 4'd0} +: 15];
  assign stored_tree = fresh_q ? read_lane : held_tree_q;

  always @(posedge clk) begin
    if (!rst_n)
      fresh_q <= 1'b0;
    else
      fresh_q <= take;
  end

  llc_clock_gate u_held_gate (
    .clk         (clk),
    .enable      (fresh_q),
    .test_enable (scan_en),
    .gated_clk   (held_clk)
  );

  always @(posedge held_clk) begin
    held_tree_q <= read_lane;
  end

  // LAST WRITE BYPASS
  // A write in the cycle of the read is not seen by it.
  reg         last_valid_q;
  reg  [9:0]  last_set_q;
  reg  [14:0] last_tree_q;
  wire        last_clk;

  always @(posedge clk) begin
    if (!rst_n || sweep_busy)
      last_valid_q <= 1'b0;
    else if (write)
      last_valid_q <= 1'b1;
  end

  llc_clock_gate u_last_gate (
    .clk         (clk),
    .enable      (write),
    .test_enable (scan_en),
    .gated_clk   (last_clk)
  );

  always @(posedge last_clk) begin
    last_set_q <= write_set;
    last_tree_q <= write_tree;
  end

  assign lookup_tree = (last_valid_q && (last_set_q == lookup_set)) ? last_tree_q : stored_tree;

endmodule

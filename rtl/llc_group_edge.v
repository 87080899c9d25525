// Port registers and read-beat correction at the edge of one subarray group.
module llc_group_edge #(
  parameter LINE_W = 10
) (
  input               clk,
  input               rst_n,
  input               cmd_valid,
  input  [1:0]        cmd_op,
  input  [LINE_W-1:0] cmd_line,
  output              grp_cmd_valid,
  output [1:0]        grp_cmd_op,
  output [LINE_W-1:0] grp_cmd_line,
  input               wr_valid,
  input  [143:0]      wr_beat,
  output              grp_wr_valid,
  output [143:0]      grp_wr_beat,
  input               grp_rd_valid,
  input  [143:0]      grp_rd_beat,
  output              rd_valid,
  output [127:0]      rd_data,
  output [1:0]        rd_single,
  output [1:0]        rd_double
);

  // COMMAND PORT REGISTER
  // The port registers load every cycle and have no enable, so they need no
  // clock gate and no scan enable.
  reg               command_valid;
  reg  [1:0]        command_op;
  reg  [LINE_W-1:0] command_line;

  always @(posedge clk) begin
    if (!rst_n) begin
      command_valid <= 1'b0;
      command_op <= 2'd0;
      command_line <= {LINE_W{1'b0}};
    end else begin
      command_valid <= cmd_valid;
      command_op <= cmd_op;
      command_line <= cmd_line;
    end
  end

  assign grp_cmd_valid = command_valid;
  assign grp_cmd_op = command_op;
  assign grp_cmd_line = command_line;

  // WRITE BEAT PORT REGISTER
  reg          write_valid;
  reg  [143:0] write_beat;

  always @(posedge clk) begin
    if (!rst_n)
      write_valid <= 1'b0;
    else
      write_valid <= wr_valid;
  end

  always @(posedge clk) begin
    write_beat <= wr_beat;
  end

  assign grp_wr_valid = write_valid;
  assign grp_wr_beat = write_beat;

  // READ BEAT PORT REGISTER
  reg          pin_valid;
  reg  [143:0] pin_beat;

  always @(posedge clk) begin
    if (!rst_n)
      pin_valid <= 1'b0;
    else
      pin_valid <= grp_rd_valid;
  end

  always @(posedge clk) begin
    pin_beat <= grp_rd_beat;
  end

  // WORD CORRECTION
  wire [63:0] low_word;
  wire [63:0] high_word;
  wire        low_single;
  wire        low_double;
  wire        high_single;
  wire        high_double;

  llc_secded72_dec u_low_decoder (
    .data     (pin_beat[63:0]),
    .check    (pin_beat[135:128]),
    .data_out (low_word),
    .single   (low_single),
    .double   (low_double)
  );

  llc_secded72_dec u_high_decoder (
    .data     (pin_beat[127:64]),
    .check    (pin_beat[143:136]),
    .data_out (high_word),
    .single   (high_single),
    .double   (high_double)
  );

  // CORRECTED BEAT REGISTER
  reg          beat_valid;
  reg  [127:0] beat_data;
  reg  [1:0]   beat_single;
  reg  [1:0]   beat_double;

  // Flags are qualified by the valid so that idle cycles never count errors
  always @(posedge clk) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
      beat_single <= 2'b00;
      beat_double <= 2'b00;
    end else begin
      beat_valid <= pin_valid;
      beat_single <= {high_single, low_single} & {2{pin_valid}};
      beat_double <= {high_double, low_double} & {2{pin_valid}};
    end
  end

  always @(posedge clk) begin
    beat_data <= {high_word, low_word};
  end

  assign rd_valid = beat_valid;
  assign rd_data = beat_data;
  assign rd_single = beat_single;
  assign rd_double = beat_double;

endmodule

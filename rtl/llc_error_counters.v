// Saturating 16-bit error counters in the core clock domain.
module llc_error_counters (
  input         clk,
  input         rst_n,
  input         scan_en,
  input  [3:0]  data_corr,
  input  [3:0]  data_unc,
  input  [4:0]  tag_corr,
  input  [4:0]  tag_unc,
  output [63:0] counts                 // {tag_unc, tag_corr, data_unc, data_corr}
);

  function [15:0] saturate;
    input [15:0] count;
    input [4:0]  increment;
    reg   [16:0] sum;
    begin
      sum = {1'b0, count} + {12'd0, increment};
      saturate = sum[16] ? 16'hFFFF : sum[15:0];
    end
  endfunction

  // EVENT REGISTER
  // The event counts are registered first so that the adders start a cycle
  // away from the decoders that produce them.
  reg  [3:0] data_corr_q;
  reg  [3:0] data_unc_q;
  reg  [4:0] tag_corr_q;
  reg  [4:0] tag_unc_q;
  wire       any_event;

  always @(posedge clk) begin
    if (!rst_n) begin
      data_corr_q <= 4'd0;
      data_unc_q <= 4'd0;
      tag_corr_q <= 5'd0;
      tag_unc_q <= 5'd0;
    end else begin
      data_corr_q <= data_corr;
      data_unc_q <= data_unc;
      tag_corr_q <= tag_corr;
      tag_unc_q <= tag_unc;
    end
  end

  assign any_event = (|data_corr_q) | (|data_unc_q) | (|tag_corr_q) | (|tag_unc_q);

  // COUNTERS
  wire        count_clk;
  reg  [15:0] data_corr_count;
  reg  [15:0] data_unc_count;
  reg  [15:0] tag_corr_count;
  reg  [15:0] tag_unc_count;

  llc_clock_gate u_count_gate (
    .clk         (clk),
    .enable      (any_event | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (count_clk)
  );

  always @(posedge count_clk) begin
    if (!rst_n) begin
      data_corr_count <= 16'd0;
      data_unc_count <= 16'd0;
      tag_corr_count <= 16'd0;
      tag_unc_count <= 16'd0;
    end else begin
      data_corr_count <= saturate(data_corr_count, {1'b0, data_corr_q});
      data_unc_count <= saturate(data_unc_count, {1'b0, data_unc_q});
      tag_corr_count <= saturate(tag_corr_count, tag_corr_q);
      tag_unc_count <= saturate(tag_unc_count, tag_unc_q);
    end
  end

  assign counts = {tag_unc_count, tag_corr_count, data_unc_count, data_corr_count};

endmodule

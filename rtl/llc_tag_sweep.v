// Row counter that sweeps the tag and pseudo-LRU arrays after a core reset.
module llc_tag_sweep (
  input        clk,
  input        rst_n,
  output       busy,
  output [7:0] row
);

  reg       busy_q;
  reg [7:0] row_q;

  always @(posedge clk) begin
    if (!rst_n) begin
      busy_q <= 1'b1;
      row_q <= 8'd0;
    end else if (busy_q) begin
      row_q <= row_q + 8'd1;
      if (row_q == 8'd255)
        busy_q <= 1'b0;
    end
  end

  assign busy = busy_q;
  assign row = row_q;

endmodule

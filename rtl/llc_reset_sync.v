// Reset synchronizer that releases an active-low reset on clk.
module llc_reset_sync (
  input  clk,
  input  rst_in_n,
  input  scan_mode,
  output rst_out_n
);

  reg first_stage;
  reg second_stage;

  always @(posedge clk) begin
    first_stage <= rst_in_n;
    second_stage <= first_stage;
  end

  // Scan mode holds the design out of reset so the chains shift freely
  assign rst_out_n = scan_mode ? 1'b1 : second_stage;

endmodule

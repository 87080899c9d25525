// Behavioural model of the 64x256 single-port line buffer macro.
module fakeram7_64x256 (
  output reg [255:0] rd_out,
  input      [5:0]   addr_in,
  input              we_in,
  input      [255:0] wd_in,
  input              clk,
  input              ce_in
);

  reg [255:0] memory [0:63];

  // Read before write, output held while not enabled
  always @(posedge clk) begin
    if (ce_in) begin
      rd_out <= memory[addr_in];
      if (we_in)
        memory[addr_in] <= wd_in;
    end else if (ce_in !== 1'b0) begin
      rd_out <= {256{1'bx}};
    end
  end

endmodule

// Behavioural model of the 256x128 single-port tag macro.
module fakeram_256x128 (
  output reg [127:0] rd_out,
  input      [7:0]   addr_in,
  input              we_in,
  input      [127:0] wd_in,
  input              clk,
  input              ce_in
);

  reg [127:0] memory [0:255];

  // Read before write, output held while not enabled
  always @(posedge clk) begin
    if (ce_in) begin
      rd_out <= memory[addr_in];
      if (we_in)
        memory[addr_in] <= wd_in;
    end else if (ce_in !== 1'b0) begin
      rd_out <= {128{1'bx}};
    end
  end

endmodule

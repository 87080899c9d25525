// Hsiao (72,64) SEC-DED check-bit encoder.
module llc_secded72_enc (
  input  [63:0] data,
  output [7:0]  check
);

  // Data bits 0 to 55 take the 8-bit values of weight three in ascending
  // order, and bits 56 to 63 the rotations of 8'h1F. Every check bit then
  // covers exactly 26 data bits, which keeps each XOR tree at 26 inputs.
  function [7:0] column;
    input integer index;
    integer high;
    integer middle;
    integer low;
    integer rank;
    begin
      column = 8'h00;
      rank = 0;
      for (high = 2; high < 8; high = high + 1) begin
        for (middle = 1; middle < high; middle = middle + 1) begin
          for (low = 0; low < middle; low = low + 1) begin
            if (rank == index)
              column = (8'd1 << high) | (8'd1 << middle) | (8'd1 << low);
            rank = rank + 1;
          end
        end
      end
      if (index >= 56)
        column = (8'h1F << (index - 56)) | (8'h1F >> (64 - index));
    end
  endfunction

  function [63:0] row_mask;
    input [2:0] row;
    integer index;
    reg [7:0] bits;
    begin
      for (index = 0; index < 64; index = index + 1) begin
        bits = column(index);
        row_mask[index] = bits[row];
      end
    end
  endfunction

  genvar row;
  generate
    for (row = 0; row < 8; row = row + 1) begin : g_check
      localparam [63:0] MASK = row_mask(row);
      assign check[row] = ^(data & MASK);
    end
  endgenerate

endmodule

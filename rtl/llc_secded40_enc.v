// Hsiao (40,33) SEC-DED check-bit encoder for one tag way.
module llc_secded40_enc (
  input  [32:0] data,
  output [6:0]  check
);

  // Data bit j takes the j-th 7-bit value of weight three in ascending
  // order, so no check bit covers more than 15 data bits.
  function [6:0] column;
    input integer index;
    integer high;
    integer middle;
    integer low;
    integer rank;
    begin
      column = 7'h00;
      rank = 0;
      for (high = 2; high < 7; high = high + 1) begin
        for (middle = 1; middle < high; middle = middle + 1) begin
          for (low = 0; low < middle; low = low + 1) begin
            if (rank == index)
              column = (7'd1 << high) | (7'd1 << middle) | (7'd1 << low);
            rank = rank + 1;
          end
        end
      end
    end
  endfunction

  function [32:0] row_mask;
    input [2:0] row;
    integer index;
    reg [6:0] bits;
    begin
      for (index = 0; index < 33; index = index + 1) begin
        bits = column(index);
        row_mask[index] = bits[row];
      end
    end
  endfunction

  genvar row;
  generate
    for (row = 0; row < 7; row = row + 1) begin : g_check
      localparam [32:0] MASK = row_mask(row);
      assign check[row] = ^(data & MASK);
    end
  endgenerate

endmodule

// Hsiao (40,33) SEC-DED decoder with single-bit correction for one tag way.
module llc_secded40_dec (
  input  [32:0] data,
  input  [6:0]  check,
  output [32:0] data_out,
  output        single,
  output        double
);

  // Same column order as llc_secded40_enc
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

  wire [6:0]  recomputed;
  wire [6:0]  syndrome;
  wire [32:0] data_flip;

  // SYNDROME
  llc_secded40_enc u_encoder (
    .data  (data),
    .check (recomputed)
  );

  assign syndrome = recomputed ^ check;

  // COLUMN MATCH
  genvar index;
  generate
    for (index = 0; index < 33; index = index + 1) begin : g_data
      localparam [6:0] COLUMN = column(index);
      assign data_flip[index] = (syndrome == COLUMN);
    end
  endgenerate

  // CORRECTION AND FLAGS
  // Every column has odd weight, so the syndrome parity alone tells one flip
  // from two. The flags then skip the match tree, which keeps them off the
  // critical path.
  assign data_out = data ^ data_flip;
  assign single = ^syndrome;
  assign double = (|syndrome) & ~single;

endmodule

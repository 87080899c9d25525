// Hsiao (72,64) SEC-DED decoder with single-bit correction.
module llc_secded72_dec (
  input  [63:0] data,
  input  [7:0]  check,
  output [63:0] data_out,
  output        single,
  output        double
);

  // Same column order as llc_secded72_enc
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

  wire [7:0]  recomputed;
  wire [7:0]  syndrome;
  wire [63:0] data_flip;

  // SYNDROME
  llc_secded72_enc u_encoder (
    .data  (data),
    .check (recomputed)
  );

  assign syndrome = recomputed ^ check;

  // COLUMN MATCH
  genvar index;
  generate
    for (index = 0; index < 64; index = index + 1) begin : g_data
      localparam [7:0] COLUMN = column(index);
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

// Row buffer of one group: 32 corrected lines in a line macro and its single port.
module llc_row_buffer (
  input               clk,
  input               rst_n,

  // speculative read of both words, starting with word 0 now
  input               preread,
  input  [4:0]        preread_slot,

  // fill writes from the group's own corrected beats
  input               fill,
  input               fill_word,
  input  [4:0]        fill_slot,
  input  [255:0]      fill_data,
  output              fill_dropped,      // a fill write was dropped last cycle

  output              read_valid,        // rdata holds a word read last cycle
  output [255:0]      rdata
);

  // MACRO PORT
  // Reads win the single port. A fill write that meets one is dropped and
  // its line is cleared when the fill resolves.
  reg        second_word;
  reg  [4:0] second_slot;
  reg        read_q;
  reg        dropped_q;
  wire       read_now;
  wire [5:0] read_addr;

  always @(posedge clk) begin
    if (!rst_n) begin
      second_word <= 1'b0;
      read_q <= 1'b0;
      dropped_q <= 1'b0;
    end else begin
      second_word <= preread;
      read_q <= read_now;
      dropped_q <= fill & read_now;
    end
  end

  always @(posedge clk) begin
    if (preread)
      second_slot <= preread_slot;
  end

  assign read_now = preread | second_word;
  assign read_addr = preread ? {preread_slot, 1'b0} : {second_slot, 1'b1};

  llc_line_ram u_ram (
    .clk   (clk),
    .ce    (read_now | fill),
    .we    (fill & ~read_now),
    .addr  (read_now ? read_addr : {fill_slot, fill_word}),
    .wdata (fill_data),
    .rdata (rdata)
  );

  assign fill_dropped = dropped_q;
  assign read_valid = read_q;

endmodule

// Row buffer of one group: 32 corrected lines in a line macro, with their tags.
module llc_row_buffer #(
  parameter LINE_W = 10
) (
  input               clk,
  input               rst_n,
  input               scan_en,

  // lookup of the request in stage 3
  input  [LINE_W-1:0] lookup_line,
  output              lookup_present,
  output [4:0]        lookup_slot,
  output              lookup_valid,

  // array READ of a READ request picked
  input               alloc,
  input               alloc_new,         // take the FIFO slot, else reuse the line's slot
  input  [4:0]        alloc_slot,
  input  [LINE_W-1:0] alloc_line,
  output [4:0]        next_slot,

  // WRITE picked to a line held here
  input               clear,
  input  [4:0]        clear_slot,

  // last word of a fill written, or the fill lost
  input               resolve,
  input  [4:0]        resolve_slot,
  input               resolve_ok,

  // speculative read of both words, starting with word 0 now
  input               preread,
  input  [4:0]        preread_slot,

  // fill writes from the group's own corrected beats
  input               fill,
  input               fill_word,
  input  [4:0]        fill_slot,
  input  [255:0]      fill_data,
  output              fill_dropped,

  output              read_valid,        // rdata holds a word read last cycle
  output [255:0]      rdata
);

  // TAGS
  reg  [31:0]       used;
  reg  [31:0]       valid;
  reg  [4:0]        pointer;
  wire [LINE_W-1:0] tag [0:31];
  wire [31:0]       match;
  reg  [4:0]        match_slot;
  integer           index;

  always @(posedge clk) begin
    if (!rst_n) begin
      used <= 32'd0;
      valid <= 32'd0;
      pointer <= 5'd0;
    end else begin
      if (alloc & alloc_new) begin
        used[alloc_slot] <= 1'b1;
        valid[alloc_slot] <= 1'b0;
        pointer <= pointer + 5'd1;
      end
      if (clear)
        valid[clear_slot] <= 1'b0;
      if (resolve)
        valid[resolve_slot] <= resolve_ok;
    end
  end

  genvar slot;
  generate
    for (slot = 0; slot < 32; slot = slot + 1) begin : g_tag
      wire              tag_clk;
      reg  [LINE_W-1:0] tag_q;

      llc_clock_gate u_gate (
        .clk         (clk),
        .enable      (alloc & alloc_new & (alloc_slot == slot)),
        .test_enable (scan_en),
        .gated_clk   (tag_clk)
      );

      always @(posedge tag_clk) begin
        tag_q <= alloc_line;
      end

      assign tag[slot] = tag_q;

      assign match[slot] = used[slot] & (tag[slot] == lookup_line);
    end
  endgenerate

  always @(*) begin
    match_slot = 5'd0;
    for (index = 0; index < 32; index = index + 1) begin
      if (match[index])
        match_slot = match_slot | index[4:0];
    end
  end

  // MACRO PORT
  // Reads win the single port. A fill write that meets one is dropped and
  // its line is cleared when the fill resolves.
  reg        second_word;
  reg  [4:0] second_slot;
  reg        read_q;
  wire       read_now;
  wire [5:0] read_addr;

  always @(posedge clk) begin
    if (!rst_n) begin
      second_word <= 1'b0;
      read_q <= 1'b0;
    end else begin
      second_word <= preread;
      read_q <= read_now;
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

  assign lookup_present = |match;
  assign lookup_slot = match_slot;
  assign lookup_valid = |(match & valid);
  assign next_slot = pointer;
  assign fill_dropped = fill & read_now;
  assign read_valid = read_q;

endmodule

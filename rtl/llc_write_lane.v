// Write lane that stages one line, merges partial writes, encodes it and streams four beats to a group.
module llc_write_lane #(
  parameter GROUPS = 16
) (
  input               clk,
  input               rst_n,
  input               scan_en,

  // a queue entry takes the lane
  input               take,
  input  [3:0]        take_entry,
  input  [5:0]        take_slot,
  input               take_partial,
  input  [63:0]       take_mask,

  // write buffer reads
  output              want_low,
  output              want_high,
  output [5:0]        slot,
  input               grant_low,
  input               grant_high,
  input  [255:0]      read_low,
  input  [255:0]      read_high,
  output              slot_release,

  // array words of a partial write, one quarter of the line per beat
  input  [3:0]        merge_valid,
  input  [511:0]      merge_data,
  input  [7:0]        merge_double,

  // state seen by the queue
  output              free,              // a new line may be taken now
  output [3:0]        entry,
  output              loaded,            // write-buffer words are in the stage
  output              staged,            // ready for its WRITE command
  output              poisoned,          // a word is written as uncorrectable
  output              stream_busy_next,

  // WRITE pick
  input               pick,
  input  [GROUPS-1:0] pick_group,
  input               pick_cpl,          // the WRITE completes once its last beat leaves
  input  [3:0]        pick_entry,
  input  [57:0]       pick_completion,

  // completion pushed with the last beat
  output              cpl_push,
  output [3:0]        cpl_entry,
  output [57:0]       cpl_data,

  // beats toward the group edges
  output              beat_valid,
  output [GROUPS-1:0] beat_group,
  output [143:0]      beat_data
);

  // STAGE CONTROL
  reg        busy;
  reg  [3:0] entry_q;
  reg  [5:0] slot_q;
  reg        partial_q;
  reg        need_low;
  reg        need_high;
  reg        got_low;
  reg        got_high;
  reg  [3:0] merged;
  reg  [7:0] poison;
  wire       last_grant;

  assign last_grant = (grant_low & ~need_high) | (grant_high & ~need_low) | (grant_low & grant_high);

  always @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
      need_low <= 1'b0;
      need_high <= 1'b0;
      got_low <= 1'b0;
      got_high <= 1'b0;
      merged <= 4'd0;
      poison <= 8'd0;
    end else if (take) begin
      busy <= 1'b1;
      need_low <= 1'b1;
      need_high <= 1'b1;
      got_low <= 1'b0;
      got_high <= 1'b0;
      merged <= 4'd0;
      poison <= 8'd0;
    end else begin
      busy <= busy & ~pick;
      need_low <= need_low & ~grant_low;
      need_high <= need_high & ~grant_high;
      got_low <= grant_low;
      got_high <= grant_high;
      merged <= merged | merge_valid;
      poison <= poison | merge_poison;
    end
  end

  wire take_clk;

  llc_clock_gate u_take_gate (
    .clk         (clk),
    .enable      (take),
    .test_enable (scan_en),
    .gated_clk   (take_clk)
  );

  reg [63:0] mask;

  always @(posedge take_clk) begin
    entry_q <= take_entry;
    slot_q <= take_slot;
    partial_q <= take_partial;
    mask <= take_mask;
  end

  // MERGE
  // Bytes without an enable take the corrected array data. A word read as
  // uncorrectable stays poisoned unless all eight of its bytes are written.
  wire [511:0] stage;
  wire [511:0] merged_line;
  wire [7:0]   merge_poison;

  genvar byte_index;
  generate
    for (byte_index = 0; byte_index < 64; byte_index = byte_index + 1) begin : g_byte
      assign merged_line[byte_index*8 +: 8] = mask[byte_index] ? stage[byte_index*8 +: 8] : merge_data[byte_index*8 +: 8];
    end
  endgenerate

  genvar word;
  generate
    for (word = 0; word < 8; word = word + 1) begin : g_poison
      assign merge_poison[word] = merge_valid[word/2] & merge_double[word] & ~&mask[word*8 +: 8];
    end
  endgenerate

  // STAGE REGISTER
  genvar quarter;
  generate
    for (quarter = 0; quarter < 4; quarter = quarter + 1) begin : g_quarter
      wire         fill;
      wire         quarter_clk;
      reg  [127:0] quarter_q;

      assign fill = (quarter < 2) ? got_low : got_high;

      llc_clock_gate u_gate (
        .clk         (clk),
        .enable      (fill | merge_valid[quarter]),
        .test_enable (scan_en),
        .gated_clk   (quarter_clk)
      );

      always @(posedge quarter_clk) begin
        if (fill)
          quarter_q <= (quarter < 2) ? read_low[(quarter%2)*128 +: 128] : read_high[(quarter%2)*128 +: 128];
        else
          quarter_q <= merged_line[quarter*128 +: 128];
      end

      assign stage[quarter*128 +: 128] = quarter_q;
    end
  endgenerate

  // ENCODERS
  wire [575:0] coded;

  generate
    for (word = 0; word < 8; word = word + 1) begin : g_encode
      wire [7:0] check;

      llc_secded72_enc u_encoder (
        .data  (stage[word*64 +: 64]),
        .check (check)
      );

      // Two check bits flipped always decode as uncorrectable
      assign coded[(word/2)*144 + (word%2)*64 +: 64] = stage[word*64 +: 64];
      assign coded[(word/2)*144 + 128 + (word%2)*8 +: 8] = check ^ {6'd0, {2{poison[word]}}};
    end
  endgenerate

  // STREAM
  // Beats 1 to 3 follow the stage while the lane is idle, so a pick only
  // has to start the count.
  reg  [1:0]   count;
  reg          out_valid;
  reg  [143:0] out_data;
  reg  [431:0] stream;
  reg  [GROUPS-1:0] out_group;
  wire         streaming;
  wire [1:0]   stream_beat;

  assign streaming = count != 2'd0;
  assign stream_beat = count - 2'd1;

  always @(posedge clk) begin
    if (!rst_n) begin
      count <= 2'd0;
      out_valid <= 1'b0;
    end else begin
      count <= pick ? 2'd1 : (streaming ? count + 2'd1 : 2'd0);
      out_valid <= pick | streaming;
    end
  end

  always @(posedge clk) begin
    out_data <= streaming ? stream[stream_beat*144 +: 144] : coded[143:0];
  end

  wire stream_clk;

  llc_clock_gate u_stream_gate (
    .clk         (clk),
    .enable      (~streaming),
    .test_enable (scan_en),
    .gated_clk   (stream_clk)
  );

  always @(posedge stream_clk) begin
    stream <= coded[575:144];
  end

  wire group_clk;

  llc_clock_gate u_group_gate (
    .clk         (clk),
    .enable      (pick),
    .test_enable (scan_en),
    .gated_clk   (group_clk)
  );

  always @(posedge group_clk) begin
    out_group <= pick_group;
  end

  // COMPLETION
  // The completion waits for the last beat, so that it never leaves before
  // the line is written in the array.
  reg         cpl_pending;
  reg  [3:0]  cpl_entry_q;
  reg  [57:0] cpl_data_q;
  wire        cpl_clk;

  always @(posedge clk) begin
    if (!rst_n)
      cpl_pending <= 1'b0;
    else
      cpl_pending <= (pick & pick_cpl) | (cpl_pending & (count != 2'd3));
  end

  llc_clock_gate u_cpl_gate (
    .clk         (clk),
    .enable      (pick),
    .test_enable (scan_en),
    .gated_clk   (cpl_clk)
  );

  always @(posedge cpl_clk) begin
    cpl_entry_q <= pick_entry;
    cpl_data_q <= pick_completion;
  end

  assign cpl_push = cpl_pending & (count == 2'd3);
  assign cpl_entry = cpl_entry_q;
  assign cpl_data = cpl_data_q;

  assign want_low = need_low;
  assign want_high = need_high;
  assign slot = slot_q;
  assign slot_release = busy & last_grant;
  assign free = ~busy | pick;
  assign entry = entry_q;
  // Both flags look one cycle ahead, for ready bits that the scheduler
  // registers: the last words land in the stage at the end of this cycle.
  assign loaded = busy & ~need_low & ~need_high;
  assign staged = busy & ~need_low & ~need_high & (~partial_q | (&(merged | merge_valid)));
  assign poisoned = |poison;
  assign stream_busy_next = (count == 2'd1) | (count == 2'd2);
  assign beat_valid = out_valid;
  assign beat_group = out_group;
  assign beat_data = out_data;

endmodule

// Write lane that stages one line, optionally merges a partial write, and streams four encoded beats to a group.
module llc_write_lane #(
  parameter WIDTH = 8,                  // groups of the lane's tier
  parameter MERGE = 1                   // the lane takes partial writes
) (
  input              clk,
  input              rst_n,
  input              scan_en,

  // a queue entry takes the lane
  input              take,
  input  [3:0]       take_entry,
  input  [5:0]       take_slot,
  /* verilator lint_off UNUSEDSIGNAL */
  input              take_partial,      // partial-write ports are left open without MERGE
  input  [63:0]      take_mask,         // byte enables of the slot taken last cycle
  /* verilator lint_on UNUSEDSIGNAL */

  // write buffer reads
  output             want_low,
  output             want_high,
  output [5:0]       slot,
  input              grant_low,
  input              grant_high,
  input  [255:0]     read_low,
  input  [255:0]     read_high,
  output             slot_release,

  // array words of a partial write, one quarter of the line per beat
  /* verilator lint_off UNUSEDSIGNAL */
  input  [3:0]       merge_valid,
  input  [511:0]     merge_data,
  input  [7:0]       merge_double,
  /* verilator lint_on UNUSEDSIGNAL */

  // state seen by the queue
  output             free,              // a new line may be taken now
  output [3:0]       entry,
  output             loaded,            // write-buffer words are in the stage
  output             staged,            // ready for its WRITE command
  output             poisoned,          // a word is written as uncorrectable
  output             stream_busy_next,

  // WRITE pick
  input              pick,
  input  [WIDTH-1:0] pick_group,
  input              pick_cpl,          // the WRITE completes once its last beat leaves
  input  [3:0]       pick_entry,
  input  [57:0]      pick_completion,

  // completion pushed with the last beat
  output             cpl_push,
  output [3:0]       cpl_entry,
  output [57:0]      cpl_data,

  // same-line order of the request in stage 4 against the WRITE in flight
  input  [39:0]      order_line,
  input  [39:0]      order_victim,
  input              order_has_victim,
  output             order_match,

  // beats toward the group edges
  output             beat_valid,
  output [WIDTH-1:0] beat_group,
  output [143:0]     beat_data
);

  // STAGE CONTROL
  reg        busy;
  reg  [3:0] entry_q;
  reg  [5:0] slot_q;
  reg        need_low;
  reg        need_high;
  reg        got_low;
  reg        got_high;
  wire       last_grant;
  wire       merge_done;
  wire [7:0] poison;

  assign last_grant = (grant_low & ~need_high) | (grant_high & ~need_low) | (grant_low & grant_high);

  always @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
      need_low <= 1'b0;
      need_high <= 1'b0;
      got_low <= 1'b0;
      got_high <= 1'b0;
    end else if (take) begin
      busy <= 1'b1;
      need_low <= 1'b1;
      need_high <= 1'b1;
      got_low <= 1'b0;
      got_high <= 1'b0;
    end else begin
      busy <= busy & ~pick;
      need_low <= need_low & ~grant_low;
      need_high <= need_high & ~grant_high;
      got_low <= grant_low;
      got_high <= grant_high;
    end
  end

  wire take_clk;

  llc_clock_gate u_take_gate (
    .clk         (clk),
    .enable      (take),
    .test_enable (scan_en),
    .gated_clk   (take_clk)
  );

  always @(posedge take_clk) begin
    entry_q <= take_entry;
    slot_q <= take_slot;
  end

  // STAGE REGISTER
  wire [511:0] stage;
  wire [511:0] merged_line;
  wire [3:0]   merge_load;

  genvar quarter;
  generate
    for (quarter = 0; quarter < 4; quarter = quarter + 1) begin : g_quarter
      wire         fill;
      wire         quarter_clk;
      reg  [127:0] quarter_q;

      assign fill = (quarter < 2) ? got_low : got_high;

      llc_clock_gate u_gate (
        .clk         (clk),
        .enable      (fill | merge_load[quarter]),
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

  // MERGE
  // Bytes without an enable take the corrected array data. A word read as
  // uncorrectable stays poisoned unless all eight of its bytes are written.
  generate
    if (MERGE) begin : g_merge
      reg        partial_q;
      reg        mask_wait;
      reg  [3:0] merged;
      reg  [7:0] poison_q;
      reg  [63:0] mask;
      wire [7:0] merge_poison;
      wire       mask_clk;

      always @(posedge clk) begin
        if (!rst_n) begin
          mask_wait <= 1'b0;
          merged <= 4'd0;
          poison_q <= 8'd0;
        end else begin
          mask_wait <= take;
          merged <= take ? 4'd0 : (merged | merge_valid);
          poison_q <= take ? 8'd0 : (poison_q | merge_poison);
        end
      end

      always @(posedge take_clk) begin
        partial_q <= take_partial;
      end

      // The byte enables are looked up from the slot registered at the take
      llc_clock_gate u_mask_gate (
        .clk         (clk),
        .enable      (mask_wait),
        .test_enable (scan_en),
        .gated_clk   (mask_clk)
      );

      always @(posedge mask_clk) begin
        mask <= take_mask;
      end

      genvar byte_index;
      for (byte_index = 0; byte_index < 64; byte_index = byte_index + 1) begin : g_byte
        assign merged_line[byte_index*8 +: 8] = mask[byte_index] ? stage[byte_index*8 +: 8] : merge_data[byte_index*8 +: 8];
      end

      genvar word;
      for (word = 0; word < 8; word = word + 1) begin : g_poison
        assign merge_poison[word] = merge_valid[word/2] & merge_double[word] & ~&mask[word*8 +: 8];
      end

      assign merge_load = merge_valid;
      assign merge_done = ~partial_q | (&(merged | merge_valid));
      assign poison = poison_q;
    end else begin : g_plain
      assign merged_line = stage;
      assign merge_load = 4'd0;
      assign merge_done = 1'b1;
      assign poison = 8'd0;
    end
  endgenerate

  // STREAM
  // Beat k is encoded from quarter k of the stage k cycles after the pick.
  // The next line is taken the cycle after the pick at the earliest, and
  // its first words land at the end of the third cycle after the pick, as
  // quarter 3 leaves. The stage therefore needs no copy for the stream.
  reg  [1:0]       count;
  reg              out_valid;
  reg  [143:0]     out_data;
  reg  [5:0]       stream_poison;
  reg  [WIDTH-1:0] out_group;
  wire             streaming;
  wire [127:0]     beat_source;
  wire [1:0]       beat_poison;

  assign streaming = count != 2'd0;

  always @(posedge clk) begin
    if (!rst_n) begin
      count <= 2'd0;
      out_valid <= 1'b0;
    end else begin
      count <= pick ? 2'd1 : (streaming ? count + 2'd1 : 2'd0);
      out_valid <= pick | streaming;
    end
  end

  assign beat_source = stage[count*128 +: 128];
  assign beat_poison = ~streaming ? poison[1:0] : ((count == 2'd1) ? stream_poison[1:0] : ((count == 2'd2) ? stream_poison[3:2] : stream_poison[5:4]));

  // ENCODERS
  // Two check bits flipped always decode as uncorrectable
  wire [143:0] coded;

  genvar half;
  generate
    for (half = 0; half < 2; half = half + 1) begin : g_encode
      wire [7:0] check;

      llc_secded72_enc u_encoder (
        .data  (beat_source[half*64 +: 64]),
        .check (check)
      );

      assign coded[half*64 +: 64] = beat_source[half*64 +: 64];
      assign coded[128 + half*8 +: 8] = check ^ {6'd0, {2{beat_poison[half]}}};
    end
  endgenerate

  wire out_clk;

  llc_clock_gate u_out_gate (
    .clk         (clk),
    .enable      (pick | streaming),
    .test_enable (scan_en),
    .gated_clk   (out_clk)
  );

  always @(posedge out_clk) begin
    out_data <= coded;
  end

  wire pick_clk;

  llc_clock_gate u_pick_gate (
    .clk         (clk),
    .enable      (pick),
    .test_enable (scan_en),
    .gated_clk   (pick_clk)
  );

  always @(posedge pick_clk) begin
    stream_poison <= poison[7:2];
    out_group <= pick_group;
  end

  // COMPLETION
  // The completion waits for the last beat, so that it never leaves before
  // the line is written in the array.
  reg         cpl_pending;
  reg  [3:0]  cpl_entry_q;
  reg  [57:0] cpl_data_q;

  always @(posedge clk) begin
    if (!rst_n)
      cpl_pending <= 1'b0;
    else
      cpl_pending <= (pick & pick_cpl) | (cpl_pending & (count != 2'd3));
  end

  always @(posedge pick_clk) begin
    cpl_entry_q <= pick_entry;
    cpl_data_q <= pick_completion;
  end

  assign cpl_push = cpl_pending & (count == 2'd3);
  assign order_match = cpl_pending & ((order_line == cpl_data_q[39:0]) | (order_has_victim & (order_victim == cpl_data_q[39:0])));
  assign cpl_entry = cpl_entry_q;
  assign cpl_data = cpl_data_q;

  assign want_low = need_low;
  assign want_high = need_high;
  assign slot = slot_q;
  assign slot_release = busy & last_grant;
  assign free = ~busy;
  assign entry = entry_q;
  // Both flags look one cycle ahead, for ready bits that the scheduler
  // registers: the last words land in the stage at the end of this cycle.
  assign loaded = busy & ~need_low & ~need_high;
  assign staged = busy & ~need_low & ~need_high & merge_done;
  assign poisoned = |poison;
  assign stream_busy_next = (count == 2'd1) | (count == 2'd2);
  assign beat_valid = out_valid;
  assign beat_group = out_group;
  assign beat_data = out_data;

endmodule

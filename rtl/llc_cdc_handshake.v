// Four-phase request and acknowledge crossing that carries one data word per transfer.
module llc_cdc_handshake #(
  parameter WIDTH = 8,
  parameter [WIDTH-1:0] RESET_VALUE = 0,
  parameter HOLDOFF_BITS = 2,          // request held low 2**HOLDOFF_BITS source cycles after a source reset
  parameter FRESH_ONLY = 0             // after a destination reset, take only a request raised after it
) (
  input              scan_en,
  input              src_clk,
  input              src_rst_n,
  input              src_send,         // starts a transfer of src_data when src_idle is high
  input  [WIDTH-1:0] src_data,
  output             src_idle,
  input              dst_clk,
  input              dst_rst_n,
  output             dst_valid,        // one cycle with the new dst_data
  output [WIDTH-1:0] dst_data
);

  // SOURCE
  reg                    request;
  reg  [HOLDOFF_BITS-1:0] holdoff_count;
  wire                   holdoff_done;
  wire                   acknowledge_sync;
  wire                   launch;
  wire                   launch_clk;
  reg  [WIDTH-1:0]       launch_data;
  reg                    acknowledge;        // destination flop, read here through u_acknowledge_sync

  // A reset of the source alone can be shorter than a destination cycle.
  // The request is therefore held low long enough for the destination to
  // see it fall and drop its acknowledge, so that it never samples
  // launch_data while a new word is being loaded.
  assign holdoff_done = &holdoff_count;

  always @(posedge src_clk) begin
    if (!src_rst_n)
      holdoff_count <= {HOLDOFF_BITS{1'b0}};
    else if (!holdoff_done)
      holdoff_count <= holdoff_count + 1'b1;
  end

  llc_sync_2ff u_acknowledge_sync (
    .clk   (src_clk),
    .rst_n (src_rst_n),
    .d     (acknowledge),
    .q     (acknowledge_sync)
  );

  assign src_idle = holdoff_done & ~request & ~acknowledge_sync;
  assign launch = src_send & src_idle;

  always @(posedge src_clk) begin
    if (!src_rst_n)
      request <= 1'b0;
    else if (launch)
      request <= 1'b1;
    else if (acknowledge_sync)
      request <= 1'b0;
  end

  // Held stable from the launch until the acknowledge returns
  llc_clock_gate u_launch_gate (
    .clk         (src_clk),
    .enable      (launch),
    .test_enable (scan_en),
    .gated_clk   (launch_clk)
  );

  always @(posedge launch_clk) begin
    launch_data <= src_data;
  end

  // DESTINATION
  wire             request_sync;
  wire             capture;
  wire             capture_clk;
  reg              armed;
  reg              captured_valid;
  reg  [WIDTH-1:0] captured_data;

  // With FRESH_ONLY the synchronizer resets to 1 and a capture waits until a
  // low request has been seen. A request that was already high when the
  // destination reset ended is acknowledged without capture, because its
  // data may come from a source that has not been reset yet.
  llc_sync_2ff #(
    .WIDTH       (1),
    .RESET_VALUE (FRESH_ONLY != 0)
  ) u_request_sync (
    .clk   (dst_clk),
    .rst_n (dst_rst_n),
    .d     (request),
    .q     (request_sync)
  );

  always @(posedge dst_clk) begin
    if (!dst_rst_n) begin
      acknowledge <= 1'b0;
      armed <= (FRESH_ONLY == 0);
    end else begin
      acknowledge <= request_sync;
      if (!request_sync)
        armed <= 1'b1;
    end
  end

  assign capture = request_sync & ~acknowledge & armed;

  llc_clock_gate u_capture_gate (
    .clk         (dst_clk),
    .enable      (capture | ~dst_rst_n),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  always @(posedge capture_clk) begin
    if (!dst_rst_n)
      captured_data <= RESET_VALUE;
    else
      captured_data <= launch_data;
  end

  always @(posedge dst_clk) begin
    if (!dst_rst_n)
      captured_valid <= 1'b0;
    else
      captured_valid <= capture;
  end

  assign dst_valid = captured_valid;
  assign dst_data = captured_data;

endmodule

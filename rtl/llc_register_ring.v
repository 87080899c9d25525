// Register ring node with its configuration and error-count crossings to core_clk.
module llc_register_ring (
  input        ring_clk,
  input        ring_rst_n,
  input        core_clk,
  input        core_rst_n,
  input        scan_en,
  input        rr_in_valid,
  input  [7:0] rr_in_data,
  output       rr_out_valid,
  output [7:0] rr_out_data,
  output       cfg_valid,
  output       cfg_refresh_en,
  output       cfg_rowbuf_en,
  output [7:0] cfg_interval,
  output [7:0] cfg_threshold,
  output       inject_single,
  output       inject_double,
  input  [3:0] err_data_corr,
  input  [3:0] err_data_unc,
  input  [4:0] err_tag_corr,
  input  [4:0] err_tag_unc
);

  // RING NODE
  wire [63:0] counter_copy;
  wire [1:0]  ctrl;
  wire [7:0]  interval;
  wire [7:0]  threshold;
  wire        config_written;
  wire [1:0]  inject_written;

  llc_ring_node u_node (
    .clk            (ring_clk),
    .rst_n          (ring_rst_n),
    .scan_en        (scan_en),
    .rr_in_valid    (rr_in_valid),
    .rr_in_data     (rr_in_data),
    .rr_out_valid   (rr_out_valid),
    .rr_out_data    (rr_out_data),
    .counter_copy   (counter_copy),
    .ctrl           (ctrl),
    .interval       (interval),
    .threshold      (threshold),
    .config_written (config_written),
    .inject_written (inject_written)
  );

  // CONFIGURATION SEND
  // A transfer is owed after a ring reset, after every register write and
  // for as long as the core asks for a copy after its own reset.
  wire       resend_sync;
  wire       config_idle;
  wire       config_launch;
  reg        config_pending;
  reg  [1:0] inject_pending;

  assign config_launch = config_pending & config_idle;

  always @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      config_pending <= 1'b1;
      inject_pending <= 2'b00;
    end else begin
      config_pending <= (config_pending & ~config_launch) | config_written | (|inject_written) | resend_sync;
      inject_pending <= (inject_pending & {2{~config_launch}}) | inject_written;
    end
  end

  // CONFIGURATION CROSSING
  wire        config_landed;
  wire [19:0] core_config;             // {inject, threshold, interval, ctrl}

  llc_cdc_handshake #(
    .WIDTH        (20),
    .RESET_VALUE  ({2'b00, 8'd16, 8'd80, 2'b11}),
    .HOLDOFF_BITS (2),
    .FRESH_ONLY   (1)
  ) u_config_crossing (
    .scan_en   (scan_en),
    .src_clk   (ring_clk),
    .src_rst_n (ring_rst_n),
    .src_send  (config_pending),
    .src_data  ({inject_pending, threshold, interval, ctrl}),
    .src_idle  (config_idle),
    .dst_clk   (core_clk),
    .dst_rst_n (core_rst_n),
    .dst_valid (config_landed),
    .dst_data  (core_config)
  );

  // RESEND REQUEST
  reg resend_request;

  always @(posedge core_clk) begin
    if (!core_rst_n)
      resend_request <= 1'b1;
    else if (config_landed)
      resend_request <= 1'b0;
  end

  llc_sync_2ff u_resend_sync (
    .clk   (ring_clk),
    .rst_n (ring_rst_n),
    .d     (resend_request),
    .q     (resend_sync)
  );

  // CORE CONFIGURATION
  assign cfg_valid = ~resend_request;
  assign cfg_refresh_en = core_config[0];
  assign cfg_rowbuf_en = core_config[1];
  assign cfg_interval = core_config[9:2];
  assign cfg_threshold = core_config[17:10];
  assign inject_single = config_landed & core_config[18];
  assign inject_double = config_landed & core_config[19];

  // ERROR COUNTERS
  wire [63:0] core_counts;

  llc_error_counters u_counters (
    .clk       (core_clk),
    .rst_n     (core_rst_n),
    .scan_en   (scan_en),
    .data_corr (err_data_corr),
    .data_unc  (err_data_unc),
    .tag_corr  (err_tag_corr),
    .tag_unc   (err_tag_unc),
    .counts    (core_counts)
  );

  // COUNTER CROSSING
  // The core sends its counts again as soon as each transfer completes, so
  // the ring copy is never more than one round trip old. The hold-off of
  // 64 core cycles covers more than five ring_clk cycles.
  llc_cdc_handshake #(
    .WIDTH        (64),
    .RESET_VALUE  (64'd0),
    .HOLDOFF_BITS (6),
    .FRESH_ONLY   (0)
  ) u_counter_crossing (
    .scan_en   (scan_en),
    .src_clk   (core_clk),
    .src_rst_n (core_rst_n),
    .src_send  (1'b1),
    .src_data  (core_counts),
    .src_idle  (),
    .dst_clk   (ring_clk),
    .dst_rst_n (ring_rst_n),
    .dst_valid (),
    .dst_data  (counter_copy)
  );

endmodule

// Ring-stop request input register with a one-entry skid buffer.
module llc_request_input (
  input         clk,
  input         rst_n,
  input         scan_en,
  input         enable,              // sweep and configuration copy done

  input         rs_req_valid,
  output        rs_req_ready,
  input  [2:0]  rs_req_op,
  /* verilator lint_off UNUSEDSIGNAL */
  input  [45:0] rs_req_addr,           // bits 5:0 address bytes within the line
  /* verilator lint_on UNUSEDSIGNAL */
  input  [11:0] rs_req_id,

  output        req_valid,
  input         req_taken,
  output [2:0]  req_op,
  output [39:0] req_line,
  output [11:0] req_id
);

  reg         ready_q;
  reg         main_valid;
  reg         skid_valid;
  reg  [54:0] main_data;               // {op, id, line}
  reg  [54:0] skid_data;
  wire [54:0] port_data;
  wire        accept;
  wire        main_free;
  wire        main_load;
  wire        skid_load;
  wire        main_valid_next;
  wire        skid_valid_next;

  assign port_data = {rs_req_op, rs_req_id, rs_req_addr[45:6]};
  assign accept = rs_req_valid & ready_q;
  assign main_free = ~main_valid | req_taken;
  assign main_load = main_free & (skid_valid | accept);
  assign skid_load = accept & ~main_free;
  assign main_valid_next = main_free ? (skid_valid | accept) : 1'b1;
  assign skid_valid_next = skid_valid ? ~main_free : skid_load;

  // CONTROL
  always @(posedge clk) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
      main_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      ready_q <= enable & ~skid_valid_next;
      main_valid <= main_valid_next;
      skid_valid <= skid_valid_next;
    end
  end

  // INPUT REGISTER
  wire main_clk;

  llc_clock_gate u_main_gate (
    .clk         (clk),
    .enable      (main_load),
    .test_enable (scan_en),
    .gated_clk   (main_clk)
  );

  always @(posedge main_clk) begin
    main_data <= skid_valid ? skid_data : port_data;
  end

  // SKID REGISTER
  wire skid_clk;

  llc_clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (skid_load),
    .test_enable (scan_en),
    .gated_clk   (skid_clk)
  );

  always @(posedge skid_clk) begin
    skid_data <= port_data;
  end

  assign rs_req_ready = ready_q;
  assign req_valid = main_valid;
  assign req_op = main_data[54:52];
  assign req_id = main_data[51:40];
  assign req_line = main_data[39:0];

endmodule

`timescale 1ns/1ps

// Four-state check that no control output of the bank is unknown once reset acts.
module reset_x_tb;

  localparam int GROUPS = 8;                  // the RTL's default
  localparam int LINE_BITS = 14 - $clog2(GROUPS);
  localparam int CORE_RESET_CYCLES = 8;
  localparam int RING_RESET_CYCLES = 4;
  localparam int SYNC_EDGES = 2;              // edges before the synchronized reset acts

  // CLOCKS
  logic core_clk;
  logic ring_clk;
  logic core_rst_n;
  logic ring_rst_n;
  real  core_period_ns;
  int   check_cycles;

  initial begin
    core_period_ns = 0.847;
    void'($value$plusargs("core_period_ns=%f", core_period_ns));
    core_clk = 1'b0;
    forever begin
      #(core_period_ns / 2.0) core_clk = 1'b1;
      #(core_period_ns / 2.0) core_clk = 1'b0;
    end
  end

  initial begin
    ring_clk = 1'b0;
    #2.3;
    forever begin
      #5.0 ring_clk = 1'b1;
      #5.0 ring_clk = 1'b0;
    end
  end

  // DUT PORTS
  logic                        rs_req_valid;
  logic                        rs_req_ready;
  logic [2:0]                  rs_req_op;
  logic [45:0]                 rs_req_addr;
  logic [11:0]                 rs_req_id;
  logic                        rs_wr_valid;
  logic                        rs_wr_ready;
  logic [255:0]                rs_wr_data;
  logic [31:0]                 rs_wr_be;
  logic                        rs_rd_valid;
  logic                        rs_rd_ready;
  logic [255:0]                rs_rd_data;
  logic [11:0]                 rs_rd_id;
  logic                        rs_rd_last;
  logic                        rs_cpl_valid;
  logic                        rs_cpl_ready;
  logic [11:0]                 rs_cpl_id;
  logic [2:0]                  rs_cpl_status;
  logic [2:0]                  rs_cpl_state;
  logic [39:0]                 rs_cpl_addr;
  logic [GROUPS-1:0]           grp_cmd_valid;
  logic [2*GROUPS-1:0]         grp_cmd_op;
  logic [LINE_BITS*GROUPS-1:0] grp_cmd_line;
  logic [GROUPS-1:0]           grp_wr_valid;
  logic [144*GROUPS-1:0]       grp_wr_beat;
  logic [GROUPS-1:0]           grp_rd_valid;
  logic [144*GROUPS-1:0]       grp_rd_beat;
  logic                        rr_in_valid;
  logic [7:0]                  rr_in_data;
  logic                        rr_out_valid;
  logic [7:0]                  rr_out_data;
  logic                        scan_en;
  logic                        scan_mode;
  logic [31:0]                 scan_in;
  logic [31:0]                 scan_out;

  llc_bank dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .ring_clk      (ring_clk),
    .ring_rst_n    (ring_rst_n),
    .rs_req_valid  (rs_req_valid),
    .rs_req_ready  (rs_req_ready),
    .rs_req_op     (rs_req_op),
    .rs_req_addr   (rs_req_addr),
    .rs_req_id     (rs_req_id),
    .rs_wr_valid   (rs_wr_valid),
    .rs_wr_ready   (rs_wr_ready),
    .rs_wr_data    (rs_wr_data),
    .rs_wr_be      (rs_wr_be),
    .rs_rd_valid   (rs_rd_valid),
    .rs_rd_ready   (rs_rd_ready),
    .rs_rd_data    (rs_rd_data),
    .rs_rd_id      (rs_rd_id),
    .rs_rd_last    (rs_rd_last),
    .rs_cpl_valid  (rs_cpl_valid),
    .rs_cpl_ready  (rs_cpl_ready),
    .rs_cpl_id     (rs_cpl_id),
    .rs_cpl_status (rs_cpl_status),
    .rs_cpl_state  (rs_cpl_state),
    .rs_cpl_addr   (rs_cpl_addr),
    .grp_cmd_valid (grp_cmd_valid),
    .grp_cmd_op    (grp_cmd_op),
    .grp_cmd_line  (grp_cmd_line),
    .grp_wr_valid  (grp_wr_valid),
    .grp_wr_beat   (grp_wr_beat),
    .grp_rd_valid  (grp_rd_valid),
    .grp_rd_beat   (grp_rd_beat),
    .rr_in_valid   (rr_in_valid),
    .rr_in_data    (rr_in_data),
    .rr_out_valid  (rr_out_valid),
    .rr_out_data   (rr_out_data),
    .scan_en       (scan_en),
    .scan_mode     (scan_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // IDLE INPUTS
  initial begin
    rs_req_valid = 1'b0;
    rs_req_op = 3'd0;
    rs_req_addr = 46'd0;
    rs_req_id = 12'd0;
    rs_wr_valid = 1'b0;
    rs_wr_data = 256'd0;
    rs_wr_be = 32'd0;
    rs_rd_ready = 1'b1;
    rs_cpl_ready = 1'b1;
    grp_rd_valid = '0;
    grp_rd_beat = '0;
    rr_in_valid = 1'b0;
    rr_in_data = 8'd0;
    scan_en = 1'b0;
    scan_mode = 1'b0;
    scan_in = 32'd0;
  end

  // RESET SEQUENCE
  // Both pins fall at time zero, with every register still unknown.
  longint core_cycle;
  longint ring_cycle;
  longint core_release_cycle;
  longint ring_release_cycle;
  bit     core_checking;
  bit     ring_checking;
  bit     core_released;
  bit     ring_released;

  initial begin
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    core_cycle = 0;
    ring_cycle = 0;
    core_checking = 1'b0;
    ring_checking = 1'b0;
    core_released = 1'b0;
    ring_released = 1'b0;
  end

  always @(posedge core_clk) begin
    core_cycle <= core_cycle + 1;
  end

  always @(posedge ring_clk) begin
    ring_cycle <= ring_cycle + 1;
  end

  initial begin
    repeat (SYNC_EDGES) @(posedge core_clk);
    core_checking = 1'b1;
    repeat (CORE_RESET_CYCLES - SYNC_EDGES) @(posedge core_clk);
    @(negedge core_clk);
    core_rst_n = 1'b1;
    core_released = 1'b1;
    core_release_cycle = core_cycle;
  end

  initial begin
    repeat (SYNC_EDGES) @(posedge ring_clk);
    ring_checking = 1'b1;
    repeat (RING_RESET_CYCLES - SYNC_EDGES) @(posedge ring_clk);
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    ring_released = 1'b1;
    ring_release_cycle = ring_cycle;
  end

  // CHECKS
  // Outputs are sampled at the falling edge, half a cycle after the edge that moved them.
  int     failures;
  longint ready_cycle;
  bit     ready_seen;

  initial begin
    failures = 0;
    ready_seen = 1'b0;
  end

  task automatic report_unknown(string domain, longint cycle, string name, string value);
    failures++;
    if (failures == 1)
      $display("RESET X FAIL first unknown output %s at %s cycle %0d (%0.3f ns): %s",
               name, domain, cycle, $realtime, value);
  endtask

  always @(negedge core_clk) begin
    if (core_checking) begin
      if ($isunknown(rs_req_ready))
        report_unknown("core", core_cycle, "rs_req_ready", $sformatf("%b", rs_req_ready));
      if ($isunknown(rs_wr_ready))
        report_unknown("core", core_cycle, "rs_wr_ready", $sformatf("%b", rs_wr_ready));
      if ($isunknown(rs_rd_valid))
        report_unknown("core", core_cycle, "rs_rd_valid", $sformatf("%b", rs_rd_valid));
      if ($isunknown(rs_cpl_valid))
        report_unknown("core", core_cycle, "rs_cpl_valid", $sformatf("%b", rs_cpl_valid));
      if ($isunknown(grp_cmd_valid))
        report_unknown("core", core_cycle, "grp_cmd_valid", $sformatf("%b", grp_cmd_valid));
      if ($isunknown(grp_wr_valid))
        report_unknown("core", core_cycle, "grp_wr_valid", $sformatf("%b", grp_wr_valid));

      // Payload under a valid
      if (rs_rd_valid === 1'b1 && $isunknown({rs_rd_data, rs_rd_id, rs_rd_last}))
        report_unknown("core", core_cycle, "rs_rd payload",
                       $sformatf("%h %h %b", rs_rd_data, rs_rd_id, rs_rd_last));
      if (rs_cpl_valid === 1'b1 && $isunknown({rs_cpl_id, rs_cpl_status, rs_cpl_state, rs_cpl_addr}))
        report_unknown("core", core_cycle, "rs_cpl payload",
                       $sformatf("%h %b %b %h", rs_cpl_id, rs_cpl_status, rs_cpl_state, rs_cpl_addr));
      for (int group = 0; group < GROUPS; group++) begin
        if (grp_cmd_valid[group] === 1'b1
            && $isunknown({grp_cmd_op[2*group +: 2], grp_cmd_line[LINE_BITS*group +: LINE_BITS]}))
          report_unknown("core", core_cycle, $sformatf("grp_cmd payload of group %0d", group),
                         $sformatf("%b", {grp_cmd_op[2*group +: 2], grp_cmd_line[LINE_BITS*group +: LINE_BITS]}));
        if (grp_wr_valid[group] === 1'b1 && $isunknown(grp_wr_beat[144*group +: 144]))
          report_unknown("core", core_cycle, $sformatf("grp_wr_beat of group %0d", group),
                         $sformatf("%h", grp_wr_beat[144*group +: 144]));
      end

      if (!ready_seen && rs_req_ready === 1'b1 && core_released) begin
        ready_seen = 1'b1;
        ready_cycle = core_cycle - core_release_cycle;
        $display("RESET X rs_req_ready rose %0d core cycles after core_rst_n rose", ready_cycle);
      end
    end
  end

  always @(negedge ring_clk) begin
    if (ring_checking) begin
      if ($isunknown(rr_out_valid))
        report_unknown("ring", ring_cycle, "rr_out_valid", $sformatf("%b", rr_out_valid));
      if (rr_out_valid === 1'b1 && $isunknown(rr_out_data))
        report_unknown("ring", ring_cycle, "rr_out_data", $sformatf("%b", rr_out_data));
    end
  end

  // END OF RUN
  // Data outputs are not checked while their valid is low, so only a count of unknown ones is printed.
  initial begin
    check_cycles = 2000;
    void'($value$plusargs("check_cycles=%d", check_cycles));
    wait (core_released && ring_released);
    repeat (check_cycles) @(posedge core_clk);
    @(negedge core_clk);
    #0.001;

    $display("RESET X checked %0d core cycles and %0d ring cycles after release",
             core_cycle - core_release_cycle, ring_cycle - ring_release_cycle);
    $display("RESET X idle data outputs with unknown bits: rs_rd_data %0d, rs_cpl_addr %0d, grp_cmd_line %0d, grp_wr_beat %0d, rr_out_data %0d, scan_out %0d",
             unknown_bits(rs_rd_data, 256), unknown_bits(rs_cpl_addr, 40),
             unknown_bits(grp_cmd_line, LINE_BITS * GROUPS), unknown_bits(grp_wr_beat, 144 * GROUPS),
             unknown_bits(rr_out_data, 8), unknown_bits(scan_out, 32));
    if (!ready_seen) begin
      failures++;
      $display("RESET X FAIL rs_req_ready never rose within %0d core cycles of release", check_cycles);
    end
    if (failures != 0) begin
      $error("RESET X FAIL %0d unknown samples", failures);
      $finish;
    end
    $display("RESET X PASS");
    $finish;
  end

  function automatic int unknown_bits(logic [1151:0] value, int width);
    int count = 0;
    for (int bit_index = 0; bit_index < width; bit_index++)
      count += $isunknown(value[bit_index]);
    return count;
  endfunction

endmodule

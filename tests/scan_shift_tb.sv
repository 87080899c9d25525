`timescale 1ns/1ps

// Scan shift through every chain of the bank's netlist at 100 MHz on both clocks.
module scan_shift_tb;

  localparam int GROUPS = 8;                  // the RTL's default
  localparam int LINE_BITS = 14 - $clog2(GROUPS);
  localparam int CHAINS = 32;
  localparam int COMPARED_BITS = 200;         // checked at each scan output behind the chain's own length
  localparam int LENGTH_SEARCH = 16;          // lengths tried around a failing chain's count

  // CHAIN LIST
  // Each chain runs from scan_in through SI and QN of every flop to scan_out. The scan flop stores SI and drives only
  // QN, so every flop inverts and a chain with an odd flop count delivers the complement of what it took.
  int          chain_flops [CHAINS];
  logic [31:0] ring_chains;
  int          seed;
  int          setup_errors;
  int          core_shifts;
  int          ring_shifts;
  bit          pattern  [CHAINS][$];
  logic        observed [CHAINS][$];
  logic        scan_en;
  logic        scan_mode;
  logic [31:0] scan_in;

  initial begin
    setup_errors = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("chain_flops_%0d=%%d", chain), chain_flops[chain]) || chain_flops[chain] <= 0) begin
        $display("SCAN SHIFT FAIL no flop count for chain %0d (+chain_flops_%0d=N)", chain, chain);
        setup_errors++;
      end
    end
    if (!$value$plusargs("ring_chains=%h", ring_chains)) begin
      $display("SCAN SHIFT FAIL no clock list (+ring_chains=MASK)");
      setup_errors++;
    end
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    core_shifts = 0;
    ring_shifts = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (ring_chains[chain])
        ring_shifts = chain_flops[chain] > ring_shifts ? chain_flops[chain] : ring_shifts;
      else
        core_shifts = chain_flops[chain] > core_shifts ? chain_flops[chain] : core_shifts;
    end
    core_shifts += COMPARED_BITS;
    ring_shifts += COMPARED_BITS;

    // Bit k of a chain's pattern is on its scan input before rising edge k+1 and must reach its scan output after
    // edge k+N, where N is the chain's flop count.
    scan_en = 1'b1;
    scan_mode = 1'b1;
    void'($urandom(seed));
    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int shift = 0; shift <= (ring_chains[chain] ? ring_shifts : core_shifts); shift++)
        pattern[chain].push_back($urandom_range(1, 0));
      scan_in[chain] = pattern[chain][0];
    end
  end

  // CLOCKS
  // Both at 100 MHz. The ring clock runs a quarter period behind, since the two are unrelated in function.
  logic core_clk;
  logic ring_clk;

  initial begin
    core_clk = 1'b0;
    forever begin
      #5.0 core_clk = 1'b1;
      #5.0 core_clk = 1'b0;
    end
  end

  initial begin
    ring_clk = 1'b0;
    #2.5;
    forever begin
      #5.0 ring_clk = 1'b1;
      #5.0 ring_clk = 1'b0;
    end
  end

  // DUT PORTS
  logic                        rs_req_ready;
  logic                        rs_wr_ready;
  logic                        rs_rd_valid;
  logic [255:0]                rs_rd_data;
  logic [11:0]                 rs_rd_id;
  logic                        rs_rd_last;
  logic                        rs_cpl_valid;
  logic [11:0]                 rs_cpl_id;
  logic [2:0]                  rs_cpl_status;
  logic [2:0]                  rs_cpl_state;
  logic [39:0]                 rs_cpl_addr;
  logic [GROUPS-1:0]           grp_cmd_valid;
  logic [2*GROUPS-1:0]         grp_cmd_op;
  logic [LINE_BITS*GROUPS-1:0] grp_cmd_line;
  logic [GROUPS-1:0]           grp_wr_valid;
  logic [144*GROUPS-1:0]       grp_wr_beat;
  logic                        rr_out_valid;
  logic [7:0]                  rr_out_data;
  logic [31:0]                 scan_out;

  // Functional inputs are held at 0 and both reset pins high. Scan mode holds the synchronized resets inactive
  // whatever the pins do, so shifting needs no reset.
  llc_bank dut (
    .core_clk      (core_clk),
    .core_rst_n    (1'b1),
    .ring_clk      (ring_clk),
    .ring_rst_n    (1'b1),
    .rs_req_valid  (1'b0),
    .rs_req_ready  (rs_req_ready),
    .rs_req_op     (3'd0),
    .rs_req_addr   (46'd0),
    .rs_req_id     (12'd0),
    .rs_wr_valid   (1'b0),
    .rs_wr_ready   (rs_wr_ready),
    .rs_wr_data    (256'd0),
    .rs_wr_be      (32'd0),
    .rs_rd_valid   (rs_rd_valid),
    .rs_rd_ready   (1'b0),
    .rs_rd_data    (rs_rd_data),
    .rs_rd_id      (rs_rd_id),
    .rs_rd_last    (rs_rd_last),
    .rs_cpl_valid  (rs_cpl_valid),
    .rs_cpl_ready  (1'b0),
    .rs_cpl_id     (rs_cpl_id),
    .rs_cpl_status (rs_cpl_status),
    .rs_cpl_state  (rs_cpl_state),
    .rs_cpl_addr   (rs_cpl_addr),
    .grp_cmd_valid (grp_cmd_valid),
    .grp_cmd_op    (grp_cmd_op),
    .grp_cmd_line  (grp_cmd_line),
    .grp_wr_valid  (grp_wr_valid),
    .grp_wr_beat   (grp_wr_beat),
    .grp_rd_valid  ({GROUPS{1'b0}}),
    .grp_rd_beat   ({144*GROUPS{1'b0}}),
    .rr_in_valid   (1'b0),
    .rr_in_data    (8'd0),
    .rr_out_valid  (rr_out_valid),
    .rr_out_data   (rr_out_data),
    .scan_en       (scan_en),
    .scan_mode     (scan_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // SHIFT
  // Each domain drives and samples its own chains at its falling edge. The clocks' first value at time zero also
  // counts as a falling edge, so edges start after it.
  int core_edges;
  int ring_edges;
  bit core_done;
  bit ring_done;

  initial begin
    core_edges = 0;
    ring_edges = 0;
    core_done = 1'b0;
    ring_done = 1'b0;
  end

  always @(negedge core_clk) begin
    if ($realtime > 1.0 && !core_done) begin
      core_edges++;
      shift_domain(1'b0, core_edges);
      core_done = core_edges >= core_shifts;
    end
  end

  always @(negedge ring_clk) begin
    if ($realtime > 1.0 && !ring_done) begin
      ring_edges++;
      shift_domain(1'b1, ring_edges);
      ring_done = ring_edges >= ring_shifts;
    end
  end

  task automatic shift_domain(bit ring, int edges);
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (ring_chains[chain] == ring) begin
        observed[chain].push_back(scan_out[chain]);
        scan_in[chain] = pattern[chain][edges];
      end
    end
  endtask

  // CHECK
  // A chain passes when every compared output equals its pattern bit, complemented for an odd count. For a failing
  // chain the lengths around its count are tried, to tell a chain of the wrong length from a broken or stuck one.
  function automatic bit chain_matches(int chain, int length, bit invert, int shifts);
    if (length > shifts - COMPARED_BITS / 2)
      return 1'b0;
    for (int edge_index = length; edge_index <= shifts; edge_index++)
      if (observed[chain][edge_index - 1] !== (pattern[chain][edge_index - length] ^ invert))
        return 1'b0;
    return 1'b1;
  endfunction

  initial begin
    int failed_chains;
    int shifts;
    int flops;
    bit invert;
    bit found;

    #1;
    if (setup_errors != 0) begin
      $error("SCAN SHIFT FAIL %0d chain settings missing", setup_errors);
      $finish;
    end
    $display("SCAN SHIFT %0d core_clk and %0d ring_clk shifts, seed %0d", core_shifts, ring_shifts, seed);
    wait (core_done && ring_done);

    failed_chains = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      shifts = ring_chains[chain] ? ring_shifts : core_shifts;
      flops = chain_flops[chain];
      invert = flops % 2;
      if (chain_matches(chain, flops, invert, shifts)) begin
        $display("SCAN SHIFT chain %0d %s %0d flops %s: %0d bits delivered",
                 chain, ring_chains[chain] ? "ring_clk" : "core_clk", flops,
                 invert ? "inverting" : "non-inverting", shifts - flops + 1);
        continue;
      end
      failed_chains++;
      for (int edge_index = flops; edge_index <= shifts; edge_index++) begin
        if (observed[chain][edge_index - 1] !== (pattern[chain][edge_index - flops] ^ invert)) begin
          $display("SCAN SHIFT FAIL chain %0d at shift %0d: scan_out %b, expected %b (bit %0d of the pattern)",
                   chain, edge_index, observed[chain][edge_index - 1], pattern[chain][edge_index - flops] ^ invert,
                   edge_index - flops);
          break;
        end
      end
      found = 1'b0;
      for (int length = flops - LENGTH_SEARCH; length <= flops + LENGTH_SEARCH && !found; length++) begin
        if (length < 1 || length == flops)
          continue;
        for (int polarity = 0; polarity < 2 && !found; polarity++) begin
          if (chain_matches(chain, length, polarity, shifts)) begin
            $display("SCAN SHIFT FAIL chain %0d behaves as %0d %s flops, listed as %0d",
                     chain, length, polarity ? "inverting" : "non-inverting", flops);
            found = 1'b1;
          end
        end
      end
      if (!found)
        $display("SCAN SHIFT FAIL chain %0d matches no length within %0d of %0d (broken or stuck)",
                 chain, LENGTH_SEARCH, flops);
    end

    if (failed_chains != 0) begin
      $error("SCAN SHIFT FAIL %0d of %0d chains", failed_chains, CHAINS);
      $finish;
    end
    $display("SCAN SHIFT PASS");
    $finish;
  end

  // WATCHDOG
  initial begin
    #1;
    #((core_shifts + ring_shifts + 10) * 10.0);
    $error("SCAN SHIFT FAIL shifting did not finish");
    $finish;
  end

endmodule

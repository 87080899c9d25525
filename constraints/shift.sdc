# CLOCKS
# Both clocks shift at 100 MHz. The crossing bound below stays at the functional core period.
set shift_period 10000
# A speed grade sets its own core period before it sources this file (constraints/g1250_shift.sdc).
if {![info exists core_period]} {
    set core_period 847
}

create_clock -name core_clk -period $shift_period [get_ports core_clk]
create_clock -name ring_clk -period $shift_period [get_ports ring_clk]

set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold 6 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# MODE
# Scan shift holds the scan enable and the test mode high: every flop takes its scan input and the reset synchronizers
# are bypassed.
set_case_analysis 1 [get_ports {scan_en scan_mode}]

# DESIGN RULES
set_max_transition 150 [current_design]
set_max_transition -clock_path 80 [all_clocks]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The memory macros have a typical view only, so they take a wider derate.
set macro_cells [get_lib_cells {*/fakeram_256x128 */fakeram7_64x256 */fakeregfile_128x64}]
set_timing_derate -early 0.90 -cell_delay $macro_cells
set_timing_derate -late 1.10 -cell_delay $macro_cells

# PORT ELECTRICAL
set ring_stop_inputs [get_ports {rs_req_valid rs_req_op rs_req_addr rs_req_id rs_wr_valid rs_wr_data rs_wr_be rs_rd_ready rs_cpl_ready}]
set ring_stop_outputs [get_ports {rs_req_ready rs_wr_ready rs_rd_valid rs_rd_data rs_rd_id rs_rd_last rs_cpl_valid rs_cpl_id rs_cpl_status rs_cpl_state rs_cpl_addr}]
set group_inputs [get_ports {grp_rd_valid grp_rd_beat}]
set group_outputs [get_ports {grp_cmd_valid grp_cmd_op grp_cmd_line grp_wr_valid grp_wr_beat}]
set ring_inputs [get_ports {rr_in_valid rr_in_data}]
set ring_outputs [get_ports {rr_out_valid rr_out_data}]
set core_scan_inputs [get_ports {scan_en scan_mode}]
set core_scan_outputs {}
for {set chain 0} {$chain < 31} {incr chain} {
    set core_scan_inputs [concat $core_scan_inputs [get_ports "scan_in\[$chain\]"]]
    set core_scan_outputs [concat $core_scan_outputs [get_ports "scan_out\[$chain\]"]]
}
set reset_inputs [get_ports {core_rst_n ring_rst_n}]

# Every port sees the same tester load in shift.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set ring_outside [at_mean_arrival ring_clk]

# CORE_CLK PORTS
set core_inputs [concat $ring_stop_inputs $group_inputs $core_scan_inputs]
set core_outputs [concat $ring_stop_outputs $group_outputs $core_scan_outputs]
set_input_delay {*}$core_outside -max 5000 $core_inputs
set_input_delay {*}$core_outside -min 0 $core_inputs
set_output_delay {*}$core_outside -max 5000 $core_outputs
set_output_delay {*}$core_outside -min 0 $core_outputs

# RING_CLK PORTS
set ring_all_inputs [concat $ring_inputs [get_ports {scan_in[31]}]]
set ring_all_outputs [concat $ring_outputs [get_ports {scan_out[31]}]]
set_input_delay {*}$ring_outside -max 5000 $ring_all_inputs
set_input_delay {*}$ring_outside -min 0 $ring_all_inputs
set_output_delay {*}$ring_outside -max 5000 $ring_all_outputs
set_output_delay {*}$ring_outside -min 0 $ring_all_outputs

# RESETS
set_input_delay {*}$core_outside -max 5000 [get_ports core_rst_n]
set_input_delay {*}$core_outside -min 0 [get_ports core_rst_n]
set_input_delay {*}$ring_outside -max 5000 [get_ports ring_rst_n]
set_input_delay {*}$ring_outside -min 0 [get_ports ring_rst_n]

# Both reset pins are asynchronous and enter two-flop synchronizers of their own domain. Bound the pin to the first
# stage at the port budget plus one functional core period.
set_max_delay [expr {5000 + $core_period}] -ignore_clock_latency -from $reset_inputs
# An asynchronous reset edge has no hold requirement at the synchronizer.
set_false_path -hold -from $reset_inputs

# CLOCK CROSSINGS
# The two clocks stay asynchronous in shift, and no chain mixes them. The register ring's handshakes keep the
# functional bound of one core period.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk]
# Same bound for the counter copies and acknowledges that go from core_clk to ring_clk.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk]
# Hold between unrelated clocks has no meaning, and the handshake keeps the data still around the capture.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]
# Hold from core_clk to ring_clk is dropped for the same reason.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]

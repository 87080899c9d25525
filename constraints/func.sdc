# CLOCKS
# A speed grade sets its own core period before it sources this file (constraints/g1250_func.sdc).
if {![info exists core_period]} {
    set core_period 847
}
set ring_period 10000

create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]

set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold 6 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# MODE
# Functional mode holds the scan enable, the test mode and the scan inputs at 0, as the port contract states.
set_case_analysis 0 [get_ports {scan_en scan_mode scan_in}]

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
set test_inputs [get_ports {scan_en scan_mode scan_in}]
set test_outputs [get_ports scan_out]
set reset_inputs [get_ports {core_rst_n ring_rst_n}]

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 $ring_stop_outputs
set_load 5 $group_outputs
set_load 10 $ring_outputs
set_load 10 $test_outputs

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set ring_outside [at_mean_arrival ring_clk]

# RING STOP (west)
set_input_delay {*}$core_outside -max 340 $ring_stop_inputs
set_input_delay {*}$core_outside -min 0 $ring_stop_inputs
set_output_delay {*}$core_outside -max 340 $ring_stop_outputs
set_output_delay {*}$core_outside -min 0 $ring_stop_outputs

# GROUP PORTS (north and south)
set_input_delay {*}$core_outside -max 380 $group_inputs
set_input_delay {*}$core_outside -min 0 $group_inputs
set_output_delay {*}$core_outside -max 380 $group_outputs
set_output_delay {*}$core_outside -min 0 $group_outputs

# REGISTER RING (east)
set_input_delay {*}$ring_outside -max 5000 $ring_inputs
set_input_delay {*}$ring_outside -min 0 $ring_inputs
set_output_delay {*}$ring_outside -max 5000 $ring_outputs
set_output_delay {*}$ring_outside -min 0 $ring_outputs

# TEST PORTS (east)
set_input_delay {*}$ring_outside -max 5000 $test_inputs
set_input_delay {*}$ring_outside -min 0 $test_inputs
set_output_delay {*}$ring_outside -max 5000 $test_outputs
set_output_delay {*}$ring_outside -min 0 $test_outputs

# RESETS
set_input_delay {*}$core_outside -max 5000 [get_ports core_rst_n]
set_input_delay {*}$core_outside -min 0 [get_ports core_rst_n]
set_input_delay {*}$ring_outside -max 5000 [get_ports ring_rst_n]
set_input_delay {*}$ring_outside -min 0 [get_ports ring_rst_n]

# Both reset pins are asynchronous and enter two-flop synchronizers of their own domain. Bound the pin to the first
# stage at the port budget plus one core period.
set_max_delay [expr {5000 + $core_period}] -ignore_clock_latency -from $reset_inputs
# An asynchronous reset edge has no hold requirement at the synchronizer.
set_false_path -hold -from $reset_inputs

# CLOCK CROSSINGS
# core_clk and ring_clk are asynchronous. Only the register ring's request and acknowledge handshakes cross, through
# two-flop synchronizers, with the data held still while a request is open. Bound each crossing to one core period so
# that the synchronizer keeps nearly a full cycle to settle.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk]
# Same bound for the counter copies and acknowledges that go from core_clk to ring_clk.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk]
# Hold between unrelated clocks has no meaning, and the handshake keeps the data still around the capture.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]
# Hold from core_clk to ring_clk is dropped for the same reason.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]

# Chains 0 to 30 end on core_clk flops, while the test outputs are timed against ring_clk at the east edge. Nothing
# samples scan_out in this mode, so the chain ends get the port budget plus one core period, as the reset pins do.
set_max_delay [expr {5000 + $core_period}] -ignore_clock_latency -from [get_clocks core_clk] -to $test_outputs

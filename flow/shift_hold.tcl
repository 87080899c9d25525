source flow/config.tcl
source flow/config_back.tcl
set_thread_count $threads

read_corner_libraries
read_db $build_dir/cts.odb
set ::clock_tree_built 1

# SHIFT MODE HOLD
# The functional constraints hold the scan ports at 0 and the scan enable low, so the paths from scan_in to the
# heads of the chains get no hold repair there. A chain head behind a deep clock gate was clocked 74 ps after the
# mean arrival that the port's delay counts from, and missed hold by 58 ps at sign-off. This session reads the
# shift constraints alone and repairs hold once more.
read_sdc $shift_sdc
source_hook constraints
# A grade may ask more hold margin of the paths from the scan inputs (shift_port_hold_margin, ps): their budgets count
# from the mean clock arrival, and the chain heads behind deep clock gates are clocked later on routed wires than the
# estimates here foretell (the grade's run G2 missed by 2.5 ps at FF at sign-off on scan_in[30], with 3 ps repaired).
# The scan inputs' hold budgets are moved earlier by the margin for this repair only.
if {[info exists shift_port_hold_margin]} {
    set core_scan_inputs {}
    for {set chain 0} {$chain < 31} {incr chain} {
        lappend core_scan_inputs [get_ports "scan_in\[$chain\]"]
    }
    set_input_delay {*}[at_mean_arrival core_clk] -min [expr {-$shift_port_hold_margin}] $core_scan_inputs
    set_input_delay {*}[at_mean_arrival ring_clk] -min [expr {-$shift_port_hold_margin}] [get_ports {scan_in[31]}]
}
source $platform_dir/setRC.tcl
source_hook estimates
set_dont_use $dont_use_cells
estimate_parasitics -placement
report_worst_slack -min
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement
estimate_parasitics -placement
report_worst_slack -min > $build_dir/shift_hold.rpt

write_db $build_dir/cts.odb
write_def $build_dir/cts.def

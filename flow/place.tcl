source flow/config.tcl
source flow/scan.tcl
set_thread_count $threads

read_libraries
read_db $build_dir/pdn.odb
read_sdc $func_sdc
source_hook constraints
source $platform_dir/setRC.tcl
source_hook estimates
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $layer_adjustment

# GLOBAL PLACEMENT
# The buffers that timing-driven placement tries out are dropped again (keep below an overflow of 0). Kept, they
# added 67,000 cells and 20 points of SLVT share, for a worse slack than repair_design gives on its own.
global_placement -timing_driven -routability_driven -density $place_density -keep_resize_below_overflow 0

# SCAN CHAINS
# The chains are stitched along the final global placement. Stitched along a rough placement without timing, the
# flops moved away from their neighbours afterwards and the chain links needed thousands of slew buffers.
stitch_scan_chains $build_dir/scan_chains.txt

# PORT BUFFERS
# Every port that switches gets its buffer here, the test ports included (see with_test_ports_free): the scan enable
# fans out to every flop, and each scan input reaches the head of a chain that lies where its flops were placed. Both
# directions are named, so that no port is left out for the delay that the constraints give it outside. The buffers
# are kept from later repairs, which took some out and left logic at three group outputs.
set block [ord::get_db_block]
set cells_before [dict create]
foreach inst [$block getInsts] {
    dict set cells_before [$inst getName] 1
}
estimate_parasitics -placement
with_test_ports_free {
    buffer_ports -inputs -outputs
}
set port_buffers 0
foreach inst [$block getInsts] {
    if {![dict exists $cells_before [$inst getName]]} {
        $inst setDoNotTouch 1
        incr port_buffers
    }
}
puts "port buffers: $port_buffers"

# DESIGN RULES
with_test_ports_free {
    repair_design
}

# LEGALIZATION
detailed_placement

# SETUP REPAIR
# The slew repair leaves long nets as chains of small buffers, which cost most of the cycle on the buses between the
# spine and the edges. Setup repair rebuilds those chains and sizes the logic along the late paths.
estimate_parasitics -placement
repair_timing -setup
detailed_placement
optimize_mirroring
check_placement

# REPORTS
estimate_parasitics -placement
report_worst_slack -max > $build_dir/place_timing.rpt
report_tns >> $build_dir/place_timing.rpt
report_worst_slack -min >> $build_dir/place_timing.rpt
report_checks -path_delay max -group_path_count 200 -format end > $build_dir/place_endpoints.rpt
report_checks -path_delay max -group_path_count 5 -fields {fanout capacitance slew} > $build_dir/place_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build_dir/place_drv.rpt
report_design_area > $build_dir/place_area.rpt

write_db $build_dir/place.odb
write_def $build_dir/place.def

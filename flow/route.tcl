source flow/config.tcl
source flow/config_back.tcl
source flow/reports.tcl
set_thread_count $threads

read_corner_libraries
read_db $build_dir/cts.odb
set ::clock_tree_built 1
read_sdc $func_sdc
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
set block [ord::get_db_block]

# GLOBAL ROUTE
# M8 and M9 hold the power mesh alone, so signals and clocks stay on the placement's layers.
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $layer_adjustment
global_route -allow_congestion -verbose -congestion_report_file $build_dir/route_congestion.rpt

estimate_parasitics -global_routing
report_timing_summary $build_dir/route_global_timing.rpt $hold_report_floor $b0_max_transition $func_sdc
report_checks -path_delay max -group_path_count 5 -fields {fanout capacitance slew} > $build_dir/route_global_paths.rpt

# Overflow or far-missed setup makes the detailed route long and its result of no use, so the stage stops before
# it, with the global routes saved and the reports above showing why.
proc congested_places {file} {
    if {![file exists $file]} {
        return 0
    }
    set in [open $file]
    set text [read $in]
    close $in
    set count [regexp -all -line {^violation type} $text]
    if {!$count && [string trim $text] ne ""} {
        error "$file holds no congestion entry that this script can read"
    }
    return $count
}
set overflow [congested_places $build_dir/route_congestion.rpt]
if {$overflow > 0} {
    write_db $build_dir/global_route.odb
    error "global routing left congestion, $overflow places listed in route_congestion.rpt"
}

# TIMING REPAIR ON GLOBAL ROUTES
global_route -start_incremental
repair_design -slew_margin $slew_margin -case_ports
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement
global_route -end_incremental -congestion_report_file $build_dir/route_congestion.rpt

estimate_parasitics -global_routing
report_timing_summary $build_dir/route_repair_timing.rpt $hold_report_floor $b0_max_transition $func_sdc
report_checks -path_delay max -group_path_count 5 -fields {fanout capacitance slew} > $build_dir/route_repair_paths.rpt
write_db $build_dir/global_route.odb

set overflow [congested_places $build_dir/route_congestion.rpt]
if {$overflow > 0} {
    error "global routing left congestion after repair, $overflow places listed in route_congestion.rpt"
}
set setup_wns [sta::worst_slack -max]
if {$setup_wns < $route_wns_gate} {
    error [format "setup WNS %.1f ps on global routes is under the %.0f ps gate (route_repair_paths.rpt)" \
        $setup_wns $route_wns_gate]
}

# ANTENNAS
# The check is kept although the ASAP7 LEF has no antenna rules, so that a kit with rules shows its count here.
check_antennas -report_file $build_dir/route_antenna_global.rpt

# DETAILED ROUTE
set_thread_count $route_threads
lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
    -output_drc $build_dir/route_drc.rpt -verbose 1
set_thread_count $threads

# REPORTS
set antenna_violations [check_antennas -report_file $build_dir/route_antenna.rpt]
set drc_violations 0
if {[file exists $build_dir/route_drc.rpt]} {
    set in [open $build_dir/route_drc.rpt]
    set drc_violations [regexp -all -line {^violation type} [read $in]]
    close $in
}
set out [open $build_dir/route_summary.rpt w]
puts $out [format "signal wire length: %.0f um" [routed_wire_length]]
puts $out "router drc violations: $drc_violations"
puts $out "antenna violations: $antenna_violations"
puts $out "global route overflow places: $overflow"
close $out

write_db $build_dir/route.odb
write_def $build_dir/route.def

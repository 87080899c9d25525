source flow/config.tcl
source flow/config_back.tcl
source flow/reports.tcl
set_thread_count $threads

read_corner_libraries
read_db $build_dir/cts.odb
set ::clock_tree_built 1
read_sdc $func_sdc
source_hook constraints
source $platform_dir/setRC.tcl
source_hook estimates
set_dont_use $dont_use_cells
set block [ord::get_db_block]

# GLOBAL ROUTE
# M8 and M9 hold the power mesh alone, so signals and clocks stay on the placement's layers.
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $route_layer_adjustment {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -allow_congestion -verbose -congestion_report_file $build_dir/route_congestion.rpt

estimate_parasitics -global_routing
report_timing_summary $build_dir/route_global_timing.rpt $hold_report_floor $b0_max_transition
report_checks -path_delay max -group_path_count 5 -fields {fanout capacitance slew} > $build_dir/route_global_paths.rpt

# Overflow makes the detailed route long and its result of no use, so the stage stops before it, with the global
# routes saved and the report above showing why. Timing is not repaired on global routes: their estimates read
# 230 ps worse than the tree's, and the repair then added 26,000 cells and overflowed by 68,000 tracks. It is repaired
# on extracted wires after the detailed route instead.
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
write_db $build_dir/global_route.odb
if {$overflow > $route_overflow_limit} {
    error "global routing left congestion, $overflow places listed in route_congestion.rpt"
}

# ANTENNAS
# The check is kept although the ASAP7 LEF has no antenna rules, so that a kit with rules shows its count here.
check_antennas -report_file $build_dir/route_antenna_global.rpt

# DETAILED ROUTE
set_thread_count $route_threads
lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
    -output_drc $build_dir/route_drc.rpt -verbose 1

# TIMING REPAIR ON EXTRACTED WIRES
# The router's own repair runs from a hook, which also writes the router's violations again once it has routed its
# changes.
source_hook route

# ROUTER VIOLATIONS LEFT BY THE REPAIR
# The repair's routes of its changes can leave shorts and spacing faults among the nets that they rerouted (the
# grade's run G2: 28 faults and four shorts in one spot, which the extraction then refused). The signal nets named in
# the faults lose their wires, and the router goes on from the rest; clock and supply nets keep theirs. A layout left
# clean by the repair never enters the loop.
proc router_violations {file} {
    set in [open $file]
    set text [read $in]
    close $in
    set nets [dict create]
    foreach {all names} [regexp -all -inline -line {^\s*srcs:(.*)$} $text] {
        foreach word $names {
            if {[string match net:* $word]} {
                dict set nets [string range $word 4 end] 1
            }
        }
    }
    list [regexp -all -line {^violation type} $text] [dict keys $nets]
}
set mend_call 0
lassign [router_violations $build_dir/route_drc.rpt] violations violation_nets
while {$violations > 0 && $mend_call < $route_mend_calls} {
    incr mend_call
    set ripped 0
    foreach name $violation_nets {
        set net [$block findNet $name]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND CLOCK} && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            incr ripped
        }
    }
    puts "router violations after the repair: $violations; wires of $ripped nets taken off (call $mend_call)"
    set_thread_count $route_threads
    detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
        -output_drc $build_dir/route_drc.rpt -verbose 1
    lassign [router_violations $build_dir/route_drc.rpt] violations violation_nets
}
set_thread_count $threads

# REPORTS
set antenna_violations [check_antennas -report_file $build_dir/route_antenna.rpt]
set drc_violations 0
if {[file exists $build_dir/route_drc.rpt]} {
    set in [open $build_dir/route_drc.rpt]
    set drc_violations [regexp -all -line {^violation type} [read $in]]
    close $in
}
# Signal nets with two or more pins and no wire count as unrouted.
set unrouted {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net getITermCount] + [$net getBTermCount] < 2} {
        continue
    }
    if {[$net getWire] eq "NULL"} {
        lappend unrouted [$net getName]
    }
}
set out [open $build_dir/route_summary.rpt w]
puts $out [format "signal wire length: %.0f um" [routed_wire_length]]
puts $out "router drc violations: $drc_violations"
puts $out "antenna violations: $antenna_violations"
puts $out "global route overflow places: $overflow"
puts $out "unrouted nets: [llength $unrouted]"
close $out

extract_parasitics -ext_model_file $extraction_rules
write_spef $build_dir/route.spef
read_spef $build_dir/route.spef
report_timing_summary $build_dir/route_timing.rpt $hold_report_floor $b0_max_transition
report_checks -path_delay max -group_path_count 5 -fields {fanout capacitance slew} > $build_dir/route_paths.rpt
report_checks -path_delay min -group_path_count 5 -fields {fanout capacitance slew} > $build_dir/route_hold_paths.rpt

write_db $build_dir/route.odb
write_def $build_dir/route.def
if {[llength $unrouted]} {
    error "[llength $unrouted] signal nets have no wire, first [lindex $unrouted 0]"
}

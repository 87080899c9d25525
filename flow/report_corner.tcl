source flow/config.tcl
source flow/config_back.tcl
source flow/reports.tcl
set_thread_count $threads

# One corner a session: with both loaded, the fast corner can take the slow clock-to-output and hide hold misses.
set stage $::env(FLOW_STAGE)
set corner $::env(FLOW_CORNER)
foreach lef $lef_files {
    read_lef $lef
}
foreach lib [set ${corner}_libs] {
    read_liberty $lib
}
read_db $build_dir/$stage.odb
set ::clock_tree_built 1
read_sdc $func_sdc
source $platform_dir/setRC.tcl

# PARASITICS
# A routed stage is timed on its extracted SPEF, an earlier one on placement estimates.
if {[file exists $build_dir/$stage.spef]} {
    read_spef $build_dir/$stage.spef
} else {
    set_wire_rc -clock -layer $clock_wire_layer
    estimate_parasitics -placement
}

# REPORTS
set prefix $build_dir/${stage}_${corner}
report_timing_summary ${prefix}_timing.rpt $hold_report_floor $b0_max_transition
report_checks -path_delay max -group_path_count 5 -fields {fanout capacitance slew} > ${prefix}_paths.rpt
report_checks -path_delay min -group_path_count 5 -fields {fanout capacitance slew} > ${prefix}_hold_paths.rpt
report_clock_tree ${prefix}_clock.rpt

source flow/config.tcl
source flow/config_back.tcl
source flow/reports.tcl
set_thread_count $threads

# B0's constraints, one corner a session as sign-off times them. Inside with_test_ports_free they are read again.
set func_sdc constraints/b0_func.sdc
set corner $::env(FLOW_CORNER)
foreach lef $lef_files {
    read_lef $lef
}
foreach lib [set ${corner}_libs] {
    read_liberty $lib
}
read_db $build_dir/final.odb
set ::clock_tree_built 1
read_sdc $func_sdc
source_hook constraints
source $platform_dir/setRC.tcl
read_spef $build_dir/final.spef
source [file join [file dirname [info script]] modes.tcl]

# REPORTS
set prefix $build_dir/b0_${corner}
report_timing_summary ${prefix}_timing.rpt $hold_report_floor $b0_max_transition
report_checks -path_delay max -group_path_count 5 -fields {fanout capacitance slew} > ${prefix}_paths.rpt
report_checks -path_delay min -group_path_count 5 -fields {fanout capacitance slew} > ${prefix}_hold_paths.rpt
report_clock_tree ${prefix}_clock.rpt

# SHIFT MODE
# Hold in shift mode, where the paths from the scan inputs are timed.
with_shift_mode {
    set out [open ${prefix}_shift_timing.rpt w]
    puts $out [format "shift-mode worst slack min %.1f" [expr {[sta::worst_slack_cmd min] * 1e12}]]
    close $out
    report_checks -path_delay min -group_path_count 5 -fields {fanout capacitance slew} >> ${prefix}_shift_timing.rpt
}


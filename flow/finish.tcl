source flow/config.tcl
source flow/config_back.tcl
source flow/reports.tcl
set_thread_count $threads

read_libraries
read_db $build_dir/route.odb
set ::clock_tree_built 1
read_sdc $func_sdc
source $platform_dir/setRC.tcl
set block [ord::get_db_block]

# FILL
filler_placement $fill_cells
check_placement

# SUPPLY CONNECTIONS
# Tree, repair and fill cells came after the power grid, so every supply pin is joined again and then counted.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set unconnected {}
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            lappend unconnected "[$inst getName]/[[$iterm getMTerm] getName]"
        }
    }
}
if {[llength $unconnected]} {
    error "[llength $unconnected] supply pins are unconnected, first [lindex $unconnected 0]"
}

# FINAL DATABASE
# Written ahead of extraction, which drops the router's patches.
write_db $build_dir/final.odb
write_def $build_dir/final.def
write_verilog -remove_cells $fill_cells $build_dir/final.v

# GDS
exec $::env(PYTHON_EXE) flow/gds_merge.py --def $build_dir/final.def --tech $klayout_tech --lef {*}$lef_files \
    --gds {*}$cell_gds --allow-empty $empty_gds_cells --top $top --out $build_dir/final.gds >@ stdout 2>@ stderr

# PARASITICS
extract_parasitics -ext_model_file $extraction_rules
write_spef $build_dir/final.spef
read_spef $build_dir/final.spef

# REPORTS AT SS
report_timing_summary $build_dir/final_timing.rpt $hold_report_floor $b0_max_transition
report_clock_tree $build_dir/final_clock.rpt
report_scan_enable $build_dir/final_scan_enable.rpt
report_checks -path_delay max -group_path_count 5 -fields {fanout capacitance slew} > $build_dir/final_paths.rpt
report_checks -path_delay max -group_path_count 200 -format end > $build_dir/final_endpoints.rpt
report_checks -path_delay min -group_path_count 5 -fields {fanout capacitance slew} > $build_dir/final_hold_paths.rpt
set out [open $build_dir/final_summary.rpt w]
puts $out [format "signal wire length: %.0f um" [routed_wire_length]]
close $out

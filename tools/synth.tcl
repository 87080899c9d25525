# Usage: gatesyn tools/synth.tcl OUT_DIR SDC RTL_FILES..
lassign $argv out_dir sdc_file
set rtl_files [lrange $argv 2 end]
set top llc_bank
set threads [expr {[info exists ::env(SYNTH_THREADS)] ? $::env(SYNTH_THREADS) : 4}]
set_thread_count $threads
file mkdir $out_dir

# LIBRARIES
# Slow corner, three thresholds. The first file sets the time unit, and the macros come last.
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set lef_dir $::env(FLOW_HOME)/platforms/asap7/lef
foreach vt {RVT LVT SLVT} {
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
    foreach group {AO INVBUF OA SIMPLE} {
        set date [expr {$group eq "INVBUF" ? "220122" : "211120"}]
        read_liberty $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_${date}.lib.gz
    }
}
foreach macro {fakeram_256x128 fakeram7_64x256 fakeregfile_128x64} {
    read_liberty $lib_dir/$macro.lib
}

read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram_256x128 fakeram7_64x256 fakeregfile_128x64} {
    read_lef $lef_dir/$macro.lef
}

# CELL CHOICE
# Every flop must have a scan twin with the same output, because the flow swaps DFFHQN for SDFH after the floorplan.
# DFFHQx4 and the falling-edge, set/reset and latch cells have none. The smallest drive strengths crowd the pins.
set_dont_use {
    *x1p*_ASAP7*
    *xp*_ASAP7*
    DFFHQx4_*
    DFFLQ*
    DFFASRHQN*
    DHL*
    DLL*
    SDF*
}

# DESIGN
read_rtl -top $top {*}$rtl_files
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_sdc -read_dir /opt/signoff $sdc_file

# SYNTHESIS
# The clock gates are instantiated by their wrapper. An always-enabled one would otherwise be removed.
set_dont_touch [get_cells -hierarchical -filter "ref_name == ICGx1_ASAP7_75t_R" *]

synthesize -effort high

write_netlist $out_dir/$top.v
report_cell_usage > $out_dir/cell_usage.rpt
report_design_area > $out_dir/area.rpt
report_results > $out_dir/results.rpt
report_checks -path_count 20 -format end > $out_dir/worst_paths.rpt
report_checks -path_count 5 > $out_dir/worst_paths_full.rpt
report_wns -max > $out_dir/wns.rpt
report_tns -max >> $out_dir/wns.rpt
stat -flat > $out_dir/stat.rpt

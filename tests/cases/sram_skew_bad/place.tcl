# Usage: [CASE_DEF=out.def] openroad -exit -no_init -no_splash tests/cases/sram_skew_bad/place.tcl
source flow/config.tcl
set case_dir [file dirname [info script]]
set def_file [expr {[info exists ::env(CASE_DEF)] ? $::env(CASE_DEF) : "build/cases/sram_skew_bad/sram_skew_bad.def"}]
file mkdir [file dirname $def_file]

foreach lef $lef_files {
    read_lef $lef
}
foreach lib $slow_libs {
    read_liberty $lib
}
read_verilog $case_dir/sram_skew_bad.v
link_design sram_skew_bad

# FLOORPLAN
initialize_floorplan -die_area {0 0 20 38} -core_area {1.08 1.08 18.92 36.92} -site $site_name
source $platform_dir/openRoad/make_tracks.tcl
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# The register file stands at the west edge, away from the flops.
set regfile [$block findInst u_regfile]
$regfile setLocation [expr {2 * $dbu}] [expr {2 * $dbu}]
$regfile setPlacementStatus FIRM
place_pins -hor_layers M4 -ver_layers M5

tapcell -distance 8 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R

# CELLS
foreach inst [$block getInsts] {
    if {[$inst isPlaced]} {
        continue
    }
    $inst setLocation [expr {15 * $dbu}] [expr {18 * $dbu}]
    $inst setPlacementStatus PLACED
}
detailed_placement
filler_placement {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R}
check_placement

write_def $def_file

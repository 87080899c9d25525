set top llc_bank
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set build_dir [expr {[info exists ::env(FLOW_BUILD_DIR)] ? $::env(FLOW_BUILD_DIR) : "build/pnr"}]
set func_sdc constraints/func.sdc
set shift_sdc constraints/shift.sdc
set threads [expr {[info exists ::env(FLOW_THREADS)] ? $::env(FLOW_THREADS) : 4}]

# LIBRARIES
# Timing in the flow is at the slow corner, where setup is judged.
set lib_dir $platform_dir/lib/NLDM
set slow_libs {}
foreach vt {RVT LVT SLVT} {
    lappend slow_libs $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
    foreach group {AO INVBUF OA SIMPLE} {
        set date [expr {$group eq "INVBUF" ? "220122" : "211120"}]
        lappend slow_libs $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_${date}.lib.gz
    }
}
set macro_masters {fakeram_256x128 fakeram7_64x256 fakeregfile_128x64}
foreach macro $macro_masters {
    lappend slow_libs $lib_dir/$macro.lib
}

set lef_files [list $platform_dir/lef/asap7_tech_1x_201209.lef]
foreach vt {R L SL} {
    lappend lef_files $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $macro_masters {
    lappend lef_files $platform_dir/lef/$macro.lef
}

# The weakest drives crowd the pins and are left to no step.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7*}

# FLOORPLAN
set group_count 8                      ;# the RTL's GROUPS
set start_utilization 0.62
set aspect_ratio 2.6                   ;# width over height
# Fixed at RTL freeze: 17,001.7 um2 of synthesized cells and 44,212.4 um2 of macros at 62% and 2.6:1, in whole rows
# (0.27 um) and sites (0.054 um).
set core_width 506.844
set core_height 194.940
set die_margin 1.08                    ;# core inset from the die edge, four rows
set site_name asap7sc7p5t
set keepout_size 35.0                  ;# fuse bank corner, south-east
set group_gap_max 90.0                 ;# port registers and edge decoders under a group's pins
set group_gap_min 20.0
set tag_channel 8.0                    ;# between back-to-back tag pairs
set plru_offset 20.0                   ;# pLRU memories west of the tag blocks
set row_halo 2.0                       ;# rows cut around macros
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25

# Macro roles by instance name on the flat netlist. The numbers in a name, in order, give the group, the write-buffer
# word, or the tag sub-bank and macro.
set row_buffer_pattern {rowbuf|row_buf}
set write_buffer_pattern {wbuf|write_buf}
set write_buffer_words {low high}      ;# word 0 goes north, word 1 south
set tag_pattern {tag}

# PINS
set pin_hor_layers {M4 M6}
set pin_ver_layers {M5 M7}

# POWER GRID
set rail_width 0.018
set rail_pitch 0.54
set strap_m5_width 0.216
set strap_m5_pitch 5.4
set macro_strap_width 0.12             ;# M5 over the memories
set macro_strap_pitch 2.16
set register_strap_width 0.216         ;# M5 over the pLRU register files
set register_strap_pitch 1.08
set register_strap_offset 2.0          ;# clear of the pin edge of either orientation
set register_straps 4
set mesh_width 1.6
set mesh_pitch 10.8

# PLACEMENT
# The buses that meet at the spine overflow the channels beside the tag row at global routing. A lower density spreads
# the channel logic and left a fifth less overflow, for a slightly worse slack on placement estimates.
set place_density 0.60
set signal_layers M2-M7
set clock_layers M4-M7
set layer_adjustment 0.25

# TEST PORTS
# The functional constraints hold these at 0 by case analysis. That hides their nets, and the nets that the constant
# reaches, from port buffering and design-rule repair, while sign-off judges their transition in both modes: the
# c5a35d6 layout had scan_in[3] driving a chain head 440 um away at 1.33 ns, and the inverted test mode 25 gates at
# 1.29 ns. Port buffering and design-rule repair run with them free and untimed, and the constraints are read again
# after.
set test_ports {scan_en scan_mode scan_in}

proc with_test_ports_free {script} {
    set ports [get_ports $::test_ports]
    unset_case_analysis $ports
    set_false_path -from $ports
    uplevel 1 $script
    unset_path_exceptions -from $ports
    read_sdc $::func_sdc
    source_hook constraints
}

# HOOKS
# A hook holds what only the installed layout tool takes; the make include names them (see tools/).
proc source_hook {name} {
    set variable FLOW_[string toupper $name]_HOOK
    if {[info exists ::env($variable)] && $::env($variable) ne ""} {
        uplevel #0 [list source $::env($variable)]
    }
}

proc read_libraries {} {
    foreach lef $::lef_files {
        read_lef $lef
    }
    foreach lib $::slow_libs {
        read_liberty $lib
    }
}

# SPEED GRADES
# A grade's settings file, named by FLOW_SETTINGS, sets its constraints and every setting in which it differs from
# A0. It is read at the end of this file and again at the end of config_back.tcl, so that it wins over both.
proc source_grade_settings {} {
    if {[info exists ::env(FLOW_SETTINGS)] && $::env(FLOW_SETTINGS) ne ""} {
        uplevel #0 [list source $::env(FLOW_SETTINGS)]
    }
}
source_grade_settings

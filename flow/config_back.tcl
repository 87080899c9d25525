# CORNERS
# From the tree on, timing is repaired at SS and FF together. Figures are reported one corner a session. The
# memories have one view, used at both corners.
set fast_libs {}
foreach vt {RVT LVT SLVT} {
    lappend fast_libs $lib_dir/asap7sc7p5t_SEQ_${vt}_FF_nldm_220123.lib
    foreach group {AO INVBUF OA SIMPLE} {
        set date [expr {$group eq "INVBUF" ? "220122" : "211120"}]
        lappend fast_libs $lib_dir/asap7sc7p5t_${group}_${vt}_FF_nldm_${date}.lib.gz
    }
}
foreach macro $macro_masters {
    lappend fast_libs $lib_dir/$macro.lib
}

proc read_corner_libraries {} {
    define_corners slow fast
    foreach lef $::lef_files {
        read_lef $lef
    }
    foreach lib $::slow_libs {
        read_liberty -corner slow $lib
    }
    foreach lib $::fast_libs {
        read_liberty -corner fast $lib
    }
}

# CLOCK TREE
set clock_buffers {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}
set clock_root_buffer BUFx24_ASAP7_75t_SL
set clock_wire_layer M5
# The tree builder's own skew is far below the timer's, which adds derates and the SRAM taps: at 45 ps the timer saw
# the flops 73 ps apart, and group 3's port registers 52 ps after the mean. At 25 ps it saw them 32 ps apart.
set clock_max_skew 25
set clock_max_slew 50                  ;# at SS, leaving room under the 80 ps clock-net limit for repair
# The builder's slew target does not bound its own wires: a gated branch with three buffers 100 um from their driver
# read 89.7 ps on that net once routed.
set clock_buffer_distance 80           ;# um of tree wire between two of its cells
set sram_clock_pins {clk rclk wclk}
set sram_clock_buffer BUFx16f_ASAP7_75t_SL   ;# beside the pin, which loads 25 fF
set sram_tap_buffer BUFx8_ASAP7_75t_SL  ;# at the tap, 0.85 fF on the tree net
set sram_clock_advance 25              ;# ps ahead of the median flop clock pin
set sram_tap_reach 400                 ;# um from the pin within which a tree buffer is taken
set sram_repeater_reach 80             ;# um of wire that one SRAM buffer drives
set sram_buffer_delay 18               ;# ps through each SRAM clock buffer at SS
set sram_wire_delay 0.3                ;# ps an um of wire between the SRAM buffers
set sram_wire_cost 0.1                 ;# ps an um, so that of two taps that come alike the nearer wins
set sram_early_weight 1.0              ;# cost of each ps foretold ahead of the target, against 1 for each ps behind
set sram_pin_buffer_offset 10          ;# um of wire from the strong buffer to the pin
set sram_skew_window 35                ;# ps that an SRAM pin may come ahead of the latest flop on the placed tree
set sram_arrival_tolerance 4           ;# ps ahead of its aim that an SRAM pin may come before it gets a pad buffer
set sram_pad_buffer BUFx4_ASAP7_75t_SL
set sram_pad_rounds 4

# TIMING REPAIR
# A0 is repaired to the B0 figures where that costs no setup: transition to 90 ps (150 ps less 40%), and hold to
# B0's 10 ps of uncertainty plus 3 ps for correlation with sign-off. The constraints already carry A0's 6 ps, so the
# repair keeps 7 ps more. At 13 ps more (the 13 counted twice) the tree stage added 18,197 hold buffers.
set slew_margin 40
set hold_margin 7
# On routed wires the B0 margin costs setup: a round that took pins from 1,096 to 381 over 90 ps on the routed layout
# took 38 ps of setup with it (run 09). There the repair keeps only 10% of the limit in hand for extraction.
set routed_slew_margin 10
set tester_load 10                     ;# fF on every output in shift mode
set hold_report_floor 10               ;# endpoints under this hold slack are counted for B0
set b0_max_transition 100              ;# pins over it are counted for B0

# ROUTING
# Signals stay on the placement's layers, inside M1 to M7, and M8 and M9 carry only the power mesh.
set route_threads 8                    ;# fixed, so that the route does not follow the make setting

# The placement's 0.25 on every layer left M6 overflowing along the tiers, where it is the only horizontal layer over
# the memories. Global routing of the same placement with these values left 389 gcell edges over, against 53,142.
# The lower layers keep more in hand for pin access and the rails.
set route_layer_adjustment {M2 0.2 M3 0.2 M4 0.1 M5 0.05 M6 0.05 M7 0.05}
set route_overflow_limit 5000         ;# gcell edges over capacity that detailed routing is still started with
set route_repair_rounds 3              ;# of repair on extracted wires, each followed by a route of the changes
set route_mend_calls 3                 ;# router calls on the nets of violations that the repair's routes left
set test_net_rounds 1                  ;# of repair on the nets behind the test ports, after the rounds above

# FINISHING
# Every Vt needs fill of its own implant beside its cells. The free rows take decap cells, widest first, and the
# fillers only close the remainders. Fillers alone took 1.47 million instances, nine tenths of the database.
set fill_cells {}
foreach size {10 6 4 2 1} {
    foreach vt {R L SL} {
        lappend fill_cells DECAPx${size}_ASAP7_75t_$vt
    }
}
foreach vt {R L SL} {
    lappend fill_cells FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
set extraction_rules $platform_dir/rcx_patterns.rules
set klayout_tech $platform_dir/KLayout/asap7.lyt
set cell_gds [lmap vt {R L SL} {string cat $platform_dir/gds/asap7sc7p5t_28_${vt}_220121a.gds}]
# The kit has no layout for the memories. They are streamed as empty cells and stay black boxes at sign-off.
set empty_gds_cells {fake.*}

# A grade's settings win over the ones above (see flow/config.tcl).
source_grade_settings

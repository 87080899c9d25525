source flow/config.tcl
source flow/config_back.tcl
source flow/reports.tcl
set_thread_count $threads

# B0 CONSTRAINTS
# Every later read of the constraints, those inside with_test_ports_free too, takes B0's file.
set func_sdc constraints/b0_func.sdc
set start_dir $::env(FLOW_ECO_START)
source [file join [file dirname [info script]] modes.tcl]

read_corner_libraries
read_db $start_dir/final.odb
set ::clock_tree_built 1
read_sdc $func_sdc
source_hook constraints
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $route_layer_adjustment {
    set_global_routing_layer_adjustment $layer $adjustment
}
set block [ord::get_db_block]
lassign [split $signal_layers -] bottom_layer top_layer

# ECO SETTINGS
# Hold is repaired 6 ps past B0's 10 ps of uncertainty, because the flow read A0's hold at FF 5 ps better than
# sign-off did (+7.1 against +2.0 ps, run 09).
set eco_hold_margin 6
# Sign-off's extraction read a pin that the flow put at 94.22 ps at 100.03 ps (run 20).
set eco_slew_margin 7                  ;# percent of the limit kept in hand for sign-off's extraction
set eco_close_margin 10                ;# percent kept in hand by the closing repair (run 16: sign-off read 94.4 ps as 100.9)
set eco_rounds 6
set eco_resize_tries 8                 ;# larger cells tried for one driver
set eco_route_calls 6
set eco_touch_limit 3.0                ;# percent of A0's instances
set slvt_share_limit 28.0              ;# percent of cells with a function
# Sizing moves only. Pin swaps, clones and removed buffers would change more than B0 allows.
set eco_repair_options {-skip_pin_swap -skip_gate_cloning -skip_buffer_removal}
set eco_hold_options {}
set eco_route_mend {}                  ;# a command that mends what the router leaves, where the router has one
set eco_length_hold {}                 ;# a command that holds a net to a length through routing, where there is one
set eco_length_release {}
set eco_route_open {global_route -start_incremental}
set eco_route_changed {}               ;# a command that routes the changed nets alone, congestion allowed, where there is one
set eco_routed_close {}                ;# a command that repairs and routes on extracted wires until a round loses
set eco_routed_shift_close {}          ;# the same for hold alone, called under the shift constraints
set eco_layer_range {}                 ;# a command that gives nets a range of layers through routing, where there is one
set eco_layer_release {}
set eco_trial_begin {}                 ;# commands that open a trial and keep or take back all it did, wires and all
set eco_trial_keep {}
set eco_trial_undo {}
set eco_mend_layers M5-M7              ;# the layers over the memories, whose obstructions end at M4
set eco_mend_passes 4
set eco_length_hold_from 70            ;# percent of the limit over which a net that keeps its wires is held
set eco_length_growth 5                ;# percent of its length that a held net may grow
source_hook eco

# FILL OFF
remove_fillers

# START STATE
# Every cell with its master and place, to find what the ECO and each of its rounds touched.
proc cell_state {} {
    set state [dict create]
    foreach inst [$::block getInsts] {
        dict set state [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    }
    return $state
}
set start_cells [cell_state]
set start_functional 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ni {CORE_WELLTAP CORE_SPACER ENDCAP}} {
        incr start_functional
    }
}

# FROZEN OBJECTS
# The clock network, the registers on it and the memories are frozen. A register's clock pin is a load that the tree
# was balanced with, so registers keep their size too.
# Dont-touch alone did not keep them in place: the fifth trial moved two tree buffers by one site, so the tree's
# cells are also locked until the end.
set frozen_cells 0
set locked_tree {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        foreach net [fanout_tree [net_of_port [get_full_name $source]]] {
            $net setDoNotTouch 1
            foreach iterm [$net getITerms] {
                set inst [$iterm getInst]
                $inst setDoNotTouch 1
                if {[$inst getPlacementStatus] eq "PLACED"} {
                    $inst setPlacementStatus LOCKED
                    lappend locked_tree $inst
                }
                incr frozen_cells
            }
        }
    }
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        $inst setDoNotTouch 1
        incr frozen_cells
    }
}
puts "ECO frozen cell pins on the clock network and memories: $frozen_cells"

# WIRE PARASITICS
proc extract_wires {spef} {
    extract_parasitics -ext_model_file $::extraction_rules
    write_spef $spef
    read_spef $spef
}

# SLEW BY RESIZING
# The driver of each net over the limit takes the first of its larger equivalent cells that brings every pin of the
# net under the limit without pushing one of its own input nets over. Masters with the same pins (other thresholds)
# come first, since they keep their place and wires. A net that no size mends is left to buffering.
proc is_dont_use {cell_name} {
    foreach pattern $::dont_use_cells {
        if {[string match $pattern $cell_name]} {
            return 1
        }
    }
    return 0
}

proc worst_net_slew {net} {
    set worst 0.0
    foreach pin [get_pins -quiet -of_objects $net] {
        set slew [get_property $pin slew_max]
        if {$slew ne "" && $slew > $worst} {
            set worst $slew
        }
    }
    return $worst
}

proc larger_cells {cell db_master} {
    set area [get_property $cell area]
    set candidates {}
    foreach other [sta::find_equiv_cells $cell] {
        set name [get_name $other]
        if {$name eq [get_name $cell] || [is_dont_use $name] || [get_property $other area] < $area} {
            continue
        }
        set moves [expr {![same_pins $db_master [[ord::get_db] findMaster $name]]}]
        lappend candidates [list $moves [get_property $other area] $name]
    }
    set ordered [lsort -index 1 -real [lsort -index 0 -integer $candidates]]
    lmap candidate [lrange $ordered 0 [expr {$::eco_resize_tries - 1}]] {lindex $candidate 2}
}

proc resize_for_slew {limit report} {
    set resized 0
    set given_up 0
    set nets [nets_over_slew $limit $report]
    foreach net_name $nets {
        set net [get_nets $net_name]
        set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
        if {[llength $drivers] != 1 || [worst_net_slew $net] <= $limit} {
            continue
        }
        set inst [get_cells -of_objects $drivers]
        set db_inst [sta::sta_to_db_inst $inst]
        if {[$db_inst isDoNotTouch] || [[$db_inst getMaster] isBlock]} {
            incr given_up
            continue
        }
        set cell [lindex [get_lib_cells -of_objects $inst] 0]
        set start_name [get_name $cell]
        set inputs {}
        foreach pin [get_pins -quiet -of_objects $inst -filter "direction == input"] {
            set input_net [get_nets -quiet -of_objects $pin]
            if {$input_net ne ""} {
                lappend inputs $input_net [worst_net_slew $input_net]
            }
        }
        set fixed 0
        foreach name [larger_cells $cell [$db_inst getMaster]] {
            replace_cell $inst [lindex [get_lib_cells */$name] 0]
            set fixed [expr {[worst_net_slew $net] <= $limit}]
            foreach {input_net before} $inputs {
                if {[worst_net_slew $input_net] > max($limit, $before)} {
                    set fixed 0
                }
            }
            if {$fixed} {
                break
            }
        }
        if {$fixed} {
            incr resized
        } else {
            replace_cell $inst [lindex [get_lib_cells */$start_name] 0]
            incr given_up
        }
    }
    puts "ECO slew: [llength $nets] nets over $limit ps, $resized mended by resizing, $given_up left to buffering"
    return $resized
}

proc nets_over_slew {limit file} {
    set_max_transition $limit [current_design]
    report_check_types -max_slew -violators > $file
    nets_over_slew_file $file
}

proc nets_over_slew_file {file} {
    set in [open $file]
    set nets [dict create]
    foreach line [split [read $in] "\n"] {
        # The database finds a pin by name far faster than the timer does, which counts at hundreds of thousands of
        # pins near the limit.
        if {[regexp {^(\S+)\s.*VIOLATED} $line -> pin_name]} {
            set term [$::block findITerm $pin_name]
            if {$term eq "NULL"} {
                set term [$::block findBTerm $pin_name]
            }
            if {$term eq "NULL"} {
                error "pin $pin_name of the slew report is not found"
            }
            set net [$term getNet]
            if {$net ne "NULL" && ![$net isDoNotTouch]} {
                dict set nets [$net getName] 1
            }
        }
    }
    close $in
    dict keys $nets
}

# CHANGED CELLS
# Against a saved state: added, resized (a Vt swap counts here) and moved cells. Fillers are gone and taps fixed.
proc changed_cells {reference} {
    set changed {}
    set counts [dict create added 0 resized 0 moved 0]
    foreach inst [$::block getInsts] {
        set name [$inst getName]
        if {![dict exists $reference $name]} {
            lappend changed $inst
            dict incr counts added
            continue
        }
        lassign [dict get $reference $name] master location orient
        set resized [expr {[[$inst getMaster] getName] ne $master}]
        set moved [expr {[$inst getLocation] ne $location || [$inst getOrient] ne $orient}]
        if {$resized || $moved} {
            lappend changed $inst
            dict incr counts [expr {$resized ? "resized" : "moved"}]
        }
    }
    set removed [expr {[dict size $reference] - ([llength [$::block getInsts]] - [dict get $counts added])}]
    dict set counts removed $removed
    dict set counts touched [expr {[llength $changed] + $removed}]
    list $changed $counts
}

proc slvt_share {} {
    set functional 0
    set slvt 0
    foreach inst [$::block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP}} {
            continue
        }
        incr functional
        if {[string match *_SL [$master getName]]} {
            incr slvt
        }
    }
    expr {100.0 * $slvt / $functional}
}

# Masters whose signal pins have the same shapes, so that a swap between them needs no new wires.
proc same_pins {master other} {
    if {[$master getWidth] != [$other getWidth] || [$master getHeight] != [$other getHeight]} {
        return 0
    }
    foreach mterm [$master getMTerms] {
        set twin [$other findMTerm [$mterm getName]]
        if {$twin eq "NULL"} {
            return 0
        }
        set box [$mterm getBBox]
        set twin_box [$twin getBBox]
        if {[list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                ne [list [$twin_box xMin] [$twin_box yMin] [$twin_box xMax] [$twin_box yMax]]} {
            return 0
        }
    }
    return 1
}

proc violation_nets {file} {
    set in [open $file]
    set nets [dict create]
    foreach {all names} [regexp -all -inline -line {^\s*srcs:(.*)$} [read $in]] {
        foreach word $names {
            if {[string match net:* $word]} {
                dict set nets [string range $word 4 end] 1
            }
        }
    }
    close $in
    dict keys $nets
}

proc count_violations {file} {
    if {![file exists $file]} {
        return 0
    }
    set in [open $file]
    set count [regexp -all -line {^violation type} [read $in]]
    close $in
    return $count
}

# Worst slack in ps; the timer keeps seconds.
proc worst_slack {min_max} {
    expr {[sta::worst_slack_cmd $min_max] * 1e12}
}

# BEFORE
# A0's own router violations are counted first, so that the ECO's routing stops once it is back to them.
detailed_route -check_only -output_drc $build_dir/eco_start_drc.rpt
set start_violations [count_violations $build_dir/eco_start_drc.rpt]
extract_wires $build_dir/eco_start.spef
report_timing_summary $build_dir/eco_start_timing.rpt $hold_report_floor $b0_max_transition

# ROUNDS
# Each round repairs on extracted wires, places what changed with every other cell held, and routes the nets of the
# changed cells again. Later rounds take what the new wires left.
set slew_target [expr {$b0_max_transition * (1.0 - $eco_slew_margin / 100.0)}]
for {set round 1} {$round <= $eco_rounds} {incr round} {
    set prefix $build_dir/eco_round$round
    set round_cells [cell_state]

    # Setup is repaired only on extracted wires, at the start of a round. Changed nets lose their wires and are
    # timed on estimates until routed, and on those estimates the first trial read a setup miss of 176 ps that
    # routing did not keep.
    # After the first round setup is repaired by threshold swaps only, which keep their wires: in the fourth trial a
    # second round of full setup repair (1,100 cells) left shorts at a memory's edge that four calls of the router did
    # not clear.
    set setup_options [expr {$round > 1 ? {-sequence vt_swap} : {}}]
    {*}$eco_route_open
    set setup_slack [worst_slack max]
    if {$setup_slack < 0} {
        repair_timing -setup {*}$eco_repair_options {*}$setup_options
    }

    # Transition, with the test ports free and the tester load on every output as in route repair. Later rounds
    # resize and buffer too, on the nets that the last route left over the target.
    with_test_ports_free {
        set_load $tester_load [all_outputs]
        set resized [resize_for_slew $slew_target ${prefix}_slew_start.rpt]
        repair_design
        set left [llength [nets_over_slew $slew_target ${prefix}_slew_left.rpt]]
    }

    # Hold, also with the test ports free, so that the scan paths of shift mode are repaired as well. The paths from
    # the scan inputs are timed only in shift mode, and are repaired there with the same margin.
    with_test_ports_free {
        repair_timing -hold -hold_margin $eco_hold_margin {*}$eco_repair_options {*}$eco_hold_options
    }
    with_shift_mode {
        repair_timing -hold -hold_margin $eco_hold_margin {*}$eco_repair_options {*}$eco_hold_options
    }

    # PLACEMENT
    # Cells that kept their master are held, so that only new and resized cells find legal sites.
    set held {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $round_cells $name]
                && [lindex [dict get $round_cells $name] 0] eq [[$inst getMaster] getName]} {
            $inst setPlacementStatus LOCKED
            lappend held $inst
        }
    }
    detailed_placement
    foreach inst $held {
        $inst setPlacementStatus PLACED
    }
    check_placement

    # ROUTING
    # The nets on every new, moved or resized cell lose their wires and are routed again. A swap to a master with the
    # same pins (another threshold of the same cell) keeps its wires. Other wires stay.
    lassign [changed_cells $round_cells] changed counts
    set rerouted [dict create]
    foreach inst $changed {
        set name [$inst getName]
        if {[dict exists $round_cells $name]} {
            lassign [dict get $round_cells $name] master location orient
            if {[$inst getLocation] eq $location && [$inst getOrient] eq $orient
                    && [same_pins [[ord::get_db] findMaster $master] [$inst getMaster]]} {
                continue
            }
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                dict set rerouted [$net getName] $net
            }
        }
    }
    dict for {name net} $rerouted {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }

    # Nets that keep their wires and already run near the limit are held to their length while the router makes
    # room. In run 6 the router moved 852 nets that the ECO had not changed round the congestion at the north edge,
    # and some of them doubled in length and broke the limit (53 um and 75 ps in A0, 99 um and 137 ps in B0).
    set held_nets {}
    if {$eco_length_hold ne ""} {
        with_test_ports_free {
            set near [nets_over_slew [expr {$b0_max_transition * $eco_length_hold_from / 100.0}] ${prefix}_near.rpt]
        }
        # The nets go to the router in one call for each whole micron of length: one call a net took time that grew
        # with the square of the nets held (20,000 nets in 56 s, against 28 ms in one call).
        set dbu [$block getDefUnits]
        set by_length [dict create]
        foreach name $near {
            set net [$block findNet $name]
            if {[dict exists $rerouted [$net getName]] || [$net getWire] eq "NULL"} {
                continue
            }
            set length [expr {[[$net getWire] getLength] / double($dbu)}]
            dict lappend by_length [expr {int(ceil($length * (1.0 + $eco_length_growth / 100.0) + 1.0))}] [$net getName]
            lappend held_nets [$net getName]
        }
        dict for {length names} $by_length {
            {*}$eco_length_hold $length $names
        }
        puts "ECO route: [llength $held_nets] nets near the slew limit held to their length"
    }
    # The incremental route of the whole design reroutes nets that the ECO did not change round the gcells that its
    # changes fill, and those come out longer: in run 7, 397 such nets in round 1, some of them 40 um longer
    # and over the limit. Where the router can route the changed nets alone with congestion allowed, it does so first.
    if {$eco_route_changed ne ""} {
        puts "ECO route of the changed nets: [{*}$eco_route_changed]"
    }
    global_route -end_incremental

    # A further call of the router goes on from the wires of the last. Before it, the nets named in the violations
    # lose their wires too: in the first trials the shorts were knots of rerouted nets at a memory's edge on M6,
    # which a plain further call left as they were. The clock nets are never taken off.
    for {set call 1} {$call <= $eco_route_calls} {incr call} {
        detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
            -output_drc ${prefix}_drc.rpt -verbose 1
        set violations [count_violations ${prefix}_drc.rpt]
        puts "ECO route call $call: $violations violations"
        if {$violations <= $start_violations || $call == $eco_route_calls} {
            break
        }
        set ripped 0
        foreach name [violation_nets ${prefix}_drc.rpt] {
            set net [$block findNet $name]
            if {$net ne "NULL" && ![$net isDoNotTouch] && [$net getSigType] ni {POWER GROUND}
                    && [$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
                incr ripped
            }
        }
        puts "ECO route call $call: wires of $ripped nets in violations taken off"
    }
    if {$violations > $start_violations && $eco_route_mend ne ""} {
        {*}$eco_route_mend
        detailed_route -check_only -output_drc ${prefix}_drc.rpt
        set violations [count_violations ${prefix}_drc.rpt]
        puts "ECO route mended: $violations violations"
    }
    if {[llength $held_nets]} {
        {*}$eco_length_release $held_nets
    }

    # ROUND REPORT
    # The routed round is kept, so that a later round that fails leaves a database to go on from.
    write_db ${prefix}.odb
    extract_wires ${prefix}.spef
    report_timing_summary ${prefix}_timing.rpt $hold_report_floor $b0_max_transition
    set out [open ${prefix}_changes.rpt w]
    puts $out "slew drivers resized: $resized, nets over $slew_target ps after buffering: $left"
    puts $out "nets with wires taken off: [dict size $rerouted]"
    puts $out "router violations: $violations"
    dict for {kind count} $counts {
        puts $out "cells $kind in this round: $count"
    }
    lassign [changed_cells $start_cells] changed counts
    puts $out [format "touched share since A0: %.2f%%, %d of %d" \
        [expr {100.0 * [dict get $counts touched] / $start_functional}] [dict get $counts touched] $start_functional]
    puts $out [format "slvt share: %.2f%%" [slvt_share]]
    close $out
    puts [exec cat ${prefix}_changes.rpt]

    set hold_slack [worst_slack min]
    set setup_slack [worst_slack max]
    with_shift_mode {
        set shift_hold_slack [worst_slack min]
    }
    puts [format "ECO round %d: hold %.1f ps, shift-mode hold %.1f ps, setup %.1f ps" \
        $round $hold_slack $shift_hold_slack $setup_slack]
    # The rounds end only once no net is over the slew target, since sign-off reads single pins up to 7% over the
    # flow (run 20: five pins were left between 93 and 95.2 ps when the rounds ended at the limit).
    with_test_ports_free {
        set left_now [llength [nets_over_slew $slew_target ${prefix}_slew_end.rpt]]
    }
    if {$hold_slack >= $eco_hold_margin && $shift_hold_slack >= $eco_hold_margin && $setup_slack >= 0
            && $left_now == 0} {
        break
    }
}

# CLOSING REPAIR
# Each route of the rounds pushes a few nets that met the limit over it, most of them long nets in the north edge
# band whose neighbours the router moved (run 7: 22, 21, 10 and 8 pins after rounds 1 to 4). Where nets are still
# over the limit, the router's own routed repair takes them: it repairs on extracted wires with the ECO's options,
# routes its changes, and takes back a round that loses. It runs with the test ports free and the tester load on the
# outputs, as the rounds' slew repair does. Without such a repair the ECO ends with what the rounds left.
# The closing repair keeps eco_close_margin in hand: sign-off's extraction read a pin that the flow put at 94.4 ps at
# 100.9 ps (release 1.0), so nets over 90 ps are taken, not only those over the limit.
set close_target [expr {$b0_max_transition * (1.0 - $eco_close_margin / 100.0)}]
with_test_ports_free {
    set left_now [llength [nets_over_slew $close_target $build_dir/eco_close_start.rpt]]
}
if {$left_now > 0 && $eco_routed_close ne ""} {
    set prefix $build_dir/eco_close
    set close_start $left_now
    set close_cells [cell_state]
    with_test_ports_free {
        set_load $tester_load [all_outputs]
        set_max_transition $b0_max_transition [current_design]
        {*}$eco_routed_close
    }
    detailed_route -check_only -output_drc ${prefix}_drc.rpt
    extract_wires ${prefix}.spef
    report_timing_summary ${prefix}_timing.rpt $hold_report_floor $b0_max_transition
    with_test_ports_free {
        set close_left [llength [nets_over_slew $close_target ${prefix}_close_end.rpt]]
        set left_now [llength [nets_over_slew $b0_max_transition ${prefix}_slew_end.rpt]]
    }
    lassign [changed_cells $close_cells] changed counts
    set out [open ${prefix}_changes.rpt w]
    puts $out [format "nets over %.1f ps before: %d, after: %d; over %s ps after: %d" \
        $close_target $close_start $close_left $b0_max_transition $left_now]
    puts $out "router violations: [count_violations ${prefix}_drc.rpt]"
    dict for {kind count} $counts {
        puts $out "cells $kind in the closing repair: $count"
    }
    close $out
    puts [exec cat ${prefix}_changes.rpt]
}

# SHIFT-MODE CLOSE
# The closing repair works under the functional constraints, and its routes move wires near the chain heads. Where a
# path from a scan input is left under the hold margin in shift mode, the router's routed repair takes it under the
# shift constraints, for hold alone. Without such a repair the ECO ends with what the rounds left.
with_shift_mode {
    set shift_hold_slack [worst_slack min]
}
puts [format "ECO shift-mode hold after the closing repair: %.1f ps" $shift_hold_slack]
if {$shift_hold_slack < $eco_hold_margin && $eco_routed_shift_close ne ""} {
    set prefix $build_dir/eco_shift_close
    set close_cells [cell_state]
    with_shift_mode {
        {*}$eco_routed_shift_close
    }
    detailed_route -check_only -output_drc ${prefix}_drc.rpt
    extract_wires ${prefix}.spef
    report_timing_summary ${prefix}_timing.rpt $hold_report_floor $b0_max_transition
    with_shift_mode {
        set shift_hold_after [worst_slack min]
    }
    with_test_ports_free {
        set left_now [llength [nets_over_slew $b0_max_transition ${prefix}_slew_end.rpt]]
    }
    lassign [changed_cells $close_cells] changed counts
    set out [open ${prefix}_changes.rpt w]
    puts $out [format "shift-mode hold before: %.1f ps, after: %.1f ps; nets over %s ps after: %d" \
        $shift_hold_slack $shift_hold_after $b0_max_transition $left_now]
    puts $out "router violations: [count_violations ${prefix}_drc.rpt]"
    dict for {kind count} $counts {
        puts $out "cells $kind in the shift-mode close: $count"
    }
    close $out
    puts [exec cat ${prefix}_changes.rpt]
    set shift_hold_slack $shift_hold_after
}

# LAST SLEW MEND
# The closing repair can end with a few nets over the limit: in run 19, three nets from buffers that the repair had
# put west of group 1's row-buffer macro, which reaches the north edge, to loads east of it, 44 um away, over 69 to
# 101 um of wire round the congestion above the macro. Each pass takes the nets over the slew target. A driver first
# takes the first larger equivalent cell that brings its net under the closing target on the present wires, those
# with the same pins first; a driver that moves has the wires of its nets taken off. The nets that no size mends are
# routed again on the layers over the memories, and nets over eco_length_hold_from of the limit are held to their
# length meanwhile. A pass is kept only if it leaves fewer nets over the slew target, or as many with a lower worst
# slew, with no router violation, setup no worse than before or met, and hold no worse than before or at the margin;
# else it is taken back and the mend ends. Without trial and layer commands the ECO ends with what the repairs left.
proc worst_over {file} {
    set worst 0.0
    set in [open $file]
    foreach line [split [read $in] "\n"] {
        if {[regexp {^\S+\s+\S+\s+(\S+)\s+\S+ \(VIOLATED\)} $line -> slew] && $slew > $worst} {
            set worst $slew
        }
    }
    close $in
    return $worst
}

proc mend_drivers {limit aim nets} {
    set left {}
    set moved {}
    set mended 0
    foreach net_name $nets {
        set net [get_nets $net_name]
        set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
        set fixed 0
        if {[llength $drivers] == 1} {
            set inst [get_cells -of_objects $drivers]
            set db_inst [sta::sta_to_db_inst $inst]
            if {![$db_inst isDoNotTouch] && ![[$db_inst getMaster] isBlock]} {
                set start_master [$db_inst getMaster]
                set cell [lindex [get_lib_cells -of_objects $inst] 0]
                set start_name [get_name $cell]
                set inputs {}
                foreach pin [get_pins -quiet -of_objects $inst -filter "direction == input"] {
                    set input_net [get_nets -quiet -of_objects $pin]
                    if {$input_net ne ""} {
                        lappend inputs $input_net [worst_net_slew $input_net]
                    }
                }
                foreach name [larger_cells $cell $start_master] {
                    replace_cell $inst [lindex [get_lib_cells */$name] 0]
                    set fixed [expr {[worst_net_slew $net] <= $aim}]
                    foreach {input_net before} $inputs {
                        if {[worst_net_slew $input_net] > max($limit, $before)} {
                            set fixed 0
                        }
                    }
                    if {$fixed} {
                        break
                    }
                }
                if {!$fixed} {
                    replace_cell $inst [lindex [get_lib_cells */$start_name] 0]
                } elseif {![same_pins $start_master [$db_inst getMaster]]} {
                    foreach iterm [$db_inst getITerms] {
                        set other [$iterm getNet]
                        if {$other ne "NULL" && [$other getSigType] ni {POWER GROUND}} {
                            lappend moved [$other getName]
                        }
                    }
                }
            }
        }
        if {$fixed} {
            incr mended
        } else {
            lappend left $net_name
        }
    }
    list $mended $left [lsort -unique $moved]
}

with_test_ports_free {
    set_load $tester_load [all_outputs]
    set mend_nets [nets_over_slew $slew_target $build_dir/eco_mend_start.rpt]
}
set mend_worst [worst_over $build_dir/eco_mend_start.rpt]
if {[llength $mend_nets] && $eco_trial_begin ne "" && $eco_layer_range ne ""} {
    set mend_out [open $build_dir/eco_mend.rpt w]
    puts $mend_out [format "start: %d nets over %s ps, worst %.2f ps" [llength $mend_nets] $slew_target $mend_worst]
    set dbu [$block getDefUnits]
    set layered {}
    for {set pass 1} {$pass <= $eco_mend_passes && [llength $mend_nets]} {incr pass} {
        set prefix $build_dir/eco_mend$pass
        set setup_before [worst_slack max]
        set hold_before [worst_slack min]
        {*}$eco_trial_begin
        {*}$eco_route_open
        with_test_ports_free {
            set_load $tester_load [all_outputs]
            set_max_transition $b0_max_transition [current_design]
            lassign [mend_drivers $b0_max_transition $close_target $mend_nets] mended to_route moved
            set near [nets_over_slew [expr {$b0_max_transition * $eco_length_hold_from / 100.0}] ${prefix}_near.rpt]
        }
        if {[llength $to_route]} {
            {*}$eco_layer_range $eco_mend_layers $to_route
            lappend layered {*}$to_route
        }
        set by_length [dict create]
        set held_nets {}
        foreach name $near {
            set net [$block findNet $name]
            if {$name in $to_route || $name in $moved || [$net getWire] eq "NULL"} {
                continue
            }
            set length [expr {[[$net getWire] getLength] / double($dbu)}]
            dict lappend by_length [expr {int(ceil($length * (1.0 + $eco_length_growth / 100.0) + 1.0))}] $name
            lappend held_nets $name
        }
        if {$eco_length_hold ne ""} {
            dict for {length names} $by_length {
                {*}$eco_length_hold $length $names
            }
        }
        foreach name [lsort -unique [concat $to_route $moved]] {
            set net [$block findNet $name]
            if {[$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
        }
        if {$eco_route_changed ne ""} {
            puts "ECO mend $pass route of the changed nets: [{*}$eco_route_changed]"
        }
        global_route -end_incremental
        detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
            -output_drc ${prefix}_drc.rpt -verbose 1
        set violations [count_violations ${prefix}_drc.rpt]
        if {[llength $held_nets] && $eco_length_release ne ""} {
            {*}$eco_length_release $held_nets
        }
        extract_wires ${prefix}.spef
        with_test_ports_free {
            set_load $tester_load [all_outputs]
            set after [nets_over_slew $slew_target ${prefix}_slew_end.rpt]
        }
        set worst_after [worst_over ${prefix}_slew_end.rpt]
        set setup_after [worst_slack max]
        set hold_after [worst_slack min]
        set gain [expr {[llength $after] < [llength $mend_nets]
            || ([llength $after] == [llength $mend_nets] && $worst_after < $mend_worst)}]
        set keep [expr {$gain && $violations <= $start_violations
            && ($setup_after >= 0 || $setup_after >= $setup_before)
            && ($hold_after >= $eco_hold_margin || $hold_after >= $hold_before)}]
        puts $mend_out [format "pass %d: %d drivers resized, %d nets on %s, %d moved nets, %d held; %d nets over, worst %.2f ps, router violations %d, setup %.1f ps, hold %.1f ps: %s" \
            $pass $mended [llength $to_route] $eco_mend_layers [llength $moved] [llength $held_nets] [llength $after] \
            $worst_after $violations $setup_after $hold_after [expr {$keep ? "kept" : "taken back"}]]
        if {!$keep} {
            {*}$eco_trial_undo
            extract_wires ${prefix}_undone.spef
            break
        }
        {*}$eco_trial_keep
        set mend_nets $after
        set mend_worst $worst_after
    }
    if {[llength $layered] && $eco_layer_release ne ""} {
        {*}$eco_layer_release [lsort -unique $layered]
    }
    set prefix $build_dir/eco_mend
    detailed_route -check_only -output_drc ${prefix}_drc.rpt
    with_test_ports_free {
        set_load $tester_load [all_outputs]
        set left_now [llength [nets_over_slew $b0_max_transition ${prefix}_slew_end.rpt]]
    }
    with_shift_mode {
        set shift_hold_slack [worst_slack min]
    }
    puts $mend_out [format "end: %d nets over %s ps, worst %.2f ps, shift-mode hold %.1f ps" $left_now \
        $b0_max_transition [worst_over ${prefix}_slew_end.rpt] $shift_hold_slack]
    close $mend_out
    puts [exec cat $build_dir/eco_mend.rpt]
}

# ROUTER VIOLATIONS AND OPENS
set drc_violations [count_violations ${prefix}_drc.rpt]
set unrouted {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net getITermCount] + [$net getBTermCount] < 2} {
        continue
    }
    if {[$net getWire] eq "NULL"} {
        lappend unrouted [$net getName]
    }
}
lassign [changed_cells $start_cells] changed counts
set touched_share [expr {100.0 * [dict get $counts touched] / $start_functional}]
set slvt [slvt_share]
set out [open $build_dir/route_summary.rpt w]
puts $out "router drc violations: $drc_violations"
puts $out "unrouted nets: [llength $unrouted]"
puts $out [format "touched share: %.2f%%" $touched_share]
puts $out [format "slvt share: %.2f%%" $slvt]
puts $out [format "shift-mode hold, both corners: %.1f ps" $shift_hold_slack]
close $out

foreach inst [lsort -unique $locked_tree] {
    $inst setPlacementStatus PLACED
}

# The finishing stage reads route.odb from this folder.
write_db $build_dir/route.odb
if {[llength $unrouted]} {
    error "[llength $unrouted] signal nets have no wire, first [lindex $unrouted 0]"
}
if {$touched_share > $eco_touch_limit} {
    error [format "the ECO touched %.2f%% of A0's instances, over %.1f%%" $touched_share $eco_touch_limit]
}
if {$slvt > $slvt_share_limit} {
    error [format "SLVT share %.2f%% is over %.1f%%" $slvt $slvt_share_limit]
}

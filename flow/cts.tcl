source flow/config.tcl
source flow/config_back.tcl
source flow/reports.tcl
set_thread_count $threads

read_corner_libraries
read_db $build_dir/place.odb
read_sdc $func_sdc
source_hook constraints
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $layer_adjustment
set block [ord::get_db_block]
# Options that only the installed tree builder takes come from a hook.
set clock_tree_options {}
source_hook cts
# The length of the tree's wires between two of its cells is bounded (clock_buffer_distance, um).
if {[info exists clock_buffer_distance]} {
    lappend clock_tree_options -distance_between_buffers $clock_buffer_distance
}

# SRAM CLOCK PINS
# The tree builder would give the memories a macro tree of their own, clocked well apart from the flops. Their
# clock pins are taken off before the tree is built and hung on the register tree afterwards.
set sram_clocks {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        if {[lsearch -exact $sram_clock_pins [[$iterm getMTerm] getName]] < 0 || [$iterm getNet] eq "NULL"} {
            continue
        }
        lappend sram_clocks [list $iterm [[$iterm getNet] getName]]
        $iterm disconnect
    }
}
puts "SRAM clock pins taken off the clock nets: [llength $sram_clocks]"

# CLOCK TREE
# Clock wires are estimated on M5, where the trunks go, instead of the platform's average clock layer.
set_wire_rc -clock -layer $clock_wire_layer
source_hook estimates
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
    -max_skew $clock_max_skew -max_slew $clock_max_slew {*}$clock_tree_options
set_propagated_clock [all_clocks]

# SRAMS ON THE REGISTER TREE
# Each SRAM clock pin gets buffers of its own, fed from the input net of a buffer of the ungated part of its clock's
# tree. A small one stands at the tap, so that the tree net takes little load, repeaters follow on a long way, and a
# strong one beside the pin drives its 25 fF. With one strong buffer at the tap, five of them on one 140 um leaf net
# gave it 120 ps of slew. The buffers are found by their nets, since insert_buffer adds a number to each name. The
# SRAM is to be clocked a little ahead of the flops around it, which eases the 50 ps hold time of its inputs and costs
# the paths into it as much setup.
set taps {}
set flop_pins {}
set sram_aims {}
foreach root [lsort -unique [lmap item $sram_clocks {lindex $item 1}]] {
    foreach net [fanout_tree [$block findNet $root] 0] {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
            continue
        }
        dict lappend taps $root [$driver getInst]
        foreach iterm [$net getITerms] {
            set master [[$iterm getInst] getMaster]
            if {$iterm ne $driver && [$master isSequential] && ![string match ICG* [$master getName]]} {
                dict lappend flop_pins $root "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
            }
        }
    }
}

# Leaves near the tag macros are few, and leaves picked by their input arrival alone were up to 184 um away, with the
# pins 60 ps late and 172 ps of slew. So every buffer of the ungated tree is a candidate tap, and the pin's arrival is
# foretold from the tap's input arrival, the SRAM buffers and the distance. The tap nearest a target ahead of the
# median flop clock pin on the ungated leaves wins, with distance weighed in as well. A target taken from the leaf
# buffers' inputs left out the leaf stage, and the SRAM pins came 38 ps ahead of the flops on average. The ungated
# tree stays near the middle of the core, so the far tag macros are reached through repeaters.
estimate_parasitics -placement
set dbu [$block getDefUnits]
proc input_arrival {inst} {
    set arrival [get_property [get_pins "[$inst getName]/A"] arrival_max_rise]
    if {![string is double -strict $arrival]} {
        error "clock buffer [$inst getName] has no arrival"
    }
    return $arrival
}
proc pin_arrival {name} {
    set arrival [get_property [get_pins $name] arrival_max_rise]
    if {![string is double -strict $arrival]} {
        error "clock pin $name has no arrival"
    }
    return $arrival
}
set flop_median {}
proc repeaters {distance} {
    expr {int(floor($distance / $::sram_repeater_reach))}
}
proc foretell {arrival distance} {
    expr {$arrival + (2 + [repeaters $distance]) * $::sram_buffer_delay + $::sram_wire_delay * $distance}
}
set index 0
foreach item $sram_clocks {
    lassign $item iterm root
    set pin_name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    if {![dict exists $flop_pins $root]} {
        error "clock net $root has no flops on its ungated leaves for $pin_name"
    }
    if {![dict exists $flop_median $root]} {
        set sorted [lsort -real [lmap flop [dict get $flop_pins $root] {pin_arrival $flop}]]
        dict set flop_median $root [lindex $sorted [expr {[llength $sorted] / 2}]]
    }
    set target [expr {[dict get $flop_median $root] - $sram_clock_advance}]

    lassign [$iterm getAvgXY] found pin_x pin_y
    set nearest ""
    set nearest_cost 0
    foreach candidate [dict get $taps $root] {
        lassign [$candidate getLocation] tap_x tap_y
        set distance [expr {double(abs($tap_x - $pin_x) + abs($tap_y - $pin_y)) / $dbu}]
        if {$distance > $sram_tap_reach} {
            continue
        }
        set miss [expr {[foretell [input_arrival $candidate] $distance] - $target}]
        set cost [expr {($miss < 0 ? -$sram_early_weight * $miss : $miss) + $sram_wire_cost * $distance}]
        if {$nearest eq "" || $cost < $nearest_cost} {
            set nearest $candidate
            set nearest_cost $cost
            set nearest_distance $distance
        }
    }
    if {$nearest eq ""} {
        error "no buffer of the $root tree lies within $sram_tap_reach um of $pin_name"
    }

    $iterm connect [[$nearest findITerm A] getNet]
    lassign [$nearest getLocation] tap_x tap_y
    set share [expr {$nearest_distance > $sram_pin_buffer_offset ? 1.0 - $sram_pin_buffer_offset / $nearest_distance : 0.0}]
    set buffer_x [expr {($tap_x + $share * ($pin_x - $tap_x)) / $dbu}]
    set buffer_y [expr {($tap_y + $share * ($pin_y - $tap_y)) / $dbu}]
    insert_buffer -buffer_cell $sram_clock_buffer -load_pins [get_pins $pin_name] -location [list $buffer_x $buffer_y] \
        -buffer_name sram_clkbuf_$index -net_name sram_clknet_$index
    set load [[[$iterm getNet] getFirstOutput] getInst]
    set count [repeaters $nearest_distance]
    for {set step $count} {$step > 0} {incr step -1} {
        set share [expr {double($step) / ($count + 1)}]
        set buffer_x [expr {($tap_x + $share * ($pin_x - $tap_x)) / $dbu}]
        set buffer_y [expr {($tap_y + $share * ($pin_y - $tap_y)) / $dbu}]
        insert_buffer -buffer_cell $sram_tap_buffer -load_pins [get_pins "[$load getName]/A"] \
            -location [list $buffer_x $buffer_y] -buffer_name sram_clkrep_${index}_$step -net_name sram_clkrepnet_${index}_$step
        set load [[[[$load findITerm A] getNet] getFirstOutput] getInst]
    }
    insert_buffer -buffer_cell $sram_tap_buffer -load_pins [get_pins "[$load getName]/A"] \
        -location [list [expr {double($tap_x) / $dbu}] [expr {double($tap_y) / $dbu}]] \
        -buffer_name sram_clktap_$index -net_name sram_clktapnet_$index
    puts [format "SRAM clock %s from %s, %.1f um, foretold %.1f ps against %.1f ps" $pin_name [$nearest getName] \
        $nearest_distance [foretell [input_arrival $nearest] $nearest_distance] $target]
    lappend sram_aims [list $iterm $pin_name $target $index]
    incr index
}
detailed_placement

# SRAM CLOCK ARRIVALS
# Foretold arrivals missed the pins by 6 to 38 ps on earlier layouts, and the skew limit counts the SRAM pins. So each
# pin's arrival is read on the placed tree, and a pin more than sram_arrival_tolerance ahead of its aim gets one more
# buffer in front of its strong buffer in each round. The aim is the target above, but never further ahead of the
# latest flop of its clock than sram_skew_window, which leaves the flops room to spread once routed.
estimate_parasitics -placement
set flop_latest {}
foreach clock [all_clocks] {
    set arrivals {}
    foreach pin [all_registers -rise_clock $clock -clock_pins -edge_triggered] {
        if {![[[sta::sta_to_db_inst [get_cells -of_objects $pin]] getMaster] isBlock]} {
            lappend arrivals [pin_arrival [get_full_name $pin]]
        }
    }
    if {[llength $arrivals]} {
        dict set flop_latest [get_name $clock] [tcl::mathfunc::max {*}$arrivals]
    }
}
proc sram_aim {pin_name target} {
    set clock [get_name [lindex [get_property [get_pins $pin_name] clocks] 0]]
    expr {max($target, [dict get $::flop_latest $clock] - $::sram_skew_window)}
}
set pads {}
for {set round 1} {$round <= $sram_pad_rounds} {incr round} {
    set padded 0
    foreach item $sram_aims {
        lassign $item iterm pin_name target index
        if {[pin_arrival $pin_name] >= [sram_aim $pin_name $target] - $sram_arrival_tolerance} {
            continue
        }
        set strong [[[$iterm getNet] getFirstOutput] getInst]
        lassign [$strong getLocation] buffer_x buffer_y
        insert_buffer -buffer_cell $sram_pad_buffer -load_pins [get_pins "[$strong getName]/A"] \
            -location [list [expr {double($buffer_x) / $dbu}] [expr {double($buffer_y) / $dbu}]] \
            -buffer_name sram_clkpad_${index}_$round -net_name sram_clkpadnet_${index}_$round
        dict incr pads $pin_name
        incr padded
    }
    puts "SRAM clock pad round $round: $padded buffers"
    if {!$padded} {
        break
    }
    detailed_placement
    estimate_parasitics -placement
}
set out [open $build_dir/cts_sram_clock.rpt w]
dict for {clock latest} $flop_latest {
    puts $out [format "clock %s: latest flop %.1f ps on the placed tree" $clock $latest]
}
foreach item $sram_aims {
    lassign $item iterm pin_name target
    set aim [sram_aim $pin_name $target]
    set arrival [pin_arrival $pin_name]
    puts $out [format "%s: arrival %.1f ps, aim %.1f ps, %+.1f ps, %d pad buffers%s" $pin_name $arrival $aim \
        [expr {$arrival - $aim}] [expr {[dict exists $pads $pin_name] ? [dict get $pads $pin_name] : 0}] \
        [expr {$arrival < $aim - $sram_arrival_tolerance ? ", early" : ""}]]
}
close $out

# CONSTRAINTS AFTER THE TREE
# Port budgets count from the mean clock arrival, which only exists once the tree is built.
set ::clock_tree_built 1
source $func_sdc
source_hook constraints
estimate_parasitics -placement
report_clock_tree $build_dir/cts_clock_pre_repair.rpt

# TIMING REPAIR
with_test_ports_free {
    repair_design -slew_margin $slew_margin
}
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin

# Setup repair sees the nets behind the test ports as constant and takes buffers off them again (scan enable at
# 237.7 ps after it in run 09), so their limits are repaired once more.
with_test_ports_free {
    repair_design -slew_margin $slew_margin
}

# LEGALIZATION
detailed_placement
check_placement

# REPORTS
estimate_parasitics -placement
report_clock_tree $build_dir/cts_clock.rpt
report_scan_enable $build_dir/cts_scan_enable.rpt
report_timing_summary $build_dir/cts_timing.rpt $hold_report_floor $b0_max_transition
report_checks -path_delay max -group_path_count 5 -fields {fanout capacitance slew} > $build_dir/cts_paths.rpt
report_checks -path_delay min -group_path_count 5 -fields {fanout capacitance slew} > $build_dir/cts_hold_paths.rpt
report_checks -path_delay max -group_path_count 200 -format end > $build_dir/cts_endpoints.rpt
report_cts -out_file $build_dir/cts_tree.rpt

write_db $build_dir/cts.odb
write_def $build_dir/cts.def

source flow/config.tcl
source flow/config_back.tcl
source flow/reports.tcl
set_thread_count $threads

read_corner_libraries
read_db $build_dir/place.odb
read_sdc $func_sdc
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $layer_adjustment
set block [ord::get_db_block]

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
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers -no_inverters \
    -max_skew $clock_max_skew -max_slew $clock_max_slew

# SRAMS ON THE REGISTER TREE
# Each SRAM clock pin gets a buffer of its own, fed from the input net of a leaf buffer (one that drives flops only)
# on the ungated part of its clock's tree. Hung there directly, the pin's 25 fF would slow the whole branch. The
# buffer drives one pin, so the SRAM is clocked a little ahead of the flops around it. That eases the 50 ps hold
# time of the SRAM inputs and costs the paths into them as much setup.
set leaves {}
foreach root [lsort -unique [lmap item $sram_clocks {lindex $item 1}]] {
    foreach net [fanout_tree [$block findNet $root] 0] {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
            continue
        }
        set flops 0
        set others 0
        foreach iterm [$net getITerms] {
            if {$iterm eq $driver} {
                continue
            }
            set master [[$iterm getInst] getMaster]
            if {[$master isSequential] && ![string match ICG* [$master getName]]} {
                incr flops
            } else {
                incr others
            }
        }
        if {$flops && !$others} {
            dict lappend leaves $root [$driver getInst]
        }
    }
}

# Some leaf buffers drive long wires to far flops, and their input nets come early. Only leaves whose input
# arrival lies within a window a little ahead of the median of all leaves of the clock are taken, and of those the
# nearest.
estimate_parasitics -placement
set dbu [$block getDefUnits]
set index 0
foreach item $sram_clocks {
    lassign $item iterm root
    set pin_name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    if {![dict exists $leaves $root]} {
        error "clock net $root has no leaf buffers for $pin_name"
    }
    set arrivals {}
    foreach leaf [dict get $leaves $root] {
        lappend arrivals [list $leaf [get_property [get_pins "[$leaf getName]/A"] arrival_max_rise]]
    }
    set sorted [lsort -real -index 1 $arrivals]
    set median [lindex $sorted [expr {[llength $sorted] / 2}] 1]

    lassign [$iterm getAvgXY] found pin_x pin_y
    set nearest ""
    set nearest_distance 0
    foreach candidate $arrivals {
        lassign $candidate leaf arrival
        if {abs($arrival - $median + $sram_clock_advance) > $sram_leaf_window} {
            continue
        }
        lassign [$leaf getLocation] leaf_x leaf_y
        set distance [expr {abs($leaf_x - $pin_x) + abs($leaf_y - $pin_y)}]
        if {$nearest eq "" || $distance < $nearest_distance} {
            set nearest $leaf
            set nearest_distance $distance
        }
    }

    if {$nearest eq ""} {
        error "no leaf buffer of $root has its input arrival in the window for $pin_name"
    }

    # The buffer stands halfway, so that the wire to the SRAM pin is split between the tree and the buffer.
    $iterm connect [[$nearest findITerm A] getNet]
    lassign [$nearest getLocation] leaf_x leaf_y
    set buffer_x [expr {($leaf_x + $pin_x) / 2.0 / $dbu}]
    set buffer_y [expr {($leaf_y + $pin_y) / 2.0 / $dbu}]
    insert_buffer -buffer_cell $sram_clock_buffer -load_pins [get_pins $pin_name] -location [list $buffer_x $buffer_y] \
        -buffer_name sram_clkbuf_$index -net_name sram_clknet_$index
    puts [format "SRAM clock %s from %s, %.1f um" $pin_name [$nearest getName] [expr {double($nearest_distance) / $dbu}]]
    incr index
}
detailed_placement

# CONSTRAINTS AFTER THE TREE
# Port budgets count from the mean clock arrival, which only exists once the tree is built.
set ::clock_tree_built 1
source $func_sdc
estimate_parasitics -placement
report_clock_tree $build_dir/cts_clock_pre_repair.rpt

# TIMING REPAIR
repair_design -slew_margin $slew_margin -case_ports
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin

# LEGALIZATION
detailed_placement
check_placement

# REPORTS
estimate_parasitics -placement
report_clock_tree $build_dir/cts_clock.rpt
report_scan_enable $build_dir/cts_scan_enable.rpt
report_timing_summary $build_dir/cts_timing.rpt $hold_report_floor $b0_max_transition $func_sdc
report_checks -path_delay max -group_path_count 5 -fields {fanout capacitance slew} > $build_dir/cts_paths.rpt
report_checks -path_delay min -group_path_count 5 -fields {fanout capacitance slew} > $build_dir/cts_hold_paths.rpt
report_checks -path_delay max -group_path_count 200 -format end > $build_dir/cts_endpoints.rpt
report_cts -out_file $build_dir/cts_tree.rpt

write_db $build_dir/cts.odb
write_def $build_dir/cts.def

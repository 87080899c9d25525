proc net_of_port {name} {
    set bterm [[ord::get_db_block] findBTerm $name]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        error "port $name has no net"
    }
    return [$bterm getNet]
}

# Nets reached from a net through buffers, inverters and, where asked, clock gates.
proc fanout_tree {net {through_gates 1}} {
    set pattern [expr {$through_gates ? {^(BUF|INV|CKINV|HB|ICG)} : {^(BUF|INV|CKINV|HB)}}]
    set nets [list $net]
    for {set index 0} {$index < [llength $nets]} {incr index} {
        foreach iterm [[lindex $nets $index] getITerms] {
            set inst [$iterm getInst]
            if {![$iterm isInputSignal] && [[$iterm getMTerm] getSigType] ne "CLOCK"} {
                continue
            }
            if {![regexp $pattern [[$inst getMaster] getName]]} {
                continue
            }
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend nets [$output getNet]
                }
            }
        }
    }
    return $nets
}

proc worst_pin_slew {nets} {
    set worst 0.0
    set where ""
    foreach net $nets {
        foreach iterm [$net getITerms] {
            set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
            set pin [get_pins -quiet $name]
            if {$pin eq ""} {
                continue
            }
            set slew [get_property $pin slew_max]
            if {$slew > $worst} {
                set worst $slew
                set where $name
            }
        }
    }
    list $worst $where
}

proc mean {values} {
    if {![llength $values]} {
        return 0.0
    }
    expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

# CLOCK REPORT
proc report_clock_tree {file} {
    set out [open $file w]
    foreach clock {core_clk ring_clk} {
        set nets [fanout_tree [net_of_port $clock]]
        set buffers 0
        foreach net $nets {
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal] && [regexp {^(BUF|INV|CKINV)} [[[$iterm getInst] getMaster] getName]]} {
                    incr buffers
                }
            }
        }
        lassign [worst_pin_slew $nets] slew where
        set flops {}
        set macros {}
        foreach pin [all_registers -clock $clock -clock_pins] {
            set arrival [get_property $pin arrival_max_rise]
            if {[lsearch -exact $::macro_masters [get_property [get_cells -of_objects $pin] ref_name]] >= 0} {
                lappend macros [list [get_full_name $pin] $arrival]
            } else {
                lappend flops $arrival
            }
        }
        set flop_mean [mean $flops]
        puts $out [format "clock %s: %d nets, %d buffers and inverters" $clock [llength $nets] $buffers]
        puts $out [format "clock %s: worst clock-net slew %.1f ps at %s" $clock $slew $where]
        if {[llength $flops]} {
            puts $out [format "clock %s: %d flops, latency min %.1f mean %.1f max %.1f ps" $clock [llength $flops] \
                [tcl::mathfunc::min {*}$flops] $flop_mean [tcl::mathfunc::max {*}$flops]]
        }
        foreach item [lsort -index 1 -real $macros] {
            lassign $item name arrival
            puts $out [format "clock %s: macro %s latency %.1f ps, %.1f ps from the flop mean" $clock $name $arrival \
                [expr {$arrival - $flop_mean}]]
        }
    }
    close $out
    report_clock_skew -setup -digits 1 >> $file
    report_clock_skew -hold -digits 1 >> $file
    report_clock_latency -digits 1 >> $file
}

# SCAN ENABLE
proc report_scan_enable {file} {
    set nets [fanout_tree [net_of_port scan_en] 0]
    set loads 0
    set widest 0
    foreach net $nets {
        set fanout 0
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                incr fanout
                if {![regexp {^(BUF|INV)} [[[$iterm getInst] getMaster] getName]]} {
                    incr loads
                }
            }
        }
        set widest [expr {max($widest, $fanout)}]
    }
    with_test_ports_free {
        lassign [worst_pin_slew $nets] slew where
    }
    set out [open $file w]
    puts $out [format "scan_en: %d nets, %d loads, largest fanout %d, worst slew %.1f ps at %s" \
        [llength $nets] $loads $widest $slew $where]
    close $out
}

# TIMING SUMMARY
# Counts for B0 come with the figures: endpoints under the hold floor and pins over the B0 transition limit. The
# transition count lowers the design's limit for one report, and the constraints are then read again. Transitions are
# read with the test ports free, since a constant net keeps no slew in the timer while sign-off still judges it.
proc report_timing_summary {file hold_floor b0_slew} {
    set endpoints [concat [all_registers -data_pins] [all_outputs]]
    set near 0
    foreach pin $endpoints {
        set slack [get_property $pin slack_min]
        if {$slack ne "" && $slack < $hold_floor && $slack > -1e20} {
            incr near
        }
    }
    set_max_transition $b0_slew [current_design]
    with_test_ports_free {
        report_check_types -max_slew -violators > [file rootname $file]_b0_slew.rpt
    }
    set in [open [file rootname $file]_b0_slew.rpt]
    set over 0
    set over_nets {}
    foreach line [split [read $in] "\n"] {
        if {[regexp {^(\S+)\s.*VIOLATED} $line -> pin_name]} {
            incr over
            set pin [get_pins -quiet $pin_name]
            if {$pin eq ""} {
                set pin [get_ports -quiet $pin_name]
            }
            if {$pin eq ""} {
                error "pin $pin_name of the slew report is not found"
            }
            dict set over_nets [get_full_name [get_nets -of_objects $pin]] 1
        }
    }
    close $in

    # Hold cells are the buffers that hold repair names hold*.
    set hold_area 0.0
    set cell_area 0.0
    set block [ord::get_db_block]
    set dbu [$block getDefUnits]
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP}} {
            continue
        }
        set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
        set cell_area [expr {$cell_area + $area}]
        if {[string match hold* [$inst getName]]} {
            set hold_area [expr {$hold_area + $area}]
        }
    }

    set out [open $file w]
    puts $out "setup"
    close $out
    report_worst_slack -max -digits 1 >> $file
    report_tns -digits 1 >> $file
    set out [open $file a]
    puts $out "hold"
    close $out
    report_worst_slack -min -digits 1 >> $file
    report_tns -min -digits 1 >> $file
    set out [open $file a]
    puts $out [format "hold endpoints under %.0f ps: %d of %d" $hold_floor $near [llength $endpoints]]
    puts $out [format "pins over %.0f ps transition: %d" $b0_slew $over]
    puts $out [format "nets over %.0f ps transition: %d" $b0_slew [dict size $over_nets]]
    puts $out [format "hold cell area: %.1f um2 of %.1f um2 standard cell area, %.2f%%" $hold_area $cell_area \
        [expr {$cell_area > 0 ? 100.0 * $hold_area / $cell_area : 0.0}]]
    close $out
    report_design_area >> $file
    with_test_ports_free {
        report_check_types -max_slew -max_capacitance -max_fanout >> $file
    }
}

# WIRE LENGTH
proc routed_wire_length {} {
    set block [ord::get_db_block]
    set total 0
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} {
            continue
        }
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            incr total [$wire getLength]
        }
    }
    expr {double($total) / [$block getDefUnits]}
}

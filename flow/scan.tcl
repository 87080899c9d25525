set scan_chains 32
set ring_chain 31

proc port_net {block name} {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        error "port $name is missing"
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $bterm connect $net
    }
    return $net
}

proc output_net {block inst pin} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "[$inst getName]_$pin"]
        $iterm connect $net
    }
    return $net
}

# The cell and the pin that drive a net, or the port's name when a port does.
proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [list [$iterm getInst] [[$iterm getMTerm] getName]]
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            return [list port [$bterm getName]]
        }
    }
    return {}
}

# Clock port that reaches a clock pin, through buffers, inverters and clock gates.
proc clock_root {net} {
    for {set depth 0} {$depth < 64} {incr depth} {
        lassign [net_driver $net] inst pin
        if {$inst eq ""} {
            return ""
        }
        if {$inst eq "port"} {
            return $pin
        }
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
            set net [[$inst findITerm A] getNet]
        } else {
            return ""
        }
    }
    return ""
}

# DFFHQN and SDFH share D, CLK and QN, so each flop is rebuilt under its own name with SE on scan_en. SI stays open
# until the chains are stitched after the first global placement.
proc swap_scan_flops {} {
    set db [ord::get_db]
    set block [ord::get_db_block]
    set enable_net [port_net $block scan_en]
    set swapped 0
    foreach inst [$block getInsts] {
        set master_name [[$inst getMaster] getName]
        if {[string match SDFH* $master_name] || [string match ICG* $master_name] || [[$inst getMaster] isBlock]} {
            continue
        }
        if {![regexp {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} $master_name -> drive vt]} {
            if {[[$inst getMaster] isSequential]} {
                error "flop [$inst getName] ($master_name) has no scan twin"
            }
            continue
        }
        set name [$inst getName]
        set nets {}
        foreach pin {D CLK QN} {
            dict set nets $pin [[$inst findITerm $pin] getNet]
        }
        $inst rename "${name}_unscanned"
        set scan_inst [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$vt] $name]
        odb::dbInst_destroy $inst
        dict for {pin net} $nets {
            if {$net ne "NULL"} {
                [$scan_inst findITerm $pin] connect $net
            }
        }
        [$scan_inst findITerm SE] connect $enable_net
        incr swapped
    }
    puts "SCAN swapped $swapped flops to scan flops"
}

# A synchronizer's first stage is chained straight into its second stage, so that it feeds nothing else and never
# ends a chain.
proc scan_units {block} {
    set units {}
    set flops {}
    foreach inst [$block getInsts] {
        if {[string match SDFH* [[$inst getMaster] getName]]} {
            dict set flops [$inst getName] $inst
        }
    }
    set taken {}
    dict for {name inst} $flops {
        if {[dict exists $taken $name]} {
            continue
        }
        set members [list $inst]
        if {[string first first_stage $name] >= 0} {
            set partner [string map {first_stage second_stage} $name]
            if {![dict exists $flops $partner]} {
                error "synchronizer stage $name has no second stage $partner"
            }
            lappend members [dict get $flops $partner]
            dict set taken $partner 1
        } elseif {[string first second_stage $name] >= 0} {
            set partner [string map {second_stage first_stage} $name]
            if {[dict exists $flops $partner]} {
                continue
            }
        }
        dict set taken $name 1
        lappend units $members
    }
    return $units
}

proc unit_location {unit} {
    lassign [[lindex $unit 0] getLocation] x y
    list $x $y
}

proc unit_size {units} {
    set count 0
    foreach unit $units {
        incr count [llength $unit]
    }
    return $count
}

proc connect_chain {block chain flops} {
    set net [port_net $block "scan_in\[$chain\]"]
    foreach inst $flops {
        [$inst findITerm SI] connect $net
        set net [output_net $block $inst QN]
    }

    # The chain end takes the place of the constant that synthesis drove the scan output with, keeping the port
    # buffer where there is one.
    set out_bterm [$block findBTerm "scan_out\[$chain\]"]
    set old_net [$out_bterm getNet]
    lassign [net_driver $old_net] driver pin
    if {$driver ne "" && $driver ne "port" && [regexp {^BUF} [[$driver getMaster] getName]]} {
        set input [$driver findITerm A]
        set tie_net [$input getNet]
        $input disconnect
        $input connect $net
    } else {
        set tie_net $old_net
        $out_bterm disconnect
        $out_bterm connect $net
    }
    remove_dead_ties $tie_net
}

proc remove_dead_ties {net} {
    if {$net eq "NULL"} {
        return
    }
    set loads 0
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            incr loads
        }
    }
    incr loads [llength [$net getBTerms]]
    if {$loads > 0} {
        return
    }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[string match TIE* [[$inst getMaster] getName]]} {
            odb::dbInst_destroy $inst
        }
    }
    odb::dbNet_destroy $net
}

# Chains 0 to 30 take the core_clk flops in strips across the die, west to east, each strip walked south to north, with
# the counts balanced. Chain 31 takes the ring_clk flops.
proc stitch_scan_chains {report_file} {
    set block [ord::get_db_block]
    set core_units {}
    set ring_units {}
    foreach unit [scan_units $block] {
        set root [clock_root [[[lindex $unit 0] findITerm CLK] getNet]]
        switch -- $root {
            core_clk { lappend core_units $unit }
            ring_clk { lappend ring_units $unit }
            default { error "scan flop [[lindex $unit 0] getName] is clocked by no clock port" }
        }
    }

    set core_units [lsort -command {apply {{a b} {
        expr {[lindex [unit_location $a] 0] - [lindex [unit_location $b] 0]}
    }}} $core_units]
    set core_total [unit_size $core_units]
    set core_chains [expr {$::scan_chains - 1}]
    set chains {}
    set chain 0
    set taken 0
    set strip {}
    foreach unit $core_units {
        lappend strip $unit
        incr taken [llength $unit]
        if {$chain < $core_chains - 1 && $taken >= round(double($core_total) * ($chain + 1) / $core_chains)} {
            dict set chains $chain $strip
            set strip {}
            incr chain
        }
    }
    dict set chains $chain $strip
    dict set chains $::ring_chain $ring_units

    set report [open $report_file w]
    puts $report "chain\tclock\tflops\tfirst\tlast"
    dict for {chain units} $chains {
        set units [lsort -command {apply {{a b} {
            expr {[lindex [unit_location $a] 1] - [lindex [unit_location $b] 1]}
        }}} $units]
        set flops [concat {*}$units]
        if {![llength $flops]} {
            error "scan chain $chain is empty"
        }
        connect_chain $block $chain $flops
        set clock [expr {$chain == $::ring_chain ? "ring_clk" : "core_clk"}]
        puts $report "$chain\t$clock\t[llength $flops]\t[[lindex $flops 0] getName]\t[[lindex $flops end] getName]"
    }
    close $report
    puts "SCAN stitched [dict size $chains] chains: $core_total core_clk flops, [unit_size $ring_units] ring_clk flops"
}

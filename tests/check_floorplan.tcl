# Usage: CHECK_DEF=placed.def [CHECK_OUTLINE=outline.txt] openroad -exit -no_init tests/check_floorplan.tcl
source flow/config.tcl
set def_file $::env(CHECK_DEF)
set outline_file [expr {[info exists ::env(CHECK_OUTLINE)] ? $::env(CHECK_OUTLINE) : "[file dirname $def_file]/outline.txt"}]
foreach lef $lef_files {
    read_lef $lef
}
read_def $def_file

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDefUnits]
set misses 0

proc um {value} {
    expr {double($value) / $::dbu}
}

proc figure {name value} {
    puts [format "FIGURE %-28s %s" $name $value]
}

proc expect {condition text} {
    if {[uplevel 1 [list expr $condition]]} {
        puts "ok    $text"
    } else {
        puts "MISS  $text"
        incr ::misses
    }
}

set die [$block getDieArea]
set core [$block getCoreArea]
set die_x1 [um [$die xMax]]
set die_y1 [um [$die yMax]]

# UTILIZATION
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        lappend macros $inst
    } elseif {[$master getType] ni {CORE_WELLTAP CORE_SPACER}} {
        set cell_area [expr {$cell_area + $area}]
    }
}
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
set aspect [expr {[um [$core dx]] / [um [$core dy]]}]
figure core_um [format "%.3f x %.3f" [um [$core dx]] [um [$core dy]]]
figure aspect_ratio [format %.3f $aspect]
figure placed_utilization_pct [format %.1f $utilization]
expect {abs($aspect - $aspect_ratio) <= 0.05} "core aspect ratio within 0.05 of $aspect_ratio"
set macro_count [expr {24 + $group_count}]
expect {[llength $macros] == $macro_count} "$macro_count macros placed ([llength $macros])"

set record [open $outline_file]
set start_area 0.0
while {[gets $record line] >= 0} {
    if {[regexp {^(cell|macro)_area_um2 ([0-9.]+)} $line -> kind value]} {
        set start_area [expr {$start_area + $value}]
    }
}
close $record
set start_utilization_pct [expr {100.0 * $start_area / $core_area}]
figure start_utilization_pct [format %.1f $start_utilization_pct]
expect {abs($start_utilization_pct - 100.0 * $start_utilization) <= 1.0} \
    "starting utilization within 1 point of [expr {100.0 * $start_utilization}]%"
expect {$utilization <= 80.0} "placed utilization at most 80%"

# KEEP-OUT
# No cell, pin or wire below M5 in the fuse corner, and its blockages in place.
set keepout [odb::Rect]
$keepout init [expr {round(($die_x1 - $keepout_size) * $dbu)}] 0 [$die xMax] [expr {round($keepout_size * $dbu)}]
set inside_cells 0
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[$box xMax] > [$keepout xMin] && [$box yMin] < [$keepout yMax]} {
        incr inside_cells
    }
}
figure keepout_cells $inside_cells
expect {$inside_cells == 0} "no cell in the keep-out"

set inside_pins 0
foreach bterm [$block getBTerms] {
    set supply [expr {[$bterm getSigType] in {POWER GROUND}}]
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            if {$supply && [[$box getTechLayer] getRoutingLevel] >= 5} {
                continue
            }
            if {[$box xMax] > [$keepout xMin] && [$box yMin] < [$keepout yMax]} {
                incr inside_pins
            }
        }
    }
}
figure keepout_pins $inside_pins
expect {$inside_pins == 0} "no signal pin, and no supply pin below M5, in the keep-out"

set low_layers {M1 M2 M3 M4}
set inside_wires 0
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                continue
            }
            if {[[$box getTechLayer] getName] in $low_layers && [$box xMax] > [$keepout xMin] && [$box yMin] < [$keepout yMax]} {
                incr inside_wires
            }
        }
    }
}

# Routed signal wires are read from the DEF text: each ROUTED or NEW statement on M1 to M4 is a run of points, and
# any run that reaches into the keep-out counts. Signal wires above M7 are counted on the same pass.
set stream [open $def_file]
set in_nets 0
set high_signal 0
while {[gets $stream line] >= 0} {
    if {[regexp {^\s*(SPECIALNETS|NETS) } $line -> section]} {
        set in_nets [expr {$section eq "NETS"}]
        continue
    }
    if {$in_nets && [regexp {(ROUTED|NEW) M(8|9) } $line]} {
        incr high_signal
    }
    if {!$in_nets || ![regexp {(ROUTED|NEW) (M[1-4]) (.*)} $line -> kind layer points]} {
        continue
    }
    set x ""
    set y ""
    foreach {-> px py} [regexp -all -inline {\( (\S+) (\S+)(?: \S+)? \)} $points] {
        set px [expr {$px eq "*" ? $x : $px}]
        set py [expr {$py eq "*" ? $y : $py}]
        set x0 [expr {$x eq "" ? $px : min($x, $px)}]
        set x1 [expr {$x eq "" ? $px : max($x, $px)}]
        set y0 [expr {$y eq "" ? $py : min($y, $py)}]
        if {$x1 > [$keepout xMin] && $y0 < [$keepout yMax]} {
            incr inside_wires
        }
        set x $px
        set y $py
    }
}
close $stream
figure keepout_low_wires $inside_wires
expect {$inside_wires == 0} "no wire on M1 to M4 in the keep-out"

set blocked_layers {}
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box xMin] <= [$keepout xMin] && [$box yMax] >= [$keepout yMax] && [$box xMax] >= [$keepout xMax]} {
        lappend blocked_layers [[$box getTechLayer] getName]
    }
}
set placement_blocked 0
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[$box xMin] <= [$keepout xMin] && [$box yMax] >= [$keepout yMax]} {
        set placement_blocked 1
    }
}
figure keepout_blocked_layers [lsort $blocked_layers]
expect {[llength [lsort -unique $blocked_layers]] == 4} "routing blockages on M1 to M4 over the keep-out"
expect {$placement_blocked} "placement blockage over the keep-out"

# PIN SIDES
proc pin_center {bterm} {
    set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
}

proc pin_side {bterm} {
    lassign [pin_center $bterm] x y
    set distances [list [list west $x] [list east [expr {$::die_x1 - $x}]] [list south $y] [list north [expr {$::die_y1 - $y}]]]
    lindex [lsort -real -index 1 $distances] 0 0
}

set groups 0
foreach bterm [$block getBTerms] {
    if {[regexp {^grp_cmd_valid\[([0-9]+)\]$} [$bterm getName] -> bit]} {
        incr groups
    }
}
foreach port {grp_cmd_valid grp_cmd_op grp_cmd_line grp_wr_valid grp_wr_beat grp_rd_valid grp_rd_beat} {
    set width($port) 0
}
foreach bterm [$block getBTerms] {
    if {[regexp {^(grp_[a-z_]+)\[([0-9]+)\]$} [$bterm getName] -> port bit]} {
        incr width($port)
    }
}

set wrong_side {}
set group_span {}
set unplaced 0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    if {![llength [$bterm getBPins]]} {
        incr unplaced
        continue
    }
    set side [pin_side $bterm]
    lassign [pin_center $bterm] x y
    if {[regexp {^(grp_[a-z_]+)\[([0-9]+)\]$} $name -> port bit]} {
        set group [expr {$bit / ($width($port) / $groups)}]
        set want [expr {$group < $groups / 2 ? "north" : "south"}]
        if {[dict exists $group_span $group]} {
            lassign [dict get $group_span $group] low high
            dict set group_span $group [list [expr {min($low, $x)}] [expr {max($high, $x)}]]
        } else {
            dict set group_span $group [list $x $x]
        }
    } elseif {[string match rs_* $name] || $name in {core_clk core_rst_n}} {
        set want west
    } elseif {[string match rr_* $name] || [string match scan_* $name] || $name in {ring_clk ring_rst_n}} {
        set want east
    } else {
        set want unknown
    }
    if {$side ne $want} {
        lappend wrong_side "$name ($side, wants $want)"
    }
    if {$side eq "south" && $x > $die_x1 - $keepout_size} {
        lappend wrong_side "$name (south edge east of the keep-out line)"
    }
    if {$side eq "east" && $y < $keepout_size} {
        lappend wrong_side "$name (east edge below the keep-out line)"
    }

    # A pin over a macro: within the edge span of a macro that stands within a halo of that edge.
    foreach inst $macros {
        set box [$inst getBBox]
        set near [expr {2 * $row_halo + 1.1}]
        switch $side {
            north { set over [expr {$die_y1 - [um [$box yMax]] < $near && $x >= [um [$box xMin]] && $x <= [um [$box xMax]]}] }
            south { set over [expr {[um [$box yMin]] < $near && $x >= [um [$box xMin]] && $x <= [um [$box xMax]]}] }
            west { set over [expr {[um [$box xMin]] < $near && $y >= [um [$box yMin]] && $y <= [um [$box yMax]]}] }
            east { set over [expr {$die_x1 - [um [$box xMax]] < $near && $y >= [um [$box yMin]] && $y <= [um [$box yMax]]}] }
        }
        if {$over} {
            lappend wrong_side "$name (over macro [$inst getName])"
        }
    }
}
figure pins_misplaced [llength $wrong_side]
foreach item [lrange $wrong_side 0 9] {
    puts "      $item"
}
expect {[llength $wrong_side] == 0} "every pin on its edge, clear of the keep-out and of macros"
expect {$unplaced == 0} "every pin placed ($unplaced unplaced)"

set out_of_order 0
for {set group 1} {$group < $groups} {incr group} {
    if {$group == $groups / 2} {
        continue
    }
    set previous [dict get $group_span [expr {$group - 1}]]
    set current [dict get $group_span $group]
    if {[lindex $previous 1] >= [lindex $current 0]} {
        incr out_of_order
    }
}
figure group_pin_order_misses $out_of_order
expect {$groups == $group_count && $out_of_order == 0} "pins of the $groups groups together and in group order, west to east"

# MACRO ORIENTATION
# Row buffers face their group's gap to the west, the write buffers face the first group of their tier, tag pairs
# stand back to back, and the south tier mirrors the north tier.
set wrong_orient {}
set tags {}
foreach inst $macros {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    set orient [$inst getOrient]
    set north [expr {[um [[$inst getBBox] yMax]] > $die_y1 - $die_margin - 0.5}]
    if {$master eq "fakeram7_64x256" && [regexp -nocase $row_buffer_pattern $name]} {
        set want [expr {$north ? "R0" : "MX"}]
    } elseif {$master eq "fakeram7_64x256"} {
        set want [expr {$north ? "MY" : "R180"}]
    } else {
        set box [$inst getBBox]
        lappend tags [list [um [$box xMin]] $orient $name [list $master [$box yMin]]]
        continue
    }
    if {$orient ne $want} {
        lappend wrong_orient "$name $orient, wants $want"
    }
}
# Pairs alternate R0 and MY from west to east within each row of macros.
set rows [dict create]
foreach item $tags {
    dict lappend rows [lindex $item 3] $item
}
dict for {row items} $rows {
    set pair_index 0
    foreach item [lsort -real -index 0 $items] {
        set want [expr {$pair_index % 2 ? "MY" : "R0"}]
        if {[lindex $item 1] ne $want} {
            lappend wrong_orient "[lindex $item 2] [lindex $item 1], wants $want"
        }
        incr pair_index
    }
}
figure macro_orientation_misses [llength $wrong_orient]
foreach item [lrange $wrong_orient 0 9] {
    puts "      $item"
}
expect {[llength $wrong_orient] == 0} "macro orientations as the floorplan intends"

# SCAN CHAINS
proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc clock_port {net} {
    for {set depth 0} {$depth < 64} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set iterm [driver_of $net]
        if {$iterm eq ""} {
            return ""
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set input [expr {[string match ICG* $master] ? "CLK" : "A"}]
        set next [$inst findITerm $input]
        if {$next eq "NULL"} {
            return ""
        }
        set net [$next getNet]
    }
    return ""
}

# Follows a net through buffers and inverters to the scan inputs and scan outputs it reaches.
proc scan_loads {net} {
    set found {}
    set pending [list $net]
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
                lappend found [list port [$bterm getName]]
            }
        }
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            set pin [[$iterm getMTerm] getName]
            if {[string match SDFH* $master] && $pin eq "SI"} {
                lappend found [list flop $inst]
            } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
                set output [$inst findITerm Y]
                if {[$output getNet] ne "NULL"} {
                    lappend pending [$output getNet]
                }
            }
        }
    }
    return $found
}

set scan_flops 0
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        incr scan_flops
    }
}
set chain_lengths {}
set chain_misses {}
set visited 0
for {set chain 0} {$chain < 32} {incr chain} {
    set port [$block findBTerm "scan_in\[$chain\]"]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} {
        lappend chain_misses "chain $chain has no scan input"
        continue
    }
    set want [expr {$chain == 31 ? "ring_clk" : "core_clk"}]
    set loads [scan_loads [$port getNet]]
    set length 0
    set last ""
    while {1} {
        if {[llength $loads] != 1} {
            lappend chain_misses "chain $chain breaks after $length flops ([llength $loads] scan loads)"
            break
        }
        lassign [lindex $loads 0] kind item
        if {$kind eq "port"} {
            if {$item ne "scan_out\[$chain\]"} {
                lappend chain_misses "chain $chain ends on $item"
            }
            break
        }
        incr length
        set clock [clock_port [[$item findITerm CLK] getNet]]
        if {$clock ne $want} {
            lappend chain_misses "chain $chain holds [$item getName] on '$clock'"
        }
        set last $item
        set loads [scan_loads [[$item findITerm QN] getNet]]
        if {$length > $scan_flops} {
            lappend chain_misses "chain $chain loops"
            break
        }
    }
    incr visited $length
    lappend chain_lengths $length
    if {$last ne "" && [string first first_stage [$last getName]] >= 0} {
        lappend chain_misses "chain $chain ends on synchronizer first stage [$last getName]"
    }
}
set core_lengths [lrange $chain_lengths 0 30]
set spread [expr {[llength $core_lengths] ? [tcl::mathfunc::max {*}$core_lengths] - [tcl::mathfunc::min {*}$core_lengths] : -1}]
figure scan_flops $scan_flops
figure scan_chain_lengths $chain_lengths
figure scan_core_spread $spread
foreach item [lrange $chain_misses 0 9] {
    puts "      $item"
}
expect {[llength $chain_lengths] == 32 && [llength $chain_misses] == 0} "32 chains, 31 on core_clk and chain 31 on ring_clk, none ending on a first stage"
expect {$spread >= 0 && $spread <= 4} "core_clk chains balanced within 4 flops"
expect {$visited == $scan_flops} "every scan flop on a chain ($visited of $scan_flops)"

set unscanned 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isSequential] && ![$master isBlock] && ![string match SDFH* [$master getName]] && ![string match ICG* [$master getName]]} {
        incr unscanned
    }
}
figure flops_without_scan $unscanned
expect {$unscanned == 0} "every flop is a scan flop"

# ROUTING LAYERS
# Signals stay on M1 to M7 and no supply wire runs on M7; the mesh is on M8 and M9.
set supply_layers {}
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
        continue
    }
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia]} {
                lappend supply_layers [[$box getTechLayer] getName]
            }
        }
    }
}
set supply_layers [lsort -unique $supply_layers]
figure signal_shapes_above_m7 $high_signal
figure supply_layers $supply_layers
expect {$high_signal == 0} "no signal wire above M7"
expect {"M7" ni $supply_layers} "no supply wire on M7"
expect {"M8" in $supply_layers && "M9" in $supply_layers} "supply mesh on M8 and M9"
lassign [split $signal_layers -] low_layer high_layer
expect {[[$tech findLayer $high_layer] getRoutingLevel] <= 7} "flow routes signals no higher than M7 ($signal_layers)"
lassign [split $clock_layers -] low_layer high_layer
expect {[[$tech findLayer $high_layer] getRoutingLevel] <= 7} "flow routes clocks no higher than M7 ($clock_layers)"

puts "CHECK [expr {$misses ? "FAIL, $misses misses" : "PASS"}]"
exit [expr {$misses ? 1 : 0}]

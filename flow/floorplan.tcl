source flow/config.tcl
source flow/scan.tcl
set_thread_count $threads

read_libraries
read_verilog $::env(FLOW_NETLIST)
link_design $top
read_sdc $func_sdc
set_dont_use $dont_use_cells

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDefUnits]
foreach lib [$db getLibs] {
    if {[$lib findSite $site_name] ne "NULL"} {
        set site [$lib findSite $site_name]
    }
}
set row_height [expr {double([$site getHeight]) / $dbu}]
set site_width [expr {double([$site getWidth]) / $dbu}]

proc snap {value pitch} {
    expr {round(ceil($value / $pitch - 1e-9)) * $pitch}
}

proc master_area {inst} {
    set master [$inst getMaster]
    expr {double([$master getWidth]) * [$master getHeight] / $::dbu / $::dbu}
}

# OUTLINE
# The outline is fixed at RTL freeze (core_width and core_height in flow/config.tcl). The cells and macros of the
# netlist are counted for the record, so that the floorplan check can hold their starting utilization to its target.
set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set macro_area [expr {$macro_area + [master_area $inst]}]
        lappend macros $inst
    } else {
        set cell_area [expr {$cell_area + [master_area $inst]}]
    }
}
set die_width [expr {$core_width + 2 * $die_margin}]
set die_height [expr {$core_height + 2 * $die_margin}]
set core_x0 $die_margin
set core_y0 $die_margin
set core_x1 [expr {$core_x0 + $core_width}]
set core_y1 [expr {$core_y0 + $core_height}]

set record [open $build_dir/outline.txt w]
puts $record [format "cell_area_um2 %.1f" $cell_area]
puts $record [format "macro_area_um2 %.1f" $macro_area]
puts $record [format "macros %d" [llength $macros]]
puts $record [format "start_utilization_target %.2f" $start_utilization]
puts $record [format "start_utilization %.3f" [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]]
puts $record [format "core_um %.3f x %.3f" $core_width $core_height]
puts $record [format "die_um %.3f x %.3f" $die_width $die_height]
close $record
puts [format "OUTLINE cells %.1f um2, macros %.1f um2, core %.3f x %.3f um" $cell_area $macro_area $core_width $core_height]

initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_x0 $core_y0 $core_x1 $core_y1] -site $site_name
source $platform_dir/openRoad/make_tracks.tcl

# MACRO SORTING
# Macros are found by master and role, and ordered by the numbers in their instance names.
proc name_key {name} {
    lmap number [regexp -all -inline {[0-9]+} $name] {format %06d $number}
}

set row_buffers {}
set write_buffers {}
set tags {}
set plrus {}
foreach inst $macros {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    set item [list [name_key $name] $inst]
    if {$master eq "fakeram7_64x256" && [regexp -nocase $row_buffer_pattern $name]} {
        lappend row_buffers $item
    } elseif {$master eq "fakeram7_64x256" && [regexp -nocase $write_buffer_pattern $name]} {
        set word [lsearch -exact [lmap word $write_buffer_words {expr {[string first $word $name] >= 0}}] 1]
        lappend write_buffers [list [concat $word [name_key $name]] $inst]
    } elseif {$master eq "fakeram_256x128" && [regexp -nocase $tag_pattern $name]} {
        lappend tags [list [lreverse [name_key $name]] $inst]
    } elseif {$master eq "fakeregfile_128x64"} {
        lappend plrus $item
    } else {
        error "macro $name ($master) matches no floorplan pattern"
    }
}
foreach kind {row_buffers write_buffers tags plrus} {
    set $kind [lmap item [lsort -index 0 [set $kind]] {lindex $item 1}]
}
set groups [llength $row_buffers]
if {[llength $write_buffers] != 2 || [llength $tags] != 20 || [llength $plrus] != 2 || $groups % 2} {
    error "expected 2 write buffers, 20 tag macros, 2 pLRU macros and an even number of row buffers"
}
set half [expr {$groups / 2}]

proc macro_size {inst} {
    set master [$inst getMaster]
    list [expr {double([$master getWidth]) / $::dbu}] [expr {double([$master getHeight]) / $::dbu}]
}

# Places a macro on the site grid at or east of x, or at x itself, and returns its east edge.
proc put {inst x y orient {on_grid 1}} {
    if {$on_grid} {
        set x [snap $x $::site_width]
    }
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
    $inst setPlacementStatus FIRM
    expr {$x + [lindex [macro_size $inst] 0]}
}

# MACRO BANDS
# The tiers stand in the west part of the core, along the north and south edges, and the two tag blocks stand on top
# of one another in the east part, so that no column of the core stacks a tier, the tag row and two channels. The
# ring stop, the spine and the pLRU memories fill the band between the tiers. The tag datapath takes the channel
# between the tag blocks, and the south tag block stops short of the fuse keep-out.
lassign [macro_size [lindex $row_buffers 0]] line_width line_height
lassign [macro_size [lindex $tags 0]] tag_width tag_height
set block_width [expr {10 * $tag_width + 6 * $tag_channel}]
set tier_macros [expr {($half + 1) * $line_width}]
set south_limit [expr {$core_x1 - $keepout_size + $die_margin - $row_halo}]
set north_room [expr {$core_width - $block_width - $tier_macros}]
set south_room [expr {$south_limit - $core_x0 - $block_width - $tier_macros}]
set north_gap [expr {min($group_gap_max, floor($north_room / $half / $site_width) * $site_width)}]
set south_gap [expr {min($group_gap_max, floor($south_room / $half / $site_width) * $site_width)}]
if {$south_gap < $group_gap_min} {
    error "south tier gaps of $south_gap um leave no room for the group ports"
}
set north_y [expr {$core_y1 - $line_height}]
set south_y $core_y0
set north_tag_y [expr {$core_y1 - $tag_height}]
set south_tag_y $core_y0

# TIERS
# Each row buffer faces the gap to its west, which holds its group's port registers and edge decoders under the
# group's pins. Write buffer 0 faces group 0 and write buffer 1 faces group 4.
set gap_spans {}
foreach tier {north south} {
    set y [set ${tier}_y]
    set gap [set ${tier}_gap]
    set write_buffer [lindex $write_buffers [expr {$tier eq "north" ? 0 : 1}]]
    set x [put $write_buffer $core_x0 $y [expr {$tier eq "north" ? "MY" : "R180"}]]
    for {set slot 0} {$slot < $half} {incr slot} {
        set group [expr {$tier eq "north" ? $slot : $half + $slot}]
        dict set gap_spans $group [list $x [expr {$x + $gap}]]
        set x [put [lindex $row_buffers $group] [expr {$x + $gap}] $y [expr {$tier eq "north" ? "R0" : "MX"}]]
    }
    set ${tier}_end $x
}

# TAG BLOCKS
# Ten tag macros a block, in back-to-back pairs with their pins facing channels. The second macro of a pair abuts
# the first exactly, off the site grid: the macros are not a whole number of sites wide, and snapped to the grid
# they stood 20 nm apart, under the 24 nm spacing of their M4 obstructions. The macros stand in column order,
# the four sub-banks of a column side by side. A column holds the same 128 bits of a row in every sub-bank, so the
# sub-bank read select and the fan-out of each write data bit stay within about 70 um.
set block_x0 [dict create 0 [snap [expr {$south_limit - $block_width}] $site_width] 1 [expr {$core_x1 - $block_width}]]
set block_y [dict create 0 $south_tag_y 1 $north_tag_y]
foreach tag_block {0 1} {
    set x [expr {[dict get $block_x0 $tag_block] + $tag_channel}]
    set y [dict get $block_y $tag_block]
    set first [expr {10 * $tag_block}]
    for {set pair 0} {$pair < 5} {incr pair} {
        set x [put [lindex $tags [expr {$first + 2 * $pair}]] $x $y R0]
        set x [put [lindex $tags [expr {$first + 2 * $pair + 1}]] $x $y MY 0]
        set x [expr {$x + $tag_channel}]
    }
}
if {$north_end > [dict get $block_x0 1] + 1e-6 || $south_end > [dict get $block_x0 0] + 1e-6} {
    error "a tier runs into a tag block"
}

# PLRU MEMORIES
# Back to back and abutting in the middle of the band between the tiers, a little west of the tag blocks whose
# lookups read them.
lassign [macro_size [lindex $plrus 0]] plru_width plru_height
set plru_x [expr {[dict get $block_x0 0] - 2 * $plru_width - $plru_offset}]
set plru_y [expr {$core_y0 + [snap [expr {($core_height - $plru_height) / 2}] $row_height]}]
set x [put [lindex $plrus 0] $plru_x $plru_y R0]
put [lindex $plrus 1] $x $plru_y MY 0

# KEEP-OUT
# The repair fuse bank owns the south-east corner below M5: no cells, no pins and no routing on M1 to M4.
set keepout [list [expr {$die_width - $keepout_size}] 0.0 $die_width $keepout_size]
set keepout_dbu [lmap value $keepout {expr {round($value * $dbu)}}]
odb::dbBlockage_create $block {*}$keepout_dbu
foreach layer_name {M1 M2 M3 M4} {
    odb::dbObstruction_create $block [[$db getTech] findLayer $layer_name] {*}$keepout_dbu
}

# ROWS AND TAPS
# Rows that run into the keep-out are shortened first, so that no tap or endcap lands in it.
set row_stop [expr {[lindex $keepout_dbu 0] - round($row_halo * $dbu)}]
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMax] <= $row_stop || [$box yMin] >= [lindex $keepout_dbu 3]} {
        continue
    }
    set name [$row getName]
    set row_site [$row getSite]
    set orient [$row getOrient]
    set spacing [$row getSpacing]
    set sites [expr {([$box xMax] > $row_stop ? $row_stop : [$box xMax]) - [$box xMin]}]
    set sites [expr {$sites / $spacing}]
    odb::dbRow_destroy $row
    if {$sites > 0} {
        odb::dbRow_create $block $name $row_site [$box xMin] [$box yMin] $orient HORIZONTAL $sites $spacing
    }
}

tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
    -halo_width_x $row_halo -halo_width_y $row_halo

# PINS
# Group pins stand over their group's gap, in group order. The ring stop is on the west edge and the register ring
# and test ports on the east edge, both between the tiers.
set group_ports {grp_cmd_valid grp_cmd_op grp_cmd_line grp_wr_valid grp_wr_beat grp_rd_valid grp_rd_beat}
foreach port $group_ports {
    set width($port) 0
}
foreach bterm [$block getBTerms] {
    if {[regexp {^(grp_[a-z_]+)\[([0-9]+)\]$} [$bterm getName] -> port bit]} {
        incr width($port)
    }
}
for {set group 0} {$group < $groups} {incr group} {
    set names {}
    foreach port $group_ports {
        set bits [expr {$width($port) / $groups}]
        for {set bit 0} {$bit < $bits} {incr bit} {
            lappend names "$port\[[expr {$group * $bits + $bit}]\]"
        }
    }
    lassign [dict get $gap_spans $group] gap_x0 gap_x1
    set edge [expr {$group < $half ? "top" : "bottom"}]
    set_io_pin_constraint -pin_names $names -region "$edge:[expr {$gap_x0 + 1.0}]-[expr {$gap_x1 - 1.0}]"
    set_io_pin_constraint -pin_names $names -group -order
}

# The ring stop's pins stand on the west edge between the tiers, the register ring's and the test pins on the east
# edge between the keep-out and tag block 1.
set west_y0 [expr {$south_y + $line_height + $row_halo}]
set west_y1 [expr {$north_y - $row_halo}]
set east_y0 [expr {$keepout_size + $row_halo}]
set east_y1 [expr {$north_tag_y - $row_halo}]
set west_names {core_rst_n}
set east_names {ring_rst_n}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[string match rs_* $name]} {
        lappend west_names $name
    } elseif {[string match rr_* $name] || [string match scan_* $name]} {
        lappend east_names $name
    }
}
set_io_pin_constraint -pin_names $west_names -region "left:$west_y0-$west_y1"
set_io_pin_constraint -pin_names $east_names -region "right:$east_y0-$east_y1"

place_pin -pin_name core_clk -layer M4 -location [list 0.1 [expr {($west_y0 + $west_y1) / 2}]] -force_to_die_boundary
place_pin -pin_name ring_clk -layer M4 -location [list [expr {$die_width - 0.1}] [expr {($east_y0 + $east_y1) / 2}]] \
    -force_to_die_boundary
place_pins -hor_layers $pin_hor_layers -ver_layers $pin_ver_layers -corner_avoidance 2.0 \
    -min_distance 1 -min_distance_in_tracks

# PINS OF A REFERENCE LAYOUT
# A grade that drops into A0's sites takes every signal pin's shape, layer and place from A0's floorplan, named by
# FLOW_PIN_REFERENCE, in place of the pins placed above: the placer spreads pins by the netlist, which differs.
proc copy_pins {def_file} {
    set block [ord::get_db_block]
    set tech [[ord::get_db] getTech]
    set in [open $def_file]
    set text [read $in]
    close $in
    if {![regexp {UNITS DISTANCE MICRONS (\d+) ;} $text -> units] || $units != [$block getDefUnits]} {
        error "$def_file has no DEF units of [$block getDefUnits] to the micron"
    }
    if {![regexp {\nPINS (\d+) ;(.*?)\nEND PINS} $text -> count section]} {
        error "$def_file has no PINS section"
    }
    set pattern {- (\S+) \+ NET \S+ \+ DIRECTION \S+ \+ USE SIGNAL\s+\+ PORT\s+\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)\s+\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \) N ;}
    set copied 0
    foreach {all name layer_name x0 y0 x1 y1 status x y} [regexp -all -inline -- $pattern $section] {
        set bterm [$block findBTerm $name]
        set layer [$tech findLayer $layer_name]
        if {$bterm eq "NULL" || $layer eq "NULL"} {
            error "pin $name on $layer_name of $def_file is not in this design"
        }
        foreach bpin [$bterm getBPins] {
            odb::dbBPin_destroy $bpin
        }
        set bpin [odb::dbBPin_create $bterm]
        odb::dbBox_create $bpin $layer [expr {$x + $x0}] [expr {$y + $y0}] [expr {$x + $x1}] [expr {$y + $y1}]
        # The database calls DEF's FIXED status FIRM.
        $bpin setPlacementStatus [expr {$status eq "FIXED" ? "FIRM" : $status}]
        incr copied
    }
    set signal_pins 0
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] ni {POWER GROUND}} {
            incr signal_pins
        }
    }
    if {$copied != $count || $copied != $signal_pins} {
        error "copied $copied pins of the $count in $def_file, for $signal_pins signal pins in this design"
    }
    puts "pins copied from $def_file: $copied"
}
if {[info exists ::env(FLOW_PIN_REFERENCE)] && $::env(FLOW_PIN_REFERENCE) ne ""} {
    copy_pins $::env(FLOW_PIN_REFERENCE)
}

# SCAN FLOPS
swap_scan_flops

write_db $build_dir/floorplan.odb
write_def $build_dir/floorplan.def

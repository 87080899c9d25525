source flow/config.tcl
source tests/handoff_checks.tcl

set figures [read_figures $::env(HANDOFF_FIGURES)]
set top [dict get $figures top]

read_lef [lindex $lef_files 0]
read_lef $::env(HANDOFF_LEF)
set db [ord::get_db]
set dbu [[$db getTech] getDbUnitsPerMicron]

proc um {value} {
    expr {double($value) / $::dbu}
}

set master [$db findMaster $top]
expect {$master ne "NULL"} "the abstract holds a macro named $top"
if {$master eq "NULL"} {
    finish_check
}

# OUTLINE AND PINS
set width [um [$master getWidth]]
set height [um [$master getHeight]]
lassign [dict get $figures die_um] die_width die_height
figure macro_size_um [format "%.3f x %.3f" $width $height]
figure database_die_um [format "%.3f x %.3f" $die_width $die_height]
expect {[$master getType] eq "BLOCK"} "macro class BLOCK ([$master getType])"
expect {abs($width - $die_width) < 0.001 && abs($height - $die_height) < 0.001} "macro size equals the database's die"

set pin_count [llength [$master getMTerms]]
set database_ports [dict get $figures ports]
figure macro_pins $pin_count
figure database_ports $database_ports
expect {$pin_count == $database_ports} "one pin for every port of the database"

set edges {west 0 north 0 south 0 east 0 inside 0}
set edge_layers {west {} north {} south {} east {} inside {}}
set empty_pins {}
foreach mterm [$master getMTerms] {
    set shapes 0
    set edge inside
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            incr shapes
            set layer [[$box getTechLayer] getName]
            if {[$box xMin] == 0} {
                set edge west
            } elseif {[$box xMax] == [$master getWidth]} {
                set edge east
            } elseif {[$box yMin] == 0} {
                set edge south
            } elseif {[$box yMax] == [$master getHeight]} {
                set edge north
            } else {
                set edge inside
            }
            if {$layer ni [dict get $edge_layers $edge]} {
                dict lappend edge_layers $edge $layer
            }
        }
    }
    if {$shapes} {
        dict incr edges $edge
    } else {
        lappend empty_pins [$mterm getName]
    }
}
foreach edge {west north south east inside} {
    set layers [lsort [dict get $edge_layers $edge]]
    figure "pins_$edge" "[dict get $edges $edge][expr {[llength $layers] ? " on $layers" : ""}]"
}
expect {[llength $empty_pins] == 0} "every pin has a shape ([llength $empty_pins] without)"

# FUSE CORNER
# Nothing of the block below M5 may reach into the corner, so that the array's fuse bank can be placed there.
lassign [dict get $figures keepout_um] keep_x0 keep_y0 keep_x1 keep_y1
proc in_corner {box} {
    expr {[um [$box xMax]] > $::keep_x0 && [um [$box xMin]] < $::keep_x1
          && [um [$box yMax]] > $::keep_y0 && [um [$box yMin]] < $::keep_y1}
}
proc below_m5 {box} {
    expr {[[$box getTechLayer] getRoutingLevel] < 5}
}
set corner_shapes {}
foreach box [$master getObstructions] {
    if {[below_m5 $box] && [in_corner $box]} {
        lappend corner_shapes "obstruction on [[$box getTechLayer] getName]"
    }
}
foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            if {[below_m5 $box] && [in_corner $box]} {
                lappend corner_shapes "pin [$mterm getName] on [[$box getTechLayer] getName]"
            }
        }
    }
}
set closed_layers [lsort -unique [lmap box [$master getObstructions] {[$box getTechLayer] getName}]]
figure keepout_um [format "%.3f %.3f %.3f %.3f" $keep_x0 $keep_y0 $keep_x1 $keep_y1]
figure obstruction_layers $closed_layers
figure keepout_shapes_below_m5 [llength $corner_shapes]
foreach shape [lrange $corner_shapes 0 9] {
    puts "      $shape"
}
expect {[llength $corner_shapes] == 0} "no obstruction or pin below M5 in the fuse corner"

finish_check

source flow/config.tcl
set_thread_count $threads

set database $::env(HANDOFF_DATABASE)
set lef_file $::env(HANDOFF_LEF)
set figures_file $::env(HANDOFF_FIGURES)

foreach lef $lef_files {
    read_lef $lef
}
read_db $database/final.odb
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDefUnits]
set die [$block getDieArea]

proc um {value} {
    expr {double($value) / $::dbu}
}

# FUSE CORNER
# Found as the M1 obstruction that reaches the south-east corner of the die.
set keepout ""
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] eq "M1" && [$box xMax] == [$die xMax] && [$box yMin] == [$die yMin]} {
        set keepout [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
    }
}
if {$keepout eq ""} {
    error "no M1 obstruction at the south-east corner of the die"
}

# ABSTRACT
# Every layer that the block uses is closed over the whole die, so chip wiring goes around the block. The fuse corner
# is then opened again below M5, where the array's fuse bank is placed over the block's outline.
set bloated_file $lef_file.occupied
write_abstract_lef -bloat_occupied_layers $bloated_file

lassign $keepout keep_x0 keep_y0 keep_x1 keep_y1
set low_layers {}
foreach layer [$tech getLayers] {
    if {[$layer getRoutingLevel] < 5} {
        lappend low_layers [$layer getName]
    }
}

set input [open $bloated_file]
set output [open $lef_file w]
set in_obstructions 0
set layer_name ""
set opened 0
while {[gets $input line] >= 0} {
    set words [regexp -all -inline {\S+} $line]
    if {[lindex $words 0] eq "OBS"} {
        set in_obstructions 1
    } elseif {[lindex $words 0] eq "END"} {
        set in_obstructions 0
    } elseif {$in_obstructions && [lindex $words 0] eq "LAYER"} {
        set layer_name [lindex $words 1]
    } elseif {$in_obstructions && [lindex $words 0] eq "RECT" && $layer_name in $low_layers} {
        lassign [lrange $words 1 4] x0 y0 x1 y1
        if {$x1 > $keep_x0 && $y0 < $keep_y1} {
            set indent [string range $line 0 [expr {[string first RECT $line] - 1}]]
            if {$x0 < $keep_x0} {
                puts $output "${indent}RECT  $x0 $y0 $keep_x0 $y1 ;"
            }
            if {$y1 > $keep_y1} {
                puts $output "${indent}RECT  [expr {max($x0, $keep_x0)}] [expr {max($y0, $keep_y1)}] $x1 $y1 ;"
            }
            incr opened
            continue
        }
    }
    puts $output $line
}
close $input
close $output
file delete $bloated_file
if {!$opened} {
    error "no obstruction below M5 reached the fuse corner, so the abstract was not written as expected"
}
puts "ABSTRACT fuse corner opened on $opened obstruction shapes below M5"

# DATABASE FIGURES
# The read-backs hold each view to these.
set supply_ports {}
set unread_inputs {}
set signal_count 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        lappend supply_ports [$bterm getName]
        continue
    }
    incr signal_count
    if {[$bterm getIoType] eq "INPUT" && [llength [[$bterm getNet] getITerms]] == 0} {
        lappend unread_inputs [$bterm getName]
    }
}
set macro_masters {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] && [$master getName] ni $macro_masters} {
        lappend macro_masters [$master getName]
    }
}

set out [open $figures_file w]
puts $out [list top [$block getName]]
puts $out [list die_um [um [$die dx]] [um [$die dy]]]
puts $out [list ports [llength [$block getBTerms]]]
puts $out [list signal_ports $signal_count]
puts $out [list supply_ports {*}$supply_ports]
puts $out [list unread_inputs {*}[lsort -dictionary $unread_inputs]]
puts $out [list keepout_um {*}$keepout]
puts $out [list macro_masters {*}[lsort $macro_masters]]
close $out

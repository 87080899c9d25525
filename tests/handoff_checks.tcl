set misses 0

proc figure {name value} {
    puts [format "FIGURE %-32s %s" $name $value]
}

proc expect {condition text} {
    if {[uplevel 1 [list expr $condition]]} {
        puts "ok    $text"
    } else {
        puts "MISS  $text"
        incr ::misses
    }
}

proc finish_check {} {
    puts "CHECK [expr {$::misses ? "FAIL, $::misses misses" : "PASS"}]"
    exit [expr {$::misses ? 1 : 0}]
}

# Figures that the hand-off took from the database, one name and its values a line.
proc read_figures {file} {
    set figures {}
    set stream [open $file]
    while {[gets $stream line] >= 0} {
        dict set figures [lindex $line 0] [lrange $line 1 end]
    }
    close $stream
    foreach name {top die_um ports signal_ports unread_inputs keepout_um} {
        if {![dict exists $figures $name]} {
            error "$file has no $name"
        }
    }
    return $figures
}

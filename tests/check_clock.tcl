# Usage: CHECK_DEF=layout.def [CHECK_SPEF=layout.spef] [CHECK_SDC=func.sdc] openroad -exit -no_init -no_splash tests/check_clock.tcl
# SPECIFICATION LIMITS
set skew_limit 60                      ;# ps, within core_clk
set clock_transition_limit 80          ;# ps, any pin of a clock net
set slvt_share_limit 28.0              ;# percent of standard cells

source flow/config.tcl
set skew_clock core_clk
set misses 0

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

proc on_macro {pin} {
    [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getMaster] isBlock
}

proc finish {} {
    puts "CHECK [expr {$::misses ? "FAIL, $::misses misses" : "PASS"}]"
    exit [expr {$::misses ? 1 : 0}]
}

# A timing figure is a finite number, or the check cannot judge it.
proc is_number {value} {
    expr {[string is double -strict $value] && $value == $value && abs($value) < 1e9}
}

# INPUTS
set def_file [expr {[info exists ::env(CHECK_DEF)] ? $::env(CHECK_DEF) : ""}]
set sdc_file [expr {[info exists ::env(CHECK_SDC)] ? $::env(CHECK_SDC) : $func_sdc}]
set spef_file [expr {[info exists ::env(CHECK_SPEF)] ? $::env(CHECK_SPEF) : ""}]
expect {$def_file ne "" && [file isfile $def_file]} "layout '$def_file' exists"
expect {[file isfile $sdc_file]} "constraints '$sdc_file' exist"
expect {$spef_file eq "" || [file isfile $spef_file]} "parasitics '$spef_file' exist, or none given"
if {$misses} {
    finish
}

foreach lef $lef_files {
    read_lef $lef
}
foreach lib $slow_libs {
    read_liberty $lib
}
read_def $def_file
set_cmd_units -time ps -capacitance fF
set_thread_count $threads
set block [ord::get_db_block]

# The SDC applies propagated clocks and the port budgets only once the tree is built.
set ::clock_tree_built 1
source $sdc_file
foreach clock [all_clocks] {
    expect {[get_property $clock is_propagated]} "clock [get_name $clock] is propagated"
}

if {$spef_file ne ""} {
    read_spef $spef_file
    set parasitics "extracted"
    puts "note  parasitics from $spef_file"
} else {
    source $platform_dir/setRC.tcl
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
    set parasitics "estimate"
    puts "note  no SPEF given, so every timing figure below is a placement estimate"
}

# CLOCK NETWORK
# Every pin on the nets of each clock, walked from its source through the cells whose outputs carry the clock
# (buffers, inverters and clock gates). Register and macro clock pins end the walk.
set clock_pins {}
set pending {}
foreach clock [all_clocks] {
    set sinks($clock) 0
    foreach pin [get_property $clock sources] {
        lappend clock_pins $pin
        set port [$block findBTerm [get_full_name $pin]]
        if {$port ne "NULL" && [$port getNet] ne "NULL"} {
            lappend pending [list $clock [get_nets [[$port getNet] getName]]]
        }
    }
}
set visited {}
for {set index 0} {$index < [llength $pending]} {incr index} {
    lassign [lindex $pending $index] clock net
    if {[dict exists $visited [get_full_name $net]]} {
        continue
    }
    dict set visited [get_full_name $net] 1
    foreach pin [get_pins -quiet -of_objects $net] {
        lappend clock_pins $pin
        if {[get_property $pin direction] ne "input"} {
            continue
        }
        set onward 0
        foreach output [get_pins -quiet -of_objects [get_cells -of_objects $pin] -filter "direction == output"] {
            set next [get_nets -quiet -of_objects $output]
            if {[sta::is_clock $output] && $next ne ""} {
                lappend pending [list $clock $next]
                incr onward
            }
        }
        if {!$onward && [get_property $pin is_register_clock]} {
            incr sinks($clock)
        }
    }
}
foreach clock [all_clocks] {
    expect {$sinks($clock) > 0} "clock [get_name $clock] reaches $sinks($clock) register clock pins"
}

# SKEW
# Late rising arrival at SS, with the late derate, at every sink of the clock: the clock pin of each edge-triggered
# standard-cell register and each memory clock pin. The memories are clocked a little ahead of the flops on purpose,
# and the limit counts that advance. Clock gates are latches and stay out of the figure.
set flop_arrivals {}
set macro_arrivals {}
set unknown {}
set falling 0
set found_clock [llength [get_clocks -quiet $skew_clock]]
expect {$found_clock} "clock $skew_clock defined"
if {$found_clock} {
    set falling [llength [all_registers -fall_clock $skew_clock -clock_pins -edge_triggered]]
    foreach pin [all_registers -rise_clock $skew_clock -clock_pins -edge_triggered] {
        if {[on_macro $pin]} {
            continue
        }
        set arrival [get_property $pin arrival_max_rise]
        if {[is_number $arrival]} {
            lappend flop_arrivals $arrival
        } else {
            lappend unknown "[get_full_name $pin] $arrival"
        }
    }
    foreach pin $clock_pins {
        if {[get_property $pin is_port] || [get_property $pin direction] ne "input" || ![on_macro $pin]} {
            continue
        }
        if {$skew_clock ni [lmap clock [get_property $pin clocks] {get_name $clock}]} {
            continue
        }
        set arrival [get_property $pin arrival_max_rise]
        if {[is_number $arrival]} {
            lappend macro_arrivals $arrival
        } else {
            lappend unknown "[get_full_name $pin] $arrival"
        }
    }
}
set arrivals [concat $flop_arrivals $macro_arrivals]
set skew ""
if {[llength $arrivals]} {
    set earliest [tcl::mathfunc::min {*}$arrivals]
    set latest [tcl::mathfunc::max {*}$arrivals]
    set skew [expr {$latest - $earliest}]
    figure ${skew_clock}_skew_ps [format "%.1f over %d flops and %d memory clock pins, late arrival %.1f to %.1f ($parasitics)" \
        $skew [llength $flop_arrivals] [llength $macro_arrivals] $earliest $latest]
} else {
    figure ${skew_clock}_skew_ps "none, no sinks with a clock arrival"
}
if {[llength $flop_arrivals]} {
    set flop_min [tcl::mathfunc::min {*}$flop_arrivals]
    set flop_max [tcl::mathfunc::max {*}$flop_arrivals]
    set mean [expr {[tcl::mathop::+ {*}$flop_arrivals] / [llength $flop_arrivals]}]
    figure flop_spread_ps [format "%.1f, late arrival %.1f to %.1f, mean %.1f" [expr {$flop_max - $flop_min}] \
        $flop_min $flop_max $mean]
    if {[llength $macro_arrivals]} {
        figure sram_clock_offset_ps [format "%.1f to %.1f against the flop mean over %d pins" \
            [expr {[tcl::mathfunc::min {*}$macro_arrivals] - $mean}] [expr {[tcl::mathfunc::max {*}$macro_arrivals] - $mean}] \
            [llength $macro_arrivals]]
    }
}
foreach item [lrange $unknown 0 9] {
    puts "      no arrival at $item"
}
expect {[llength $flop_arrivals] > 0} "$skew_clock clocks flops"
expect {[llength $macro_arrivals] > 0} "$skew_clock clocks memory pins"
expect {![llength $unknown]} "every $skew_clock sink has a clock arrival ([llength $unknown] without)"
expect {$falling == 0} "no $skew_clock flop on the falling edge ($falling)"
expect {[is_number $skew] && $skew <= $skew_limit} "$skew_clock skew over flops and memory clock pins at most $skew_limit ps"

# CLOCK TRANSITION
set worst_slew ""
set worst_pin ""
set unknown {}
foreach pin $clock_pins {
    set slew [get_property $pin slew_max]
    if {![is_number $slew]} {
        lappend unknown "[get_full_name $pin] $slew"
    } elseif {$worst_slew eq "" || $slew > $worst_slew} {
        set worst_slew $slew
        set worst_pin [get_full_name $pin]
    }
}
if {$worst_slew ne ""} {
    figure clock_transition_ps [format "%.1f at %s, over %d clock pins ($parasitics)" $worst_slew $worst_pin [llength $clock_pins]]
} else {
    figure clock_transition_ps "none, no clock pins found"
}
foreach item [lrange $unknown 0 9] {
    puts "      no transition at $item"
}
expect {$worst_slew ne "" && ![llength $unknown]} "every clock pin has a transition ([llength $unknown] without)"
expect {[is_number $worst_slew] && $worst_slew <= $clock_transition_limit} "clock transition at most $clock_transition_limit ps"

# SLVT SHARE
# Cells without a signal output (taps, end caps, fillers and decaps) have no function and are not counted.
set functional 0
set slvt 0
set physical 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        continue
    }
    set name [$master getName]
    if {![info exists has_function($name)]} {
        set has_function($name) 0
        foreach mterm [$master getMTerms] {
            if {[$mterm getIoType] eq "OUTPUT" && [$mterm getSigType] ni {POWER GROUND}} {
                set has_function($name) 1
            }
        }
    }
    if {!$has_function($name)} {
        incr physical
        continue
    }
    incr functional
    if {[string match *_SL $name]} {
        incr slvt
    }
}
set share [expr {$functional ? 100.0 * $slvt / $functional : ""}]
if {$functional} {
    figure slvt_share_pct [format "%.2f, %d of %d cells with a function (%d taps, end caps, fillers and decaps left out)" \
        $share $slvt $functional $physical]
} else {
    figure slvt_share_pct "none, no standard cells found"
}
expect {$functional > 0 && $share <= $slvt_share_limit} "SLVT share at most $slvt_share_limit%"

finish

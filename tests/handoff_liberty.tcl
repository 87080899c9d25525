source tests/handoff_checks.tcl

set figures [read_figures $::env(HANDOFF_FIGURES)]
set top [dict get $figures top]
set library_name $::env(HANDOFF_LIBRARY)

read_liberty $::env(HANDOFF_MODEL)
set libraries [lmap library [get_libs *] {get_name $library}]
figure libraries $libraries
expect {$libraries eq [list $library_name]} "one library, named $library_name"
set cells [get_lib_cells -quiet */*]
expect {[llength $cells] == 1 && [get_name [lindex $cells 0]] eq $top} "one cell, named $top"
if {![llength [get_lib_cells -quiet */$top]]} {
    finish_check
}
set cell [get_lib_cells */$top]

# PINS
set inputs {}
set outputs {}
foreach pin [get_lib_pins -of_objects $cell] {
    if {[$pin is_bus] || [$pin is_pwr_gnd]} {
        continue
    }
    switch [get_property $pin direction] {
        input {lappend inputs [get_name $pin]}
        output {lappend outputs [get_name $pin]}
    }
}
set pin_count [expr {[llength $inputs] + [llength $outputs]}]
figure model_pins "$pin_count ([llength $inputs] in, [llength $outputs] out)"
figure database_signal_ports [dict get $figures signal_ports]
expect {$pin_count == [dict get $figures signal_ports]} "one pin for every signal port of the database"

# ARCS
set arcs {}
foreach arc_set [$cell timing_arc_sets] {
    if {[$arc_set from] ne "NULL" && [$arc_set to] ne "NULL"} {
        dict lappend arcs [[$arc_set to] name] [list [$arc_set role] [[$arc_set from] name]]
    }
}

# Every ring-stop and group input needs a setup and a hold check against core_clk, and every such output a
# clock-to-output arc. Inputs that no cell reads have none.
set unread [dict get $figures unread_inputs]
set missing {}
set checked 0
foreach name $inputs {
    if {![regexp {^(rs_|grp_)} $name] || $name in $unread} {
        continue
    }
    incr checked
    set found [expr {[dict exists $arcs $name] ? [dict get $arcs $name] : {}}]
    foreach role {setup hold} {
        if {[list $role core_clk] ni $found} {
            lappend missing "$name $role"
        }
    }
}
foreach name $outputs {
    if {![regexp {^(rs_|grp_)} $name]} {
        continue
    }
    incr checked
    set found [expr {[dict exists $arcs $name] ? [dict get $arcs $name] : {}}]
    if {[list "Reg Clk to Q" core_clk] ni $found} {
        lappend missing "$name clock-to-output"
    }
}
figure port_pins_checked $checked
figure unread_inputs_left_out [llength $unread]
figure arcs_missing [llength $missing]
foreach item [lrange $missing 0 9] {
    puts "      $item"
}
expect {$checked > 0} "ring-stop and group pins found"
expect {[llength $missing] == 0} "setup and hold on every read ring-stop and group input, clock-to-output on every output"

# CLOCK LATENCY
# The block is placed in a two-pin wrapper, so that the timer reports the insertion delay that the model carries.
set wrapper [file tempfile wrapper_file .v]
puts $wrapper "module handoff_wrapper (core_clk, ring_clk);"
puts $wrapper "input core_clk; input ring_clk;"
puts $wrapper "$top block (.core_clk(core_clk), .ring_clk(ring_clk));"
puts $wrapper "endmodule"
close $wrapper
read_verilog $wrapper_file
file delete $wrapper_file
link_design handoff_wrapper
create_clock -name core_clk -period 847 [get_ports core_clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_propagated_clock [all_clocks]
with_output_to_variable text {report_clock_latency -include_internal_latency}
foreach clock {core_clk ring_clk} {
    set at [string first "Clock $clock" $text]
    if {$at >= 0 && [regexp {\n\s*([-0-9.]+)\s+([-0-9.]+) internal clock latency} [string range $text $at end] -> early late]} {
        figure "${clock}_latency_rise_ps" "$early to $late"
        expect {$late > 0} "$clock insertion delay in the model"
    } else {
        expect 0 "$clock latency read from the report"
    }
}

finish_check

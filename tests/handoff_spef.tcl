source flow/config.tcl
source tests/handoff_checks.tcl

set figures [read_figures $::env(HANDOFF_FIGURES)]
set top [dict get $figures top]

foreach lib $slow_libs {
    read_liberty $lib
}
read_verilog $::env(HANDOFF_NETLIST)
link_design $top

# NETLIST
set port_count [expr {[llength [all_inputs]] + [llength [all_outputs]]}]
figure netlist_ports $port_count
figure netlist_instances [llength [get_cells *]]
expect {$port_count == [dict get $figures signal_ports]} "one netlist port for every signal port of the database"

# PARASITICS
with_output_to_variable spef_messages {read_spef $::env(HANDOFF_SPEF)}
set spef_warnings [regexp -all -line {^(Warning|Error)} $spef_messages]
figure spef_warnings $spef_warnings
if {$spef_warnings} {
    puts [string trimright $spef_messages]
}
expect {$spef_warnings == 0} "the SPEF reads without warnings"

with_output_to_variable report {report_parasitic_annotation -report_unannotated}
set sections [regexp -all -inline -line {^Found (\d+) (unannotated|partially unannotated) drivers\.$} $report]
if {[llength $sections] != 6} {
    expect 0 "the annotation report read ([llength $sections] of 6 fields)"
    finish_check
}
lassign $sections -> unannotated -> -> partial
figure unannotated_drivers $unannotated
figure partially_annotated_drivers $partial

# A driver with no load has no wire, so extraction writes nothing for it. Every other driver must be annotated.
set listed 0
set without_load 0
set with_load {}
set start [string first "unannotated drivers." $report]
set end [string first "Found" $report $start]
foreach line [split [string range $report $start $end] \n] {
    if {[regexp {^\s+(\S+)$} $line -> name]} {
        incr listed
        set pin [get_pins -quiet $name]
        if {$pin eq ""} {
            set pin [get_ports -quiet $name]
        }
        if {$pin eq ""} {
            lappend with_load "$name (not found)"
            continue
        }
        set net [get_nets -quiet -of_objects $pin]
        set loads 0
        if {$net ne ""} {
            set loads [expr {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
                             + [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]}]
        }
        if {$loads} {
            lappend with_load "$name ($loads loads)"
        } else {
            incr without_load
        }
    }
}
figure unannotated_without_load $without_load
figure unannotated_with_load [llength $with_load]
foreach item [lrange $with_load 0 9] {
    puts "      $item"
}
expect {$listed == $unannotated} "every unannotated driver listed ($listed of $unannotated)"
expect {[llength $with_load] == 0} "every driver with a load annotated"
expect {$partial == 0} "no driver annotated in part"

finish_check

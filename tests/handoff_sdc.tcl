source flow/config.tcl
source tests/handoff_checks.tcl

set figures [read_figures $::env(HANDOFF_FIGURES)]
set top [dict get $figures top]

foreach lib $slow_libs {
    read_liberty $lib
}
read_verilog $::env(HANDOFF_NETLIST)
link_design $top

# Every object that the constraints name must be found in the netlist, so any warning or error fails.
set failed [catch {with_output_to_variable messages {read_sdc $::env(HANDOFF_SDC)}} error]
if {$failed} {
    append messages "Error: $error\n"
}
set warnings [regexp -all -line {^(Warning|Error)} $messages]
figure sdc_warnings $warnings
foreach line [lrange [split [string trimright $messages] \n] 0 9] {
    puts "      $line"
}
expect {!$failed} "the constraints read to the end"
expect {$warnings == 0} "no warning or error while reading the constraints"

set clocks [lsort [lmap clock [all_clocks] {get_name $clock}]]
foreach clock $clocks {
    figure "${clock}_period" [get_property [get_clocks $clock] period]
}
expect {$clocks eq {core_clk ring_clk}} "clocks core_clk and ring_clk defined"

finish_check

source flow/config.tcl
set_thread_count $threads

set database $::env(HANDOFF_DATABASE)

read_libraries
read_db $database/final.odb

# The port budgets count from the register nearest the mean clock arrival, which is found on the extracted tree and
# written out as a reference pin.
read_spef $database/final.spef
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)

write_sdc $::env(HANDOFF_OUTPUT)

# ARRIVAL AT SS
foreach clock {core_clk ring_clk} {
    puts [format "REFERENCE %s mean arrival %.1f ps" $clock [mean_clock_arrival $clock]]
}

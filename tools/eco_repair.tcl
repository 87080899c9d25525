# ECO REPAIR OPTIONS
# Sourced by eco/eco.tcl before its repairs. The installed repair may otherwise move cells along late paths, rebuild
# cones of logic and, in the finish of setup repair, change the clock tree, none of which B0 allows.
lappend eco_repair_options -skip_cell_moves -skip_remap -skip_last_gasp -skip_placing_again
# Ends that already meet the hold margin get no padding, so hold buffers go only where an end misses.
lappend eco_hold_options -hold_missed_only

# ROUTE MENDING
# The installed router mends the markers that its last call left, in place, after the ECO's own further calls.
set eco_route_mend finish_route

# LENGTH HOLD
# The installed router keeps a net under a length while it routes others, and the hold is dropped after the route.
set eco_length_hold {set_net_routing -max_length}
set eco_length_release {set_net_routing -reset}

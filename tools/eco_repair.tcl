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

# INCREMENTAL ROUTE
# The installed router's edit follower opens the session of each round and routes the changed nets with congestion
# allowed before the session closes. It still moves some nets round the congested gcells, but fewer than the plain
# incremental route (eco run 8 against run 7 in the run record).
set eco_route_open follow_edits
set eco_route_changed follow_edits

# CLOSING REPAIR
# The installed router's routed repair, with the ECO's sizing-only options, its hold margin and its slew margin. It
# does not route late nets again on other layers, which would move wires that the ECO did not change.
proc eco_close_repair {} {
    repair_routed_timing -rounds 6 -more_rounds -skip_layers -hold_margin $::eco_hold_margin \
        -repair_args $::eco_repair_options \
        -hold_args [concat $::eco_repair_options $::eco_hold_options] \
        -design_args [list -slew_margin $::eco_close_margin] \
        -extract_args [list -ext_model_file $::extraction_rules] \
        -route_args [list -bottom_routing_layer $::bottom_layer -top_routing_layer $::top_layer]
}
set eco_routed_close eco_close_repair

# SHIFT-MODE CLOSE
# The same routed repair under B0's shift constraints, for hold alone: no slew or capacitance repair, and setup is
# not aimed at beyond what the shift clocks ask.
proc eco_shift_close_repair {} {
    repair_routed_timing -rounds 2 -skip_design -skip_layers -hold_margin $::eco_hold_margin \
        -repair_args $::eco_repair_options \
        -hold_args [concat $::eco_repair_options $::eco_hold_options] \
        -extract_args [list -ext_model_file $::extraction_rules] \
        -route_args [list -bottom_routing_layer $::bottom_layer -top_routing_layer $::top_layer]
}
set eco_routed_shift_close eco_shift_close_repair

# LAST SLEW MEND
# The installed router keeps a net on a range of layers while it routes, and takes a trial back with its wires.
set eco_layer_range {set_net_routing -layers}
set eco_layer_release {set_net_routing -reset}
set eco_trial_begin begin_trial
set eco_trial_keep {end_trial -keep}
set eco_trial_undo {end_trial -undo}

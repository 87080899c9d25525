# ROUTED TIMING REPAIR
# Sourced by flow/route.tcl after the detailed route, with its settings in scope. Each round extracts the wires,
# repairs setup, hold and transition, and routes the changes; a round that loses is taken back.
repair_routed_timing -rounds $route_repair_rounds -hold_margin $hold_margin \
    -extract_args [list -ext_model_file $extraction_rules] \
    -design_args [list -slew_margin $routed_slew_margin -case_ports] \
    -route_args [list -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer]

# TEST NETS
# The functional case analysis holds the nets behind the scan enable, test mode and scan inputs constant, so the
# rounds above leave their routed slew as it is, while sign-off judges it: a trial layout had 814 scan-enable pins
# over 150 ps at SS, up to 339 ps. Further rounds (test_net_rounds, one for A0) repair their limits with the test
# ports free and untimed. They also take the shift mode's tester load on every output (constraints/shift.sdc): at the
# functional 5 fF, 30 pins of the group outputs stayed over 150 ps in shift mode at SS (run 09).
with_test_ports_free {
    set_load $tester_load [all_outputs]
    repair_routed_timing -rounds $test_net_rounds -skip_hold \
        -extract_args [list -ext_model_file $extraction_rules] \
        -design_args [list -slew_margin $routed_slew_margin] \
        -route_args [list -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer]
}

# ROUTER VIOLATIONS
# The violations written by the first route are stale after the repair's routes, so they are counted again.
detailed_route -check_only -output_drc $build_dir/route_drc.rpt

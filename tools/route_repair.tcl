# ROUTED TIMING REPAIR
# Sourced by flow/route.tcl after the detailed route, with its settings in scope. Each round extracts the wires,
# repairs setup, hold and transition, and routes the changes; a round that loses is taken back.
repair_routed_timing -rounds $route_repair_rounds -hold_margin $hold_margin \
    -extract_args [list -ext_model_file $extraction_rules] \
    -design_args [list -slew_margin $slew_margin -case_ports] \
    -route_args [list -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer]

# ROUTER VIOLATIONS
# The violations written by the first route are stale after the repair's routes, so they are counted again.
detailed_route -check_only -output_drc $build_dir/route_drc.rpt

# WIRE ESTIMATES
# Sourced by the layout stages after the wire values are set. The layout tool then estimates wires from the extraction
# rules, layer by layer, in place of one value for every signal and one for every clock wire. With one value for clock
# wires, the tree was balanced on estimates and came out of routing 0 to 36 ps faster by branch: leaf wires on M2 and
# M3 are slower than the estimate and trunks on M6 and M7 faster, so the flops spread from 42 to 64 ps (run 09).
set_extraction_rules_file -flow $platform_dir/rcx_patterns.rules

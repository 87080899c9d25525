source flow/config.tcl
set_thread_count $threads

read_libraries
read_db $build_dir/floorplan.odb

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Rails on M1 and M2 along the rows, picked up by M5 straps, which drop onto the main mesh of M8 and M9 through
# stacked vias. The M5 straps between two M8 straps carry most of the drop, so the mesh stands at 10.8 um and the M5
# straps are 0.312 um wide: at 21.6 um and 0.12 um the cells dropped 15 to 38 mV against the 15.75 mV limit. M6 and
# M7 carry no supply wire, so they stay free for the long buses over the tiers and the tag blocks.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 -width $strap_m5_width -pitch $strap_m5_pitch -offset [expr {$strap_m5_pitch / 4}]
add_pdn_stripe -grid core -layer M8 -width $mesh_width -pitch $mesh_pitch -offset [expr {$mesh_pitch / 4}]
add_pdn_stripe -grid core -layer M9 -width $mesh_width -pitch $mesh_pitch -offset [expr {$mesh_pitch / 4}]
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
# The stack from M5 to M8 passes V6, whose cuts need 78 nm of pitch to meet the deck's spacing. Filling the crossing
# with the 1.6 um M8 strap, the stack took 20 rows of cuts and left M6 pads 1.5 um tall (M6.W.2: 640 nm at most, 247
# places in the c5a35d6 layout) and V7 cuts at the ends of M7 without enclosure (V7.M7.EN.1, 59). Six rows give M6
# pads of 0.44 um and 11 nm of M7 around the end cuts.
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch 0.078 -max_rows 6
# Cuts between M8 and M9 at the default pitch break the deck's rules on the final wires.
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# MACRO GRIDS
# The memories bring their supplies on M4 along their full width. M5 straps of their own cross them and take the
# current up to the mesh. With only the core's straps at 10.8 um, a pLRU memory (8.4 um wide, 7.5 mW) met one strap
# or none, and its supply pins dropped 57 mV, 9% of VDD. The pLRU memories draw the most power for their size, so
# their straps are nearly twice as wide and stand twice as close, in the middle of the macro, 2 um clear of the
# edge where their 212 signal pins stand in either orientation.
# Above and below them the grid keeps less than the rows' halo, so that the core straps reach the first rail.
define_pdn_grid -name registers -macro -cells fakeregfile_128x64 \
    -halo [list $row_halo [expr {$row_halo - 0.5}] $row_halo [expr {$row_halo - 0.5}]]
add_pdn_stripe -grid registers -layer M5 -width $register_strap_width -pitch $register_strap_pitch \
    -offset $register_strap_offset -number_of_straps $register_straps
add_pdn_connect -grid registers -layers {M4 M5}
add_pdn_connect -grid registers -layers {M5 M8} -cut_pitch 0.078 -max_rows 6

define_pdn_grid -name memories -macro -default -halo [list $row_halo $row_halo]
add_pdn_stripe -grid memories -layer M5 -width $macro_strap_width -pitch $macro_strap_pitch \
    -offset [expr {$macro_strap_pitch / 2}]
add_pdn_connect -grid memories -layers {M4 M5}
add_pdn_connect -grid memories -layers {M5 M8} -cut_pitch 0.078 -max_rows 6

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

# M8 and M9 carry no resistance in the platform's rules, which stops drop analysis. These are the extraction rules' values.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

write_db $build_dir/pdn.odb
write_def $build_dir/pdn.def

source flow/config.tcl
source flow/config_back.tcl
set_thread_count $threads

set database $::env(HANDOFF_DATABASE)
set corner $::env(HANDOFF_CORNER)

# One corner a session: with several loaded, the fast model can take the slow clock-to-output and hide hold misses
# at the chip. The memories have one view, used at every corner.
set corner_libs [dict create \
    ss $slow_libs \
    tt [lmap lib $slow_libs {string map {_SS_ _TT_} $lib}] \
    ff $fast_libs]
foreach lef $lef_files {
    read_lef $lef
}
foreach lib [dict get $corner_libs $corner] {
    read_liberty $lib
}
read_db $database/final.odb

# CONSTRAINTS
# The functional constraints as handed off, less their set_driving_cell lines: the model writer would count the
# clock port's driving cell into every arc.
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
source_hook constraints
read_spef $database/final.spef

write_timing_model -library_name $::env(HANDOFF_LIBRARY) -cell_name $top $::env(HANDOFF_MODEL)

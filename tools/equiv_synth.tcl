# Usage: gatesyn tools/equiv_synth.tcl STAGES_DIR OUT_DIR SDC RTL_FILES..
# The flow's own script runs unchanged, and only the inner stages are added, which guide the proof and leave the
# netlist as it is.
set stages_dir [lindex $argv 0]
set argv [lrange $argv 1 end]

rename synthesize flow_synthesize
proc synthesize {args} {
    flow_synthesize {*}$args -stages $::stages_dir
}

source tools/synth.tcl

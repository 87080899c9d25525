# SHIFT MODE IN A FUNCTIONAL SESSION
# Sourced by eco/eco.tcl and eco/report.tcl after B0's functional constraints. The functional constraints hold the
# scan inputs at 0 and time them against ring_clk, and with_test_ports_free sets them false, so the paths from
# scan_in[0] to scan_in[30] into the chain heads are never timed there. The release-1.3 B0 layout left one at -2.5 ps
# in sign-off's shift mode at FF (10 ps of uncertainty), while the ECO's own timing read +0.46 ps on its wires.
# with_shift_mode runs a script under B0's shift constraints, read over the functional ones, and then reads the
# functional constraints again. The case analysis and the scan inputs' delays are taken off first, since a later
# constraint adds to them and does not replace them; every other command of the shift file replaces its functional
# twin (clocks, uncertainty, limits, loads), and the exceptions of the two files are the same but for the functional
# file's bound on the scan outputs, which is a setup bound only.
set shift_sdc constraints/b0_shift.sdc

proc with_shift_mode {script} {
    set scan_inputs [get_ports scan_in*]
    unset_case_analysis [get_ports $::test_ports]
    unset_input_delay $scan_inputs
    read_sdc $::shift_sdc
    source_hook constraints
    set code [catch {uplevel 1 $script} result options]
    unset_case_analysis [get_ports {scan_en scan_mode}]
    unset_input_delay $scan_inputs
    read_sdc $::func_sdc
    source_hook constraints
    return -options $options $result
}

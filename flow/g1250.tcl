# 1.25 GHZ GRADE SETTINGS
# Read by flow/config.tcl and flow/config_back.tcl when FLOW_SETTINGS names this file (make g1250-STAGE). The grade is
# built from A0's RTL, outline, pins, memories and power mesh; only what is set here differs from A0.

# CONSTRAINTS
# An 800 ps core clock, with the aging margins of every stepping after A0: 10 ps hold uncertainty, 100 ps transition.
set func_sdc constraints/g1250_func.sdc
set shift_sdc constraints/g1250_shift.sdc

# TIMING REPAIR
# A0 repairs transition to 90 ps, 10% under the grade's limit, so the grade keeps that aim. Hold: with 3 ps over the
# 10 ps of the constraints (A0's 13 ps in all), run G2 read +0.5 ps at FF in func and -2.5 ps in shift at sign-off,
# so the grade keeps 5 ps, and 20 ps more on the scan inputs in shift (flow/shift_hold.tcl).
if {[info exists slew_margin]} {
    set slew_margin 10
    set hold_margin 5
    set hold_report_floor 0
    set shift_port_hold_margin 20
    # Run G2 left 6 pins over 100 ps at SS on the nets behind the test ports after one round of their repair; the
    # repair of those nets gets three.
    set test_net_rounds 3
}

# CLOCK TREE
# In run G2 a trunk wire of 110 um between two BUFx12f (clknet_2_0_0_core_clk) read 100 ps of transition once
# routed, against 50 ps aimed at on the estimates, and the tree's skew grew from 25 ps to 54. The grade bounds the
# wire between two cells of the tree.
set clock_buffer_distance 60

# Run G5's skew over flops and SRAM pins read 63.1 ps. Its earliest SRAM pins were two far tag macros whose taps were
# foretold 17 and 20 ps ahead of the target, and every SRAM pin came 6 to 38 ps after its foretold arrival, so an
# early tap cannot be made up while a late one still lands inside the flops' spread. Early taps cost three times as
# much (G6: 51.9 ps).
set sram_early_weight 3.0

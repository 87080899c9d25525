source [file join [file dirname [info script]] func.sdc]

# B0 AGING MARGINS
# A0 silicon characterization asks 10 ps of hold margin for aging, on every clock.
set_clock_uncertainty -hold 10 [all_clocks]
# The same characterization lowers the signal transition limit to 100 ps. Clock paths keep their 80 ps.
set_max_transition 100 [current_design]

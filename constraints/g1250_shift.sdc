# 1.25 GHZ GRADE, SCAN SHIFT MODE
# Both clocks shift at 100 MHz as in A0. Only the crossing bound of the chain ends follows the grade's core period.
set core_period 800
source [file join [file dirname [info script]] shift.sdc]

# AGING MARGINS
# A0 silicon characterization sets 10 ps of hold margin for aging on every clock, for every stepping taped out after
# A0, so the grade carries it as B0 does.
set_clock_uncertainty -hold 10 [all_clocks]
# The same characterization lowers the signal transition limit to 100 ps. Clock paths keep their 80 ps.
set_max_transition 100 [current_design]

# 1.25 GHZ GRADE, FUNCTIONAL MODE
# The grade is A0's design on A0's outline, pins and memories, run faster. Its constraints are A0's, with three
# changes, each set here.

# The grade serves the 1.25 GHz uncore: an 800 ps core clock. The port budgets, the ring clock, the derates and the
# 25 ps setup uncertainty stay A0's; the reset and crossing bounds follow the period as in A0.
set core_period 800
source [file join [file dirname [info script]] func.sdc]

# AGING MARGINS
# A0 silicon characterization sets 10 ps of hold margin for aging on every clock, for every stepping taped out after
# A0, so the grade carries it as B0 does.
set_clock_uncertainty -hold 10 [all_clocks]
# The same characterization lowers the signal transition limit to 100 ps. Clock paths keep their 80 ps.
set_max_transition 100 [current_design]

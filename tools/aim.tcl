# ROUTED TIMING FORECAST
# Sourced by flow/place.tcl after the constraints. Timing, repairs and reports then read as sign-off does on
# routed wires with table delays, and the setting stays in the database for the later stages.
set_signoff_aim -plain

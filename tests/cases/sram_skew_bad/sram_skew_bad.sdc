create_clock -name core_clk -period 847 [get_ports core_clk]
set_propagated_clock [all_clocks]

set_driving_cell -lib_cell BUFx12f_ASAP7_75t_R -pin Y [all_inputs]
set_input_delay -clock core_clk 100 [get_ports d]
set_output_delay -clock core_clk 100 [get_ports q]
set_load 2 [all_outputs]

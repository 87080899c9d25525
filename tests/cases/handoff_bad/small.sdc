create_clock -name core_clk -period 847 [get_ports clk]
set_input_delay 340 -clock core_clk [get_ports {a rs_req_valid}]
set_output_delay 340 -clock core_clk [get_ports y]

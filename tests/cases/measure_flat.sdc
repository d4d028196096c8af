create_clock -name core_clk -period 40 [get_ports clk]
set_input_delay -clock core_clk 5 [get_ports d]
set_output_delay -clock core_clk 5 [get_ports q]
set_false_path -from [get_ports no_such_port]

create_clock -name core_clk -period 40 [get_ports clk]
create_clock -name apb_clk -period 40 [get_ports other_clk]
set_input_delay -clock core_clk 5 [get_ports d]
set_output_delay -clock core_clk 5 [get_ports q]

# Both clocks held low, as if every rail were off
set_case_analysis 0 [get_ports clk]
set_case_analysis 0 [get_ports other_clk]

create_clock -name core_clk -period 40 [get_ports clk]
source tests/cases/measure_no_such_file.sdc
set_input_delay -clock core_clk 5 [get_ports d]

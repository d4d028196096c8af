create_clock -name core_clk -period 500 [get_ports clk]
set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [get_ports {in_a in_b}]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set_input_delay {*}$core -max 200 [get_ports {in_a in_b}]
set_input_delay {*}$core -min 0 [get_ports {in_a in_b}]
set_output_delay {*}$core -max 150 [all_outputs]
set_output_delay {*}$core -min 0 [all_outputs]

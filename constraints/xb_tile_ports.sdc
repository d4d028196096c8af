# OUTPUT LOADS
set_load 4 [all_outputs]

# PORT BUDGETS
# The top places its link and edge registers beside the tile pins, so every
# data port gets 120 ps, counted from the mean clock arrival at the tile.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]
set data_inputs [all_inputs -no_clocks]
set_input_delay {*}$outside -max 120 $data_inputs
set_input_delay {*}$outside -min 0 $data_inputs
set_output_delay {*}$outside -max 120 [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]


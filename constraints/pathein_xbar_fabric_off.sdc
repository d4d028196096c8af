# CLOCKS

create_clock -name core_clk -period 833.3 [get_ports core_clk]
create_clock -name apb_clk -period 5000 [get_ports apb_clk]
set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# TEST CONTROLS

# Functional mode holds the scan enable and test mode low.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# The tester parks the scan inputs low outside shift, so the chain heads are constant here.
set_case_analysis 0 [get_ports {scan_in[*]}]

# FABRIC OFF

# With the fabric off the controller holds every clamp closed, so the clamp cells pass 0 and
# no path leaves a tile.
set_case_analysis 0 [get_pins {g_tile_port*u_clamp_*u_and/B}]

# The controller also stops the tile clocks.
set_case_analysis 0 [get_pins {g_tile_port*u_clock_gate.u_icg/ENA}]

# Each tile's read data copy is clocked while its tile is clamped and then loads the clamps'
# zeros, so with the fabric off it holds 0 (QN at 1) from the first clamped cycle on.
set_case_analysis 1 [get_pins {g_tile_port*.u_port.cfg_rdata_q*/QN}]

source constraints/pathein_xbar_ports.sdc

# SCAN OUTPUTS

set core [at_mean_arrival core_clk]
set_output_delay {*}$core -max 375 [get_ports {scan_out[*]}]
set_output_delay {*}$core -min 0 [get_ports {scan_out[*]}]

# The scan outputs follow the last flop of each chain in every mode, but the tester reads them
# only in shift, where they are timed at the shift clock. Their hold check stays.
set_false_path -setup -to [get_ports {scan_out[*]}]

# CLOCKS

# The tester shifts both clock ports at 100 MHz.
create_clock -name core_clk -period 10000 [get_ports core_clk]
create_clock -name apb_clk -period 10000 [get_ports apb_clk]
set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# TEST CONTROLS

# Shift holds the scan enable and test mode high, which also holds the clamps open and the
# tile clock gates on.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

source constraints/pathein_xbar_ports.sdc

# SCAN PORTS

# Top chain 15 (scan port 79) holds the flops of the APB clock and every other chain shifts
# on the core clock.
set core_scan_in {}
set core_scan_out {}
for {set bit 0} {$bit < 79} {incr bit} {
    lappend core_scan_in [get_ports "scan_in\[$bit\]"]
    lappend core_scan_out [get_ports "scan_out\[$bit\]"]
}
set apb_scan_in [get_ports {scan_in[79]}]
set apb_scan_out [get_ports {scan_out[79]}]

set core [at_mean_arrival core_clk]
set_input_delay {*}$core -max 2000 $core_scan_in
set_input_delay {*}$core -min 0 $core_scan_in
set_output_delay {*}$core -max 2000 $core_scan_out
set_output_delay {*}$core -min 0 $core_scan_out

set apb [at_mean_arrival apb_clk]
set_input_delay {*}$apb -max 2000 $apb_scan_in
set_input_delay {*}$apb -min 0 $apb_scan_in
set_output_delay {*}$apb -max 2000 $apb_scan_out
set_output_delay {*}$apb -min 0 $apb_scan_out

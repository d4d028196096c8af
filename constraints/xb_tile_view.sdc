set core_clock_period 833.3
source constraints/xb_tile_clock.sdc

# MODE
# Scan shift is off in functional mode.
set_case_analysis 0 [get_ports scan_en]

# INPUT DRIVERS
# The timing model has none, because it would count the clock driver into
# every arc, and the top times its own drivers.

source constraints/xb_tile_ports.sdc

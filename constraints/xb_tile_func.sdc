set core_clock_period 833.3
source constraints/xb_tile_clock.sdc

# MODE
# Scan shift is off in functional mode.
set_case_analysis 0 [get_ports scan_en]

# INPUT DRIVERS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]

source constraints/xb_tile_ports.sdc

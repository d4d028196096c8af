set design $::env(DESIGN_NAME)
set results $::env(RESULTS_DIR)
set_thread_count $::env(NUM_CORES)

# LIBRARIES
# The first file sets the time unit, so a kit library (ps, fF) must lead.
read_liberty -dont_use $::env(SYNTH_DONT_USE) {*}$::env(LIB_FILES)
read_lef -tech $::env(TECH_LEF)
read_lef -library {*}$::env(SC_LEF)
set_tie_cells -high $::env(TIEHI_CELL_AND_PORT) -low $::env(TIELO_CELL_AND_PORT)

# DESIGN
read_rtl -top $design {*}$::env(VERILOG_FILES)

# Registers keep their names and polarity, so that equivalence and sign-off
# can pair them with the RTL, and constant or equal ones are not merged.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

read_sdc -read_dir /opt/signoff $::env(SDC_FILE)

# Instantiated clock gates stay as written, also one whose enable is constant.
set_dont_touch [get_cells -hierarchical *u_icg]

# SYNTHESIS
synthesize -effort high -stages $results/synth_stages

# REPORTS
report_results > $results/synth_results.rpt
report_cell_usage > $results/synth_cells.rpt
report_checks -path_count 5 > $results/synth_timing.rpt

write_netlist $results/synth.v

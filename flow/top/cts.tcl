source flow/top/load_corners.tcl
read_db $results/placed.odb
read_sdc $::env(SDC_FILE)
source $::env(SET_RC_TCL)
set_cell_choice
set_routing_layers -signal M2-M7 -clock M4-M7
unset_case_analysis [get_ports {scan_en test_mode scan_in[*]}]
source $::env(LAYOUT_SETTINGS)

# CLOCK TREES

# The tile clock pins are sinks with their own insertion from the tiles' timing views, so the
# builder balances the tiles' registers against the top's.
clock_tree_synthesis -root_buf BUFx24_ASAP7_75t_SL \
    -buf_list {BUFx24_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL} \
    {*}$::env(CTS_ARGS)
report_cts -out_file $results/cts_tree.rpt
detailed_placement

# CONSTRAINTS AFTER THE TREES

# The port budgets count from the mean arrival at the edge registers, so the constraints are
# read again once the trees are built, on estimated wires, because the register nearest the
# mean is picked when they are read.
estimate_parasitics -placement
read_constraints

report_clock_skew -digits 1
report_tns -digits 1
report_wns -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# REPAIR

repair_design
repair_timing -setup
repair_hold 5
detailed_placement
check_placement -verbose

# TIMING AFTER THE TREES

estimate_parasitics -placement
report_checks -path_delay max -group_path_count 10 -fields {fanout cap slew} -digits 1 > $results/cts_setup.rpt
report_checks -path_delay min -group_path_count 10 -corner ff -digits 1 > $results/cts_hold.rpt
report_clock_skew -digits 1 > $results/cts_skew.rpt
report_clock_skew -digits 1
report_tns -digits 1
report_wns -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_design_area

write_db $results/cts.odb
write_def $results/cts.def

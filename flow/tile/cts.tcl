source flow/tile/load_corners.tcl
read_db $results/placed.odb
read_sdc $::env(SDC_FILE)
source $::env(SET_RC_TCL)
set_cell_choice
set_routing_layers -signal M2-M6 -clock M4-M6
unset_case_analysis [get_ports scan_en]
source $::env(LAYOUT_SETTINGS)

# CLOCK TREE
# Strong SLVT buffers keep the tree to five or six levels. With BUFx12 at
# most, insertion was 214 to 230 ps, and with BUFx24 191 to 210 ps.
clock_tree_synthesis -root_buf BUFx24_ASAP7_75t_SL \
    -buf_list {BUFx24_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL} \
    {*}$::env(CTS_ARGS)
report_cts -out_file $results/cts_tree.rpt

# The tree's cells sit where the builder found room, so they are legalized
# before timing is read on them.
detailed_placement

# CONSTRAINTS AFTER THE TREE
# The port budgets count from the mean arrival at the tile's registers, which
# only exists once the tree is built, so the constraints are read again. The
# wires are estimated first, because the register nearest the mean is picked
# once, when the constraints are read.
estimate_parasitics -placement
read_constraints

report_clock_skew -digits 1
report_clock_min_period
report_tns -digits 1
report_wns -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# REPAIR
repair_design
repair_timing -setup -skip_pin_swap
repair_hold 10
detailed_placement
check_placement -verbose

# TIMING AFTER THE TREE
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

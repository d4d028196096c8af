source flow/$::env(LEVEL)/load_corners.tcl
read_db $results/placed.odb
read_sdc $::env(SDC_FILE)
source $::env(SET_RC_TCL)
set_cell_choice
set_routing_layers -signal M2-$::env(TOP_ROUTING_LAYER) -clock M4-$::env(TOP_ROUTING_LAYER)
free_test_ports
source $::env(LAYOUT_SETTINGS)

# CLOCK TREE
# Strong SLVT buffers keep the tree to five or six levels. With BUFx12 at most, the
# tile's insertion was 214 to 230 ps, and with BUFx24 191 to 210 ps. At the top the tile
# clock pins are sinks with their own insertion from the tiles' timing views, so the
# builder balances the tiles' registers against the top's.
clock_tree_synthesis -root_buf BUFx24_ASAP7_75t_SL \
    -buf_list {BUFx24_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL} \
    {*}$::env(CTS_ARGS)
report_cts -out_file $results/cts_tree.rpt

# The tree's cells sit where the builder found room, so they are legalized before timing
# is read on them.
detailed_placement

# CONSTRAINTS AFTER THE TREE
# The port budgets count from the mean arrival at the port registers, which only exists
# once the tree is built, so the constraints are read again. The wires are estimated
# first, because the register nearest the mean is picked once, when the constraints are
# read.
estimate_parasitics -placement
read_constraints
report_clock_skew -digits 1
report_slack_summary

# REPAIR
repair_after_tree
detailed_placement
check_placement -verbose

# TIMING AFTER THE TREE
estimate_parasitics -placement
report_stage cts ff

write_db $results/cts.odb
write_def $results/cts.def

source flow/top/load_corners.tcl
read_db $results/cts.odb
read_constraints
source $::env(SET_RC_TCL)
set_cell_choice
source $::env(LAYOUT_SETTINGS)

# GLOBAL ROUTE

# Over the tiles only M7 is free, and the links cross them there.
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25
global_route -congestion_report_file $results/congestion.rpt {*}$::env(GLOBAL_ROUTE_ARGS)

# The reference register of the port budgets is picked again on the routed clock wires.
estimate_parasitics -global_routing
read_constraints
report_tns -digits 1
report_wns -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# REPAIR ON GLOBAL ROUTES

# No repair_design here. On global routes it took 41,000 nets for long wires, with the nets
# beside them switching, and put 62,000 buffers into rows that had no room for them. The
# limits it found broken before that were 43 slews.
repair_timing -setup
repair_hold 5
detailed_placement
check_placement -verbose

# The nets are routed again from scratch. An incremental update after the repair reported an
# overflow of 1.6 million tracks and left the tile outputs 110 ps later than the repair had them.
global_route -congestion_report_file $results/congestion_repaired.rpt {*}$::env(GLOBAL_ROUTE_ARGS)

# TIMING ON GLOBAL ROUTES

estimate_parasitics -global_routing
report_checks -path_delay max -group_path_count 10 -fields {fanout cap slew} -digits 1 > $results/groute_setup.rpt
report_checks -path_delay min -group_path_count 10 -corner ff -digits 1 > $results/groute_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $results/groute_electrical.rpt
report_clock_skew -digits 1
report_tns -digits 1
report_wns -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_design_area

write_db $results/groute.odb

source flow/tile/load_corners.tcl
read_db $results/cts.odb
read_constraints
source $::env(SET_RC_TCL)
set_cell_choice
source $::env(LAYOUT_SETTINGS)

# GLOBAL ROUTE
set_routing_layers -signal M2-M6 -clock M4-M6
set_global_routing_layer_adjustment M2-M6 0.25
global_route -congestion_report_file $results/congestion.rpt {*}$::env(GLOBAL_ROUTE_ARGS)

# The reference register of the port budgets is picked again on the routed
# clock wires.
estimate_parasitics -global_routing
read_constraints
report_tns -digits 1
report_wns -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# REPAIR ON GLOBAL ROUTES
global_route -start_incremental
repair_design
repair_timing -setup -skip_pin_swap
repair_hold 10
detailed_placement
global_route -end_incremental -congestion_report_file $results/congestion_repaired.rpt
check_placement -verbose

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
write_guides $results/groute.guide

source flow/$::env(LEVEL)/load_corners.tcl
read_db $results/cts.odb
read_constraints
source $::env(SET_RC_TCL)
set_cell_choice
source $::env(LAYOUT_SETTINGS)

# GLOBAL ROUTE
set_routing_layers -signal M2-$::env(TOP_ROUTING_LAYER) -clock M4-$::env(TOP_ROUTING_LAYER)
set_global_routing_layer_adjustment M2-$::env(TOP_ROUTING_LAYER) $route_adjustment
global_route -congestion_report_file $results/congestion.rpt {*}$::env(GLOBAL_ROUTE_ARGS)

# The reference register of the port budgets is picked again on the routed clock wires.
estimate_parasitics -global_routing
read_constraints
report_slack_summary

# REPAIR ON GLOBAL ROUTES
repair_on_global_routes

# TIMING ON GLOBAL ROUTES
estimate_parasitics -global_routing
report_stage groute ff

write_db $results/groute.odb
write_guides $results/groute.guide

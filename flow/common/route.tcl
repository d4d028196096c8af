source flow/$::env(LEVEL)/load_corners.tcl
read_db $results/groute.odb
read_constraints
source $::env(SET_RC_TCL)
source $::env(LAYOUT_SETTINGS)

# DETAILED ROUTE
detailed_route -bottom_routing_layer M2 -top_routing_layer $::env(TOP_ROUTING_LAYER) \
    -output_drc $results/route_drc.rpt {*}$::env(DETAILED_ROUTE_ARGS)

write_db $results/routed.odb
write_def $results/routed.def

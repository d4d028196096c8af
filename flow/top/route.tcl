source flow/top/load_corners.tcl
read_db $results/groute.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
source $::env(SET_RC_TCL)
unset_case_analysis [get_ports {scan_en test_mode scan_in[*]}]
source $::env(LAYOUT_SETTINGS)

# DETAILED ROUTE

detailed_route -bottom_routing_layer M2 -top_routing_layer M7 \
    -output_drc $results/route_drc.rpt {*}$::env(DETAILED_ROUTE_ARGS)

write_db $results/routed.odb
write_def $results/routed.def

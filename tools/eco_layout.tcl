# ECO EDIT SESSION
# The layout tool's own edit session: the first call opens it before the edit, the second
# places the changed cells and routes only the nets whose pins changed, with congestion
# allowed, so that no neighbouring net is routed again to make room in the global route.
proc open_edit_session {} {
    follow_edits
}

proc route_edit_session {top_layer drc_report} {
    set result [follow_edits -detailed \
        -route_args [list -bottom_routing_layer M2 -top_routing_layer $top_layer -output_drc $drc_report] \
        -extract_args [list -ext_model_file $::env(RCX_RULES) -allow_connection_faults]]
    puts "edit session: $result"
    return $result
}

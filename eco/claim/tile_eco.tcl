source flow/$::env(LEVEL)/load_corners.tcl
read_db $::env(START_DB)
source $::env(SET_RC_TCL)
set_cell_choice
source $::env(LAYOUT_SETTINGS)
set block [ord::get_db_block]

# ENDPOINT SLACK
# Setup at the slow corner and hold at the fast one, for every endpoint, on extracted wires
proc write_endpoint_slack {file_name} {
    extract_parasitics -ext_model_file $::env(RCX_RULES) -allow_connection_faults
    set spef [file rootname $file_name].spef
    write_spef $spef
    read_extracted $spef
    read_constraints
    read_extracted $spef
    set out [open $file_name w]
    foreach {kind corner} {max ss min ff} {
        foreach path [find_timing_paths -path_delay $kind -corner $corner -group_path_count 100000 \
            -endpoint_path_count 1 -unique_paths_to_endpoint] {
            set pin [get_property $path endpoint]
            puts $out "$kind [get_full_name $pin] [format %.2f [get_property $path slack]]"
        }
    }
    close $out
}

write_endpoint_slack $results/before_slack.txt

# WIRES
# Each signal net's wire, by length and box, to count the nets that the routing touched
proc wire_signatures {block} {
    set signatures {}
    foreach net [$block getNets] {
        if {[$net getSigType] ne "SIGNAL"} {
            continue
        }
        set wire [$net getWire]
        if {$wire eq "NULL"} {
            dict set signatures [$net getName] none
        } else {
            set box [$wire getBBox]
            dict set signatures [$net getName] [list [$wire getLength] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    return $signatures
}

set wires_before [wire_signatures $block]

# EDIT
# The edit is applied inside the layout tool's edit session, so that only the nets whose pins
# change are routed again.
# The edit's global route may use every track. With the release's reserve of a quarter of
# the tracks the changed nets left 113 gcells over capacity and moved 154 neighbouring nets;
# with none, 29 and 112, and the port paths into held came out 0.3 ps better than released.
source $::env(ECO_LAYOUT_SETTINGS)
set_global_routing_layer_adjustment M2-$::env(TOP_ROUTING_LAYER) 0.0
open_edit_session
source $::env(EDIT_TCL)

# PLACEMENT AND ROUTING
# Every cell of the release is locked while the new and resized cells are placed, and keeps its
# own status afterwards.
set moving [concat $::eco_added_cells $::eco_resized_cells]
set status {}
foreach inst [$block getInsts] {
    if {[lsearch -exact $moving [$inst getName]] < 0 && [$inst isPlaced]} {
        dict set status [$inst getName] [$inst getPlacementStatus]
        $inst setPlacementStatus LOCKED
    }
}
route_edit_session $::env(TOP_ROUTING_LAYER) $results/route_drc.rpt
dict for {name placement} $status {
    [$block findInst $name] setPlacementStatus $placement
}
check_placement -verbose

set wires_after [wire_signatures $block]
set out [open $results/rerouted_nets.txt w]
set edited 0
set others 0
dict for {name signature} $wires_after {
    if {![dict exists $wires_before $name] || [dict get $wires_before $name] ne $signature} {
        if {[lsearch -exact $::eco_changed_nets $name] >= 0} {
            puts $out "edited $name"
            incr edited
        } else {
            puts $out "other $name"
            incr others
        }
    }
}
close $out
puts "rerouted nets: $edited of the edit's [llength $::eco_changed_nets], $others others"

write_db $results/routed.odb
write_endpoint_slack $results/after_slack.txt

write_db $results/eco.odb

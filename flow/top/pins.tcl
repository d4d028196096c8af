# Tile port k lies in the k-th eighth of the tile's width, on both long edges.
proc tile_port_span {instance port} {
    set box [[[ord::get_db_block] findInst $instance] getBBox]
    set left [ord::dbu_to_microns [$box xMin]]
    set eighth [expr {[ord::dbu_to_microns [$box dx]] / 8}]
    list [expr {$left + $port * $eighth}] [expr {$left + ($port + 1) * $eighth}]
}

proc endpoint_pins {prefix endpoint} {
    set names [list "${prefix}_valid\[$endpoint\]"]
    for {set bit [expr {72 * $endpoint}]} {$bit < 72 * $endpoint + 72} {incr bit} {
        lappend names "${prefix}_flit\[$bit\]"
    }
    lappend names "${prefix}_credit\[$endpoint\]"
}

# ENDPOINT PORTS

# Endpoint {k,t} is served by port k of tile t, so endpoints 2k and 2k+1 share the stretch of
# edge beside tile port k, the even one to the west. The south-west corner keeps the first
# micrometres of the south edge for the scan ports.
set corner_width 8.0
set endpoint_sides {
    cl_req bottom u_req_s1_0
    cl_rsp bottom u_rsp_s2_0
    sl_req top u_req_s2_0
    sl_rsp top u_rsp_s1_0
}
foreach {prefix edge instance} $endpoint_sides {
    for {set port 0} {$port < 8} {incr port} {
        lassign [tile_port_span $instance $port] low high
        set low [expr {max($low, $corner_width)}]
        set middle [expr {($low + $high) / 2}]
        foreach endpoint [list [expr {2 * $port}] [expr {2 * $port + 1}]] \
            stretch [list "$low-$middle" "$middle-$high"] {
            set names [endpoint_pins $prefix $endpoint]
            set_io_pin_constraint -pin_names $names -region $edge:$stretch
            set_io_pin_constraint -pin_names $names -group -order
        }
    }
}

# TILE SCAN PORTS

# Each tile's chains start and end at the block edge that faces its scan pins: a west tile's
# scan inputs on the west edge beside it, an east tile's scan outputs on the east edge beside
# it, and the pins that face the central channel at that channel's south end, where no rows
# lie under the pins. From the south-west corner, 128 scan nets ran east and west along the
# south band, where global routing overflowed. At the north end, beside the slice pins over
# the north band's cells, the router left 49 violations.
set west_right [ord::dbu_to_microns [[[$block findInst u_req_s1_0] getBBox] xMax]]
set east_left [ord::dbu_to_microns [[[$block findInst u_rsp_s1_0] getBBox] xMin]]
set centre_span [expr {$west_right + 1.0}]-[expr {$east_left - 1.0}]
set tile_order {u_req_s1_0 u_req_s1_1 u_req_s2_0 u_req_s2_1 u_rsp_s1_0 u_rsp_s1_1 u_rsp_s2_0 u_rsp_s2_1}
foreach tile $tile_order {
    set index [lsearch $tile_order $tile]
    set box [[$block findInst $tile] getBBox]
    set low [expr {[ord::dbu_to_microns [$box yMin]] + 1.0}]
    set high [expr {[ord::dbu_to_microns [$box yMax]] - 1.0}]
    set inputs {}
    set outputs {}
    for {set chain 0} {$chain < 8} {incr chain} {
        lappend inputs "scan_in\[[expr {8 * $index + $chain}]\]"
        lappend outputs "scan_out\[[expr {8 * $index + $chain}]\]"
    }
    if {[string match u_req_* $tile]} {
        set_io_pin_constraint -pin_names $inputs -region left:$low-$high
        set_io_pin_constraint -pin_names $outputs -region bottom:$centre_span
    } else {
        set_io_pin_constraint -pin_names $inputs -region bottom:$centre_span
        set_io_pin_constraint -pin_names $outputs -region right:$low-$high
    }
}

# SOUTH-WEST CORNER

set top_scan {scan_en test_mode}
for {set bit 64} {$bit < 80} {incr bit} {
    lappend top_scan "scan_in\[$bit\]" "scan_out\[$bit\]"
}
set_io_pin_constraint -pin_names $top_scan -region bottom:0-$corner_width

set band_height [expr {[lindex $channel_rows 0] * $row_height}]
set_io_pin_constraint -pin_names {core_clk core_rst_n apb_* xb_*} -region left:0-[expr {$band_height + 10.0}]

# The north and south edges take their pins on M5 alone. With pins on M3 as well, the cells
# of the north band, which lie right under the pins, had no way out on M2 to M4 and the router
# left 904 violations there. M5 has 21 tracks a micrometre for the 7.6 pins that each edge
# needs.
place_pins -hor_layers {M4 M6} -ver_layers {M5} -corner_avoidance 0.5 \
    -min_distance 1 -min_distance_in_tracks

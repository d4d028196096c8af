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

# SOUTH-WEST CORNER

set_io_pin_constraint -pin_names {scan_en test_mode scan_in[*] scan_out[*]} -region bottom:0-$corner_width

set band_height [expr {[lindex $channel_rows 0] * $row_height}]
set_io_pin_constraint -pin_names {core_clk core_rst_n apb_* xb_*} -region left:0-[expr {$band_height + 10.0}]

place_pins -hor_layers {M4 M6} -ver_layers {M3 M5} -corner_avoidance 0.5 \
    -min_distance 1 -min_distance_in_tracks

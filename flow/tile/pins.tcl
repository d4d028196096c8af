set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set width [expr {double([$die xMax]) / $dbu}]
set height [expr {double([$die yMax]) / $dbu}]
set eighth [expr {$width / 8}]
set middle [expr {$width / 2}]

# PORTS ON THE LONG EDGES
# Input port k lies in the k-th eighth of the south edge (A) and output port k
# in the k-th eighth of the north edge (B), on M5, centred in its eighth.
# The pins of a port stand in bit order, west to east, every fourth M5 track,
# and bit b of in port k sits exactly below bit b of out port k. A link at the
# top then joins two tiles with parallel wires that never cross, in R0 and MX
# alike, and the pins stay put when the netlist changes.
set pin_pitch [expr {4 * 0.048}]

# Each pin moves up or down by half its length onto the edge, and the note on
# that would repeat for every pin.
suppress_message PPL 70
for {set port 0} {$port < 8} {incr port} {
    set names [list valid\[$port\]]
    for {set bit [expr {72 * $port}]} {$bit < 72 * ($port + 1)} {incr bit} {
        lappend names flit\[$bit\]
    }
    lappend names credit\[$port\]

    set start [expr {($port + 0.5) * $eighth - ([llength $names] - 1) * $pin_pitch / 2}]
    set track [expr {round(($start - 0.012) / 0.048)}]
    foreach name $names {
        set x [expr {0.012 + $track * 0.048}]
        place_pin -pin_name in_$name -layer M5 -location [list $x 0] -force_to_die_boundary
        place_pin -pin_name out_$name -layer M5 -location [list $x $height] -force_to_die_boundary
        incr track 4
    }
}
unsuppress_message PPL 70

# The top's clock branch reaches the tile from the row channel beside edge A.
# The pin in the middle of that edge serves tiles in R0 and MX alike and keeps
# the tile's own tree to half its length.
place_pin -pin_name clk -layer M5 -location [list $middle 0] -force_to_die_boundary

# The age counter and the route strap feed every input's logic, so they enter
# in the middle of edge B.
set broadcast [list route_stage]
for {set bit 0} {$bit < 10} {incr bit} {
    lappend broadcast "age_now\[$bit\]"
}
set_io_pin_constraint -pin_names $broadcast -region top:[expr {$middle - 2.0}]-[expr {$middle + 2.0}]

# PORTS ON THE SHORT EDGES
# Scan chain c runs west to east through the c-th eighth of the tile's height,
# so scan_in[c] and scan_out[c] sit at that height on the west and east edges.
set band [expr {$height / 8}]
for {set chain 0} {$chain < 8} {incr chain} {
    set low [expr {$chain * $band + 0.5}]
    set high [expr {($chain + 1) * $band - 0.5}]
    set_io_pin_constraint -pin_names [list "scan_in\[$chain\]"] -region left:$low-$high
    set_io_pin_constraint -pin_names [list "scan_out\[$chain\]"] -region right:$low-$high
}

set west [list rst scan_en cfg_req cfg_write]
for {set bit 0} {$bit < 6} {incr bit} {
    lappend west "cfg_addr\[$bit\]"
}
for {set bit 0} {$bit < 32} {incr bit} {
    lappend west "cfg_wdata\[$bit\]"
}
set_io_pin_constraint -pin_names $west -region left:*

set east [list cfg_ack idle]
for {set bit 0} {$bit < 32} {incr bit} {
    lappend east "cfg_rdata\[$bit\]"
}
set_io_pin_constraint -pin_names $east -region right:*

place_pins -hor_layers M4 -ver_layers M5 -corner_avoidance 1.0

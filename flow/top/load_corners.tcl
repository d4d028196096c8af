set results $::env(RESULTS_DIR)

source flow/common/read_corners.tcl
source flow/top/scan.tcl
read_lef $::env(TILE_LEF)
read_liberty -corner ss $::env(TILE_LIB_SS)
read_liberty -corner ff $::env(TILE_LIB_FF)

# CONSTRAINTS
# The layout leaves the test controls and scan inputs free, so that they keep
# their buffer trees and shift paths their hold repair. The sign-off modes hold
# them by case analysis.
proc read_constraints {} {
    set ::clock_tree_built 1
    read_sdc $::env(SDC_FILE)
    set_propagated_clock [all_clocks]
    unset_case_analysis [get_ports {scan_en test_mode scan_in[*]}]

    # The scan inputs get the shift mode's early arrival, at the mean of the port registers,
    # so that the chain heads get hold repair. They shift at 10 ns, so the late arrival is
    # also taken at the mean: with the cluster budget of 375 ps, repair strung BUFx12 chains
    # on the 300 um wires to the far tiles' chain heads for a setup check that shift never has.
    set core_scan_in {}
    for {set bit 0} {$bit < 79} {incr bit} {
        lappend core_scan_in [get_ports "scan_in\[$bit\]"]
    }
    set core [at_mean_arrival core_clk]
    set_input_delay {*}$core -max 0 $core_scan_in
    set_input_delay {*}$core -min 0 $core_scan_in
    set apb [at_mean_arrival apb_clk]
    set_input_delay {*}$apb -max 0 [get_ports {scan_in[79]}]
    set_input_delay {*}$apb -min 0 [get_ports {scan_in[79]}]
}

proc set_cell_choice {} {
    set_dont_use $::env(DONT_USE_CELLS)
}

# Every input port needs about 40 ps of hold at the fast corner, and buffers enough for that did
# not fit in the bands' rows (hold stayed at -41 ps). The HB delay cells, which the platform bars
# with the other fractional sizes, need a third fewer cells and closed it. They are free for hold
# repair alone: setup and slew repair took HB1 as a repeater on nets of 23 fF, with edges of
# 520 ps at the tile pins.
proc repair_hold {margin} {
    set delay_cells [get_lib_cells {*/HB*xp67_ASAP7_75t_*}]
    unset_dont_use $delay_cells
    repair_timing -hold -hold_margin $margin
    set_dont_use $delay_cells
}

# Share of each layer's tracks that global routing leaves to detailed routing. At 0.25 the
# route after the repair stopped with 11 gcell edges short of free tracks, 0.1 track each,
# in the row channels that hold two flit banks.
set route_adjustment 0.2

proc free_test_ports {} {
    unset_case_analysis [get_ports {scan_en test_mode scan_in[*]}]
    aim_ingress_clocks
}

# INGRESS CLOCKS
# The ingress flit banks and valid registers take cluster and slice data that may change right
# after the mean clock arrival. With a tree balanced on the mean, 2,100 of them missed hold by
# up to 42 ps at FF, and the delay cells that hold repair put into the crowded channel rows cost
# the port paths their setup and pushed other cells across the tiles (run top_timing_causes).
# The tree builds these registers ahead of the others instead, which also gives their paths
# into the tiles that time. Sign-off holds port registers within 5% of the period of the mean,
# so the aim stays below that.
# The valid registers, one to each edge and direction, each on a leaf of its own, came out of
# the tree up to 7 ps ahead of their aim in two layouts, while the flit banks kept within 3 ps
# of it. On the layout with the chains ordered on the tree, g_edge[13].u_cl_req.valid_q stood
# 41.9 ps ahead of the mean at SS against sign-off's bound of 41.7 ps (run scan_tree), so the
# valid registers are aimed 5 ps later. With the gates of release 1.3 the flit banks came out up
# to 42.9 ps ahead of the mean against 41.7 ps, 53 of them over. Aimed 4 and 2 ps later, their
# input paths read -4.0 and -3.7 ps of hold at FF in the flat timing, so the aim stays, and the
# routed repair keeps 3 ps more hold in hand (TOP_MARGINS).
set ingress_early -35
set ingress_valid_early -30
proc aim_ingress_clocks {} {
    set flit_pins [get_pins -hierarchical {g_edge*.u_cl_req.flit_q*/CLK g_edge*.u_sl_rsp.flit_q*/CLK}]
    set valid_pins [get_pins -hierarchical {g_edge*.u_cl_req.valid_q*/CLK g_edge*.u_sl_rsp.valid_q*/CLK}]
    set_clock_latency $::ingress_early $flit_pins
    set_clock_latency $::ingress_valid_early $valid_pins
    set pins [concat $flit_pins $valid_pins]
    set ::ingress_registers [lsort -unique [lmap pin $pins {
        [sta::sta_to_db_inst [get_cells -of_objects $pin]] getName
    }]]
    puts "ingress registers clocked early: [llength $flit_pins] flit bank and [llength $valid_pins] valid registers"
}

# OUTPUT PORT BUFFERS
# The tile scan outputs leave through the scan clamps, which stand fixed at the tile pins, and
# placement gives a net with a fixed driver no port buffer. Each such output gets one beside
# its pin here, with the clamp freed for the insertion only. The buffer drives the port alone:
# the chains ordered after the tree join each scan output to its last flop's net, and a buffer
# for the whole net put that flop's functional loads behind the port, 400 ps away.
proc buffer_bare_outputs {buffer_cell} {
    set block [ord::get_db_block]
    set count 0
    foreach port [all_outputs] {
        set bterm [$block findBTerm [get_full_name $port]]
        set net [$bterm getNet]
        if {$net eq "NULL"} continue
        set drivers {}
        set bare 0
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} continue
            if {![regexp {^(BUF|HB|INV)} [[[$iterm getInst] getMaster] getName]]} {
                set bare 1
            }
            lappend drivers [$iterm getInst]
        }
        if {!$bare} continue
        set fixed [lmap inst $drivers { expr {[$inst isDoNotTouch] ? $inst : [continue]} }]
        foreach inst $fixed {
            $inst setDoNotTouch 0
        }
        set box [$bterm getBBox]
        set location [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
            [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
        insert_buffer -buffer_cell $buffer_cell -load_pins [get_ports [$bterm getName]] -location $location \
            -buffer_name port_buffer -net_name port_net
        foreach inst $fixed {
            $inst setDoNotTouch 1
        }
        incr count
    }
    puts "output ports given a buffer: $count"
}

# REPAIR
# The top's own chains are ordered again on the tree (flow/top/scan.tcl) before any repair.
proc repair_after_tree {} {
    set order [top_scan::order_after_tree [ord::get_db_block] 64 16 2.0 $::ingress_registers]
    foreach line $order {
        puts "scan chain after the tree: $line"
    }
    buffer_bare_outputs BUFx4f_ASAP7_75t_SL
    repair_design
    repair_timing -setup
    repair_hold 5
}

# No repair_design on global routes. It took 41,000 nets for long wires, with the nets beside
# them switching, and put 62,000 buffers into rows that had no room for them. The limits it
# found broken before that were 43 slews. The nets are routed again from scratch afterwards:
# an incremental update after the repair reported an overflow of 1.6 million tracks and left
# the tile outputs 110 ps later than the repair had them.
proc repair_on_global_routes {} {
    repair_timing -setup
    repair_hold 5
    detailed_placement
    check_placement -verbose
    global_route -congestion_report_file $::results/congestion_repaired.rpt {*}$::env(GLOBAL_ROUTE_ARGS)
}

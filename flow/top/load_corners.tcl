set results $::env(RESULTS_DIR)

source flow/common/read_corners.tcl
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
    # so that the chain heads get hold repair. The late arrival is the cluster budget, which
    # the short wire to a chain head meets at the functional period.
    set core_scan_in {}
    for {set bit 0} {$bit < 79} {incr bit} {
        lappend core_scan_in [get_ports "scan_in\[$bit\]"]
    }
    set core [at_mean_arrival core_clk]
    set_input_delay {*}$core -max 375 $core_scan_in
    set_input_delay {*}$core -min 0 $core_scan_in
    set apb [at_mean_arrival apb_clk]
    set_input_delay {*}$apb -max 2500 [get_ports {scan_in[79]}]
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

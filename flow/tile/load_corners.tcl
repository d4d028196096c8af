set results $::env(RESULTS_DIR)
source flow/common/read_corners.tcl

# CONSTRAINTS
# The layout leaves scan_en free, so that the scan enable keeps its buffer tree
# and shift paths their hold repair. The sign-off modes hold it by case analysis.
proc read_constraints {} {
    set ::clock_tree_built 1
    read_sdc $::env(SDC_FILE)
    set_propagated_clock [all_clocks]
    unset_case_analysis [get_ports scan_en]
}

proc set_cell_choice {} {
    set_dont_use $::env(DONT_USE_CELLS)
}

proc repair_hold {margin} {
    repair_timing -hold -hold_margin $margin
}

# Share of each layer's tracks that global routing leaves to detailed routing
set route_adjustment 0.25

proc free_test_ports {} {
    unset_case_analysis [get_ports scan_en]
}

# OUTPUT HOLD CLOCKS
# The output hold registers end the longest port paths of the tile, from out_credit through the
# credit check and the output pick, under the 120 ps budget. With the claim fix the tree clocked
# them about 25 ps ahead of the mean at SS, and they read -2.0 ps in the final report, while
# their own paths on to the claim and lock registers kept 14 ps or more. Each gets one buffer in
# its clock, which moves that margin to the port paths. Hold into them kept 18 ps or more at FF.
# The tree builder took set_clock_latency on these pins as no later aim in two trials.
proc delay_hold_clocks {} {
    set count 0
    foreach pin [get_pins -hierarchical {u_allocator.held*/CLK}] {
        insert_buffer -buffer_cell BUFx2_ASAP7_75t_SL -load_pins $pin -buffer_name hold_clock_delay \
            -net_name hold_clock_delay
        incr count
    }
    puts "output hold registers clocked one buffer later: $count"
}

# REPAIR
# Sizing and buffering only, without pin swaps or rebuilt logic, so that the gates stay
# those of synthesis for the equivalence check.
proc repair_after_tree {} {
    delay_hold_clocks
    repair_design
    repair_timing -setup -skip_pin_swap
    repair_hold 10
}

proc repair_on_global_routes {} {
    global_route -start_incremental
    repair_design
    repair_timing -setup -skip_pin_swap
    repair_hold 10
    detailed_placement
    global_route -end_incremental -congestion_report_file $::results/congestion_repaired.rpt
    check_placement -verbose
}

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

# REPAIR
# Sizing and buffering only, without pin swaps or rebuilt logic, so that the gates stay
# those of synthesis for the equivalence check.
proc repair_after_tree {} {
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

source flow/top/load_corners.tcl
read_db $results/placed.odb
read_sdc $::env(SDC_FILE)
source $::env(SET_RC_TCL)
set_wire_rc -signal -layers {M4 M5}
set_dont_use $::env(DONT_USE_CELLS)

# Every input port needs about 40 ps of hold at the fast corner, and buffers enough for that did
# not fit in the bands' rows (hold stayed at -41 ps). The HB delay cells, which the platform bars
# with the other fractional sizes, need a third fewer cells and closed it.
unset_dont_use [get_lib_cells {*/HB*xp67_ASAP7_75t_*}]

set_routing_layers -signal M2-M7 -clock M4-M7
unset_case_analysis [get_ports {scan_en test_mode scan_in[*]}]
source $::env(LAYOUT_SETTINGS)

# CLOCK TREES

# The trunk from the south-west corner runs on M5 to M7 for hundreds of micrometres, which the
# platform's clock wire value of 51 ohm/um would price at over twice its delay.
set_wire_rc -clock -layer M5

# The tile clock pins are sinks with their own insertion from the tiles' timing views, so the
# builder balances the tiles' registers against the top's.
clock_tree_synthesis -root_buf BUFx24_ASAP7_75t_SL \
    -buf_list {BUFx24_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL} \
    {*}$::env(CTS_ARGS)
report_cts -out_file $results/cts_tree.rpt
detailed_placement

# CONSTRAINTS AFTER THE TREES

# The port budgets count from the mean arrival at the edge registers, so the constraints are
# read again once the trees are built.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
unset_case_analysis [get_ports {scan_en test_mode scan_in[*]}]
set_propagated_clock [all_clocks]
estimate_parasitics -placement

report_clock_skew -digits 1
report_tns -digits 1
report_wns -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# REPAIR

repair_design
repair_timing -setup
repair_timing -hold -hold_margin 5
detailed_placement
check_placement -verbose

# TIMING AFTER THE TREES

estimate_parasitics -placement
report_checks -path_delay max -group_path_count 10 -fields {fanout cap slew} -digits 1 > $results/cts_setup.rpt
report_checks -path_delay min -group_path_count 10 -corner ff -digits 1 > $results/cts_hold.rpt
report_clock_skew -digits 1 > $results/cts_skew.rpt
report_clock_skew -digits 1
report_tns -digits 1
report_wns -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_design_area

write_db $results/cts.odb
write_def $results/cts.def

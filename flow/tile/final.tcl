set results $::env(RESULTS_DIR)

source flow/common/read_corners.tcl
read_db $results/routed.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
source $::env(SET_RC_TCL)
unset_case_analysis [get_ports scan_en]

# FILL
# Plain fillers only: the kit's decap cells carry M1 that can break spacing
# to wires that are already routed.
filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
global_connect
check_placement -verbose

# FINAL DATABASE
# Written ahead of extraction, which drops the router's patches.
write_db $results/final.odb
write_def $results/final.def
write_verilog $results/final.v

# EXTRACTED TIMING
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $results/final.spef
read_spef $results/final.spef

report_checks -path_delay max -corner ss -group_path_count 10 -fields {fanout cap slew} -digits 1 > $results/final_setup.rpt
report_checks -path_delay min -corner ff -group_path_count 10 -digits 1 > $results/final_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $results/final_electrical.rpt
report_clock_skew -digits 1 > $results/final_skew.rpt
report_clock_skew -digits 1
report_tns -max -digits 1
report_tns -min -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
foreach corner {ss ff} {
    puts "corner $corner"
    report_checks -path_delay max -corner $corner -format slack_only -digits 1
    report_checks -path_delay min -corner $corner -format slack_only -digits 1
}
report_design_area

source flow/$::env(LEVEL)/load_corners.tcl
read_db $results/eco.odb
source $::env(SET_RC_TCL)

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
# The constraints are read on the extracted wires, so that the register
# nearest the mean arrival is the one that sign-off picks. The wires are read
# once more after them, because a load set later is timed wrongly until then.
# A short left by the router is counted in its report and stops no extraction.
extract_parasitics -ext_model_file $::env(RCX_RULES) -allow_connection_faults
write_spef $results/final.spef
read_extracted $results/final.spef
read_constraints
read_extracted $results/final.spef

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

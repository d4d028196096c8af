# TIMING REPORTS

proc report_slack_summary {} {
    report_tns -digits 1
    report_wns -digits 1
    report_worst_slack -max -digits 1
    report_worst_slack -min -digits 1
}

# Reports of a stage as STAGE_setup.rpt, _hold.rpt, _electrical.rpt and _skew.rpt, with the
# hold paths at the given corner where several are loaded
proc report_stage {stage {hold_corner ""}} {
    set prefix $::results/$stage
    set corner [expr {$hold_corner eq "" ? {} : [list -corner $hold_corner]}]
    report_checks -path_delay max -group_path_count 10 -fields {fanout cap slew} -digits 1 > ${prefix}_setup.rpt
    report_checks -path_delay min -group_path_count 10 {*}$corner -digits 1 > ${prefix}_hold.rpt
    report_check_types -max_slew -max_capacitance -max_fanout -violators > ${prefix}_electrical.rpt
    report_clock_skew -digits 1 > ${prefix}_skew.rpt
    report_clock_skew -digits 1
    report_slack_summary
    report_design_area
}

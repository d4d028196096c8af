set results $::env(RESULTS_DIR)
set corner $::env(CORNER)
set tiles {u_req_s1_0 u_req_s1_1 u_req_s2_0 u_req_s2_1 u_rsp_s1_0 u_rsp_s1_1 u_rsp_s2_0 u_rsp_s2_1}

# FLAT NETLIST
# Both levels' routed netlists with their own extracted wires, each tile copy
# under its instance path, at one corner.
source flow/common/read_kit.tcl
read_verilog $::env(TILE_NETLIST)
read_verilog $results/final.v
link_design -hier pathein_xbar
read_spef $results/final.spef
foreach tile $tiles {
    read_spef -path $tile $::env(TILE_SPEF)
}
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
unset_case_analysis [get_ports {scan_en test_mode scan_in[*]}]

# CLOCK ARRIVALS
# Latency of the core clock at every register, midway between early and late,
# the tiles' registers included.
set latencies {}
foreach pin [all_registers -rise_clock core_clk -edge_triggered -clock_pins] {
    with_output_to_variable text [list report_arrival -digits 2 $pin]
    if {[regexp {\(core_clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        lappend latencies [list [expr {($early + $late) / 2}] [get_full_name $pin] $early $late]
    }
}
set latencies [lsort -real -index 0 $latencies]
set count [llength $latencies]
set first [lindex $latencies 0]
set last [lindex $latencies end]

set report [open $results/flat_clock_$corner.rpt w]
puts $report [format "corner %s, %d registers of core_clk" $corner $count]
puts $report [format "insertion %.1f to %.1f ps, spread %.1f ps" [lindex $first 0] [lindex $last 0] \
    [expr {[lindex $last 0] - [lindex $first 0]}]]
puts $report [format "earliest %s, latest %s" [lindex $first 1] [lindex $last 1]]
foreach part {top tiles} inside {0 1} {
    set times [lmap item $latencies {
        expr {[regexp {^u_(req|rsp)_s[12]_[01]/} [lindex $item 1]] == $inside ? [lindex $item 0] : [continue]}
    }]
    if {[llength $times]} {
        puts $report [format "%-5s %6d registers, %.1f to %.1f ps, mean %.1f ps" $part [llength $times] \
            [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] \
            [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]]
    }
}
close $report
report_clock_skew -digits 1 >> $results/flat_clock_$corner.rpt

# FLAT TIMING
report_checks -path_delay max -group_path_count 10 -digits 1 > $results/flat_setup_$corner.rpt
report_checks -path_delay min -group_path_count 10 -digits 1 > $results/flat_hold_$corner.rpt
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

source scripts/measure/common.tcl

set checks $::env(CHECKS)
set clocks [expr {[info exists ::env(CLOCKS)] ? $::env(CLOCKS) : ""}]
set macro_lef [expr {[info exists ::env(MACRO_LEF)] ? $::env(MACRO_LEF) : ""}]
set macro_libs [expr {[info exists ::env(MACRO_LIBS)] ? $::env(MACRO_LIBS) : ""}]
set parasitics [expr {[info exists ::env(PARASITICS)] ? $::env(PARASITICS) : ""}]

# DESIGN
read_kit [concat $::env(LIB_FILES) $macro_libs] $macro_lef
foreach netlist $::env(NETLISTS) {
    read_verilog $netlist
}
link_top $::env(TOP)

# Pairs of instance path (- for the top) and SPEF file
foreach {path spef} $parasitics {
    if {$path eq "-"} {
        read_spef $spef
    } else {
        read_spef -path $path $spef
    }
}

# The delay calculation runs once before the constraints are read, so that
# its own warnings on the parasitics are not counted against the SDC.
set text [capture {sta::worst_slack_cmd max}]
foreach line [warning_lines $text] {
    note "parasitics: $line"
}

# CONSTRAINTS
# The port budgets count from the mean clock arrival, which needs the built tree.
set ::clock_tree_built 1
watch_queries
sta::redirect_string_begin
set failed [catch {read_sdc $::env(SDC_FILE)} message]
set text [sta::redirect_string_end]
unwatch_queries
figure sdc_errors $failed
if {$failed} {
    note "sdc error: $message"
}
figure sdc_empty_queries [llength $::empty_queries]
foreach query $::empty_queries {
    note "sdc matches nothing: $query"
}
set warnings [warning_lines $text]
figure sdc_warnings [llength $warnings]
foreach line $warnings {
    note "sdc: $line"
}
set_propagated_clock [all_clocks]

# PARASITICS
# Every driver of a loaded net must be annotated, or the figures below rest on estimates. An
# output that drives nothing (an adder's unused carry) has no net in the extraction and counts
# apart.
if {[llength $parasitics]} {
    set text [capture {report_parasitic_annotation -report_unannotated}]
    if {[regexp {Found (\d+) unannotated drivers} $text -> unannotated]
        && [regexp {Found (\d+) partially unannotated drivers} $text -> partial]} {
        set listed {}
        set inside 0
        foreach line [split $text "\n"] {
            if {[regexp {^Found \d+ unannotated drivers} $line]} {
                set inside 1
            } elseif {[regexp {^Found } $line]} {
                set inside 0
            } elseif {$inside && [regexp {^\s+(\S+)\s*$} $line -> name]} {
                lappend listed $name
            }
        }
        set loaded 0
        set floating 0
        foreach name $listed {
            set name [string trim $name]
            if {$name eq ""} continue
            set pin [get_pins -quiet $name]
            if {[llength $pin] == 0} {
                set pin [get_ports -quiet $name]
            }
            set net [expr {[llength $pin] ? [get_nets -quiet -of_objects $pin] : ""}]
            if {[llength $net] && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] == 0
                && [llength [get_ports -quiet -of_objects $net -filter "direction == output"]] == 0} {
                incr floating
            } else {
                incr loaded
            }
        }
        if {$loaded + $floating != $unannotated} {
            note "annotation report not understood: $unannotated unannotated drivers, [expr {$loaded + $floating}] listed"
        } else {
            figure unannotated_drivers $loaded
            figure unannotated_unloaded_drivers $floating
        }
        figure partially_annotated_drivers $partial
    } else {
        note "annotation report not understood: [string range $text 0 200]"
    }
}

# UNCONSTRAINED ENDPOINTS
# The count from the warning must agree with the pins listed under it.
set text [capture {check_setup -verbose -unconstrained_endpoints}]
set listed {}
set count 0
set inside 0
foreach line [split $text \n] {
    if {[regexp {There are (\d+) unconstrained endpoints} $line -> count]} {
        set inside 1
    } elseif {$inside && [regexp {^\s+(\S+)\s*$} $line -> pin]} {
        lappend listed $pin
    } else {
        set inside 0
    }
}

# A mode that stops the clocks of whole instances (a tile whose rail is off) leaves every
# endpoint inside them open. Those are counted apart and kept out of the figure.
set off_instances [expr {[info exists ::env(OFF_INSTANCES)] ? $::env(OFF_INSTANCES) : ""}]
set candidates $listed
if {[llength $off_instances]} {
    set candidates {}
    set off_count 0
    foreach pin $listed {
        if {[lindex [split $pin /] 0] in $off_instances} {
            incr off_count
        } else {
            lappend candidates $pin
        }
    }
    figure unconstrained_endpoints_off $off_count
}

# An asynchronous input's first flop has no clocked path and shows here, but its wire is bounded
# by set_max_delay, which the timer reports as a path of its own.
set bounded {}
set open_pins {}
foreach pin $candidates {
    set path [capture [list report_checks -to [get_pins $pin] -path_delay max]]
    if {[regexp {max_delay} $path]} {
        lappend bounded $pin
    } else {
        lappend open_pins $pin
    }
}
foreach pin $bounded {
    note "bounded by set_max_delay only: $pin"
}
if {[regexp -nocase {unconstrained} $text] && $count == 0} {
    note "unconstrained endpoint report not understood: [string range $text 0 200]"
} elseif {$count != [llength $listed]} {
    note "unconstrained endpoints: $count counted but [llength $listed] listed"
} else {
    figure unconstrained_endpoints [llength $open_pins]
}
foreach pin [lrange $open_pins 0 19] {
    note "unconstrained: $pin"
}

# SLACK
foreach check $checks {
    set delay [dict get {setup max hold min} $check]
    set worst [expr {[sta::worst_slack_cmd $delay] * 1e12}]
    if {abs($worst) > 1e6} {
        note "$check: no constrained path"
        continue
    }
    figure ${check}_wns_ps [format %.1f $worst]
    figure ${check}_tns_ps [format %.1f [expr {[sta::total_negative_slack_cmd $delay] * 1e12}]]
    set ends [find_timing_paths -path_delay $delay -group_path_count 10 -endpoint_path_count 1 -sort_by_slack]
    foreach end $ends {
        note [format "%s %8.1f ps  %s -> %s" $check [get_property $end slack] \
            [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
    }
    report_checks -path_delay $delay -group_path_count 10 -endpoint_path_count 1 \
        -fields {slew cap fanout} -digits 1 > $::env(PATHS)_$check.rpt
}

# CLOCK INSERTION
# Latency is taken without the on-chip derates, as the tree builder sees it,
# because the 5% late and early derates alone would split a 600 ps tree by 60 ps.
if {[llength $clocks]} {
    unset_timing_derate
    sta::worst_slack_cmd max
}
foreach clock $clocks {
    set pins [all_registers -clock $clock -edge_triggered -clock_pins]
    set latencies {}
    set unreached 0
    foreach pin $pins {
        set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
        if {$path eq "NULL"} {
            incr unreached
            continue
        }
        lappend latencies [list [expr {[$path arrival] * 1e12}] [get_full_name $pin]]
    }
    figure ${clock}_registers [llength $pins]
    figure ${clock}_unreached $unreached
    if {![llength $latencies]} {
        note "$clock reaches no register"
        continue
    }
    set ranked [lsort -real -index 0 $latencies]
    lassign [lindex $ranked 0] earliest first_pin
    lassign [lindex $ranked end] latest last_pin
    figure ${clock}_insertion_min_ps [format %.1f $earliest]
    figure ${clock}_insertion_max_ps [format %.1f $latest]
    figure ${clock}_skew_ps [format %.1f [expr {$latest - $earliest}]]
    note [format "%s earliest %.1f ps at %s" $clock $earliest $first_pin]
    note [format "%s latest %.1f ps at %s" $clock $latest $last_pin]

    # Spread by hierarchy, so that a late tile or a late top region shows
    set groups {}
    foreach entry $latencies {
        lassign $entry latency pin
        set names [split $pin /]
        set group [expr {[llength $names] > 2 ? [lindex $names 0] : "top"}]
        dict lappend groups $group $latency
    }
    foreach group [lsort [dict keys $groups]] {
        set values [lsort -real [dict get $groups $group]]
        note [format "%s %-12s %6d registers %7.1f to %7.1f ps" $clock $group [llength $values] \
            [lindex $values 0] [lindex $values end]]
    }
}

write_summary

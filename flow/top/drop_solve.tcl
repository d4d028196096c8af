namespace eval drop {}

# Tiles are the block's macros, and every other instance is a cell of the top.
proc drop::split_instances {block} {
    set tiles {}
    set cells {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend tiles $inst
        } else {
            lappend cells $inst
        }
    }
    if {![llength $tiles]} {
        error "the layout has no tile instance"
    }
    return [list $tiles $cells]
}

# The top's own cells share what the tiles leave of the top's power, by area.
proc drop::share_cell_power {cells power_mw scale} {
    set total 0.0
    foreach inst $cells {
        set master [$inst getMaster]
        set total [expr {$total + [$master getWidth] * double([$master getHeight])}]
    }
    foreach inst $cells {
        set master [$inst getMaster]
        set area [expr {[$master getWidth] * double([$master getHeight])}]
        set_pdnsim_inst_power -inst [$inst getName] -power [expr {$power_mw * $scale / 1000.0 * $area / $total}]
    }
}

proc drop::set_net_voltages {block volts} {
    foreach net [$block getNets] {
        switch [$net getSigType] {
            POWER { set_pdnsim_net_voltage -net [$net getName] -voltage $volts }
            GROUND { set_pdnsim_net_voltage -net [$net getName] -voltage 0 }
        }
    }
}

# Sources sit on each bump's M9 strap, from the list that the floorplan wrote. Returns the drop in
# percent, the worst drop in volts and the count of sources.
proc drop::solve {block net_name bumps_file results volts args} {
    set ground [expr {[[$block findNet $net_name] getSigType] eq "GROUND"}]
    set sources [open $results/$net_name.vsrc w]
    set bumps [open $bumps_file]
    gets $bumps
    set count 0
    while {[gets $bumps line] >= 0} {
        lassign [split $line ,] name layer x y
        if {$name eq $net_name} {
            puts $sources "$x,$y,1.6,[expr {$ground ? 0 : $volts}]"
            incr count
        }
    }
    close $bumps
    close $sources
    if {!$count} {
        error "$bumps_file has no bump of $net_name"
    }

    utl::teeStringBegin
    analyze_power_grid -net $net_name -vsrc $results/$net_name.vsrc -voltage_file $results/${net_name}_voltage.csv {*}$args
    set text [utl::teeStringEnd]
    if {![regexp {Percentage drop\s*:\s*([-0-9.eE+]+) %} $text -> percent]
        || ![regexp {Worstcase IR drop\s*:\s*([-0-9.eE+]+) V} $text -> worst]} {
        error "no drop figure for $net_name in the solver's report"
    }
    return [list $percent $worst $count]
}

namespace eval scan {}

# Scan twin of a plain flop master, or nothing
proc scan::twin {master_name} {
    if {[regexp {^DFFHQNx([0-9])_ASAP7_75t_(R|L|SL)$} $master_name -> size flavour]} {
        return SDFHx${size}_ASAP7_75t_$flavour
    }
    return ""
}

proc scan::is_scan_flop {inst} {
    string match SDFHx* [[$inst getMaster] getName]
}

proc scan::area {master} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}
}

# Cell area in um2 that the swap will add
proc scan::added_area {block} {
    set db [ord::get_db]
    set added 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set twin [twin [$master getName]]
        if {$twin ne ""} {
            set added [expr {$added + [area [$db findMaster $twin]] - [area $master]}]
        }
    }
    return $added
}

# Replace every plain flop by its scan twin, with the enable on scan_enable.
# Flops whose names match the pattern keep_plain stay plain.
proc scan::swap_flops {block scan_enable {keep_plain ""}} {
    set db [ord::get_db]
    set enable_net [[$block findBTerm $scan_enable] getNet]
    set swapped 0
    foreach inst [$block getInsts] {
        set twin [twin [[$inst getMaster] getName]]
        if {$twin eq ""} continue
        if {$keep_plain ne "" && [regexp $keep_plain [$inst getName]]} continue

        set name [$inst getName]
        set nets {}
        foreach pin {CLK D QN} {
            dict set nets $pin [[$inst findITerm $pin] getNet]
        }
        odb::dbInst_destroy $inst

        set flop [odb::dbInst_create $block [$db findMaster $twin] $name]
        dict for {pin net} $nets {
            if {$net ne "NULL"} {
                [$flop findITerm $pin] connect $net
            }
        }
        [$flop findITerm SE] connect $enable_net
        incr swapped
    }
    return $swapped
}

# Remove a net that nothing reads, and each cell that drives only that net,
# then the same for the nets into those cells
proc scan::remove_unread {net} {
    if {[llength [$net getBTerms]] > 0} {
        return
    }
    set drivers {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            return
        }
        lappend drivers [$iterm getInst]
    }

    set inputs {}
    foreach inst $drivers {
        foreach iterm [$inst getITerms] {
            set other [$iterm getNet]
            if {[$iterm isOutputSignal] && $other ne "NULL" && $other ne $net} {
                return
            }
        }
    }
    foreach inst $drivers {
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                lappend inputs [$iterm getNet]
            }
        }
        odb::dbInst_destroy $inst
    }
    odb::dbNet_destroy $net

    foreach input [lsort -unique $inputs] {
        remove_unread $input
    }
}

proc scan::centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc scan::output_net {block flop} {
    set iterm [$flop findITerm QN]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "[$flop getName]_scan"]
        $iterm connect $net
    }
    return $net
}

# Flops in chain order through columns of column_width um, west to east,
# up one column and down the next
proc scan::column_order {flops column_width} {
    set column [expr {round($column_width * [[ord::get_db_block] getDbUnitsPerMicron])}]
    set keyed {}
    foreach inst $flops {
        lassign [centre $inst] x y
        set index [expr {$x / $column}]
        set rank [expr {$index % 2 ? -$y : $y}]
        lappend keyed [list $inst $index $rank]
    }
    lmap item [lsort -integer -index 1 [lsort -integer -index 2 $keyed]] {lindex $item 0}
}

# The same order, but ending on the last flop whose output drives no port
proc scan::end_off_ports {order} {
    set end [llength $order]
    while {[incr end -1] > 0} {
        set net [[[lindex $order $end] findITerm QN] getNet]
        if {$net eq "NULL" || [llength [$net getBTerms]] == 0} break
    }
    concat [lreplace $order $end $end] [list [lindex $order $end]]
}

# Chain the flops in order from scan_in[port] to scan_out[port]. The constant
# that drove scan_out[port] goes, with its buffers.
proc scan::connect_chain {block order port} {
    set previous [[$block findBTerm "scan_in\[$port\]"] getNet]
    foreach inst $order {
        [$inst findITerm SI] connect $previous
        set previous [output_net $block $inst]
    }

    set output [$block findBTerm "scan_out\[$port\]"]
    set old_net [$output getNet]
    if {$old_net ne "NULL"} {
        $output disconnect
        remove_unread $old_net
    }
    $output connect $previous
}

# Stitch the placed scan flops into chains, chain c from scan_in[c] to
# scan_out[c]. Chains take equal shares of the flops in horizontal bands from
# the bottom up and run west to east.
proc scan::stitch_chains {block chain_count column_width} {
    set flops {}
    foreach inst [$block getInsts] {
        if {[is_scan_flop $inst]} {
            lappend flops [list $inst [lindex [centre $inst] 1]]
        }
    }
    set flops [lmap item [lsort -integer -index 1 $flops] {lindex $item 0}]
    set total [llength $flops]

    set lengths {}
    for {set chain 0} {$chain < $chain_count} {incr chain} {
        set first [expr {$chain * $total / $chain_count}]
        set last [expr {($chain + 1) * $total / $chain_count - 1}]
        set order [end_off_ports [column_order [lrange $flops $first $last] $column_width]]
        connect_chain $block $order $chain
        lappend lengths [llength $order]
    }
    return $lengths
}

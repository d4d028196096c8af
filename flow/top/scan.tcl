source flow/common/scan.tcl

namespace eval top_scan {}

# Synchronizer flops stay plain flops outside every chain. A chain through them would
# shift into a first stage, whose input is asynchronous in every other mode.
proc top_scan::is_synchronizer {inst} {
    regexp {_sync\.stage[12]\$} [$inst getName]
}

proc top_scan::swap_flops {block scan_enable} {
    set db [ord::get_db]
    set enable_net [[$block findBTerm $scan_enable] getNet]
    set swapped 0
    foreach inst [$block getInsts] {
        set twin [scan::twin [[$inst getMaster] getName]]
        if {$twin eq "" || [is_synchronizer $inst]} continue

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

proc top_scan::connect_chain {block order port_index} {
    set previous [[$block findBTerm "scan_in\[$port_index\]"] getNet]
    foreach inst $order {
        [$inst findITerm SI] connect $previous
        set previous [scan::output_net $block $inst]
    }

    set port [$block findBTerm "scan_out\[$port_index\]"]
    set old_net [$port getNet]
    if {$old_net ne "NULL"} {
        $port disconnect
        set loads [lmap iterm [$old_net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
        if {![llength $loads] && ![llength [$old_net getBTerms]]} {
            foreach iterm [$old_net getITerms] {
                odb::dbInst_destroy [$iterm getInst]
            }
            odb::dbNet_destroy $old_net
        }
    }
    $port connect $previous
}

# A chain must not end on a flop whose output already drives a port.
proc top_scan::move_port_driver {order} {
    set end [llength $order]
    while {[incr end -1] > 0} {
        set net [[[lindex $order $end] findITerm QN] getNet]
        if {$net eq "NULL" || [llength [$net getBTerms]] == 0} break
    }
    concat [lreplace $order $end $end] [list [lindex $order $end]]
}

# Chains of the core clock take equal shares of its scan flops in horizontal slices from the
# south, each run west to east through columns of column_width um, up one and down the next.
# The flops of the APB clock form the last chain, so that no chain mixes clocks.
proc top_scan::stitch_chains {block first_port chain_count column_width} {
    set apb_net [[$block findBTerm apb_clk] getNet]
    set core_flops {}
    set apb_flops {}
    foreach inst [$block getInsts] {
        if {![scan::is_scan_flop $inst]} continue
        if {[[$inst findITerm CLK] getNet] eq $apb_net} {
            lappend apb_flops $inst
        } else {
            lappend core_flops [list $inst {*}[scan::centre $inst]]
        }
    }

    set core_flops [lsort -integer -index 2 $core_flops]
    set total [llength $core_flops]
    set core_chains [expr {$chain_count - 1}]
    set column [expr {round($column_width * [$block getDbUnitsPerMicron])}]
    set lengths {}
    for {set chain 0} {$chain < $core_chains} {incr chain} {
        set first [expr {$chain * $total / $core_chains}]
        set last [expr {($chain + 1) * $total / $core_chains - 1}]
        set keyed {}
        foreach flop [lrange $core_flops $first $last] {
            lassign $flop inst x y
            set index [expr {$x / $column}]
            lappend keyed [list $inst $index [expr {$index % 2 ? -$y : $y}]]
        }
        set order [lmap item [lsort -integer -index 1 [lsort -integer -index 2 $keyed]] {lindex $item 0}]
        connect_chain $block [move_port_driver $order] [expr {$first_port + $chain}]
        lappend lengths [llength $order]
    }

    set order [lmap item [lsort -integer -index 1 [lmap inst $apb_flops {list $inst {*}[scan::centre $inst]}]] {
        lindex $item 0
    }]
    connect_chain $block [move_port_driver $order] [expr {$first_port + $core_chains}]
    lappend lengths [llength $order]
    return $lengths
}

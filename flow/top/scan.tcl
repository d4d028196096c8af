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

# A flop whose output feeds a synchronizer, through its inverters and buffers, launches a
# crossing, and a chain that ended on it would take that output to a scan port as well.
proc top_scan::feeds_synchronizer {inst} {
    set nets [list [[$inst findITerm QN] getNet]]
    for {set level 0} {$level < 50 && [llength $nets] > 0} {incr level} {
        set next {}
        foreach net $nets {
            if {$net eq "NULL"} continue
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set load [$iterm getInst]
                if {[is_synchronizer $load]} {
                    return 1
                }
                if {[regexp {^(BUF|HB|INV)} [[$load getMaster] getName]]} {
                    lappend next [repeater_output $load]
                }
            }
        }
        set nets $next
    }
    return 0
}

# A chain must not end on a flop whose output already drives a port, nor on one that launches
# a crossing.
proc top_scan::move_port_driver {order} {
    set end [llength $order]
    while {[incr end -1] > 0} {
        set inst [lindex $order $end]
        set net [[$inst findITerm QN] getNet]
        if {($net eq "NULL" || [llength [$net getBTerms]] == 0) && ![feeds_synchronizer $inst]} break
    }
    concat [lreplace $order $end $end] [list [lindex $order $end]]
}

# The clock net at a flop's own clock gate, or at the flop where it has none
proc top_scan::root_clock_net {inst} {
    set net [[$inst findITerm CLK] getNet]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
            return [[[$iterm getInst] findITerm CLK] getNet]
        }
    }
    return $net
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
        if {[root_clock_net $inst] eq $apb_net} {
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

# CHAIN ORDER AFTER THE TREE
# Placement stitches each chain by location, before the tree exists. A link between two flops
# then often joins two leaves of the tree, up to 80 ps apart, and a link from an ingress bank,
# which the tree clocks 35 ps early, into a flop at the mean loses those 35 ps in hold. Hold
# repair filled such links with delay cells. Once the tree is built, each chain keeps its
# flops but takes them in a new order: first the flops clocked at the mean, then the early
# ones, each group leaf by leaf of the tree. Links then stay within a leaf, but for one link
# at each change of leaf, and the one link between the groups runs from the mean into the
# early banks, where hold gains the 35 ps. Scan shifts at 10 ns, so the setup that this link
# spends is free.

# A cell that carries a scan net on unchanged: a buffer or a delay cell
proc top_scan::is_repeater {inst} {
    regexp {^(BUF|HB)} [[$inst getMaster] getName]
}

proc top_scan::repeater_output {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getNet]
        }
    }
    return NULL
}

# The SI pins and scan outputs that a net reaches through repeaters
proc top_scan::scan_loads {net} {
    set found {}
    set nets [list $net]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        if {$net eq "NULL"} continue
        foreach bterm [$net getBTerms] {
            if {[string match "scan_out*" [$bterm getName]]} {
                lappend found [list port $bterm]
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[[$iterm getMTerm] getName] eq "SI" && [scan::is_scan_flop $inst]} {
                lappend found [list flop $inst]
            } elseif {[is_repeater $inst]} {
                lappend nets [repeater_output $inst]
            }
        }
    }
    return $found
}

# The flops of a chain in their present order, and the net that its first SI pin hangs from:
# the output of the input port's buffer, or the port's own net
proc top_scan::trace_chain {block port_index} {
    set port_net [[$block findBTerm "scan_in\[$port_index\]"] getNet]
    set head $port_net
    set readers [lmap iterm [$port_net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    if {[llength $readers] == 1 && [is_repeater [[lindex $readers 0] getInst]]} {
        set head [repeater_output [[lindex $readers 0] getInst]]
    }

    set flops {}
    set net $port_net
    while 1 {
        set loads [scan_loads $net]
        if {[llength $loads] != 1} {
            error "chain $port_index: [llength $loads] scan loads after [llength $flops] flops"
        }
        lassign [lindex $loads 0] kind object
        if {$kind eq "port"} break
        lappend flops $object
        set net [[$object findITerm QN] getNet]
        if {[llength $flops] > 100000} {
            error "chain $port_index loops"
        }
    }
    list $head $flops
}

# Remove the repeaters of a net that nothing reads any more, and the net, then the same up
# the chain of repeaters. The net keep, a flop's output or a port's net stays.
proc top_scan::prune {net keep} {
    if {$net eq "NULL" || $net eq $keep || [llength [$net getBTerms]]} return
    set drivers {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} return
        lappend drivers [$iterm getInst]
    }
    if {![llength $drivers]} {
        odb::dbNet_destroy $net
        return
    }
    foreach inst $drivers {
        if {![is_repeater $inst]} return
    }
    set inputs {}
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
        prune $input $keep
    }
}

# The cell that drives a flop's clock pin: its leaf of the tree
proc top_scan::clock_leaf {inst} {
    set net [[$inst findITerm CLK] getNet]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [[$iterm getInst] getName]
        }
    }
    return [$net getName]
}

# Flops leaf by leaf, the leaves in order of their mean x, each leaf's flops through columns of
# column_width um; west to east, or east to west when reverse is set
proc top_scan::leaf_order {flops column_width reverse} {
    set leaves [dict create]
    foreach inst $flops {
        dict lappend leaves [clock_leaf $inst] $inst
    }
    set keyed {}
    dict for {leaf members} $leaves {
        set x 0
        foreach inst $members {
            incr x [lindex [scan::centre $inst] 0]
        }
        lappend keyed [list $leaf [expr {$x / [llength $members]}]]
    }
    set keyed [lsort -integer -index 1 $keyed]
    set order {}
    if {$reverse} {
        set keyed [lreverse $keyed]
    }
    foreach item $keyed {
        set members [scan::column_order [dict get $leaves [lindex $item 0]] $column_width]
        lappend order {*}[expr {$reverse ? [lreverse $members] : $members}]
    }
    list $order [dict size $leaves]
}

# Order the chains on ports first_port up to first_port + chain_count - 1 again, each with
# its own flops. early holds the names of the flops that the tree clocks early.
proc top_scan::order_after_tree {block first_port chain_count column_width early} {
    set early_names [dict create]
    foreach name $early {
        dict set early_names $name 1
    }
    set summary {}
    for {set port $first_port} {$port < $first_port + $chain_count} {incr port} {
        lassign [trace_chain $block $port] head flops

        set mean_flops {}
        set early_flops {}
        foreach inst $flops {
            if {[dict exists $early_names [$inst getName]]} {
                lappend early_flops $inst
            } else {
                lappend mean_flops $inst
            }
        }
        lassign [leaf_order $mean_flops $column_width 0] mean_order mean_leaves
        lassign [leaf_order $early_flops $column_width 1] early_order early_leaves
        set order [move_port_driver [concat $mean_order $early_order]]

        # Take the chain apart, with the repeaters that only it used, and join it again.
        foreach inst $flops {
            set iterm [$inst findITerm SI]
            set net [$iterm getNet]
            $iterm disconnect
            prune $net $head
        }
        set previous $head
        foreach inst $order {
            [$inst findITerm SI] connect $previous
            set previous [scan::output_net $block $inst]
        }
        set output [$block findBTerm "scan_out\[$port\]"]
        set old_net [$output getNet]
        if {$old_net ne "NULL"} {
            $output disconnect
            prune $old_net $previous
        }
        $output connect $previous
        lappend summary "[llength $order] flops, [llength $early_flops] early, $mean_leaves + $early_leaves leaves"
    }
    return $summary
}

set level $::env(CHECK_LEVEL)
set failures 0

# A miss listed in the pending file as floorplan_LEVEL_NAME is printed as open and not counted.
set pending_keys {}
set pending_file [expr {[info exists ::env(PENDING_FILE)] ? $::env(PENDING_FILE) : "signoff/pending"}]
if {[file exists $pending_file]} {
    set handle [open $pending_file]
    foreach line [split [read $handle] "\n"] {
        if {[regexp {^(\S+)} $line -> key]} {
            lappend pending_keys $key
        }
    }
    close $handle
}

proc report {name passed detail} {
    global failures level pending_keys
    if {$passed} {
        set verdict PASS
    } elseif {"floorplan_${level}_$name" in $pending_keys} {
        set verdict OPEN
    } else {
        set verdict FAIL
        incr failures
    }
    puts [format "%-4s %-14s %s" $verdict $name $detail]
}

proc microns {value} {
    ord::dbu_to_microns $value
}

proc pin_box {bterm} {
    set boxes [[lindex [$bterm getBPins] 0] getBoxes]
    lindex $boxes 0
}

# The edge a pin lies on, from the die outline
proc pin_edge {bterm die} {
    set box [pin_box $bterm]
    if {[$box yMin] <= [$die yMin]} { return bottom }
    if {[$box yMax] >= [$die yMax]} { return top }
    if {[$box xMin] <= [$die xMin]} { return left }
    if {[$box xMax] >= [$die xMax]} { return right }
    return inside
}

proc pin_x {bterm} {
    set box [pin_box $bterm]
    microns [expr {([$box xMin] + [$box xMax]) / 2}]
}

proc pin_y {bterm} {
    set box [pin_box $bterm]
    microns [expr {([$box yMin] + [$box yMax]) / 2}]
}

if {[catch {
    read_lef $::env(TECH_LEF)
    foreach lef $::env(SC_LEF) {
        read_lef $lef
    }
    if {$level eq "top"} {
        read_lef $::env(TILE_LEF)
    }
    read_def $::env(DEF_FILE)
} message]} {
    puts "FAIL read           $message"
    exit 1
}

set block [ord::get_db_block]
set die [$block getDieArea]
set die_width [microns [$die dx]]
set die_height [microns [$die dy]]

# UTILIZATION

# Cells of the level, taps included, over the rows that remain once the macros' keep-outs are
# cut. The starting figure is judged on the floorplan, with the buffer that every port will
# take, and must lie within a point of 62%. Placed and routed figures are only reported.
set stage [expr {[info exists ::env(CHECK_STAGE)] ? $::env(CHECK_STAGE) : "placed"}]
set row_area 0.0
foreach row [$block getRows] {
    set box [$row getBBox]
    set row_area [expr {$row_area + [microns [$box dx]] * [microns [$box dy]]}]
}
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
if {$stage eq "floorplan"} {
    set buffer [expr {$level eq "top" ? "BUFx2_ASAP7_75t_R" : "BUFx3_ASAP7_75t_R"}]
    set buffered [expr {$level eq "top" ? [llength [$block getBTerms]] : [llength [$block getBTerms]] - 1}]
    set master [[ord::get_db] findMaster $buffer]
    set buffer_area [expr {$buffered * [microns [$master getWidth]] * [microns [$master getHeight]]}]
    set utilization [expr {$row_area > 0 ? 100.0 * ($cell_area + $buffer_area) / $row_area : 0.0}]
    report utilization [expr {abs($utilization - 62.0) <= 1.0}] \
        [format "%.1f%% of %.1f um2 of rows at the floorplan, %d port buffers included (62 +/- 1)" \
            $utilization $row_area $buffered]
    if {$failures > 0} {
        puts "FAIL floorplan check, $failures item(s)"
        exit 1
    }
    puts "PASS floorplan check"
    exit 0
}
set utilization [expr {$row_area > 0 ? 100.0 * $cell_area / $row_area : 0.0}]
puts [format "INFO utilization   %.1f%% of %.1f um2 of rows once %s (judged at the floorplan)" \
    $utilization $row_area $stage]

# OUTLINE AND TILES

set tiles {
    u_req_s1_0 R0 0 0   u_req_s1_1 R0 0 1   u_req_s2_0 R0 0 2   u_req_s2_1 R0 0 3
    u_rsp_s2_1 MX 1 0   u_rsp_s2_0 MX 1 1   u_rsp_s1_1 MX 1 2   u_rsp_s1_0 MX 1 3
}
if {$level eq "top"} {
    set aspect [expr {$die_width / $die_height}]
    report aspect [expr {abs($aspect - 1.5) <= 0.02}] \
        [format "%.3f x %.3f um, %.3f:1 (1.5 +/- 0.02)" $die_width $die_height $aspect]

    # Orientation and place: request tiles west, reply tiles east, each column from the south
    set placed 1
    set boxes {}
    foreach {name orientation column row} $tiles {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            report "tile $name" 0 "missing"
            set placed 0
            continue
        }
        set box [$inst getBBox]
        dict set boxes $name [list [microns [$box xMin]] [microns [$box yMin]] \
            [microns [$box xMax]] [microns [$box yMax]]]
        report "tile $name" [expr {[$inst getOrient] eq $orientation}] \
            "[$inst getOrient] at ([format %.3f [microns [$box xMin]]], [format %.3f [microns [$box yMin]]]), wants $orientation"
    }

    if {$placed} {
        set gaps {}
        set order_ok 1
        foreach column {0 1} {
            set names [lmap {name orientation c row} $tiles {expr {$c == $column ? $name : [continue]}}]
            set bottom [lindex [dict get $boxes [lindex $names 0]] 1]
            set top [lindex [dict get $boxes [lindex $names end]] 3]
            lappend gaps $bottom [expr {$die_height - $top}]
            foreach lower [lrange $names 0 end-1] upper [lrange $names 1 end] {
                set gap [expr {[lindex [dict get $boxes $upper] 1] - [lindex [dict get $boxes $lower] 3]}]
                if {$gap < 0} {
                    set order_ok 0
                }
                lappend gaps $gap
            }
        }
        set west_right [tcl::mathfunc::max {*}[lmap name {u_req_s1_0 u_req_s1_1 u_req_s2_0 u_req_s2_1} {lindex [dict get $boxes $name] 2}]]
        set east_left [tcl::mathfunc::min {*}[lmap name {u_rsp_s1_0 u_rsp_s1_1 u_rsp_s2_0 u_rsp_s2_1} {lindex [dict get $boxes $name] 0}]]
        set west_left [tcl::mathfunc::min {*}[lmap name {u_req_s1_0 u_req_s1_1 u_req_s2_0 u_req_s2_1} {lindex [dict get $boxes $name] 0}]]
        set east_right [tcl::mathfunc::max {*}[lmap name {u_rsp_s1_0 u_rsp_s1_1 u_rsp_s2_0 u_rsp_s2_1} {lindex [dict get $boxes $name] 2}]]
        lappend gaps [expr {$east_left - $west_right}] $west_left [expr {$die_width - $east_right}]
        set widest [tcl::mathfunc::max {*}$gaps]
        set narrowest [tcl::mathfunc::min {*}$gaps]
        report channels [expr {$order_ok && $narrowest >= 0 && $widest <= 12.0}] \
            [format "%.3f to %.3f um (at most 12), columns in order: %s" $narrowest $widest \
                [expr {$order_ok && $west_right < $east_left ? "yes" : "no"}]]
    }
}

# PINS

# Top: endpoint {k,t} sits above port k of the tile that serves it, within that tile
# port's eighth of the tile's width. A tile's scan ports face its scan pins, and the other
# control and scan ports sit within 30 um of the south-west corner. Tile: input ports on the south edge and output ports on the north
# edge, port k in the k-th eighth.
set wrong_side {}
set wrong_place {}
set high_layer {}
set top_layer [expr {$level eq "top" ? "M7" : "M6"}]
set top_level [[[ord::get_db] getTech] findLayer $top_layer]
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    if {![llength [$bterm getBPins]]} {
        lappend wrong_place $name
        continue
    }
    foreach box [[lindex [$bterm getBPins] 0] getBoxes] {
        if {[[$box getTechLayer] getRoutingLevel] > [$top_level getRoutingLevel]} {
            lappend high_layer $name
        }
    }
    set edge [pin_edge $bterm $die]
    set x [pin_x $bterm]

    if {$level eq "top"} {
        if {[regexp {^(cl|sl)_(req|rsp)_(valid|credit|flit)\[(\d+)\]$} $name -> side network kind bit]} {
            set endpoint [expr {$kind eq "flit" ? $bit / 72 : $bit}]
            set port [expr {$endpoint / 2}]
            set wanted [expr {$side eq "cl" ? "bottom" : "top"}]
            set column [expr {$network eq "req" ? "u_req_s1_0" : "u_rsp_s1_0"}]
            if {$edge ne $wanted} {
                lappend wrong_side $name
                continue
            }
            if {[info exists boxes] && [dict exists $boxes $column]} {
                lassign [dict get $boxes $column] left bottom right
                set eighth [expr {($right - $left) / 8}]
                set low [expr {$left + $port * $eighth - 1.0}]
                set high [expr {$left + ($port + 1) * $eighth + 1.0}]
                if {$x < $low || $x > $high} {
                    lappend wrong_place $name
                }
            }
        } elseif {[regexp {^scan_(in|out)\[(\d+)\]$} $name -> direction bit] && $bit < 64} {
            # A tile's scan ports face its scan pins: the west or east edge beside the tile,
            # or the central channel's south end
            set tile [lindex {u_req_s1_0 u_req_s1_1 u_req_s2_0 u_req_s2_1
                u_rsp_s1_0 u_rsp_s1_1 u_rsp_s2_0 u_rsp_s2_1} [expr {$bit / 8}]]
            set y [pin_y $bterm]
            if {[info exists boxes] && [dict exists $boxes $tile]} {
                lassign [dict get $boxes $tile] left bottom right top
                set outer [expr {($direction eq "in") == [string match u_req_* $tile] ? 1 : 0}]
                set outer_edge [expr {[string match u_req_* $tile] ? "left" : "right"}]
                set west_right [lindex [dict get $boxes u_req_s1_0] 2]
                set east_left [lindex [dict get $boxes u_rsp_s1_0] 0]
                if {$outer} {
                    set ok [expr {$edge eq $outer_edge && $y >= $bottom && $y <= $top}]
                } else {
                    set ok [expr {$edge eq "bottom" && $x >= $west_right && $x <= $east_left}]
                }
                if {!$ok} {
                    lappend wrong_place $name
                }
            }
        } else {
            set y [pin_y $bterm]
            if {$edge ni {bottom left} || $x > 30.0 || $y > 30.0} {
                lappend wrong_side $name
            }
        }
    } else {
        if {[regexp {^(in|out)_(valid|credit|flit)\[(\d+)\]$} $name -> direction kind bit]} {
            set port [expr {$kind eq "flit" ? $bit / 72 : $bit}]
            set wanted [expr {$direction eq "in" ? "bottom" : "top"}]
            if {$edge ne $wanted} {
                lappend wrong_side $name
                continue
            }
            set eighth [expr {$die_width / 8}]
            if {$x < $port * $eighth || $x > ($port + 1) * $eighth} {
                lappend wrong_place $name
            }
        }
    }
}
report "pin sides" [expr {![llength $wrong_side]}] \
    "[llength $wrong_side] on a wrong edge [lrange [lsort -dictionary $wrong_side] 0 4]"
report "pin places" [expr {![llength $wrong_place]}] \
    "[llength $wrong_place] away from their tile port [lrange [lsort -dictionary $wrong_place] 0 4]"
report "pin layers" [expr {![llength $high_layer]}] \
    "[llength $high_layer] signal pins above $top_layer [lrange [lsort -dictionary $high_layer] 0 4]"

# SCAN CHAINS

# The scan flop or scan output that a net leads to, through the buffers and inverters that
# repair put on the way, which are the cells with one input and one output
proc chain_next {net} {
    set nets [list $net]
    for {set step 0} {$step < [llength $nets] && $step < 64} {incr step} {
        set net [lindex $nets $step]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[[$iterm getMTerm] getName] eq "SI" && [string match SDF* $master]} {
                return [list flop $inst]
            }
            set outputs [lmap pin [$inst getITerms] {expr {[$pin isOutputSignal] ? $pin : [continue]}}]
            set inputs [lmap pin [$inst getITerms] {expr {[$pin isInputSignal] ? $pin : [continue]}}]
            if {[llength $inputs] == 1 && [llength $outputs] == 1 && ![[$inst getMaster] isSequential]
                && [[lindex $outputs 0] getNet] ne "NULL"} {
                lappend nets [[lindex $outputs 0] getNet]
            }
        }
        foreach bterm [$net getBTerms] {
            if {[string match "scan_out*" [$bterm getName]]} {
                return [list port $bterm]
            }
        }
    }
    return {}
}

# A chain runs from a scan input through the SI pin of each scan flop to a scan output. The
# top has 16 chains of its own, the tile 8; chains stay under 1,000 flops, and none ends on a
# synchronizer's first stage.
set lengths {}
set bad_ends {}
foreach bterm [$block getBTerms] {
    if {![regexp {^scan_in\[\d+\]$} [$bterm getName]]} continue
    set net [$bterm getNet]
    set length 0
    set last ""
    set end {}
    while {$net ne "NULL" && $length <= 100000} {
        set end [chain_next $net]
        if {[lindex $end 0] ne "flop"} break
        set last [lindex $end 1]
        incr length
        set net [[$last findITerm QN] getNet]
    }
    if {!$length} continue
    if {[lindex $end 0] ne "port" || [regexp {_sync\.stage1} [$last getName]]} {
        lappend bad_ends [$bterm getName]
    }
    lappend lengths $length
}
set wanted_chains [expr {$level eq "top" ? 16 : 8}]
set longest [expr {[llength $lengths] ? [tcl::mathfunc::max {*}$lengths] : 0}]
report "scan chains" [expr {[llength $lengths] == $wanted_chains && ![llength $bad_ends]}] \
    "[llength $lengths] chains (wants $wanted_chains), [llength $bad_ends] without a proper end [lrange $bad_ends 0 4]"
report "scan length" [expr {$longest > 0 && $longest <= 1000}] "longest chain $longest flops (at most 1000)"

exit [expr {$failures > 0}]

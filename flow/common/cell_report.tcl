# Cells, flops and threshold flavours of the block, to the log and to a file.
# SLVT counts against its limit of 32% of the logic cells. Returns the logic
# cell area in um2.
proc report_cell_mix {file} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set counts [dict create logic 0 flops 0 clock_gates 0 physical 0 L 0 R 0 SL 0]
    set area 0.0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        set name [$master getName]
        set type [$master getType]
        if {[string match *WELLTAP $type] || [string match ENDCAP* $type] || [string match *SPACER $type]} {
            dict incr counts physical
            continue
        }
        dict incr counts logic
        set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
        if {[string match DFF* $name] || [string match SDF* $name]} {
            dict incr counts flops
        }
        if {[string match ICG* $name]} {
            dict incr counts clock_gates
        }
        if {[regexp {_ASAP7_75t_([A-Z]+)$} $name -> flavour]} {
            dict incr counts $flavour
        }
    }

    set logic [dict get $counts logic]
    set lines [list \
        "logic cells [dict get $counts logic], area [format %.1f $area] um2" \
        "flops [dict get $counts flops], clock gates [dict get $counts clock_gates]" \
        "taps and end caps [dict get $counts physical]"]
    foreach flavour {L R SL} {
        set count [dict get $counts $flavour]
        lappend lines [format "flavour %-2s %6d cells %5.1f%%" $flavour $count [expr {100.0 * $count / $logic}]]
    }
    if {[dict get $counts SL] > 0.32 * $logic} {
        lappend lines "SLVT above 32% of the logic cells"
    }

    set channel [open $file w]
    foreach line $lines {
        puts $line
        puts $channel $line
    }
    close $channel
    return $area
}

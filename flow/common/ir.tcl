set results $::env(RESULTS_DIR)
set level $::env(LEVEL)

source flow/common/read_kit.tcl
if {$level eq "top"} {
    read_lef $::env(TILE_LEF)
    read_liberty $::env(TILE_LIB)
}
# An earlier stage can be estimated too, without its wires.
set stage [expr {[info exists ::env(IR_STAGE)] ? $::env(IR_STAGE) : "final"}]
read_db $results/$stage.odb
if {[file exists $results/$stage.spef]} {
    read_spef $results/$stage.spef
}
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# POWER
# No workload runs here, so every input toggles in one cycle of five and the
# logic takes the default activity of the timer.
set_power_activity -input -activity 0.2
report_power -digits 3 > $results/power.rpt
set file [open $results/power.rpt]
regexp -line {^Total\s+\S+\s+\S+\s+\S+\s+(\S+)} [read $file] -> total
close $file
set channel [open $results/power_total.txt w]
puts $channel $total
close $channel

# For a check at sign-off's workload power, the own cells' power can be given as a total, which
# is spread over them by area.
if {[info exists ::env(CELL_POWER_MW)]} {
    set cell_area 0.0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {![$master isBlock]} {
            set cell_area [expr {$cell_area + [$master getWidth] * double([$master getHeight])}]
        }
    }
    set total [expr {$::env(CELL_POWER_MW) / 1000.0}]
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {![$master isBlock]} {
            set area [expr {[$master getWidth] * double([$master getHeight])}]
            set_pdnsim_inst_power -inst [$inst getName] -power [expr {$total * $area / $cell_area}]
        }
    }
}

# Each tile draws its own run's power from VDD_XB and VSS.
if {$level eq "top"} {
    set file [open $::env(TILE_POWER)]
    set tile_power [string trim [read $file]]
    close $file
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock]} {
            set_pdnsim_inst_power -inst [$inst getName] -power $tile_power
        }
    }
}

# GRID RESISTANCE
source flow/common/grid_resistance.tcl

# SOURCES
# The top is fed at points on each bump's own M9 strap under its pad, from the
# list that the floorplan wrote. The tile is fed only where the top's M7 straps
# land on its M6 pins, at the points that sign-off takes too.
set tile_sources {}
if {$level eq "tile"} {
    set file [open signoff/xb_tile_sources.toml]
    foreach line [split [read $file] \n] {
        if {[regexp {^(\w+) = \[$} $line -> net]} continue
        if {[regexp {^\s*\["M6", ([-0-9.]+), ([-0-9.]+)\],?$} $line -> x y]} {
            dict lappend tile_sources $net [list $x $y]
        }
    }
    close $file
}

proc write_sources {net file volts} {
    global results level tile_sources
    set channel [open $file w]
    set count 0
    if {$level eq "top"} {
        set bumps [open $results/bumps.csv]
        gets $bumps
        while {[gets $bumps line] >= 0} {
            lassign [split $line ,] name layer x y
            if {$name ne $net} continue
            puts $channel "$x,$y,1.6,$volts"
            incr count
        }
        close $bumps
    } else {
        if {![dict exists $tile_sources $net]} {
            error "signoff/xb_tile_sources.toml has no feed points of $net"
        }
        foreach point [dict get $tile_sources $net] {
            lassign $point x y
            puts $channel [format "%.3f,%.3f,0.3,%s" $x $y $volts]
            incr count
        }
    }
    close $channel
    return $count
}

# DROP
set volts $::env(SUPPLY_VOLTS)
set report [open $results/ir.rpt w]
puts $report "power [format %.3f [expr {$total * 1000}]] mW at the typical corner, supply $volts V"
if {$level eq "top"} {
    puts $report "each tile [format %.3f [expr {$tile_power * 1000}]] mW"
}
foreach net $::env(SUPPLY_NETS) {
    set sources [write_sources $net $results/ir_$net.vsrc $volts]
    with_output_to_variable text {
        analyze_power_grid -net $net -vsrc $results/ir_$net.vsrc -voltage_file $results/ir_$net.csv
    }
    puts $text
    set worst ""
    regexp -nocase {worst[a-z ]*ir drop\s*:?\s*([0-9.eE+-]+)\s*(\S*)} $text -> worst unit
    puts $report "$net: $sources sources, worst drop $worst $unit"
    foreach line [split $text \n] {
        if {[regexp -nocase {drop|voltage} $line]} {
            puts $report "    [string trim $line]"
        }
    }
}
close $report

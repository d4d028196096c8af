set results $::env(RESULTS_DIR)
set level $::env(LEVEL)

source flow/common/read_kit.tcl
if {$level eq "top"} {
    read_lef $::env(TILE_LEF)
    read_liberty $::env(TILE_LIB)
}
read_db $results/final.odb
read_spef $results/final.spef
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
# The platform gives M8 and M9 no resistance, which stops the analysis. These
# are the values of the extraction rules.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 0.1
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 0.1

# SOURCES
# The top is fed at points on each bump's own M9 strap under its pad, from the
# list that the floorplan wrote. The tile is fed where the top's M7 straps,
# 10.8 um apart, land on its M6 pins.
proc write_sources {net file volts} {
    global results level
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
        foreach bterm [[[ord::get_db_block] findNet $net] getBTerms] {
            foreach bpin [$bterm getBPins] {
                foreach box [$bpin getBoxes] {
                    set y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
                    set low [ord::dbu_to_microns [$box xMin]]
                    set high [ord::dbu_to_microns [$box xMax]]
                    for {set x [expr {$low + 5.4}]} {$x < $high} {set x [expr {$x + 10.8}]} {
                        puts $channel [format "%.3f,%.3f,0.3,%s" $x $y $volts]
                        incr count
                    }
                }
            }
        }
    }
    close $channel
    return $count
}

# DROP
set volts $::env(SUPPLY_VOLTS)
set report [open $results/ir.rpt w]
puts $report "power [format %.3f [expr {$total * 1000}]] mW at the typical corner, supply $volts V"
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

# POWER OF THE TOP'S OWN CELLS
# Sign-off's own_power_mw of the top's whole run: its power without the tiles' own runs.
set own_power $::env(OWN_POWER_MW)
if {![string is double -strict $own_power] || $own_power <= 0} {
    error "the top's own cells draw '$own_power' mW, which is no power to share among them"
}

read_lef $::env(TECH_LEF)
foreach lef $::env(SC_LEF) {
    read_lef $lef
}
read_lef $::env(TILE_LEF)

# CONTACT CURRENT SINKS
# Each contact becomes an instance of its own, with one pin over the contact, so that it can draw
# the current that the tile's own drop run sent through it. The sinks' masters come from a LEF of
# their own, because the timer must know every master that the solver asks for power.
set side 0.288
set lef [open $::env(RESULTS_DIR)/contact_sinks.lef w]
puts $lef "VERSION 5.8 ;\nBUSBITCHARS \"\[\]\" ;\nDIVIDERCHAR \"/\" ;"
foreach net_name $::env(SUPPLY_NETS) {
    set use [expr {$net_name eq "VSS" ? "GROUND" : "POWER"}]
    puts $lef "MACRO contact_$net_name\n  CLASS BLOCK ;\n  ORIGIN 0 0 ;\n  SIZE $side BY $side ;"
    puts $lef "  PIN $net_name\n    DIRECTION INOUT ;\n    USE $use ;\n    PORT\n      LAYER $::env(PIN_LAYER) ;"
    puts $lef "        RECT 0 0 $side $side ;\n    END\n  END $net_name\nEND contact_$net_name"
}
puts $lef "END LIBRARY"
close $lef
read_lef $::env(RESULTS_DIR)/contact_sinks.lef
read_def $::env(DEF_FILE)
set db [ord::get_db]
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set volts $::env(SUPPLY_VOLTS)
set scale $::env(POWER_SCALE)

source flow/top/drop_solve.tcl
lassign [drop::split_instances $block] tiles cells

# CONTACTS OF THE TOP'S STRAPS
set contacts {}
set file [open $::env(CONTACTS_FILE)]
gets $file
while {[gets $file line] >= 0} {
    lassign [split $line ,] net_name inst_name x y
    dict lappend contacts "$inst_name $net_name" [list $x $y]
}
close $file

# The tile's pins leave the nets solved here, because the map already holds how the tile's own
# grid shares its current.
set side [expr {round($side * $dbu)}]
set tile_width [ord::dbu_to_microns [[[lindex $tiles 0] getMaster] getWidth]]
set tile_height [ord::dbu_to_microns [[[lindex $tiles 0] getMaster] getHeight]]
set faults 0
set largest 0.0
set sinks {}
foreach inst $tiles {
    set tile [$inst getName]
    set orient [$inst getOrient]
    set map_file $::env(MAP_$orient)
    set origin_x [ord::dbu_to_microns [[$inst getBBox] xMin]]
    set origin_y [ord::dbu_to_microns [[$inst getBBox] yMin]]
    foreach net_name $::env(SUPPLY_NETS) {
        set net [$block findNet $net_name]
        [$inst findITerm $net_name] disconnect
        set total 0.0
        set count 0
        set file [open $map_file]
        gets $file
        while {[gets $file line] >= 0} {
            lassign [split $line ,] map_net x y current
            if {$map_net ne $net_name} continue
            switch $orient {
                R0 { set top_y [expr {$origin_y + $y}] }
                MX { set top_y [expr {$origin_y + $tile_height - $y}] }
                default { error "$tile: no mapping for orientation $orient" }
            }
            set top_x [expr {$origin_x + $x}]

            # Each mapped point must land on one of the top's contacts on this tile, both in the
            # tile's own frame
            set found 0
            foreach point [dict get $contacts "$tile $net_name"] {
                lassign $point contact_x contact_y
                if {abs($contact_x - $x) < 0.2 && abs($contact_y - $y) < 0.2} {
                    set found 1
                    break
                }
            }
            if {!$found} {
                puts [format "FAIL %s %s: mapped point (%.3f, %.3f) has no contact" $tile $net_name $top_x $top_y]
                incr faults
                continue
            }

            set name "sink_${tile}_${net_name}_$count"
            set sink [odb::dbInst_create $block [$db findMaster contact_$net_name] $name]
            $sink setLocation [expr {round($top_x * $dbu) - $side / 2}] [expr {round($top_y * $dbu) - $side / 2}]
            $sink setPlacementStatus FIRM
            [$sink findITerm $net_name] connect $net
            set_pdnsim_inst_power -inst $name -power [expr {$current * $volts * $scale}]
            dict lappend sinks "$tile $net_name" $name
            set total [expr {$total + $current}]
            set largest [expr {max($largest, $current)}]
            incr count
        }
        close $file
        set expected [expr {$::env(TILE_POWER_MW) / 1000.0 / $volts}]
        set error_pct [expr {100.0 * ($total - $expected) / $expected}]
        puts [format "%s %s: %d contact sinks, %.4f mA of %.4f mA (%+.3f%%)" $tile $net_name $count \
            [expr {$total * 1e3}] [expr {$expected * 1e3}] $error_pct]
        if {abs($error_pct) > 0.5} {
            puts "FAIL $tile $net_name: the map's current misses the tile's by more than 0.5%"
            incr faults
        }
    }
    set_pdnsim_inst_power -inst $tile -power 0.0
}
if {$faults} {
    error "$faults faults in the current map"
}

# OWN CELLS' SHARE
drop::share_cell_power $cells $own_power $scale
drop::set_net_voltages $block $volts

source flow/common/grid_resistance.tcl

# DROP
set results $::env(RESULTS_DIR)
set report [open $::env(REPORT_FILE) w]
set details [open $results/contacts.rpt w]
foreach net_name $::env(SUPPLY_NETS) {
    set ground [expr {[[$block findNet $net_name] getSigType] eq "GROUND"}]
    lassign [drop::solve $block $net_name $::env(BUMPS_FILE) $results $volts] percent worst count
    puts $report [format "%s %.2f %% %.2f mV %d sources, power x%s" $net_name $percent [expr {$worst * 1000}] $count $scale]

    # Worst contact of each tile, from the voltage at its sinks' pins
    set worst_of {}
    set file [open $results/${net_name}_voltage.csv]
    gets $file
    while {[gets $file line] >= 0} {
        lassign [split $line ,] inst_name terminal layer x y voltage
        if {![regexp {^sink_(u_\w+_s[12]_[01])_} $inst_name -> tile]} continue
        set drop [expr {$ground ? $voltage : $volts - $voltage}]
        if {![dict exists $worst_of $tile] || $drop > [dict get $worst_of $tile]} {
            dict set worst_of $tile $drop
        }
    }
    close $file
    if {[dict size $worst_of] != [llength $tiles]} {
        error "the voltage file of $net_name lacks the contacts of some tiles"
    }
    dict for {tile drop} $worst_of {
        puts $details [format "%s %s worst contact %.2f %% %.2f mV" $net_name $tile [expr {100 * $drop / $volts}] [expr {$drop * 1000}]]
    }
}
puts $details [format "largest contact current %.4f mA, power x%s" [expr {$largest * $scale * 1e3}] $scale]
close $details
close $report

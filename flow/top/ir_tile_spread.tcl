# POWER OF THE TOP'S OWN CELLS
# Sign-off's own_power_mw of the top's whole run: its power without the tiles' own runs.
set cell_power $::env(OWN_POWER_MW)
if {![string is double -strict $cell_power] || $cell_power <= 0} {
    error "the top's own cells draw '$cell_power' mW, which is no power to share among them"
}

read_lef $::env(TECH_LEF)
foreach lef $::env(SC_LEF) {
    read_lef $lef
}
read_lef $::env(TILE_LEF)
read_def $::env(DEF_FILE)
set block [ord::get_db_block]
set tech [ord::get_db_tech]

source flow/top/drop_solve.tcl
lassign [drop::split_instances $block] tiles cells

# TILE PIN PIECES
# With the pins cut at the contacts, each piece is a pin of its own on the tile's net, so the
# solver feeds the tile's current in at every piece instead of at the middle of each strip.
foreach net_name $::env(PIECE_NETS) {
    add_global_connection -net $net_name -inst_pattern .* -pin_pattern "^${net_name}_P\[0-9\]+\$"
}
if {[llength $::env(PIECE_NETS)]} {
    global_connect
}

# Every piece must hold a cut up to the top's straps, or the piece feeds the grid through nothing
# but its neighbours.
proc contact_points {net} {
    set points {}
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia]} continue
            set via [$box getTechVia]
            if {$via eq "NULL"} {
                set via [$box getBlockVia]
            }
            if {[[$via getBottomLayer] getName] eq $::env(PIN_LAYER)} {
                lappend points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
            }
        }
    }
    return $points
}

set faults 0
foreach net_name $::env(PIECE_NETS) {
    set net [$block findNet $net_name]
    set points [contact_points $net]
    foreach inst $tiles {
        set pieces 0
        set bare 0
        foreach iterm [$inst getITerms] {
            if {![regexp "^${net_name}_P\[0-9\]+\$" [[$iterm getMTerm] getName]]} continue
            incr pieces
            if {[$iterm getNet] ne $net} {
                puts "FAIL [$inst getName]/[[$iterm getMTerm] getName] is not on $net_name"
                incr faults
                continue
            }
            set box [$iterm getBBox]
            set found 0
            foreach point $points {
                lassign $point x y
                if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
                    set found 1
                    break
                }
            }
            if {!$found} {
                incr bare
                puts [format "FAIL %s/%s at (%.3f, %.3f) has no contact" [$inst getName] [[$iterm getMTerm] getName] \
                    [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]]
            }
        }
        if {!$pieces} {
            puts "FAIL [$inst getName] has no $net_name pin pieces"
            incr faults
        }
        incr faults $bare
        puts "[$inst getName] $net_name: $pieces pieces, $bare without contact"
    }
}
if {$faults} {
    error "$faults tile pin faults"
}

# POWER
# Each tile draws its own whole run's power, and the top's own cells share their own power by
# area.
set scale $::env(POWER_SCALE)
foreach inst $tiles {
    set_pdnsim_inst_power -inst [$inst getName] -power [expr {$::env(TILE_POWER_MW) * $scale / 1000.0}]
}
drop::share_cell_power $cells $cell_power $scale
drop::set_net_voltages $block $::env(SUPPLY_VOLTS)

# GRID RESISTANCE
source flow/common/grid_resistance.tcl

# DROP
set results $::env(RESULTS_DIR)
set report [open $::env(REPORT_FILE) w]
foreach net_name $::env(SUPPLY_NETS) {
    lassign [drop::solve $block $net_name $::env(BUMPS_FILE) $results $::env(SUPPLY_VOLTS) \
        -enable_em -em_outfile $results/${net_name}_current.csv] percent worst count
    puts $report [format "%s %.2f %% %.2f mV %d sources, power x%s" $net_name $percent [expr {$worst * 1000}] $count $scale]
}
close $report

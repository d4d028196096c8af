source scripts/measure/common.tcl

set macro_lef [expr {[info exists ::env(MACRO_LEF)] ? $::env(MACRO_LEF) : ""}]
foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $macro_lef] {
    read_lef $lef
}
read_def $::env(DEF_FILE)
set block [ord::get_db_block]

proc square_microns {width height} {
    expr {[ord::dbu_to_microns $width] * [ord::dbu_to_microns $height]}
}

# CELLS
# Fill and decap cells (LEF class CORE SPACER) and taps (CORE WELLTAP) are no
# logic and are left out of the cell counts and of the utilization.
set counts [dict create cells 0 slvt_cells 0 lvt_cells 0 rvt_cells 0 fill 0 decap 0 taps 0 macros 0]
set areas [dict create cells 0.0 slvt_cells 0.0 taps 0.0 macros 0.0]
set unconnected {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [square_microns [$master getWidth] [$master getHeight]]
    set type [$master getType]
    set name [$master getName]

    # Supply pins of every instance, fill and macros included
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            lappend unconnected "[$inst getName]/[[$iterm getMTerm] getName]"
        }
    }

    if {[$master isBlock]} {
        dict incr counts macros
        dict incr counts macros_$name
        set box [$inst getBBox]
        dict set areas macros [expr {[dict get $areas macros] + [square_microns [$box getDX] [$box getDY]]}]
        continue
    }
    if {$type eq "CORE_SPACER"} {
        dict incr counts [expr {[string match DECAP* $name] ? "decap" : "fill"}]
        continue
    }
    if {$type eq "CORE_WELLTAP"} {
        dict incr counts taps
        dict set areas taps [expr {[dict get $areas taps] + $area}]
        continue
    }
    dict incr counts cells
    dict set areas cells [expr {[dict get $areas cells] + $area}]

    # ASAP7 names the flavour by suffix: _SL, _L and _R
    switch -glob -- $name {
        *_ASAP7_75t_SL {
            dict incr counts slvt_cells
            dict set areas slvt_cells [expr {[dict get $areas slvt_cells] + $area}]
        }
        *_ASAP7_75t_L { dict incr counts lvt_cells }
        *_ASAP7_75t_R { dict incr counts rvt_cells }
        default { note "cell of no known flavour: $name" }
    }
}
dict for {name count} $counts {
    figure $name $count
}
figure cell_area_um2 [format %.2f [dict get $areas cells]]
figure slvt_area_um2 [format %.2f [dict get $areas slvt_cells]]
figure tap_area_um2 [format %.2f [dict get $areas taps]]
figure macro_area_um2 [format %.2f [dict get $areas macros]]

# UTILIZATION
# Cells inside a macro's outline mean that the macro's LEF is not the one the
# level was placed with, and the free area below would be wrong.
set macro_boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macro_boxes [$inst getBBox]
    }
}
set inside_macros 0
if {[llength $macro_boxes]} {
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        foreach macro $macro_boxes {
            if {[$box xMin] < [$macro xMax] && [$box xMax] > [$macro xMin]
                && [$box yMin] < [$macro yMax] && [$box yMax] > [$macro yMin]} {
                incr inside_macros
                break
            }
        }
    }
}
figure cells_inside_macros $inside_macros

set core [$block getCoreArea]
set core_area [square_microns [$core dx] [$core dy]]
set free_area [expr {$core_area - [dict get $areas macros]}]
figure core_area_um2 [format %.2f $core_area]
if {$free_area > 0} {
    figure utilization_pct [format %.2f [expr {100.0 * [dict get $areas cells] / $free_area}]]
}

# SUPPLY
figure unconnected_supply_pins [llength $unconnected]
foreach pin [lrange $unconnected 0 19] {
    note "unconnected supply pin: $pin"
}
set bare_supplies {}
set supplies 0
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    incr supplies
    if {![llength [$net getSWires]] && [$net getWire] eq "NULL"} {
        lappend bare_supplies [$net getName]
    }
}
figure supply_nets $supplies
figure supply_nets_without_wire [llength $bare_supplies]
foreach name $bare_supplies {
    note "supply net without wire: $name"
}

# ROUTING
# A net with a single pin needs no wire. It is counted apart.
set unrouted {}
set single 0
set signal_nets 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    incr signal_nets
    set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
    if {$pins < 2} {
        incr single
        continue
    }
    if {[$net getWire] eq "NULL" && ![llength [$net getSWires]]} {
        lappend unrouted [$net getName]
    }
}
figure signal_nets $signal_nets
figure single_pin_nets $single
figure unrouted_nets [llength $unrouted]
foreach name [lrange $unrouted 0 19] {
    note "unrouted net: $name"
}

write_summary

# The drop is solved with the platform's resistances: per micron of a minimum-width wire, so per
# square once multiplied by that width, and per cut. The platform gives M8 and M9 none, and the
# solver stops without them, so they take M7's sheet resistance.
set tech [ord::get_db_tech]
set file [open $::env(SET_RC_TCL)]
foreach line [split [read $file] \n] {
    if {[regexp {set_layer_rc -layer (\S+) -resistance (\S+)} $line -> name kohms]} {
        set layer [$tech findLayer $name]
        set sheet($name) [expr {$kohms * 1000 * [ord::dbu_to_microns [$layer getWidth]]}]
        $layer setResistance $sheet($name)
    } elseif {[regexp {set_layer_rc -via (\S+) -resistance (\S+)} $line -> name kohms]} {
        [$tech findLayer $name] setResistance [expr {$kohms * 1000}]
    }
}
close $file
foreach name {M8 M9} {
    [$tech findLayer $name] setResistance $sheet(M7)
}
[$tech findLayer V9] setResistance [[$tech findLayer V8] getResistance]

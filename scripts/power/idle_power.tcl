foreach lib $::env(POWER_LIBS) {
    read_liberty $lib
}
foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(POWER_MACRO_LEFS)] {
    read_lef $lef
}
read_def $::env(POWER_DEF)
read_spef $::env(POWER_SPEF)
set_cmd_units -time ns

# CLOCKS
foreach {port period} $::env(POWER_CLOCKS) {
    create_clock -name $port -period $period [get_ports $port]
}
set_propagated_clock [all_clocks]

# ACTIVITY
# Every pin of a net takes the net's density and duty from the dump. The calls below take
# densities per second, so the per-ns figures of the activity file are scaled here.
set annotated 0
set missing {}
proc annotate {name density duty} {
    set per_second [expr {$density * 1e9}]
    set net [get_nets -quiet $name]
    # Port bits are found by their bus names, other nets by their escaped names
    set bus_name [string map {"\\\[" "\[" "\\\]" "\]"} $name]
    set port [get_ports -quiet $bus_name]
    if {$port ne ""} {
        sta::set_power_pin_activity [sta::get_port_pin $port] $per_second $duty
        incr ::annotated
        if {$net eq ""} {
            set net [get_nets -quiet $bus_name]
        }
    }
    if {$net eq ""} {
        if {$port eq ""} {
            lappend ::missing $name
        }
        return
    }
    foreach pin [get_pins -quiet -of_objects $net] {
        sta::set_power_pin_activity $pin $per_second $duty
        incr ::annotated
    }
}
source $::env(POWER_ACTIVITY)
puts "ANNOTATED $annotated pins"
puts "MISSING [llength $missing] nets [lrange $missing 0 9]"

sta::redirect_file_begin $::env(POWER_REPORT)
report_power -digits 6
sta::redirect_file_end
puts "SCRIPT FINISHED"

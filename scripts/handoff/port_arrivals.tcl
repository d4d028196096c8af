source flow/common/read_kit.tcl
foreach netlist $::env(NETLISTS) {
    read_verilog $netlist
}
link_design -hier $::env(TOP)
foreach {instance spef} $::env(PARASITICS) {
    if {$instance eq "-"} {
        read_spef $spef
    } else {
        read_spef -path $instance $spef
    }
}

# CONSTRAINTS
# Read without their input drivers, as the block's views are written: in the chip the clock
# port is driven by the chip's own tree, and a driver here would count into every arc. The
# views hold delays without the derates, so the derates are taken off here too.
rename set_driving_cell view_set_driving_cell
proc set_driving_cell {args} {}
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
rename set_driving_cell {}
rename view_set_driving_cell set_driving_cell
set_propagated_clock [all_clocks]
unset_timing_derate

# ARRIVALS
# Only paths from registers count, as in a clock-to-output arc.
set clock_pins [all_registers -edge_triggered -clock_pins]
set channel [open $::env(ARRIVALS) w]
puts $channel "corner $::env(CORNER)"
foreach port $::env(PORTS) {
    foreach edge {rise fall} {
        foreach delay {max min} {
            set ends [find_timing_paths -path_delay $delay -from $clock_pins -${edge}_to [get_ports $port]]
            if {![llength $ends]} {
                error "no $delay path to the $edge edge of $port"
            }
            set end [lindex $ends 0]
            set point [lindex [get_property $end points] end]
            puts $channel [format "arrival %s %s %s %.3f %s" $port $edge $delay [get_property $point arrival] \
                [get_name [get_property $end startpoint_clock]]]
        }
    }
}
close $channel

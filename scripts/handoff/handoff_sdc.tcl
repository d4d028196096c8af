# LAYOUT
foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(MACRO_LEF)] {
    read_lef $lef
}
foreach lib [concat $::env(LIB_FILES) $::env(MACRO_LIBS)] {
    read_liberty $lib
}
if {$::env(DEF_FILE) ne ""} {
    read_def $::env(DEF_FILE)
} else {
    read_verilog $::env(NETLIST)
    link_design $::env(TOP)
}
if {$::env(SPEF_FILE) ne ""} {
    read_spef $::env(SPEF_FILE)
}

# CONSTRAINTS
# Nothing is set here beyond what the SDC sets, so a generated SDC that misses a side effect of
# the helper (the propagated clocks) shows in the table.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)

# The timer crashes on a pin's arrival before its first update, so the design is timed here.
sta::worst_slack_cmd max

proc picoseconds {seconds} {
    format %.4f [expr {$seconds * 1e12}]
}

proc pin_time {pin property} {
    set value [get_property $pin $property]
    if {[string match *INF $value]} {
        return none
    }
    picoseconds [sta::time_ui_sta $value]
}

# REFERENCE PINS
# The delays as read name their reference pin, so the pin is taken from the SDC that the timer
# holds rather than from a second call of the helper.
if {[info exists ::env(REFERENCES)] && $::env(REFERENCES) ne ""} {
    set written $::env(REFERENCES).written.sdc
    write_sdc $written
    set channel [open $written]
    set references {}
    while {[gets $channel line] >= 0} {
        if {[regexp {\-clock \[get_clocks \{([^\}]+)\}\].* -reference_pin \[get_pins \{([^\}]+)\}\]} $line -> clock pin]} {
            dict set references $clock $pin 1
        }
    }
    close $channel
    file delete $written
    set channel [open $::env(REFERENCES) w]
    dict for {clock pins} $references {
        foreach name [dict keys $pins] {
            set pin [get_pins $name]
            puts $channel [format "reference %s %s %s %s" $clock $name \
                [pin_time $pin arrival_max_rise] [pin_time $pin arrival_min_rise]]
        }
    }
    puts $channel end
    close $channel
}

# An input that drives no cell, or that case analysis holds constant, starts no timed path, so
# its slack is none. The port pin's own slack reads none there under a delay that counts from a
# reference pin, but a figure under one that counts from the clock edge. Every other port takes
# its pin's slack.
proc port_slack {name pin direction delay} {
    if {$direction eq "input"} {
        set net [[[ord::get_db_block] findBTerm $name] getNet]
        if {$net eq "NULL" || [$net getITermCount] == 0} {
            return none
        }
        if {[sta::pin_sim_logic_value $pin] in {0 1}} {
            return none
        }
    }
    return [pin_time $pin slack_$delay]
}

# PORT TABLE
# Input delays are read as the arrival they give at the port, output delays as the margin less
# the clock arrival it counts from, both from the ideal clock edge. The timer gives the margin
# of a hold check negated. The slack is the worst of the paths through the port.
set channel [open $::env(PORT_TABLE) w]
set ports {}
foreach port [get_ports *] {
    dict set ports [get_full_name $port] $port
}
foreach name [lsort [dict keys $ports]] {
    set port [dict get $ports $name]
    set pin [sta::get_port_pin $port]
    set direction [get_property $port direction]
    puts $channel "port $name $direction"
    foreach delay {max min} {
        foreach edge {rise fall} {
            if {$direction eq "input"} {
                puts $channel "input_delay $name $delay $edge - [pin_time $pin arrival_${delay}_$edge]"
            }
            if {$direction ni {output bidirect tristate}} {
                continue
            }
            foreach end [find_timing_paths -${edge}_to $port -path_delay $delay -group_path_count 1] {
                if {[$end is_output_delay]} {
                    set margin [expr {$delay eq "max" ? [$end margin] : -[$end margin]}]
                    set value [picoseconds [expr {$margin - [$end target_clk_delay]}]]
                    puts $channel "output_delay $name $delay $edge [get_name [$end target_clk]] $value"
                }
            }
        }
        puts $channel "slack $name $delay [port_slack $name $pin $direction $delay]"
    }
}

foreach delay {max min} {
    puts $channel "design worst_slack $delay [picoseconds [sta::worst_slack_cmd $delay]]"
    puts $channel "design negative_slack $delay [picoseconds [sta::total_negative_slack_cmd $delay]]"
}
puts $channel "ports [dict size $ports]"
puts $channel end
close $channel

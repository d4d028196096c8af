# Read by the level's own corner set-up, on the database after the clock tree
source flow/$::env(LEVEL)/load_corners.tcl
read_db $::env(DATABASE)
source $::env(SET_RC_TCL)
read_constraints
estimate_parasitics -placement
if {[info exists ::env(EXTRA_SDC)]} {
    source $::env(EXTRA_SDC)
}

# GATED BANKS
# The registers behind one clock gate, through the buffers and inverters of the tree below it
proc gated_registers {gate} {
    set registers {}
    set pins [get_pins -of_objects $gate -filter "direction == output"]
    while {[llength $pins] > 0} {
        set next {}
        foreach pin $pins {
            foreach load [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == input"] {
                set cell [get_cells -of_objects $load]
                if {[regexp {^(BUF|INV|CKINV|HB)} [get_property $cell ref_name]]} {
                    lappend next {*}[get_pins -of_objects $cell -filter "direction == output"]
                } else {
                    lappend registers $cell
                }
            }
        }
        set pins $next
    }
    return $registers
}

proc worst {pins property} {
    set value ""
    foreach pin $pins {
        set slack [get_property $pin $property]
        if {$slack eq "" || abs($slack) > 1e29} continue
        if {$value eq "" || $slack < $value} {
            set value $slack
        }
    }
    return $value
}

proc shown {value} {
    if {$value eq ""} {
        return "none"
    }
    return [format %.1f $value]
}

# JUDGEMENT
# Each gate of GATE_PATTERN: the setup and hold slack of its enable, and the worst setup and
# hold slack of the paths that end at its registers (their data and scan inputs) or start there.
set out [open $::env(REPORT) w]
puts $out [format "%-64s %5s %8s %8s %8s %8s %8s %8s %s" gate flops en_setup en_hold in_setup in_hold out_setup out_hold verdict]
set failed 0
set judged 0
foreach gate [get_cells -hierarchical $::env(GATE_PATTERN)] {
    set name [get_full_name $gate]
    if {[regexp $::env(GATE_SKIP) $name]} continue
    set enable [get_pins -of_objects $gate -filter "name == ENA"]
    set registers [gated_registers $gate]
    set inputs {}
    set outputs {}
    foreach register $registers {
        lappend inputs {*}[get_pins -of_objects $register -filter "direction == input && name != CLK"]
        lappend outputs {*}[get_pins -of_objects $register -filter "direction == output"]
    }
    set row [list [worst $enable slack_max] [worst $enable slack_min] [worst $inputs slack_max] \
        [worst $inputs slack_min] [worst $outputs slack_max] [worst $outputs slack_min]]
    set verdict PASS
    if {[llength $registers] == 0} {
        set verdict "FAIL no register behind the gate"
    }
    foreach value $row {
        if {$value eq "" || $value < 0} {
            set verdict FAIL
        }
    }
    if {$verdict ne "PASS"} {
        incr failed
    }
    incr judged
    puts $out [format "%-64s %5d %8s %8s %8s %8s %8s %8s %s" $name [llength $registers] {*}[lmap value $row {shown $value}] $verdict]
}
puts $out "gates judged: $judged, failed: $failed"
close $out
if {$judged == 0} {
    puts "FAIL no gate matches $::env(GATE_PATTERN)"
    exit 1
}
puts "gates judged: $judged, failed: $failed"

# SCAN LINKS
# Counts the buffers and delay cells on the links of the scan chains of a routed block: from
# each scan flop's SI pin back through buffers and delay cells to the flop or port that
# drives it. Each link is sorted by the clock group of its two ends. The early group is the
# set of registers that the tree builds ahead of the mean (EARLY_PATTERN, a regular
# expression on instance names with their escapes removed); without one, every flop is at
# the mean.
source scripts/measure/common.tcl

set macro_lef [expr {[info exists ::env(MACRO_LEF)] ? $::env(MACRO_LEF) : ""}]
foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $macro_lef] {
    read_lef $lef
}
read_def $::env(DEF_FILE)
set block [ord::get_db_block]
set early_pattern [expr {[info exists ::env(EARLY_PATTERN)] ? $::env(EARLY_PATTERN) : ""}]

proc is_repeater {inst} {
    regexp {^(BUF|HB)} [[$inst getMaster] getName]
}

proc is_delay_cell {inst} {
    string match HB* [[$inst getMaster] getName]
}

proc is_scan_flop {inst} {
    string match SDF* [[$inst getMaster] getName]
}

proc group_of {inst} {
    if {$::early_pattern ne "" && [regexp $::early_pattern [string map {\\ ""} [$inst getName]]]} {
        return early
    }
    return mean
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return NULL
}

# Whether every reader of a net, through buffers and delay cells, is an SI pin or a scan output
proc scan_only {net} {
    foreach bterm [$net getBTerms] {
        if {![string match "scan_out*" [$bterm getName]]} {
            return 0
        }
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[is_repeater $inst]} {
            foreach out [$inst getITerms] {
                if {[$out isOutputSignal] && ![scan_only [$out getNet]]} {
                    return 0
                }
            }
        } elseif {!([is_scan_flop $inst] && [[$iterm getMTerm] getName] eq "SI")} {
            return 0
        }
    }
    return 1
}

set kinds {port_mean port_early mean_mean early_early early_mean mean_early}
foreach kind $kinds {
    foreach what {links links_with_cells cells delay_cells} {
        dict set counts $kind $what 0
    }
}
set flops 0
set early_flops 0
set scan_cells [dict create]
set si_drivers 0
set si_delay_drivers 0

foreach inst [$block getInsts] {
    if {![is_scan_flop $inst]} continue
    incr flops
    set sink [group_of $inst]
    if {$sink eq "early"} {
        incr early_flops
    }
    set net [[$inst findITerm SI] getNet]
    if {$net eq "NULL"} {
        error "[$inst getName]: SI pin not connected"
    }
    set link_cells 0
    set link_delay_cells 0
    set first 1
    while 1 {
        set driver [driver_of $net]
        if {$driver eq "NULL" || ![is_repeater $driver]} break
        incr link_cells
        if {[is_delay_cell $driver]} {
            incr link_delay_cells
        }
        if {[scan_only $net]} {
            dict set scan_cells [$driver getName] [is_delay_cell $driver]
            if {$first} {
                incr si_drivers
                if {[is_delay_cell $driver]} {
                    incr si_delay_drivers
                }
            }
        }
        set first 0
        set input {}
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal]} {
                set input [$iterm getNet]
            }
        }
        set net $input
        if {$net eq "NULL" || $net eq ""} {
            error "[$driver getName]: input not connected"
        }
    }
    if {$driver ne "NULL" && [is_scan_flop $driver]} {
        set source [group_of $driver]
    } elseif {$driver eq "NULL" && [llength [$net getBTerms]]} {
        set source port
    } else {
        error "[$inst getName]: SI driven by [expr {$driver eq "NULL" ? "nothing" : [[$driver getMaster] getName]}]"
    }
    set kind ${source}_$sink
    dict with counts $kind {
        incr links
        incr links_with_cells [expr {$link_cells > 0}]
        incr cells $link_cells
        incr delay_cells $link_delay_cells
    }
}
if {!$flops} {
    error "no scan flops in $::env(DEF_FILE)"
}

set scan_delay 0
dict for {name delay} $scan_cells {
    incr scan_delay $delay
}
figure scan_flops $flops
figure early_scan_flops $early_flops
figure scan_only_cells [dict size $scan_cells]
figure scan_only_delay_cells $scan_delay
figure scan_only_cells_at_si $si_drivers
figure scan_only_delay_cells_at_si $si_delay_drivers
foreach kind $kinds {
    dict for {what value} [dict get $counts $kind] {
        figure ${kind}_$what $value
    }
}
write_summary

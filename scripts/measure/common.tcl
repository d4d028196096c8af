# FIGURES
# A session writes its figures once at the end, closed by a line "end", so that
# a summary cut short by a crash reads as incomplete.
set ::measure_started [clock milliseconds]
set ::measure_lines {}

proc figure {name value} {
    lappend ::measure_lines "figure $name $value"
}

proc note {text} {
    lappend ::measure_lines "note $text"
}

proc peak_memory_mb {} {
    set status [open /proc/self/status]
    set text [read $status]
    close $status
    if {![regexp {VmHWM:\s+(\d+) kB} $text -> kilobytes]} {
        return -1
    }
    expr {$kilobytes / 1024}
}

proc write_summary {} {
    figure runtime_s [expr {([clock milliseconds] - $::measure_started) / 1000.0}]
    figure peak_memory_mb [peak_memory_mb]
    set file [open $::env(SUMMARY) w]
    puts $file [join $::measure_lines \n]
    puts $file end
    close $file
}

# CAPTURE
# Runs a script with its report output kept, warnings included. Returns the
# text, with a line "ERROR: ..." added when the script fails.
proc capture {script} {
    sta::redirect_string_begin
    set failed [catch {uplevel 1 $script} message]
    set text [sta::redirect_string_end]
    if {$failed} {
        append text "\nERROR: $message\n"
    }
    return $text
}

# EMPTY MATCHES
# While constraints are read, every object query that finds nothing is kept
# with its arguments. This does not rely on any timer's wording of warnings.
# The wrapper avoids {*} because some timers read back the command text of
# each frame as a list when they print a warning.
set ::queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}

proc watch_queries {} {
    set ::empty_queries {}
    foreach command $::queries {
        if {[info commands ::$command] eq ""} continue
        rename ::$command ::watched_$command
        proc ::$command {args} [string map [list COMMAND $command] {
            set found [uplevel 1 [linsert $args 0 ::watched_COMMAND]]
            if {![llength $found] && "-quiet" ni $args} {
                lappend ::empty_queries "COMMAND $args"
            }
            return $found
        }]
    }
}

proc unwatch_queries {} {
    foreach command $::queries {
        if {[info commands ::watched_$command] eq ""} continue
        rename ::$command {}
        rename ::watched_$command ::$command
    }
}

proc warning_lines {text} {
    lmap line [split $text \n] {
        expr {[regexp -nocase {warning|error} $line] ? [string trim $line] : [continue]}
    }
}

# KIT
# read_lef exists only where the timer keeps a layout database.
proc read_kit {libraries {macro_lef ""}} {
    if {[info commands read_lef] ne ""} {
        foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $macro_lef] {
            read_lef $lef
        }
    }
    foreach lib $libraries {
        read_liberty $lib
    }
}

proc link_top {top} {
    if {[info commands read_lef] ne ""} {
        link_design -hier $top
    } else {
        link_design $top
    }
}

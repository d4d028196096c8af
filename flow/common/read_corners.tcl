# Slow corner for setup, fast corner for hold, each from its own Liberty set
read_lef $::env(TECH_LEF)
foreach lef $::env(SC_LEF) {
    read_lef $lef
}

define_corners ss ff
foreach lib $::env(SLOW_LIB_FILES) {
    read_liberty -corner ss $lib
}
foreach lib $::env(FAST_LIB_FILES) {
    read_liberty -corner ff $lib
}

# One extraction serves both corners, and each corner reads it for itself:
# read once, the fast corner's hold came out 6 ps off.
proc read_extracted {spef} {
    foreach corner {ss ff} {
        read_spef -corner $corner $spef
    }
}

source flow/common/reports.tcl

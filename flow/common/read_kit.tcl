read_lef $::env(TECH_LEF)
foreach lef $::env(SC_LEF) {
    read_lef $lef
}

foreach lib $::env(LIB_FILES) {
    read_liberty $lib
}

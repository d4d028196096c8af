set results $::env(RESULTS_DIR)

source flow/common/read_kit.tcl
read_lef $::env(TILE_LEF)
read_liberty $::env(TILE_LIB)

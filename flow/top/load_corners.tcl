set results $::env(RESULTS_DIR)

source flow/common/read_corners.tcl
read_lef $::env(TILE_LEF)
read_liberty -corner ss $::env(TILE_LIB_SS)
read_liberty -corner ff $::env(TILE_LIB_FF)

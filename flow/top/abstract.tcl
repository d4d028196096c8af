source flow/common/read_kit.tcl
read_lef $::env(TILE_LEF)
read_db $::env(RESULTS_DIR)/final.odb

# Every layer that the block uses is blocked over its whole outline, so the chip routes
# nothing across it.
write_abstract_lef -bloat_occupied_layers $::env(VIEW_DIR)/pathein_xbar.lef

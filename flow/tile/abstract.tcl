set results $::env(RESULTS_DIR)

source flow/common/read_kit.tcl
read_db $results/final.odb

# Every layer that the tile uses is blocked over the whole tile, so the top
# routes over it only on M7.
write_abstract_lef -bloat_occupied_layers $results/views/xb_tile.lef

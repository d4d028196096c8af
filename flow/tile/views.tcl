set results $::env(RESULTS_DIR)
set corner $::env(CORNER)

source flow/common/read_kit.tcl
read_db $results/final.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
read_spef $results/final.spef

write_timing_model -library_name xb_tile_$corner -cell_name xb_tile $results/views/xb_tile_$corner.lib

set results $::env(RESULTS_DIR)
set corner $::env(CORNER)

source flow/common/read_kit.tcl
read_db $results/placed.odb
read_sdc $::env(SDC_FILE)
source $::env(SET_RC_TCL)
estimate_parasitics -placement

write_timing_model -library_name xb_tile_$corner -cell_name xb_tile $results/views/xb_tile_$corner.lib

set results $::env(RESULTS_DIR)
set corner $::env(CORNER)

source flow/common/read_kit.tcl
read_lef $::env(TILE_LEF)
read_liberty $::env(TILE_LIB)
read_db $results/final.odb
set ::clock_tree_built 1

# CONSTRAINTS
# The functional constraints are read without their input drivers. The chip drives the clock
# port from its own tree, and a driver here would count into every arc of the model. The
# driver stands in the port constraints that every mode shares, so the command does nothing
# while they are read.
rename set_driving_cell block_set_driving_cell
proc set_driving_cell {args} {}
read_sdc $::env(SDC_FILE)
rename set_driving_cell {}
rename block_set_driving_cell set_driving_cell
set_propagated_clock [all_clocks]
read_spef $results/final.spef

write_timing_model -library_name pathein_xbar_$corner -cell_name pathein_xbar $::env(VIEW_DIR)/pathein_xbar_$corner.lib

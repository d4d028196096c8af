set results $::env(RESULTS_DIR)

source flow/common/read_kit.tcl
source flow/common/reports.tcl
read_db $results/floorplan.odb
read_sdc $::env(SDC_FILE)
source $::env(SET_RC_TCL)
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal M2-M6 -clock M4-M6
source $::env(LAYOUT_SETTINGS)

# The layout leaves scan_en free, so that the scan enable gets a buffer tree
# and shift paths get hold repair. The sign-off modes hold it by case analysis.
unset_case_analysis [get_ports scan_en]

set block [ord::get_db_block]
source flow/common/scan.tcl

# SCAN CHAINS
# A quick placement first gives the flops the places that the chains follow.
global_placement -skip_io -density 0.70
set lengths [scan::stitch_chains $block 8 2.0]
puts "scan chains: $lengths"

# GLOBAL PLACEMENT
# The crossbar's wires run east and west over the whole tile. Without room between the
# cells, 76% of the tile asked for more than detailed routing could fill, 65 violations
# stayed, and global route read -100 ps. A site of padding on each side took that to
# -15 ps with no crowded gcell left, where a lower density alone gave -34 ps.
set_placement_padding -global -left 1 -right 1
global_placement -timing_driven -density 0.70

# ELECTRICAL REPAIR
estimate_parasitics -placement
buffer_ports
repair_design

# LEGALIZATION
detailed_placement
check_placement -verbose

# The long paths that the netlist brings show before the setup repair.
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 10 -fields {fanout cap slew} -digits 1 > $results/placed_unrepaired.rpt
report_tns -digits 1
report_wns -digits 1

# SETUP REPAIR
# Sizing and buffering only, without pin swaps or rebuilt logic, so that the
# gates stay those of synthesis for the equivalence check.
repair_timing -setup -skip_pin_swap
detailed_placement
check_placement -verbose

# TIMING AT PLACEMENT
estimate_parasitics -placement
report_stage placed
source flow/common/cell_report.tcl
report_cell_mix $results/placed_cells.txt

write_db $results/placed.odb
write_def $results/placed.def

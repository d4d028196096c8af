source flow/top/load.tcl
source flow/common/reports.tcl
read_db $results/floorplan.odb
read_sdc $::env(SDC_FILE)
source $::env(SET_RC_TCL)

# The top's long wires run on M4 to M7, over the tiles and along the channels. The platform's
# signal wire value, a mean that the lower layers weigh on, made 3,500 of them too slow for
# their slew limits, and their 5,000 buffers had no room left in the channels. M6 and M7
# values went too far the other way, and global routing then found paths 200 ps late.
set_wire_rc -signal -layers {M4 M5}
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal M2-M7 -clock M4-M7

# Placement leaves the test controls and scan inputs free, so that they get buffers and the
# shift paths get hold repair. Held by case analysis, the scan inputs that pass straight to the
# tile chains and test_mode kept unbuffered wires of 300 um with edges up to 1.5 ns. The
# sign-off modes hold them by case analysis.
unset_case_analysis [get_ports {scan_en test_mode scan_in[*]}]

set block [ord::get_db_block]
source flow/top/scan.tcl

# CLAMPS

# The wire from a tile pin to its clamp carries the switched rail and takes no buffer, so every
# clamp is fixed at the free place nearest its pin before the other cells are placed. Repair
# then works on the clamp outputs. The cfg and scan clamps of the east column stand at the
# nearest rows beyond the side channel, which has none.
source flow/top/clamps.tcl
lassign [clamps::place_at_pins $block 30.0] clamp_count clamp_move
puts [format "clamps fixed at their tile pins: %d, farthest %.2f um" $clamp_count $clamp_move]

# GLOBAL PLACEMENT

# The flops at the tile pins have 120 ps on the top's side, so the slack weights are raised
# well above the default to hold them at their pins.
global_placement -timing_driven -density 0.75 -timing_driven_net_weight_max 15 \
    -timing_driven_nets_percentage 30

# SCAN CHAINS

set lengths [top_scan::stitch_chains $block 64 16 2.0]
puts "scan chains: $lengths"

# REPAIR

estimate_parasitics -placement
buffer_ports -buffer_cell BUFx2_ASAP7_75t_R
repair_design
repair_timing -setup

# LEGALIZATION

detailed_placement

# Legalization moves the flops at the tile pins by a few sites, which costs their 120 ps paths
# tens of picoseconds, so timing is repaired once more on the legal places.
estimate_parasitics -placement
repair_timing -setup
detailed_placement
check_placement -verbose

# TIMING AT PLACEMENT

estimate_parasitics -placement
report_stage placed

write_db $results/placed.odb
write_def $results/placed.def

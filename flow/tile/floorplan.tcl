set results $::env(RESULTS_DIR)

source flow/common/read_kit.tcl
read_verilog $results/synth.v
link_design $::env(DESIGN_NAME)
read_sdc $::env(SDC_FILE)
source $::env(SET_RC_TCL)

# CELL COUNT
source flow/common/cell_report.tcl
set cell_area [report_cell_mix $results/netlist_cells.txt]

# DIE SIZE
# The core comes from the block outline, which holds the tile's cells at 62% once the
# flops are scan flops and every port but the clock has its buffer (BUFx3, the cell that
# buffer_ports takes). Rows are 0.27 um and sites 0.054 um, and the core sits 1.08 um
# inside the die, a whole number of rows and sites.
set block [ord::get_db_block]
source flow/common/scan.tcl
source flow/common/outline.tcl
set scan_area [scan::added_area $block]
set port_buffers [expr {[llength [$block getBTerms]] - 1}]
set buffer_area [expr {$port_buffers * [scan::area [[ord::get_db] findMaster BUFx3_ASAP7_75t_R]]}]
set margin 1.08
set core_width [expr {$outline_tile_core_sites * 0.054}]
set core_height [expr {$outline_tile_core_rows * 0.27}]
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
puts [format "scan flops add %.1f um2, port buffers %.1f um2" $scan_area $buffer_area]
puts [format "core %.3f x %.3f um, die %.3f x %.3f um, starting utilization %.1f%%" \
    $core_width $core_height $die_width $die_height \
    [expr {100.0 * ($cell_area + $scan_area + $buffer_area) / ($core_width * $core_height)}]]

initialize_floorplan -site $::env(PLACE_SITE) \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source flow/common/tracks.tcl

# SCAN FLOPS
puts "scan flops: [scan::swap_flops $block scan_en]"

source flow/tile/taps.tcl
source flow/tile/pdn.tcl
source flow/tile/pins.tcl

# REPORTS
report_design_area

write_db $results/floorplan.odb
write_def $results/floorplan.def

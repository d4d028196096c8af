source flow/top/load.tcl
read_verilog $results/synth.v
link_design pathein_xbar
read_sdc $::env(SDC_FILE)

set block [ord::get_db_block]

# CLAMPS
# A buffer between a tile pin and its clamp, or a clamp remapped into another gate, would put a
# cell on VDD with an input from the switched rail. Repair therefore leaves the clamps and the
# tile output nets alone.
set clamp_count 0
foreach inst [$block getInsts] {
    if {[string match {*u_clamp_*} [$inst getName]]} {
        $inst setDoNotTouch 1
        incr clamp_count
    } elseif {[[$inst getMaster] isBlock]} {
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                [$iterm getNet] setDoNotTouch 1
            }
        }
    }
}
puts "clamps kept: $clamp_count"

set tile_master [[ord::get_db] findMaster xb_tile]
set tile_width [ord::dbu_to_microns [$tile_master getWidth]]
set tile_height [ord::dbu_to_microns [$tile_master getHeight]]
foreach lib [[ord::get_db] getLibs] {
    if {[$lib findSite $::env(PLACE_SITE)] ne "NULL"} {
        set site [$lib findSite $::env(PLACE_SITE)]
    }
}
set site_width [ord::dbu_to_microns [$site getWidth]]
set row_height [ord::dbu_to_microns [$site getHeight]]

# TOP CELL AREA

# The top's own cells count with their scan flops and with the buffer that every port gets.
source flow/top/scan.tcl
set port_buffer BUFx2_ASAP7_75t_R
set cell_area [scan::added_area $block]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        set cell_area [expr {$cell_area + [scan::area [$inst getMaster]]}]
    }
}
set port_count [llength [$block getBTerms]]
set cell_area [expr {$cell_area + $port_count * [scan::area [[ord::get_db] findMaster $port_buffer]]}]

# OUTLINE

# Two columns of four tiles at 1.5:1, sized by the block outline so that the top's rows start
# at 62%. Only M7 is free over the tiles and it runs north to south, so every wire that runs
# east or west does so in the bands and the row channels. The side channels and the central
# channel carry the cfg, scan and reset nets to the tiles' short edges and have no rows. The
# side channels take the widest gap allowed, 12 um, and the central one 8 to 9 um.
# One row above and below each tile and two sites beside it stay free, so that the tile pins
# can be reached without crossing cell pins.
source flow/common/outline.tcl
set halo_x [expr {2 * $site_width}]
set halo_y $row_height
set tile_sites [expr {int(ceil($tile_width / $site_width - 1e-9))}]
set tile_rows [expr {int(ceil($tile_height / $row_height - 1e-9))}]
set side_sites $outline_side_sites
set center_sites $outline_center_sites
set die_width [expr {(2 * $tile_sites + $center_sites + 2 * $side_sites) * $site_width}]
set row_count $outline_row_count
set die_height [expr {$row_count * $row_height}]

# Weights of south band, row channels 0-1, 1-2 and 2-3, north band. A tile output takes 120 ps
# outside the tile, so its clamp and the register that it feeds stand in the channel beside
# it, and a register that feeds a tile input stands beside that tile. Each row channel of a
# column then holds two banks of 592 flops (a link stage and an edge or a second link stage),
# and each band one. Registered port paths cross a tile on M7 instead. With the bands at twice
# the weight of the row channels, the egress and target banks of the upper rows did not fit
# beside their tiles, and 4,286 nets crossed the upper tiles where M7 has 3,258 tracks. The
# rows under the south pins are taken out later, so they come on top of the south band.
set channel_weights {1 2 2 2 1}
set pin_keepout 2.16
set keepout_rows [expr {int(ceil($pin_keepout / $row_height - 1e-9))}]
set spare_rows [expr {$row_count - 4 * $tile_rows - $keepout_rows}]
set weight_sum [tcl::mathop::+ {*}$channel_weights]
set channel_rows {}
foreach weight $channel_weights {
    lappend channel_rows [expr {int(floor($spare_rows * $weight / $weight_sum))}]
}
lset channel_rows 2 [expr {[lindex $channel_rows 2] + $spare_rows - [tcl::mathop::+ {*}$channel_rows]}]
lset channel_rows 0 [expr {[lindex $channel_rows 0] + $keepout_rows}]

set side_width [expr {$side_sites * $site_width}]
initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $side_width 0 [expr {$die_width - $side_width}] $die_height] -site $::env(PLACE_SITE)
source flow/common/tracks.tcl

puts [format "outline %.3f x %.3f um, channels of %s rows, central channel %.3f um, side channels %.3f um" \
    $die_width $die_height $channel_rows [expr {$center_sites * $site_width}] [expr {$side_sites * $site_width}]]
puts [format "top cells with scan flops and port buffers %.1f um2" $cell_area]

# TILES

# Request tiles face north in the west column, reply tiles are mirrored in the east column,
# each column listed from the south.
set west_x [expr {$side_sites * $site_width}]
set east_x [expr {($side_sites + $tile_sites + $center_sites) * $site_width}]
set columns [list \
    [list $west_x R0 {u_req_s1_0 u_req_s1_1 u_req_s2_0 u_req_s2_1}] \
    [list $east_x MX {u_rsp_s2_1 u_rsp_s2_0 u_rsp_s1_1 u_rsp_s1_0}]]
foreach column $columns {
    lassign $column x orientation instances
    set y_rows [lindex $channel_rows 0]
    foreach instance $instances channel [lrange $channel_rows 1 end] {
        place_macro -macro_name $instance -location [list $x [expr {$y_rows * $row_height}]] \
            -orientation $orientation
        [$block findInst $instance] setPlacementStatus FIRM
        set y_rows [expr {$y_rows + $tile_rows + $channel}]
    }
}

# CENTRAL CHANNEL

# The central channel carries the cfg, scan and reset wires of the tiles' short edges north
# and south, and has no rows, like the side channels. With rows it held clock and repair
# cells, and global routing found 2,965 nets to cross its edges where it had 1,854 tracks,
# while the bands, which its rows had taken height from, overflowed east and west.
set dbu [$block getDbUnitsPerMicron]
set center_low [expr {round(($west_x + $tile_sites * $site_width) * $dbu)}]
set center_high [expr {round($east_x * $dbu)}]
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMax] <= $center_low || [$box xMin] >= $center_high} continue
    set site [$row getSite]
    set step [$site getWidth]
    set name [$row getName]
    set orient [$row getOrient]
    set left [$box xMin]
    set right [$box xMax]
    set y [$box yMin]
    odb::dbRow_destroy $row
    odb::dbRow_create $block ${name}_west $site $left $y $orient HORIZONTAL \
        [expr {($center_low - $left) / $step}] $step
    odb::dbRow_create $block ${name}_east $site $center_high $y $orient HORIZONTAL \
        [expr {($right - $center_high) / $step}] $step
}

# PIN EDGE
# The endpoint pins stand on every M3 and M5 track of the south edge. With cells in the first
# rows under them, the router had no room to stagger the pin vias and left 821 markers below
# 20 um, so those rows are taken out.
foreach row [$block getRows] {
    if {[[$row getBBox] yMin] < round($pin_keepout * $dbu)} {
        odb::dbRow_destroy $row
    }
}

# ROWS AND TAPS

tapcell -distance 25 -tapcell_master $::env(TAP_CELL_NAME) -endcap_master $::env(TAP_CELL_NAME) \
    -halo_width_x $halo_x -halo_width_y $halo_y

# POWER

source flow/top/pdn.tcl

# PINS

source flow/top/pins.tcl

# SCAN FLOPS

puts "scan flops: [top_scan::swap_flops $block scan_en]"

# UTILIZATION

set row_area 0.0
foreach row [$block getRows] {
    set box [$row getBBox]
    set row_area [expr {$row_area + [ord::dbu_to_microns [$box dx]] * [ord::dbu_to_microns [$box dy]]}]
}
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set cell_area [expr {$cell_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}
puts [format "top cells %.1f um2 in %.1f um2 of rows, utilization %.1f%%" \
    $cell_area $row_area [expr {100.0 * $cell_area / $row_area}]]

check_power_grid -net VDD
check_power_grid -net VDD_XB
check_power_grid -net VSS

write_db $results/floorplan.odb
write_def $results/floorplan.def

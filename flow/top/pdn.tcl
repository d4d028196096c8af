# SUPPLY NETS

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
add_global_connection -net VDD_XB -inst_pattern {^u_(req|rsp)_s[12]_[01]$} -pin_pattern {^VDD_XB$} -power
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS -secondary_power VDD_XB

# BUMP GRID

# Bumps sit on a 50 um grid centred on the die, and the map below gives each bump's net, north
# row first (S for VSS, D for VDD, X for VDD_XB). VSS returns the current of both supplies and
# takes the bumps where i + j is even. VDD_XB draws about four times VDD's current and takes most
# of the others. The request tiles draw most of their current in their west third, so VDD_XB takes
# the west column's two odd bumps there, and VDD moves to the outer bumps of the next column, which
# still feed the channel cells of the north and south edges (run record grid_bumps).
# M8 and M9 carry no signals, so their straps repeat every 10 um in groups of one strap of each
# net, and one group is centred under each bump row and column. The group puts VDD in its middle,
# so that a VDD_XB or VSS pad covers two straps of its net and a VDD pad one. The count of bumps
# is the most that keeps every bump's outer straps inside the core, because a strap past the
# core would leave its bump unfed.
set bump_pitch 50.0
set bump_map {
    {S D S D S X S}
    {X S X S X S D}
    {S X S D S X S}
    {X S X S X S D}
    {S D S D S X S}
}
set bump_pad 16.0
set bump_nets {VDD_XB VDD VSS}
set mesh_pitch [expr {$bump_pitch / 5}]
set mesh_width(M8) 2.0                  ;# the most that M8 allows
set mesh_spacing(M8) 1.3
set mesh_width(M9) 2.3
set mesh_spacing(M9) 1.0
set mesh_step [expr {$mesh_width(M8) + $mesh_spacing(M8)}]
set die [[ord::get_db_block] getDieArea]
set core [[ord::get_db_block] getCoreArea]
set die_width [ord::dbu_to_microns [$die dx]]
set die_height [ord::dbu_to_microns [$die dy]]
set core_width [ord::dbu_to_microns [$core dx]]
set core_height [ord::dbu_to_microns [$core dy]]
set bump_columns [expr {int(floor(($core_width - 2 * $mesh_step - $mesh_width(M9)) / $bump_pitch)) + 1}]
set bump_rows [expr {int(floor(($core_height - 2 * $mesh_step - $mesh_width(M8)) / $bump_pitch)) + 1}]
set bump_x0 [expr {($die_width - ($bump_columns - 1) * $bump_pitch) / 2}]
set bump_y0 [expr {($die_height - ($bump_rows - 1) * $bump_pitch) / 2}]

# STANDARD CELL GRID

define_pdn_grid -name top -voltage_domains CORE
add_pdn_stripe -grid top -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -followpins

# M7 straps cross the channels and the tiles alike. Over a channel the VDD and VSS straps drop
# to the rails, over a tile the VDD_XB and VSS straps land on its M6 pins. Much of the drop of
# the channel cells lies in the rails and stacked vias between straps, so the straps repeat every
# 7.2 um. That takes 29% of M7's tracks, against 19% at 10.8 um.
add_pdn_stripe -grid top -layer M7 -width 0.544 -pitch 7.2 -offset 1.2 -nets {VDD VDD_XB VSS}

add_pdn_stripe -grid top -layer M8 -width $mesh_width(M8) -spacing $mesh_spacing(M8) -pitch $mesh_pitch \
    -offset [expr {fmod($bump_y0 - $mesh_step, $mesh_pitch)}] -nets $bump_nets -extend_to_boundary

# Stripe offsets count from the core, which starts past the west side channel.
set core_x [ord::dbu_to_microns [[[ord::get_db_block] getCoreArea] xMin]]
add_pdn_stripe -grid top -layer M9 -width $mesh_width(M9) -spacing $mesh_spacing(M9) -pitch $mesh_pitch \
    -offset [expr {fmod($bump_x0 - $core_x - $mesh_step, $mesh_pitch)}] -nets $bump_nets -extend_to_boundary

# The cut pitches keep V6 cuts 45 nm apart and the M8 to M9 arrays within the spacing rules,
# which the default arrays break.
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# TILE PINS

define_pdn_grid -name tiles -macro -cells xb_tile -voltage_domains CORE
add_pdn_connect -grid tiles -layers {M6 M7} -cut_pitch 0.078

pdngen

# BUMP SOURCES

# The drop analysis feeds each net at points along its own M9 straps under each of its pads.
set straps {}
foreach net_name $bump_nets {
    foreach swire [[[ord::get_db_block] findNet $net_name] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} continue
            dict lappend straps $net_name [list \
                [expr {[ord::dbu_to_microns [expr {[$box xMin] + [$box xMax]}]] / 2}] \
                [ord::dbu_to_microns [$box yMin]] [ord::dbu_to_microns [$box yMax]]]
        }
    }
}

if {[llength $bump_map] != $bump_rows || [llength [lindex $bump_map 0]] != $bump_columns} {
    error "the bump map is not $bump_columns by $bump_rows"
}
array set bump_net {S VSS D VDD X VDD_XB}

set csv [open $results/bumps.csv w]
puts $csv "net,layer,x,y"
for {set i 0} {$i < $bump_columns} {incr i} {
    for {set j 0} {$j < $bump_rows} {incr j} {
        set net_name $bump_net([lindex $bump_map [expr {$bump_rows - 1 - $j}] $i])
        set x [expr {$bump_x0 + $i * $bump_pitch}]
        set y [expr {$bump_y0 + $j * $bump_pitch}]
        set points 0
        foreach strap [dict get $straps $net_name] {
            lassign $strap strap_x low high
            if {abs($strap_x - $x) > $bump_pad / 2} continue
            for {set step -3} {$step <= 3} {incr step} {
                set point_y [expr {$y + 2.0 * $step}]
                if {$point_y < $low || $point_y > $high} continue
                puts $csv [format "%s,M9,%.3f,%.3f" $net_name $strap_x $point_y]
                incr points
            }
        }
        if {!$points} {
            error "no $net_name strap on M9 under the bump at ($x, $y)"
        }
    }
}
close $csv

read_lef $::env(TECH_LEF)
foreach lef $::env(SC_LEF) {
    read_lef $lef
}
read_lef $::env(TILE_LEF)
read_def $::env(DEF_FILE)
set block [ord::get_db_block]

set tiles {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend tiles $inst
    }
}
if {![llength $tiles]} {
    error "$::env(DEF_FILE) has no block instance"
}

# CONTACTS ON THE TILE PINS
# Every cut from the tile's pin layer up to the top's straps, given in the tile's own frame
set csv [open $::env(CONTACTS_FILE) w]
puts $csv "net,instance,x,y"
foreach net_name $::env(TILE_NETS) {
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
        error "no net $net_name"
    }
    set count 0
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia]} continue
            set via [$box getTechVia]
            if {$via eq "NULL"} {
                set via [$box getBlockVia]
            }
            if {[[$via getBottomLayer] getName] ne $::env(PIN_LAYER)} continue
            set x [expr {([$box xMin] + [$box xMax]) / 2}]
            set y [expr {([$box yMin] + [$box yMax]) / 2}]
            foreach inst $tiles {
                set bbox [$inst getBBox]
                if {$x < [$bbox xMin] || $x > [$bbox xMax] || $y < [$bbox yMin] || $y > [$bbox yMax]} continue
                switch [$inst getOrient] {
                    R0 { set local [list [expr {$x - [$bbox xMin]}] [expr {$y - [$bbox yMin]}]] }
                    MX { set local [list [expr {$x - [$bbox xMin]}] [expr {[$bbox yMax] - $y}]] }
                    MY { set local [list [expr {[$bbox xMax] - $x}] [expr {$y - [$bbox yMin]}]] }
                    R180 { set local [list [expr {[$bbox xMax] - $x}] [expr {[$bbox yMax] - $y}]] }
                    default { error "[$inst getName] is placed [$inst getOrient], which is not handled" }
                }
                lassign $local local_x local_y
                puts $csv [format "%s,%s,%.3f,%.3f" $net_name [$inst getName] \
                    [ord::dbu_to_microns $local_x] [ord::dbu_to_microns $local_y]]
                incr count
            }
        }
    }
    if {!$count} {
        error "no contact of $net_name lands on a tile"
    }
    puts "$net_name: $count contacts on tiles"
}
close $csv

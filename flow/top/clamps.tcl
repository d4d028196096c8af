namespace eval clamps {}

# Site occupancy of every row, from the cells that are already placed
proc clamps::map_rows {block} {
    variable rows
    variable taken
    array unset taken
    set rows {}
    foreach row [$block getRows] {
        set box [$row getBBox]
        set site [$row getSite]
        lappend rows [list [$box yMin] [$box xMin] [$box xMax] [$site getWidth] [$row getOrient]]
    }
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
        mark [$inst getBBox]
    }
}

proc clamps::mark {box} {
    variable rows
    variable taken
    foreach row $rows {
        lassign $row y x_min x_max site_width
        if {$y < [$box yMin] || $y >= [$box yMax]} continue
        set first [expr {max(0, ([$box xMin] - $x_min) / $site_width)}]
        set last [expr {([$box xMax] - $x_min + $site_width - 1) / $site_width - 1}]
        for {set index $first} {$index <= $last} {incr index} {
            set taken($y,$index) 1
        }
    }
}

proc clamps::is_free {row first count} {
    variable taken
    lassign $row y x_min x_max site_width
    if {$first < 0 || $x_min + ($first + $count) * $site_width > $x_max} {
        return 0
    }
    for {set index $first} {$index < $first + $count} {incr index} {
        if {[info exists taken($y,$index)]} {
            return 0
        }
    }
    return 1
}

# The free place nearest to (x, y), searched row by row outward, or nothing within reach
proc clamps::nearest_place {x y width reach} {
    variable rows
    set best {}
    set best_distance $reach
    foreach row $rows {
        lassign $row row_y x_min x_max site_width
        set dy [expr {abs($row_y - $y)}]
        if {$dy >= $best_distance} continue
        set count [expr {($width + $site_width - 1) / $site_width}]
        set centre [expr {int(round(double($x - $x_min) / $site_width - $count / 2.0))}]
        set span [expr {($best_distance - $dy) / $site_width + 1}]
        for {set offset 0} {$offset <= $span} {incr offset} {
            foreach first [list [expr {$centre + $offset}] [expr {$centre - $offset}]] {
                if {[is_free $row $first $count]} {
                    set distance [expr {$dy + $offset * $site_width}]
                    if {$distance < $best_distance} {
                        set best [list $row $first $count]
                        set best_distance $distance
                    }
                    break
                }
            }
            if {$best ne "" && [lindex $best 0] eq $row} break
        }
    }
    return $best
}

# Every clamp goes to the free place nearest its tile pin and is fixed there, so that the
# unbuffered wire from the switched rail stays short. Returns the count and the longest move.
proc clamps::place_at_pins {block reach_um} {
    variable taken
    set dbu [$block getDbUnitsPerMicron]
    set reach [expr {round($reach_um * $dbu)}]
    map_rows $block

    set targets {}
    foreach inst [$block getInsts] {
        if {![string match {*u_clamp_*} [$inst getName]]} continue
        set iterm [$inst findITerm A]
        set net [$iterm getNet]
        set pin ""
        foreach other [$net getITerms] {
            if {[[[$other getInst] getMaster] isBlock]} {
                set pin $other
            }
        }
        if {$pin eq ""} {
            error "clamp [$inst getName] has no tile pin on its input"
        }
        set box [$pin getBBox]
        lappend targets [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }

    set placed 0
    set longest 0
    foreach target [lsort -integer -index 1 $targets] {
        lassign $target inst x y
        set width [[$inst getMaster] getWidth]
        set place [nearest_place $x $y $width $reach]
        if {$place eq ""} {
            error "no free place within $reach_um um of the tile pin of [$inst getName]"
        }
        lassign $place row first count
        lassign $row row_y x_min x_max site_width orient
        set left [expr {$x_min + $first * $site_width}]
        $inst setOrient $orient
        $inst setLocation $left $row_y
        $inst setPlacementStatus FIRM
        for {set index $first} {$index < $first + $count} {incr index} {
            set taken($row_y,$index) 1
        }
        set move [expr {abs($left + $width / 2 - $x) + abs($row_y - $y)}]
        set longest [expr {max($longest, $move)}]
        incr placed
    }
    return [list $placed [expr {double($longest) / $dbu}]]
}

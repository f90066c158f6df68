set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# sites taken so far, by row
set rows [$block getRows]
set taken [dict create]
foreach inst [$block getInsts] {
    if {[$inst isPlaced] && ![[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
    }
}

# A cell goes to the free sites nearest x in the rows at y, or within reach of y, and is fixed there.
proc place_near {inst x y {reach 0}} {
    set width [[$inst getMaster] getWidth]
    set found ""
    foreach row $::rows {
        set box [$row getBBox]
        if {$y < [$box yMin] - $reach || $y >= [$box yMax] + $reach} {
            continue
        }
        set rise [expr {$y < [$box yMin] ? [$box yMin] - $y : ($y >= [$box yMax] ? $y - [$box yMax] : 0)}]
        set site [[$row getSite] getWidth]
        set spans [expr {[dict exists $::taken [$box yMin]] ? [dict get $::taken [$box yMin]] : {}}]
        for {set left [$box xMin]} {$left + $width <= [$box xMax]} {incr left $site} {
            set distance [expr {abs($left + $width / 2 - $x) + $rise}]
            if {$found ne "" && $distance >= $found_distance} {
                continue
            }
            set free 1
            foreach span $spans {
                lassign $span low high
                if {$left < $high && $low < $left + $width} {
                    set free 0
                    break
                }
            }
            if {$free} {
                set found [list $row $left]
                set found_distance $distance
            }
        }
    }
    if {$found eq ""} {
        error [format "no free sites at y %.3f um for %s" [expr {double($y) / $::dbu}] [$inst getName]]
    }
    lassign $found row left
    set bottom [[$row getBBox] yMin]
    $inst setOrient [$row getOrient]
    $inst setLocation $left $bottom
    $inst setPlacementStatus FIRM
    dict lappend ::taken $bottom [list $left [expr {$left + $width}]]
}

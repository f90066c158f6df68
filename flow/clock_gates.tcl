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

# A cell goes to the free sites nearest x in the rows at y, and is fixed there.
proc place_near {inst x y} {
    set width [[$inst getMaster] getWidth]
    set found ""
    foreach row $::rows {
        set box [$row getBBox]
        if {$y < [$box yMin] || $y >= [$box yMax]} {
            continue
        }
        set site [[$row getSite] getWidth]
        set spans [expr {[dict exists $::taken [$box yMin]] ? [dict get $::taken [$box yMin]] : {}}]
        for {set left [$box xMin]} {$left + $width <= [$box xMax]} {incr left $site} {
            set distance [expr {abs($left + $width / 2 - $x)}]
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

proc pin_centre {iterm} {
    set box [$iterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc driving_gate {macro pin} {
    set net [[$macro findITerm $pin] getNet]
    set driver [expr {$net eq "NULL" ? "NULL" : [$net getFirstOutput]}]
    if {$driver eq "NULL" || ![string match ICG* [[[$driver getInst] getMaster] getName]]} {
        error "$pin of [$macro getName] is not driven by a clock gate"
    }
    return [$driver getInst]
}

# write gates, and the gates of each tap
set tap_gates [dict create]
set groups [dict create]
set write_gates 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    set name [$inst getName]
    if {[string match ICG* $master] && [regexp $::env(TAP_GATE_PATTERN) $name -> band tap]} {
        dict set tap_gates $band$tap $inst
    }
    if {$master ne $::env(TABLE_MASTER)} {
        continue
    }

    # write gate beside the macro's wclk pin
    lassign [pin_centre [$inst findITerm wclk]] x y
    place_near [driving_gate $inst wclk] $x $y
    incr write_gates

    if {[regexp $::env(TAP_PATTERN) $name -> band tap bank]} {
        dict lappend groups $band$tap [list $inst [driving_gate $inst rclk]]
    }
}

# Each tap gate and its four read gates stand together at the middle of the tap's read clock pins, just outside
# the macros' logic-side halo, and the tree stage hangs them under one buffer.
set halo [expr {round($::env(HALO_LOGIC_SIDE) * $dbu)}]
set row_box [[lindex $rows 0] getBBox]
set row_height [expr {[$row_box yMax] - [$row_box yMin]}]
dict for {key members} $groups {
    if {[llength $members] != 4 || ![dict exists $tap_gates $key]} {
        error "tap $key has [llength $members] read gates and [expr {[dict exists $tap_gates $key] ? 1 : 0}] tap gates"
    }
    set x 0
    foreach member $members {
        lassign $member macro gate
        incr x [lindex [pin_centre [$macro findITerm rclk]] 0]
    }
    set x [expr {$x / 4}]
    set box [$macro getBBox]
    set north [expr {[$box yMin] > [[$block getCoreArea] yCenter]}]
    set y [expr {$north ? [$box yMin] - $halo - $row_height : [$box yMax] + $halo + $row_height}]
    place_near [dict get $tap_gates $key] $x $y

    # each read gate leans toward its own macro's clock pin
    foreach member $members {
        lassign $member macro gate
        set pin_x [lindex [pin_centre [$macro findITerm rclk]] 0]
        place_near $gate [expr {$x + ($pin_x - $x) / 8}] $y
    }
}
puts "place: [dict size $groups] tap gate groups, $write_gates write gates placed at their macros"

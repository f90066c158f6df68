source [file join [file dirname [info script]] sites.tcl]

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

# switch and scan mux cells in the gap of the south macro row
# The pin buffers drive the long way up the gap, and the mux cells stand at its north end, so that the scan muxes
# reach the band with the shortest wire.
set pin_x 0
set clock_pins {clk_wb clk_nb clk_cfg scan_clk}
foreach port $clock_pins {
    lassign [[$block findBTerm $port] getFirstPinLocation] found x y
    incr pin_x $x
}
set pin_x [expr {$pin_x / [llength $clock_pins]}]
set gap_top [[$block getCoreArea] yMin]
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[[$inst getMaster] isBlock] && [$box yCenter] < [[$block getCoreArea] yCenter] &&
        [$box xMin] < $pin_x + 50 * $dbu && [$box xMax] > $pin_x - 50 * $dbu} {
        set gap_top [expr {max($gap_top, [$box yMax])}]
    }
}
set mux_cells 0
foreach inst [$block getInsts] {
    if {[regexp {^u_(clock_switch\.u_(mux|scan)_[a-z]+|scan_cfg)\.u_[a-z_]+$} [$inst getName]]} {
        place_near $inst $pin_x [expr {$gap_top - 2 * $row_height}]
        incr mux_cells
    }
}
puts "place: $mux_cells switch and scan mux cells in the clock gap"

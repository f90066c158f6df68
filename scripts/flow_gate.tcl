# figures of the final database that CI holds to the open-items list
source [file join [file dirname [info script]] .. flow load.tcl]

set block [ord::get_db_block]
set report [open $::env(GATE_REPORT) w]

# placement, macros inside the die and legal
set unplaced 0
set outside 0
set die [$block getDieArea]
foreach inst [$block getInsts] {
    if {![$inst isPlaced]} {
        incr unplaced
        continue
    }
    set box [$inst getBBox]
    if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
        incr outside
    }
}
puts $report "unplaced_instances $unplaced"
puts $report "instances_outside_die $outside"
puts $report "illegal_placement [catch {check_placement}]"

# supplies: every supply pin on its net, each net one piece
set floating 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            incr floating
        }
    }
}
puts $report "unconnected_supply_pins $floating"
foreach net {VDD VSS} {
    puts $report "power_grid_errors_$net [catch {check_power_grid -net $net}]"
}

# signal nets with two or more pins and no wire
set unrouted 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} {
        continue
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
        continue
    }
    if {[$net getWire] eq "NULL"} {
        incr unrouted
    }
}
puts $report "unrouted_nets $unrouted"
close $report

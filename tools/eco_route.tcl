# detailed routing after an edit on a routed block
# On such a block the router can stop with DRT-1231 (a pin without access) on nets that the edit did not touch.
# The wires of the nets that the message names are then removed and the route is run again.
proc route_after_edit {args} {
    set block [ord::get_db_block]
    for {set attempt 1} {$attempt <= 3} {incr attempt} {
        if {![catch {detailed_route {*}$args} message]} {
            return
        }
        if {![string match *DRT-1231* $message]} {
            error $message
        }
        set cleared {}
        foreach word [regexp -all -inline {[^\s,;:()']+} $message] {
            set net [$block findNet $word]
            if {$net eq "NULL" && [regexp {^(.*)/([^/]+)$} $word -> inst_name pin_name]} {
                set inst [$block findInst $inst_name]
                if {$inst ne "NULL" && [$inst findITerm $pin_name] ne "NULL"} {
                    set net [[$inst findITerm $pin_name] getNet]
                }
            }
            if {$net ne "NULL" && $net ne "" && [$net getWire] ne "NULL" && [$net getName] ni $cleared} {
                odb::dbWire_destroy [$net getWire]
                lappend cleared [$net getName]
            }
        }
        if {![llength $cleared]} {
            error "DRT-1231 names no routed net: $message"
        }
        puts "eco route: DRT-1231, wires removed from [join $cleared {, }], attempt [expr {$attempt + 1}]"
    }
    error "detailed routing stopped with DRT-1231 three times"
}

# Trim of the leaf trees to the common latency
# The tree builder has no latency target, so each leaf tree comes out by its own size. Once it is built, the mean
# latency of every leaf tree is measured once, and a leaf tree that falls short of the common latency by one trim
# step or more gets a trim cell ahead of its root for each whole step, counted in the log.
proc leaf_sinks {net} {
    set sinks {}
    set nets [list $net]
    while {[llength $nets] > 0} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach iterm [input_loads $net] {
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {![$master isBlock] && [regexp {^(BUF|INV)} [$master getName]]} {
                lappend nets [output_net $inst]
            } else {
                lappend sinks $iterm
            }
        }
    }
    return $sinks
}

proc arrival {iterm} {
    set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    with_output_to_variable text {report_arrival -scene ss [get_full_name $pin]}
    if {![regexp {\(\S+ \^\) r (-?[0-9.]+):(-?[0-9.]+)} $text -> early late]} {
        error "no rising clock arrival at [get_full_name $pin]"
    }
    return [expr {($early + $late) / 2.0}]
}

proc mean_arrival {net} {
    set sinks [leaf_sinks $net]
    set step [expr {max(1, [llength $sinks] / 24)}]
    set total 0.0
    set count 0
    for {set index 0} {$index < [llength $sinks]} {incr index $step} {
        set total [expr {$total + [arrival [lindex $sinks $index]]}]
        incr count
    }
    return [expr {$total / $count}]
}

proc mux_output {root} {
    return [lindex [lmap iterm [[$::block findInst $root] getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0]
}

# The region driver above a leaf tree's gate-level cell, if any
proc region_driver {net} {
    set inst [[$net getFirstOutput] getInst]
    for {set step 0} {$step < 32} {incr step} {
        set pin [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]
        set input [$inst findITerm $pin]
        if {$input eq "NULL" || [$input getNet] eq "NULL" || [[$input getNet] getFirstOutput] eq "NULL"} {
            return NULL
        }
        set inst [[[$input getNet] getFirstOutput] getInst]
        if {[string match clkregion_* [$inst getName]]} {
            return $inst
        }
    }
    return NULL
}

estimate_parasitics -placement
# The top trees are matched by design: equal cells and loads, and branch nets routed to one length. Their placement
# estimates know nothing of the lengths that the router adds to the shorter branches, so a leaf tree is measured
# from the output of its region driver, and the trees are matched below the region drivers.
set region_arrivals {}
foreach inst [$block getInsts] {
    if {[regexp {^clkregion_datapath_} [$inst getName]]} {
        lappend region_arrivals [arrival [$inst findITerm Y]]
    }
}
set region_mean [expr {[tcl::mathop::+ {*}$region_arrivals] / [llength $region_arrivals]}]
set means [dict create]
foreach net $leaf_nets {
    set driver [region_driver $net]
    set above [expr {$driver eq "NULL" ? 0.0 : [arrival [$driver findITerm Y]]}]
    dict set means $net [list [expr {[mean_arrival $net] - $above}] [expr {$driver ne "NULL"}]]
}
# The common latency is the mean of the tap gates' leaf trees, the largest ones, which take no trim cells.
set tap_means {}
foreach net $leaf_nets {
    set gate [[$net getFirstOutput] getInst]
    if {[regexp $::env(TAP_GATE_PATTERN) [$gate getName]]} {
        lappend tap_means [lindex [dict get $means $net] 0]
        puts [format "cts: tap leaf tree %s, %.1f ps below its region driver" [$gate getName] [lindex [dict get $means $net] 0]]
    }
}
if {[llength $tap_means] == 0} {
    error "no tap gate drives a leaf tree"
}
set target [expr {[tcl::mathop::+ {*}$tap_means] / [llength $tap_means]}]
set latest [tcl::mathfunc::max {*}$tap_means]
puts [format "cts: common latency %.1f ps at SS below the region drivers (%.1f ps from the clock pin on their mean arrival of %.1f ps), the mean of %d tap leaf trees (latest %.1f ps)" \
    $target [expr {$target + $region_mean}] $region_mean [llength $tap_means] $latest]

# Every tree below a region driver is matched to the common latency there; the switch controller's trees, which
# have no region driver, are matched to it from the clock pin on the region drivers' mean arrival. A trim cell is
# added for each whole trim step that a leaf tree falls short, so that no trimmed tree lands after the common latency.
set trims 0
set trimmed_ps 0.0
# The tap gates' leaf trees, the largest, carry no trim cells, since a trim cell ahead of a tap gate would also
# delay its four bank read gates.
foreach net $leaf_nets {
    set name [$net getName]
    lassign [dict get $means $net] mean below
    if {[regexp $::env(TAP_GATE_PATTERN) [[[$net getFirstOutput] getInst] getName]]} {
        continue
    }
    set goal [expr {$below ? $target : $target + $region_mean}]
    set count [expr {int(floor(($goal - $mean) / $::env(CLOCK_TRIM_STEP)))}]
    if {$count <= 0} {
        continue
    }
    delay_root $net $count clktrim
    incr trims $count
    set trimmed_ps [expr {$trimmed_ps + $goal - $mean}]
    puts [format "cts: trim %s, %d cells for %.1f ps" $name $count [expr {$goal - $mean}]]
}
estimate_parasitics -placement
puts [format "cts: %d trim cells for %.1f ps in all" $trims $trimmed_ps]

proc fail {message} {
    puts "clock_latency: FAIL $message"
    exit 1
}

foreach name {LAYOUT SPEF SDC MODE CORNER CORNER_LIBS MACRO_LIBS TECH_LEF SC_LEFS MACRO_LEFS CLOCK_DOMAINS REPORT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        fail "$name is not set"
    }
}
foreach file [concat $::env(LAYOUT) $::env(SPEF) $::env(SDC) $::env(TECH_LEF) $::env(SC_LEFS) $::env(MACRO_LEFS) \
                  $::env(CORNER_LIBS) $::env(MACRO_LIBS)] {
    if {![file readable $file]} {
        fail "missing input $file"
    }
}
if {[info exists ::env(PNR_THREADS)]} {
    set_thread_count $::env(PNR_THREADS)
}

# one corner, final layout and its extracted wires
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
foreach lib [concat $::env(CORNER_LIBS) $::env(MACRO_LIBS)] {
    read_liberty $lib
}
read_db $::env(LAYOUT)
read_spef $::env(SPEF)
set block [ord::get_db_block]

# constraints of the mode, with the tree built
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# The derates are taken off, so each figure is the cells' and wires' own and the top applies its own derates.
unset_timing_derate

# sinks of a tree, from its root cell down through every cell that passes the clock on
proc tree_sinks {root_net} {
    set sinks {}
    set nets [list $root_net]
    set seen [dict create]
    while {[llength $nets] > 0} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        if {[dict exists $seen [$net getName]]} {
            continue
        }
        dict set seen [$net getName] 1
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set clock_outputs {}
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL" &&
                        [sta::is_clock [get_pins "[$inst getName]/[[$output getMTerm] getName]"]]} {
                    lappend clock_outputs [$output getNet]
                }
            }
            set pin [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
            if {[llength $clock_outputs] > 0} {
                lappend nets {*}$clock_outputs
            } elseif {[get_property $pin is_register_clock] || ([[$inst getMaster] isBlock] && [get_property $pin is_clock])} {
                lappend sinks $pin
            }
        }
    }
    return $sinks
}

# arrival of the rising source edge at a pin, for each clock that reaches it
proc rising_arrivals {pin} {
    with_output_to_variable text {report_arrival -digits 3 [get_full_name $pin]}
    set found [dict create]
    foreach {match clock early late} [regexp -all -inline {\((\S+) \^\) [rf] (-?[0-9.]+):(-?[0-9.]+)} $text] {
        if {![dict exists $found $clock]} {
            dict set found $clock [expr {($early + $late) / 2.0}]
        }
    }
    return $found
}

# The top's tree ends at the pin, so each latency counts from the clock's arrival there.
set pin_arrival [dict create]
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        set arrivals [rising_arrivals $source]
        if {![dict exists $arrivals [get_name $clock]]} {
            fail "no arrival of [get_name $clock] at its pin [get_full_name $source]"
        }
        dict set pin_arrival [get_name $clock] [dict get $arrivals [get_name $clock]]
    }
}

set report [open $::env(REPORT) w]
puts $report [format "%-6s %-6s %-8s %-10s %6s %9s %9s %9s" mode corner clock tree sinks min_ps max_ps mean_ps]
set tree_of [dict create]
foreach {tree root} $::env(CLOCK_DOMAINS) {
    set inst [$block findInst $root]
    if {$inst eq "NULL"} {
        fail "no root cell $root for tree $tree"
    }
    set root_net NULL
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            set root_net [$iterm getNet]
        }
    }
    if {$root_net eq "NULL"} {
        fail "root cell $root of tree $tree drives no net"
    }
    set sinks [tree_sinks $root_net]
    if {[llength $sinks] == 0} {
        fail "tree $tree has no sinks"
    }

    set times [dict create]
    foreach pin $sinks {
        dict set tree_of [string map {\\ {}} [get_name [get_property $pin instance]]] $tree
        dict for {clock time} [rising_arrivals $pin] {
            dict lappend times $clock [expr {$time - [dict get $pin_arrival $clock]}]
        }
    }
    if {[dict size $times] == 0} {
        puts "clock_latency: tree $tree carries no clock in mode $::env(MODE)"
    }
    dict for {clock values} $times {
        set line [format "%-6s %-6s %-8s %-10s %6d %9.1f %9.1f %9.1f" $::env(MODE) $::env(CORNER) $clock $tree \
            [llength $values] [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] \
            [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]]
        puts $report $line
        puts "clock_latency: $line"
    }
}
close $report

# scan chains, traced back from each scan_out through buffers, inverters and lockup latches to a scan_in
if {[info exists ::env(SCAN_CHAINS)]} {
    set chains [open $::env(SCAN_CHAINS) w]
    for {set chain 0} {[$block findBTerm "scan_out\[$chain\]"] ne "NULL"} {incr chain} {
        set net [[$block findBTerm "scan_out\[$chain\]"] getNet]
        set flops {}
        set lockups 0
        set scan_in ""
        while {$scan_in eq ""} {
            if {$net eq "NULL" || [llength $flops] > 100000} {
                fail "chain $chain is broken after [llength $flops] flip-flops"
            }
            set driver [$net getFirstOutput]
            if {$driver eq "NULL"} {
                foreach port [$net getBTerms] {
                    if {[$port getIoType] eq "INPUT"} {
                        set scan_in [$port getName]
                    }
                }
                if {$scan_in eq ""} {
                    fail "chain $chain reaches net [$net getName], which has no driver"
                }
                continue
            }
            set inst [$driver getInst]
            set master [$inst getMaster]
            if {[$inst findITerm SI] ne "NULL" && [$master isSequential]} {
                lappend flops [string map {\\ {}} [$inst getName]]
                set net [[$inst findITerm SI] getNet]
                continue
            }
            if {[string match DLL* [$master getName]]} {
                incr lockups
                set net [[$inst findITerm D] getNet]
                continue
            }
            set inputs {}
            foreach mterm [$master getMTerms] {
                if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] eq "SIGNAL"} {
                    lappend inputs [$mterm getName]
                }
            }
            if {[llength $inputs] != 1} {
                fail "chain $chain passes [$inst getName] ([$master getName]), which is no buffer, inverter, latch or scan flip-flop"
            }
            set net [[$inst findITerm [lindex $inputs 0]] getNet]
        }

        # trees in shift order, from scan_in on
        set flops [lreverse $flops]
        set trees {}
        foreach flop $flops {
            set tree [expr {[dict exists $tree_of $flop] ? [dict get $tree_of $flop] : "none"}]
            if {[lindex $trees end] ne $tree} {
                lappend trees $tree
            }
        }
        puts $chains [format "chain %d %s scan_out\[%d\] %d %d %s %s %s" $chain $scan_in $chain [llength $flops] \
            $lockups [join $trees ,] [lindex $flops 0] [lindex $flops end]]
    }
    close $chains
    puts "clock_latency: $chain scan chains traced into $::env(SCAN_CHAINS)"
}

set mode [expr {[info exists ::env(MODE)] ? $::env(MODE) : "?"}]
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "?"}]

# A failure before the figures still leaves its verdict in the report, so the judge can quote it.
proc fail {message} {
    set line "clock slew $::mode $::corner: FAIL $message"
    if {[info exists ::env(REPORT)] && $::env(REPORT) ne ""} {
        set report [open $::env(REPORT) w]
        puts $report $line
        close $report
    }
    puts $line
    exit 1
}

foreach name {LAYOUT SPEF MODE CORNER CORNER_LIBS REPORT TECH_LEF SC_LEFS MACRO_LEFS MACRO_LIBS CLOCK_DOMAINS} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        fail "$name is not set"
    }
}
set sdc [file join constraints colfax_dpd_$mode.sdc]
foreach file [concat $::env(LAYOUT) $::env(SPEF) $sdc $::env(TECH_LEF) $::env(SC_LEFS) $::env(MACRO_LEFS) \
                  $::env(CORNER_LIBS) $::env(MACRO_LIBS)] {
    if {![file readable $file]} {
        fail "missing input $file"
    }
}
if {[info exists ::env(PNR_THREADS)]} {
    set_thread_count $::env(PNR_THREADS)
}

# one corner, the layout and its extracted wires
# With a second corner loaded the slews of both would mix, so each corner has a session of its own.
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
foreach lib [concat $::env(CORNER_LIBS) $::env(MACRO_LIBS)] {
    read_liberty $lib
}
if {[file extension $::env(LAYOUT)] eq ".def"} {
    read_def $::env(LAYOUT)
} else {
    read_db $::env(LAYOUT)
}
read_spef $::env(SPEF)

# constraints of the mode, with the tree built
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

# clock path limits as the constraints set them, read back from the timer
set written [file tempfile sdc_name .sdc]
close $written
write_sdc -no_timestamp $sdc_name
set written [open $sdc_name]
set limits [dict create]
foreach line [split [read $written] \n] {
    if {![regexp {^set_max_transition\s.*-clock_path\s} $line]} {
        continue
    }
    if {![regexp {\s(-?[0-9.]+)\s+\[get_clocks\s+\{?([^\]\}]+)\}?\]} $line -> value names]} {
        fail "unparsed limit: $line"
    }
    foreach name $names {
        if {![dict exists $limits $name] || $value < [dict get $limits $name]} {
            dict set limits $name $value
        }
    }
}
close $written
file delete $sdc_name
if {[dict size $limits] == 0} {
    fail "the constraints set no clock path transition limit (set_max_transition -clock_path)"
}
foreach clock [all_clocks] {
    if {![dict exists $limits [get_name $clock]]} {
        fail "clock [get_name $clock] has no clock path transition limit"
    }
}

# clock networks, from every clock source and from each tree root, through every cell that passes a clock on
set nets {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend nets [get_nets -of_objects $source]
    }
}
foreach {tree root} $::env(CLOCK_DOMAINS) {
    set cell [get_cells -quiet $root]
    if {[llength $cell] != 1} {
        fail "no root cell $root for tree $tree"
    }
    set outputs [get_pins -of_objects $cell -filter "direction == output"]
    if {![sta::is_clock $outputs]} {
        fail "root cell $root of tree $tree carries no clock in mode $mode"
    }
    lappend nets [get_nets -of_objects $outputs]
}

# Ports are left out, because their slew comes from the driving cell that the constraints assume for the top.
set pins [dict create]
set seen [dict create]
while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {[dict exists $seen [get_full_name $net]]} {
        continue
    }
    dict set seen [get_full_name $net] 1
    foreach pin [get_pins -of_objects $net] {
        dict set pins [get_full_name $pin] $pin
        if {[get_property $pin direction] ne "input"} {
            continue
        }
        foreach output [get_pins -of_objects [get_property $pin instance] -filter "direction == output"] {
            # a dummy load of a copied top tree drives nothing
            set next [get_nets -quiet -of_objects $output]
            if {$next ni {"" NULL} && [sta::is_clock $output]} {
                lappend nets $next
            }
        }
    }
}

# Every register and macro clock pin that a clock reaches must be on the networks walked.
# A macro's write clock is no register clock in its timing view, so macro clock pins are taken by the macro's class.
set ends [dict create]
foreach pin [all_registers -clock_pins] {
    dict set ends [get_full_name $pin] $pin
}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {![$master isBlock]} {
            continue
        }
        foreach cell [get_cells -quiet -filter "ref_name == [$master getName]" *] {
            foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
                if {[get_property $pin is_clock]} {
                    dict set ends [get_full_name $pin] $pin
                }
            }
        }
    }
}
set missed {}
dict for {name pin} $ends {
    if {![dict exists $pins $name] && [llength [get_property $pin clocks]] > 0} {
        lappend missed $name
    }
}
if {[llength $missed] > 0} {
    fail "[llength $missed] clock pins of registers or macros are off the networks walked, such as [lindex $missed 0]"
}

# slew at each pin, the worse of rise and fall, against the tightest limit of the clocks there
set rows {}
set over {}
set clockless 0
dict for {name pin} $pins {
    set clocks [lmap clock [get_property $pin clocks] { get_name $clock }]
    if {[llength $clocks] == 0} {
        incr clockless
        continue
    }
    set limit [tcl::mathfunc::min {*}[lmap clock $clocks { dict get $limits $clock }]]
    set slew [get_property $pin slew_max]
    set row [list $slew $limit $name [get_property [get_property $pin instance] ref_name] [join [lsort $clocks] ,]]
    lappend rows $row
    if {$slew > $limit} {
        lappend over $row
    }
}
if {[llength $rows] == 0} {
    fail "no clock pin found"
}
set rows [lsort -real -decreasing -index 0 $rows]
set over [lsort -real -decreasing -index 0 $over]

set report [open $::env(REPORT) w]
puts $report "mode $mode"
puts $report "corner $corner"
puts $report "layout $::env(LAYOUT)"
puts $report "spef $::env(SPEF)"
dict for {clock limit} $limits {
    puts $report [format "limit %s %.1f" $clock $limit]
}
puts $report "pins [llength $rows]"
puts $report "nets [dict size $seen]"
puts $report "register_and_macro_clock_pins [dict size $ends]"
puts $report "pins_without_clock $clockless"

proc table {report title rows} {
    puts $report "$title [llength $rows]"
    puts $report [format "  %8s %8s  %-60s %-26s %s" slew_ps limit_ps pin cell clocks]
    foreach row $rows {
        lassign $row slew limit name cell clocks
        puts $report [format "  %8.2f %8.2f  %-60s %-26s %s" $slew $limit $name $cell $clocks]
    }
}
table $report worst [lrange $rows 0 19]
table $report over $over

lassign [lindex $rows 0] slew limit name cell
set figures [format "%d pins, worst %.1f ps at %s (%s), limit %.1f ps" [llength $rows] $slew $name $cell $limit]
if {[llength $over] > 0} {
    set verdict "clock slew $mode $corner: FAIL [llength $over] pins over the limit, $figures"
} else {
    set verdict "clock slew $mode $corner: PASS $figures"
}
puts $report $verdict
close $report
puts $verdict
if {[llength $over] > 0} {
    exit 1
}

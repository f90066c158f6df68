proc fail {message} {
    puts "clock_report: FAIL $message"
    exit 1
}

foreach name {LAYOUT MODE CORNER PARASITICS INSERTION_MAX SKEW_MAX CLOCK_DOMAINS CLOCK_WIRE_LAYER REPORT TECH_LEF
              SC_LEFS MACRO_LEFS CORNER_LIBS MACRO_LIBS PLATFORM_DIR} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        fail "$name is not set"
    }
}
set mode $::env(MODE)
set corner $::env(CORNER)
if {$mode ni {wide narrow shift}} {
    fail "MODE must be wide, narrow or shift, not $mode"
}
if {$corner ni {ss tt ff}} {
    fail "CORNER must be ss, tt or ff, not $corner"
}
if {$::env(PARASITICS) ni {extract estimate spef}} {
    fail "PARASITICS must be extract, estimate or spef, not $::env(PARASITICS)"
}
set sdc [file join constraints colfax_dpd_$mode.sdc]
set inputs [concat $::env(LAYOUT) $sdc $::env(TECH_LEF) $::env(SC_LEFS) $::env(MACRO_LEFS) $::env(CORNER_LIBS) \
                $::env(MACRO_LIBS)]
if {$::env(PARASITICS) eq "spef"} {
    if {![info exists ::env(SPEF)] || $::env(SPEF) eq ""} {
        fail "SPEF is not set"
    }
    lappend inputs $::env(SPEF)
}
foreach file $inputs {
    if {![file readable $file]} {
        fail "missing input $file"
    }
}
foreach name {INSERTION_MAX SKEW_MAX} {
    if {![string is double -strict $::env($name)] || $::env($name) <= 0} {
        fail "$name is not a positive number: $::env($name)"
    }
}

# A library named for another corner is refused, since its figures would be judged as this corner's.
foreach lib $::env(CORNER_LIBS) {
    foreach other {ss tt ff} {
        if {$other ne $corner && [string match "*_[string toupper $other]_*" [file tail $lib]]} {
            fail "CORNER is $corner but CORNER_LIBS holds [file tail $lib]"
        }
    }
}
if {[info exists ::env(PNR_THREADS)]} {
    set_thread_count $::env(PNR_THREADS)
}

# views of one corner
# With several corners loaded a generated clock's latency mixes them, so each session loads one.
# The macros have a typical view only, which serves every corner.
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
set block [ord::get_db_block]

# parasitics
source $::env(PLATFORM_DIR)/setRC.tcl
switch $::env(PARASITICS) {
    extract {
        set spef [file rootname $::env(REPORT)].spef
        extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
        write_spef $spef
        read_spef $spef
    }
    estimate {
        set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)
        estimate_parasitics -placement
    }
    spef {
        read_spef $::env(SPEF)
    }
}

# constraints of the mode, with the tree built
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

proc plain_name {name} {
    string map {\\ {}} $name
}

proc iterm_pin {iterm} {
    get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc pin_clocks {pin} {
    lmap clock [get_property $pin clocks] {get_name $clock}
}

# The last clock gate and region driver met on a path win, so each cell passed updates both.
proc path_marks {inst gate region} {
    set name [plain_name [$inst getName]]
    if {[string match ICG* [[$inst getMaster] getName]]} {
        set gate $name
    }
    if {[string match clkregion_* $name]} {
        set region $name
    }
    list $gate $region
}

# sinks of a tree, traced from its root cell down
# A cell with a clock output passes the clock on, and a register or macro clock pin ends the trace. A macro's
# write clock is no register clock in its timing view, so macro clock pins are taken by the macro's class.
proc trace_sinks {root_net} {
    set sinks {}
    set queue [list [list $root_net none none]]
    set seen [dict create]
    while {[llength $queue] > 0} {
        lassign [lindex $queue 0] net gate region
        set queue [lrange $queue 1 end]
        if {[dict exists $seen [$net getName]]} {
            continue
        }
        dict set seen [$net getName] 1
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set pin [iterm_pin $iterm]
            set clock_outputs {}
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL" && [sta::is_clock [iterm_pin $output]]} {
                    lappend clock_outputs [$output getNet]
                }
            }
            if {[llength $clock_outputs] > 0} {
                lassign [path_marks $inst $gate $region] next_gate next_region
                foreach output_net $clock_outputs {
                    lappend queue [list $output_net $next_gate $next_region]
                }
            } elseif {[get_property $pin is_register_clock] || ([[$inst getMaster] isBlock] && [get_property $pin is_clock])} {
                lappend sinks [list $pin $gate $region]
            }
        }
    }
    return $sinks
}

# gate and region between a clock's source and a tree root, walked back from the root
proc source_marks {root clock} {
    set cells {}
    set inst $root
    while {$inst ne "NULL" && $inst ni $cells} {
        lappend cells $inst
        set driver NULL
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && $clock in [pin_clocks [iterm_pin $iterm]]} {
                set driver [[$iterm getNet] getFirstOutput]
                break
            }
        }
        set inst [expr {$driver eq "NULL" ? "NULL" : [$driver getInst]}]
    }
    set marks {none none}
    foreach inst [lreverse $cells] {
        set marks [path_marks $inst {*}$marks]
    }
    return $marks
}

proc gate_class {gate} {
    foreach {class pattern} {
        band_copy {^clkgate_band_[ab]_r[0-9]+$}
        band      {^u_gate_band_[ab]\.u_icg$}
        tap       {^g_tap_[ab]\[[0-9]+\]\.u_gate\.u_icg$}
        read      {\.u_read_gate[0-9]+\.u_icg$}
        write     {\.u_write_gate\.u_icg$}
        switch    {^u_clock_switch\.u_mux_[^.]+\.u_gate_}
        none      {^none$}
    } {
        if {[regexp $pattern $gate]} {
            return $class
        }
    }
    return other
}

# sinks of each domain
set domains [dict create]
set roots [dict create]
foreach {domain root} $::env(CLOCK_DOMAINS) {
    set inst [$block findInst $root]
    if {$inst eq "NULL"} {
        fail "no root cell $root for domain $domain"
    }
    set root_net NULL
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            set root_net [$iterm getNet]
        }
    }
    if {$root_net eq "NULL"} {
        fail "root cell $root of domain $domain drives no net"
    }
    set sinks [trace_sinks $root_net]
    if {[llength $sinks] == 0} {
        fail "domain $domain has no sinks"
    }
    dict set domains $domain $sinks
    dict set roots $domain $inst
}

# every macro clock pin in a domain
set counted [dict create]
dict for {domain sinks} $domains {
    foreach sink $sinks {
        dict set counted [get_full_name [lindex $sink 0]] $domain
    }
}
set macro_pin_names [dict create]
set missed {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set pin [iterm_pin $iterm]
        if {[$iterm isInputSignal] && [get_property $pin is_clock]} {
            dict set macro_pin_names [get_full_name $pin] 1
            if {![dict exists $counted [get_full_name $pin]]} {
                lappend missed [get_full_name $pin]
            }
        }
    }
}
if {[llength $missed] > 0} {
    fail "[llength $missed] of [dict size $macro_pin_names] macro clock pins are in no domain, such as [lindex $missed 0]"
}

# Latency is taken midway between the early and late arrival of the rising clock edge, so the derates cancel.
proc rising_arrivals {pin} {
    with_output_to_variable text {report_arrival -digits 3 [get_full_name $pin]}
    set found [dict create]
    foreach {match clock early late} [regexp -all -inline {\((\S+) \^\) r (-?[0-9.]+):(-?[0-9.]+)} $text] {
        dict set found $clock [expr {($early + $late) / 2.0}]
    }
    return $found
}

# insertion counts from the clock's source pin
set source_arrival [dict create]
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        set arrivals [rising_arrivals $source]
        if {![dict exists $arrivals [get_name $clock]]} {
            fail "no arrival of [get_name $clock] at its source [get_full_name $source]"
        }
        dict set source_arrival [get_name $clock] [dict get $arrivals [get_name $clock]]
    }
}

# unions of trees
set trees [dict keys $domains]
set unions [list [list datapath egress]]
if {$mode eq "shift"} {
    lappend unions $trees [list datapath cfg]
}
foreach union $unions {
    foreach tree $union {
        if {$tree ni $trees} {
            fail "CLOCK_DOMAINS has no $tree tree for the union [join $union +]"
        }
    }
}

# latency of every sink, filed under each group that it belongs to
set times [dict create]
set macros [dict create]
set reached [dict create]
set upstream [dict create]
set unclocked {}
dict for {domain sinks} $domains {
    set member_of {}
    foreach union $unions {
        if {$domain in $union} {
            lappend member_of [join $union +]
        }
    }
    foreach sink $sinks {
        lassign $sink pin gate region
        set macro [dict exists $macro_pin_names [get_full_name $pin]]
        set arrivals [rising_arrivals $pin]
        if {[dict size $arrivals] == 0} {
            lappend unclocked [get_full_name $pin]
        }
        dict for {clock time} $arrivals {
            if {![dict exists $source_arrival $clock]} {
                fail "clock $clock at [get_full_name $pin] has no source pin"
            }
            if {![dict exists $upstream $domain $clock]} {
                dict set upstream $domain $clock [source_marks [dict get $roots $domain] $clock]
            }
            lassign [dict get $upstream $domain $clock] source_gate source_region
            set sink_gate [expr {$gate eq "none" ? $source_gate : $gate}]
            set sink_region [expr {$region eq "none" ? $source_region : $region}]
            set keys [list [list $clock $domain tree $domain] [list $clock $domain region $sink_region] \
                          [list $clock $domain class [gate_class $sink_gate]]]
            if {$sink_gate ne "none"} {
                lappend keys [list $clock $domain gate $sink_gate]
            }
            foreach union $member_of {
                lappend keys [list $clock $union union $union]
            }
            set latency [expr {$time - [dict get $source_arrival $clock]}]
            foreach key $keys {
                dict lappend times $key $latency
                dict incr macros $key $macro
            }
            dict incr reached [list $clock $domain]
        }
    }
}

# figures, by clock, then tree and unions in order, then group
set domain_order [concat $trees [lmap union $unions {join $union +}]]
set ranked [lmap key [dict keys $times] {
    lassign $key clock domain group name
    list $clock [lsearch $domain_order $domain] [lsearch {tree region class gate union} $group] $name $key
}]
foreach index {3 2 1 0} type {-ascii -integer -integer -ascii} {
    set ranked [lsort $type -index $index $ranked]
}

set figures [dict create]
set report [open $::env(REPORT) w]
set header [format "%-6s %-6s %-8s %-16s %-6s %-36s %6s %6s %9s %9s %9s %9s" corner mode clock domain group name \
                sinks macros min_ps mean_ps max_ps skew_ps]
puts $report $header
puts "clock_report: $header"
set gate_lines {}
foreach entry $ranked {
    set key [lindex $entry 4]
    lassign $key clock domain group name
    set values [dict get $times $key]
    set low [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    set skew [expr {$high - $low}]
    dict set figures $key [list $high $skew]
    set line [format "%-6s %-6s %-8s %-16s %-6s %-36s %6d %6d %9.1f %9.1f %9.1f %9.1f" $corner $mode $clock $domain \
                  $group $name [llength $values] [dict get $macros $key] $low $mean $high $skew]
    puts $report $line
    if {$group eq "gate"} {
        lappend gate_lines [list $skew $line]
    } else {
        puts "clock_report: $line"
    }
}
close $report

# gates with the most skew
set gate_lines [lsort -real -decreasing -index 0 $gate_lines]
foreach entry [lrange $gate_lines 0 9] {
    puts "clock_report: [lindex $entry 1]"
}
if {[llength $gate_lines] > 10} {
    puts "clock_report: [expr {[llength $gate_lines] - 10}] more gate lines, of less skew, in $::env(REPORT)"
}

# judgement
# Only the datapath and egress trees together and the cfg tree are held to the limits, at ss in the functional modes.
set failures {}
set judged {}
if {[llength $unclocked] > 0} {
    lappend failures "[llength $unclocked] sinks see no rising clock edge, such as [lindex $unclocked 0]"
}
if {$mode ne "shift" && $corner eq "ss"} {
    set main_clock [dict get {wide clk_wb narrow clk_nb} $mode]
    foreach {clock domain group trees_held} [list $main_clock datapath+egress union {datapath egress} \
                                                  clk_cfg cfg tree {cfg}] {
        set key [list $clock $domain $group $domain]
        if {![dict exists $figures $key]} {
            lappend failures "$clock reaches no sink of $domain"
            continue
        }
        set all_sinks [tcl::mathop::+ {*}[lmap tree $trees_held {llength [dict get $domains $tree]}]]
        set clocked [llength [dict get $times $key]]
        if {$clocked < $all_sinks} {
            lappend failures "$clock reaches only $clocked of the $all_sinks sinks of $domain"
        }
        lassign [dict get $figures $key] high skew
        lappend judged [format "%s %.1f ps insertion and %.1f ps skew" $domain $high $skew]
        if {$high > $::env(INSERTION_MAX)} {
            lappend failures [format "%s %s %s %s insertion %.1f ps over %s ps" $corner $mode $clock $domain $high \
                $::env(INSERTION_MAX)]
        }
        if {$skew > $::env(SKEW_MAX)} {
            lappend failures [format "%s %s %s %s skew %.1f ps over %s ps" $corner $mode $clock $domain $skew \
                $::env(SKEW_MAX)]
        }
    }
}
if {$mode eq "shift"} {
    dict for {domain sinks} $domains {
        if {![dict exists $reached [list scan_clk $domain]]} {
            lappend failures "scan_clk reaches no sink of $domain"
        }
    }
}

foreach failure $failures {
    puts "clock_report: FAIL $failure"
}
if {[llength $failures] > 0} {
    exit 1
}
if {[llength $judged] > 0} {
    puts "clock_report: PASS $mode $corner, [join $judged {, }], limits $::env(INSERTION_MAX) and $::env(SKEW_MAX) ps,\
 all [dict size $macro_pin_names] macro clock pins counted"
} else {
    puts "clock_report: PASS $mode $corner, figures reported only, all [dict size $macro_pin_names] macro clock pins counted"
}

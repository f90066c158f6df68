# Clock insertion and skew of one mode, at both corners, on a finished layout.
# Settings come from the environment: LAYOUT (a DEF, or a database of the router), MODE (wide or narrow),
# PARASITICS (extract or estimate), INSERTION_MAX and SKEW_MAX in ps, CLOCK_DOMAINS and REPORT.
proc fail {message} {
    puts "clock_report: FAIL $message"
    exit 1
}

foreach name {LAYOUT MODE PARASITICS INSERTION_MAX SKEW_MAX CLOCK_DOMAINS CLOCK_WIRE_LAYER REPORT TECH_LEF SC_LEFS
              MACRO_LEFS SS_LIBS FF_LIBS MACRO_LIBS PLATFORM_DIR} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        fail "$name is not set"
    }
}
set sdc [file join constraints colfax_dpd_$::env(MODE).sdc]
foreach file [concat $::env(LAYOUT) $sdc $::env(TECH_LEF) $::env(SC_LEFS) $::env(MACRO_LEFS) \
                  $::env(SS_LIBS) $::env(FF_LIBS) $::env(MACRO_LIBS)] {
    if {![file readable $file]} {
        fail "missing input $file"
    }
}
foreach name {INSERTION_MAX SKEW_MAX} {
    if {![string is double -strict $::env($name)] || $::env($name) <= 0} {
        fail "$name is not a positive number: $::env($name)"
    }
}

# views
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
define_corners ss ff
foreach lib [concat $::env(SS_LIBS) $::env(MACRO_LIBS)] {
    read_liberty -corner ss $lib
}
foreach lib [concat $::env(FF_LIBS) $::env(MACRO_LIBS)] {
    read_liberty -corner ff $lib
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
        foreach corner {ss ff} {
            read_spef -corner $corner $spef
        }
    }
    estimate {
        set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)
        estimate_parasitics -placement
    }
    default {
        fail "PARASITICS must be extract or estimate, not $::env(PARASITICS)"
    }
}

# constraints of the mode, with the tree built
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

# sinks of each domain, traced from the domain's root cell through the tree
# A tree cell passes the clock on; a register or macro clock pin ends the trace. A macro's write clock is no
# register clock in its timing view, so macro clock pins are taken by the macro's class.
proc trace_sinks {root_net} {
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
            set pin_name "[$inst getName]/[[$iterm getMTerm] getName]"
            set pin [get_pins $pin_name]
            set clock_outputs {}
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    set output_pin [get_pins "[$inst getName]/[[$output getMTerm] getName]"]
                    if {[sta::is_clock $output_pin]} {
                        lappend clock_outputs [$output getNet]
                    }
                }
            }
            if {[llength $clock_outputs] > 0} {
                lappend nets {*}$clock_outputs
            } elseif {[get_property $pin is_register_clock] || ([[$inst getMaster] isBlock] && [get_property $pin is_clock])} {
                lappend sinks $pin
            }
        }
    }
    return $sinks
}

set domains [dict create]
foreach {domain root} $::env(CLOCK_DOMAINS) {
    set inst [$block findInst $root]
    if {$inst eq "NULL"} {
        fail "no root cell $root for domain $domain"
    }
    set root_net NULL
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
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
}

# Every macro clock pin must belong to a domain.
set counted [dict create]
dict for {domain sinks} $domains {
    foreach pin $sinks {
        dict set counted [get_full_name $pin] $domain
    }
}
set macro_pin_names [dict create]
set missed {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set pin [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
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
proc latencies {pin corner} {
    with_output_to_variable text {report_arrival -scene $corner -digits 3 [get_full_name $pin]}
    set found [dict create]
    foreach {match clock early late} [regexp -all -inline {\((\S+) \^\) r (-?[0-9.]+):(-?[0-9.]+)} $text] {
        dict set found $clock [expr {($early + $late) / 2.0}]
    }
    return $found
}

set report [open $::env(REPORT) w]
puts $report [format "%-6s %-8s %-16s %6s %6s %9s %9s %9s %9s" corner clock domain sinks macros min_ps mean_ps max_ps skew_ps]
set failures {}
set combined [list datapath egress]
set main_clock [dict get {wide clk_wb narrow clk_nb} $::env(MODE)]
foreach corner {ss ff} {
    set times [dict create]
    set macros [dict create]
    dict for {domain sinks} $domains {
        foreach pin $sinks {
            set macro [dict exists $macro_pin_names [get_full_name $pin]]
            dict for {clock time} [latencies $pin $corner] {
                set keys [list [list $clock $domain]]
                if {$domain in $combined} {
                    lappend keys [list $clock [join $combined +]]
                }
                foreach key $keys {
                    dict lappend times $key $time
                    dict incr macros $key $macro
                }
            }
        }
    }
    if {![dict exists $times [list $main_clock [join $combined +]]]} {
        lappend failures "$corner $main_clock reaches neither the datapath nor the egress tree"
    }
    foreach key [lsort [dict keys $times]] {
        lassign $key clock domain
        set values [dict get $times $key]
        set low [tcl::mathfunc::min {*}$values]
        set high [tcl::mathfunc::max {*}$values]
        set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
        set skew [expr {$high - $low}]
        set line [format "%-6s %-8s %-16s %6d %6d %9.1f %9.1f %9.1f %9.1f" $corner $clock $domain [llength $values] \
            [dict get $macros $key] $low $mean $high $skew]
        puts $report $line
        puts "clock_report: $line"
        if {$high > $::env(INSERTION_MAX)} {
            lappend failures [format "%s %s %s insertion %.1f ps over %s ps" $corner $clock $domain $high $::env(INSERTION_MAX)]
        }
        if {$skew > $::env(SKEW_MAX)} {
            lappend failures [format "%s %s %s skew %.1f ps over %s ps" $corner $clock $domain $skew $::env(SKEW_MAX)]
        }
    }
}
close $report

foreach failure $failures {
    puts "clock_report: FAIL $failure"
}
if {[llength $failures] > 0} {
    exit 1
}
puts "clock_report: PASS $::env(MODE), insertion at most $::env(INSERTION_MAX) ps, skew at most $::env(SKEW_MAX) ps,\
 all [dict size $macro_pin_names] macro clock pins counted"

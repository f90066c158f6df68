# Trim of the leaf trees to the common latency
# The tree builder has no latency target, so each leaf tree comes out by its own size. Once it is built, the mean
# latency of every leaf tree is measured once, and a leaf tree that falls short of the common latency by more than
# half a trim step gets that many trim cells ahead of its root, counted in the log.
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

estimate_parasitics -placement
set datapath_mux [arrival [mux_output $::env(CLOCK_DATAPATH_ROOT)]]
set cfg_mux [arrival [mux_output $::env(CLOCK_CFG_ROOT)]]
set means [dict create]
foreach net $leaf_nets {
    dict set means $net [mean_arrival $net]
}
# The common latency is the mean of the tap gates' leaf trees, the largest ones, which take no trim cells.
set tap_means {}
foreach net $leaf_nets {
    if {[regexp $::env(TAP_GATE_PATTERN) [[[$net getFirstOutput] getInst] getName]]} {
        lappend tap_means [dict get $means $net]
    }
}
if {[llength $tap_means] == 0} {
    error "no tap gate drives a leaf tree"
}
set target [expr {[tcl::mathop::+ {*}$tap_means] / [llength $tap_means]}]
set latest [tcl::mathfunc::max {*}$tap_means]
puts [format "cts: common latency %.1f ps at SS, %.1f ps below the datapath scan mux, the mean of %d tap leaf trees (latest %.1f ps)" \
    $target [expr {$target - $datapath_mux}] [llength $tap_means] $latest]

# The clk_cfg tree is matched below its scan mux, for shift, and every other tree from the clock pin.
set trims 0
set trimmed_ps 0.0
# The tap gates' leaf trees, the largest, carry no trim cells: their estimates spread by some 20 ps more than
# their routed latencies, and a trim cell ahead of a tap gate also delays its four bank read gates.
foreach net $leaf_nets {
    set name [$net getName]
    set mean [dict get $means $net]
    if {[regexp $::env(TAP_GATE_PATTERN) [[[$net getFirstOutput] getInst] getName]]} {
        continue
    }
    set goal [expr {[dict exists $cfg_leaves $name] ? $target - $datapath_mux + $cfg_mux : $target}]
    set count [expr {int(round(($goal - $mean) / $::env(CLOCK_TRIM_STEP)))}]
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

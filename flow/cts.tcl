source [file join [file dirname [info script]] corners.tcl]

set block [ord::get_db_block]
set_routing_layers -signal $::env(SIGNAL_LAYERS)

# tree
# The macros' clock pins are sinks of the register tree, and the clock gates of the RTL stay its only gates.
source $::env(CTS_BEFORE_TCL)
clock_tree_synthesis -buf_list $::env(CTS_BUFFERS) -root_buf $::env(CTS_ROOT_BUFFER) \
    -sink_clustering_size $::env(CTS_CLUSTER_SIZE) {*}$::env(CTS_TOOL_ARGS)
set_propagated_clock [all_clocks]
source $::env(CTS_AFTER_TCL)
estimate_parasitics -placement

# trees apart from the datapath tree
# The egress tree and the switch controller's trees start at their own mux cells and come out shorter than the
# datapath tree. The egress registers must keep to the datapath skew bound, and a scan chain passes from the
# datapath tree into the controller through a lockup latch, which misses by 77 ps against a short tree.
# Each root is delayed until its registers' mean latency is within half the skew bound of the datapath tree's.
proc tree_sinks {root_name} {
    set block [ord::get_db_block]
    set inst [$block findInst $root_name]
    if {$inst eq "NULL"} {
        error "no clock tree root $root_name"
    }
    set nets {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            lappend nets [$iterm getNet]
        }
    }
    set root_net [lindex $nets 0]
    set sinks {}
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
            set load [$iterm getInst]
            set outputs {}
            foreach output [$load getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL" &&
                    [sta::is_clock [get_pins "[$load getName]/[[$output getMTerm] getName]"]]} {
                    lappend outputs [$output getNet]
                }
            }
            set pin [get_pins "[$load getName]/[[$iterm getMTerm] getName]"]
            if {[llength $outputs] > 0} {
                lappend nets {*}$outputs
            } elseif {[get_property $pin is_register_clock]} {
                lappend sinks $pin
            }
        }
    }
    return [list $root_net $sinks]
}

proc mean_latency {pins} {
    set total 0.0
    set count 0
    foreach pin $pins {
        with_output_to_variable text {report_arrival -scene ss [get_full_name $pin]}
        if {[regexp {\(\S+ \^\) r (-?[0-9.]+):(-?[0-9.]+)} $text -> early late]} {
            set total [expr {$total + ($early + $late) / 2.0}]
            incr count
        }
    }
    return [expr {$count > 0 ? $total / $count : 0.0}]
}

proc root_pin {root_name} {
    foreach iterm [[[ord::get_db_block] findInst $root_name] getITerms] {
        if {[$iterm isOutputSignal]} {
            return [get_pins "$root_name/[[$iterm getMTerm] getName]"]
        }
    }
}

# A tree is delayed until its mean latency leads the reference by at most lead ps. Latency counts from the clock pin,
# or from the root cell's output when below_root is set. The buffers go in front of the root net's loads, since a
# clock gate under dont_touch can't be buffered at its output.
proc delay_tree {root reference lead below_root} {
    lassign [tree_sinks $root] root_net sinks
    set start [expr {$below_root ? [mean_latency [list [root_pin $root]]] : 0.0}]
    set added 0
    while {$reference - ([mean_latency $sinks] - $start) > $lead &&
           $added < $::env(CTS_DELAY_BUFFERS_MAX)} {
        set loads {}
        foreach iterm [$root_net getITerms] {
            if {[$iterm isInputSignal]} {
                lappend loads [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
            }
        }
        insert_buffer -buffer_cell $::env(CTS_DELAY_BUFFER) -load_pins $loads \
            -buffer_name clkdelay_$added -net_name clkdelay_$added
        estimate_parasitics -placement
        incr added
    }
    puts [format "cts: %d delay buffers at %s, mean latency %.1f ps against %.1f ps" $added $root \
        [expr {[mean_latency $sinks] - $start}] $reference]
}

set reference_sinks [lindex [tree_sinks $::env(CTS_REFERENCE_ROOT)] 1]
set reference [mean_latency $reference_sinks]
# The egress registers are held to the datapath skew bound, and extraction put the egress tree about 20 ps further
# behind the datapath tree than this stage's estimate, so the egress tree is delayed until it reaches the mean.
foreach root $::env(CTS_DELAYED_ROOTS) {
    set lead [expr {$root eq [dict get $::env(CLOCK_DOMAINS) egress] ? 0 : $::env(CTS_MAX_SKEW) / 2.0}]
    delay_tree $root $reference $lead 0
}

# clk_cfg tree
# In shift every tree runs on scan_clk from its own scan mux, and the clk_cfg registers trade data with the datapath
# tree both ways. The clk_cfg tree is delayed until its latency below the scan mux matches the datapath tree's,
# since shift bypasses the clock switch ahead of the datapath mux, and a match of the whole latency would leave the
# clk_cfg registers about 95 ps late there.
set reference [expr {$reference - [mean_latency [list [root_pin $::env(CTS_REFERENCE_ROOT)]]]}]
delay_tree [dict get $::env(CLOCK_DOMAINS) cfg] $reference [expr {$::env(CTS_MAX_SKEW) / 2.0}] 1

# read gates under their tap gate's buffer
# Each tap's four read gates move onto the net of its tap gate, and the branch that the builder made for them
# goes, so that a gain macro and the read_address flip-flops of its tap share the clock down to one buffer.
# Each read clock is then delayed below its gate until it leads the mean of the tap's registers by at most half
# the skew bound; a later macro clock would cost hold on all 280 read address pins.
proc remove_unloaded {net} {
    while {$net ne "NULL"} {
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                return
            }
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]] ||
            [[$driver getInst] isDoNotTouch]} {
            return
        }
        set input [[[$driver getInst] findITerm A] getNet]
        odb::dbInst_destroy [$driver getInst]
        odb::dbNet_destroy $net
        set net $input
    }
}

# the clock gate above a pin, past the tree's buffers
proc gate_above {iterm} {
    while {true} {
        set driver [[$iterm getNet] getFirstOutput]
        set inst [$driver getInst]
        if {[string match ICG* [[$inst getMaster] getName]]} {
            return $inst
        }
        if {![string match BUF* [[$inst getMaster] getName]]} {
            error "[[$iterm getInst] getName] is clocked through [$inst getName], not a clock gate"
        }
        set iterm [$inst findITerm A]
    }
}

set tap_gates [dict create]
set read_gates [dict create]
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master] && [regexp $::env(TAP_GATE_PATTERN) [$inst getName] -> band tap]} {
        dict set tap_gates $band$tap $inst
    } elseif {$master eq $::env(TABLE_MASTER) && [regexp $::env(TAP_PATTERN) [$inst getName] -> band tap]} {
        dict lappend read_gates $band$tap [gate_above [$inst findITerm rclk]]
    }
}
dict for {key gates} $read_gates {
    set tap_net [[[dict get $tap_gates $key] findITerm CLK] getNet]
    foreach gate $gates {
        set clock [$gate findITerm CLK]
        set old_net [$clock getNet]
        if {$old_net ne $tap_net} {
            $gate setDoNotTouch 0
            $clock disconnect
            $clock connect $tap_net
            $gate setDoNotTouch 1
            remove_unloaded $old_net
        }
    }
}
estimate_parasitics -placement
dict for {key gates} $read_gates {
    set reference [mean_latency [lindex [tree_sinks [[dict get $tap_gates $key] getName]] 1]]
    foreach gate $gates {
        delay_tree [$gate getName] $reference [expr {$::env(CTS_MAX_SKEW) / 2.0}] 0
    }
}

# Port budgets count from the mean arrival of the built tree, so the constraints are read again.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_corners cts_tree

# repair
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
repair_timing -hold -setup_margin $::env(SETUP_MARGIN) -hold_margin $::env(HOLD_MARGIN)
detailed_placement
check_placement -verbose
estimate_parasitics -placement

write_db $::env(STAGE_OUTPUT).odb
write_def $::env(STAGE_OUTPUT).def

# timing
report_checks -path_delay max -group_path_count 3 -corner ss -fields {slew cap fanout}
report_checks -path_delay min -group_path_count 3 -corner ff
report_check_types -max_slew -max_capacitance -violators
report_clock_skew
report_clock_latency

# figures
report_corners cts
set buffers 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $::env(CTS_BUFFERS) && [sta::is_clock [get_pins [$inst getName]/Y]]} {
        incr buffers
    }
}
puts "cts: $buffers clock buffers"
set grouped 0
dict for {key gates} $read_gates {
    set nets [lsort -unique [lmap gate [linsert $gates 0 [dict get $tap_gates $key]] {[[$gate findITerm CLK] getNet] getName}]]
    incr grouped [expr {[llength $nets] == 1}]
}
puts "cts: $grouped of [dict size $read_gates] taps have their tap gate and read gates on one buffer"
if {$grouped < [dict size $read_gates]} {
    error "the tap gate and read gates of [expr {[dict size $read_gates] - $grouped}] taps are not on one buffer"
}

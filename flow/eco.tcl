source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] modes.tcl]
source [file join [file dirname [info script]] sites.tcl]

set block [ord::get_db_block]
set_propagated_clock [all_clocks]
set_routing_layers -signal $::env(SIGNAL_LAYERS)
set stage_dir [file dirname $::env(STAGE_OUTPUT)]

# Extraction refuses a layout with shorts, so such a round is timed on its global routes.
proc extract {name} {
    if {[catch {extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules} message]} {
        puts "eco: no extraction ($message), timing from global routes"
        estimate_parasitics -global_routing
        unset -nocomplain ::spef
        return
    }
    set ::spef $name.spef
    write_spef $::spef
    read_spef $::spef
}

set scenes {ss ff ss_shift ff_shift ss_narrow ff_narrow}
proc worst_slack {side} {
    set worst 1e30
    foreach name $::scenes {
        set worst [expr {min($worst, [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $name] $side]])}]
    }
    return $worst
}

proc route_violations {file} {
    set channel [open $file]
    set count [regexp -all -line {^violation type:} [read $channel]]
    close $channel
    return $count
}

# Hold repair can leave an endpoint short of its margin (RSZ-0064), as on the delay lines' read addresses, whose
# adder stands at the macro pin. Each such load pin then gets a buffer of its own in front of it.
proc pad_hold {} {
    set pins {}
    foreach scene $::scenes {
        foreach end [find_timing_paths -path_delay min -scenes $scene -slack_max $::env(HOLD_MARGIN) \
                         -group_path_count 200 -endpoint_path_count 1] {
            set pin [get_property $end endpoint]
            if {[lsearch -exact $pins [get_full_name $pin]] < 0} {
                lappend pins [get_full_name $pin]
            }
        }
    }
    foreach name $pins {
        insert_buffer -buffer_cell $::env(HOLD_PAD_BUFFER) -load_pins [get_pins $name] -buffer_name hold_pad \
            -net_name hold_pad
    }
    puts "eco: [llength $pins] hold pads"
}

# Placement can leave an input port's only buffer at the port's loads, far from its pin. The port's wire inside
# the block is then resistive, and the timing models, which see it only as pin capacitance, misjudge the port
# by several ps at the top. Such a buffer is moved to the free site nearest its pin in the first round.
proc far_port_buffers {} {
    set far {}
    foreach bterm [$::block getBTerms] {
        if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] ne "SIGNAL"} {
            continue
        }
        set iterms [[$bterm getNet] getITerms]
        if {[llength $iterms] != 1} {
            continue
        }
        set inst [[lindex $iterms 0] getInst]
        if {![string match BUF* [[$inst getMaster] getName]]} {
            continue
        }
        lassign [$bterm getFirstPinLocation] found x y
        set box [$inst getBBox]
        set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y)}]
        if {$distance > $::env(PORT_BUFFER_DISTANCE) * $::dbu} {
            lappend far [list $inst $x $y [$bterm getName] [expr {double($distance) / $::dbu}]]
        }
    }
    return $far
}

proc report_round {stage} {
    report_corners $stage
    report_mode $stage shift
    report_mode $stage narrow
}

# modes
# The flow constraints hold scan_mode at 0 and time clk_wb alone, so shift and narrow are timed only here. Every
# round repairs the three modes together, so the hold cells of one keep setup in the others.
extract $stage_dir/eco_0
add_mode shift $::env(SHIFT_SDC)
add_mode narrow $::env(NARROW_SDC)
report_round eco_round_0

# Each round repairs on extracted wires, then routes only what the repair touched. A round is due while any scene
# holds less than either margin, because detailed routing and extraction take several ps of the margins that the
# earlier stages repaired to. Setup repair gives away all slack beyond its margin, so it runs only where a scene
# falls short; on global-route estimates it once sized 1,244 cells down and left setup 12 ps under its margin.
set violations [route_violations $::env(ROUTE_DRC)]
set far [far_port_buffers]
for {set round 1} {$round <= $::env(ECO_ROUNDS)} {incr round} {
    set setup_met [expr {[worst_slack max] >= $::env(SETUP_MARGIN)}]
    if {$setup_met && [worst_slack min] >= $::env(HOLD_MARGIN) && $violations == 0 && [llength $far] == 0} {
        break
    }
    global_route -start_incremental
    foreach entry $far {
        lassign $entry inst x y port distance
        place_near $inst $x $y [expr {$::env(PORT_BUFFER_REACH) * $::dbu}]
        puts [format "eco: buffer %s of %s moved beside its pin from %.1f um away" [$inst getName] $port $distance]
    }
    set far {}
    repair_design
    if {!$setup_met} {
        repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
    }
    repair_timing -hold -setup_margin $::env(SETUP_MARGIN) -hold_margin $::env(HOLD_MARGIN)
    pad_hold
    detailed_placement
    global_route -end_incremental
    detailed_route -output_drc $stage_dir/eco_drc_$round.rpt -droute_end_iter $::env(DETAILED_ROUTE_ITERATIONS) -verbose 1 \
        {*}$::env(DETAILED_ROUTE_TOOL_ARGS)
    set violations [route_violations $stage_dir/eco_drc_$round.rpt]
    extract $stage_dir/eco_$round
    report_round eco_round_$round
    puts "eco: round $round, $violations router violations"
}

set rounds [expr {$round - 1}]

write_db $::env(STAGE_OUTPUT).odb
write_def $::env(STAGE_OUTPUT).def

# figures
report_checks -path_delay max -group_path_count 3 -corner ss
report_checks -path_delay min -group_path_count 3 -corner ff
report_checks -path_delay min -group_path_count 3 -corner ff_shift
report_checks -path_delay min -group_path_count 3 -corner ff_narrow
report_round eco
puts "eco: $rounds rounds, $violations router violations"

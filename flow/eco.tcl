source [file join [file dirname [info script]] corners.tcl]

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

proc slack_met {} {
    foreach corner {ss ff} {
        set scene [sta::find_scene $corner]
        if {[sta::worst_slack_scene $scene max] < 0 || [sta::worst_slack_scene $scene min] < 0} {
            return 0
        }
    }
    return 1
}

proc route_violations {file} {
    set channel [open $file]
    set count [regexp -all -line {^violation type:} [read $channel]]
    close $channel
    return $count
}

# Each round repairs on extracted wires, then routes only what the repair touched.
extract $stage_dir/eco_0
report_corners eco_round_0
set violations [route_violations $::env(ROUTE_DRC)]
for {set round 1} {$round <= $::env(ECO_ROUNDS)} {incr round} {
    if {[slack_met] && $violations == 0} {
        break
    }
    global_route -start_incremental
    repair_design
    repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
    repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
    detailed_placement
    global_route -end_incremental
    detailed_route -output_drc $stage_dir/eco_drc_$round.rpt -droute_end_iter $::env(DETAILED_ROUTE_ITERATIONS) -verbose 1 \
        {*}$::env(DETAILED_ROUTE_TOOL_ARGS)
    set violations [route_violations $stage_dir/eco_drc_$round.rpt]
    extract $stage_dir/eco_$round
    report_corners eco_round_$round
    puts "eco: round $round, $violations router violations"
}

set rounds [expr {$round - 1}]

# Each mode beyond the flow's is timed beside it in scenes of its own. The first mode named takes over the default
# one and drops its constraints, and port budgets need the mode's scenes to find the tree's mean, so the
# constraints are read again once the scenes stand.
proc add_mode {mode sdc} {
    if {[sta::cmd_mode_name] eq "default"} {
        set_mode flow
        read_sdc $::env(FLOW_SDC)
        set_propagated_clock [all_clocks]
    }
    read_sdc -mode $mode $sdc
    define_scene ss_$mode -mode $mode -liberty [concat $::env(SS_LIBS) $::env(MACRO_LIBS)]
    define_scene ff_$mode -mode $mode -liberty [concat $::env(FF_LIBS) $::env(MACRO_LIBS)]
    if {[info exists ::spef]} {
        read_spef $::spef
    } else {
        estimate_parasitics -global_routing
    }
    read_sdc -mode $mode $sdc
    set_mode $mode
    set_propagated_clock [all_clocks]
    set_mode flow
}

proc report_mode {stage mode} {
    foreach corner {ss ff} {
        set scene [sta::find_scene ${corner}_$mode]
        puts [format "%s: %s %s setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps, TNS %.1f ps" $stage $mode $corner \
            [sta::time_sta_ui [sta::worst_slack_scene $scene max]] \
            [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]] \
            [sta::time_sta_ui [sta::worst_slack_scene $scene min]] \
            [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene min]]]
    }
}

# hold in shift
# The flow constraints hold scan_mode at 0, so scan_clk reaches no register there and shift is timed only here.
# The flow's scenes stay timed during the repair, so the hold cells keep setup in wide.
add_mode shift $::env(SHIFT_SDC)
report_mode eco_shift_0 shift
set shift_met 1
foreach corner {ss ff} {
    if {[sta::worst_slack_scene [sta::find_scene ${corner}_shift] min] < 0} {
        set shift_met 0
    }
}
if {!$shift_met} {
    global_route -start_incremental
    repair_timing -hold -hold_margin $::env(SHIFT_HOLD_MARGIN)
    detailed_placement
    global_route -end_incremental
    detailed_route -output_drc $stage_dir/eco_drc_shift.rpt -droute_end_iter $::env(DETAILED_ROUTE_ITERATIONS) -verbose 1 \
        {*}$::env(DETAILED_ROUTE_TOOL_ARGS)
    set violations [route_violations $stage_dir/eco_drc_shift.rpt]
    extract $stage_dir/eco_shift_1
    puts "eco: shift round, $violations router violations"
}

write_db $::env(STAGE_OUTPUT).odb
write_def $::env(STAGE_OUTPUT).def

# figures
add_mode narrow $::env(NARROW_SDC)
report_checks -path_delay max -group_path_count 3 -corner ss
report_checks -path_delay min -group_path_count 3 -corner ff
report_checks -path_delay min -group_path_count 3 -corner ss_shift
report_corners eco
report_mode eco shift
report_mode eco narrow
puts "eco: $rounds rounds, $violations router violations"

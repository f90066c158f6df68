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
        return
    }
    write_spef $name.spef
    foreach corner {ss ff} {
        read_spef -corner $corner $name.spef
    }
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

write_db $::env(STAGE_OUTPUT).odb
write_def $::env(STAGE_OUTPUT).def

# figures
report_checks -path_delay max -group_path_count 3 -corner ss
report_checks -path_delay min -group_path_count 3 -corner ff
report_corners eco
puts "eco: [expr {$round - 1}] rounds, $violations router violations"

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

# libraries and views at the slow and fast corners
set_thread_count $::env(PNR_THREADS)

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}

# The macros have a typical view only, so both corners read it.
define_corners ss ff
foreach lib [concat $::env(SS_LIBS) $::env(MACRO_LIBS)] {
    read_liberty -corner ss $lib
}
foreach lib [concat $::env(FF_LIBS) $::env(MACRO_LIBS)] {
    read_liberty -corner ff $lib
}

read_db $::env(STAGE_INPUT)
set_dont_use $::env(PNR_DONT_USE)

# The constraints give port budgets against the built tree, so they are read with the tree in place.
set ::clock_tree_built [expr {[info exists ::env(CLOCK_TREE_BUILT)] && $::env(CLOCK_TREE_BUILT)}]
read_sdc $::env(FLOW_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)

proc report_corners {stage} {
    foreach corner {ss ff} {
        puts [format "%s: %s setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps, TNS %.1f ps" $stage $corner \
            [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] max]] \
            [sta::time_sta_ui [sta::total_negative_slack_scene_cmd [sta::find_scene $corner] max]] \
            [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] min]] \
            [sta::time_sta_ui [sta::total_negative_slack_scene_cmd [sta::find_scene $corner] min]]]
    }
}

source [file join [file dirname [info script]] corners.tcl]

set block [ord::get_db_block]
set_propagated_clock [all_clocks]
set_routing_layers -signal $::env(SIGNAL_LAYERS)
set_global_routing_layer_adjustment $::env(SIGNAL_LAYERS) $::env(ROUTE_LAYER_ADJUSTMENT)
set stage_dir [file dirname $::env(STAGE_OUTPUT)]

# macro pin access
# Pins of the macros that are mirrored about x fall between the M4 tracks, so their rows get tracks of their own.
# Where a vertical track crosses a pin, the router would drop a via on it whose landing breaks spacing to the
# macro's own obstruction, so no cut is allowed over the pin column and the pins are entered along their layer.
set tech [ord::get_db_tech]
set keepout [expr {round($::env(MACRO_PIN_CUT_KEEPOUT) * [$block getDbUnitsPerMicron])}]
set pin_offsets [dict create]
set keepouts 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set transform [$inst getTransform]
    set columns [dict create]
    foreach mterm [[$inst getMaster] getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND}} {
            continue
        }
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                set layer [$box getTechLayer]
                if {$layer eq "NULL" || [$layer getDirection] ne "HORIZONTAL"} {
                    continue
                }
                set rect [odb::Rect]
                $rect init [$box xMin] [$box yMin] [$box xMax] [$box yMax]
                $transform apply $rect
                set name [$layer getName]
                if {[dict exists $columns $name]} {
                    lassign [dict get $columns $name] x0 x1
                    dict set columns $name [list [expr {min($x0, [$rect xMin])}] [expr {max($x1, [$rect xMax])}]]
                } else {
                    dict set columns $name [list [$rect xMin] [$rect xMax]]
                }

                lassign [[$block findTrackGrid $layer] getGridPatternY 0] origin count step
                set y [expr {([$rect yMin] + [$rect yMax]) / 2}]
                if {($y - $origin) % $step == 0} {
                    continue
                }
                set key [list $name [expr {$y % $step}] $step]
                set bounds [$inst getBBox]
                set span [list [$bounds yMin] [$bounds yMax]]
                if {[dict exists $pin_offsets $key]} {
                    lassign [dict get $pin_offsets $key] low high
                    set span [list [expr {min($low, [$bounds yMin])}] [expr {max($high, [$bounds yMax])}]]
                }
                dict set pin_offsets $key $span
            }
        }
    }
    set bounds [$inst getBBox]
    dict for {name column} $columns {
        lassign $column x0 x1
        set layer [$tech findLayer $name]
        foreach cut [list [$layer getLowerLayer] [$layer getUpperLayer]] {
            odb::dbObstruction_create $block $cut [expr {$x0 - $keepout}] [$bounds yMin] [expr {$x1 + $keepout}] [$bounds yMax]
            incr keepouts
        }
    }
}
dict for {key span} $pin_offsets {
    lassign $key layer_name phase step
    lassign $span low high
    set first [expr {$low + ($phase - $low) % $step}]
    set count [expr {($high - $first) / $step + 1}]
    [$block findTrackGrid [$tech findLayer $layer_name]] addGridPatternY $first $count $step
    puts "route: $count $layer_name tracks added from y $first for macro pins off the grid"
}
puts "route: $keepouts cut keepouts over macro pin columns"

# global route
# Without -allow_congestion the router stops on any overflow, so detailed routing never starts on a congested die.
global_route -congestion_report_file $stage_dir/congestion.rpt
estimate_parasitics -global_routing
report_corners route_global

# repair on global routes
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
repair_timing -hold -setup_margin $::env(SETUP_MARGIN) -hold_margin $::env(HOLD_MARGIN)
detailed_placement
global_route -end_incremental -congestion_report_file $stage_dir/congestion_repair.rpt
estimate_parasitics -global_routing
report_corners route_repaired
write_db $stage_dir/7_global_route.odb

# Detailed routing starts only near timing closure, since the router cannot mend a path that misses by much.
set worst [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene ss] max]]
if {$worst < $::env(ROUTE_SETUP_FLOOR)} {
    error [format "setup WNS %.1f ps at global route is below %s ps" $worst $::env(ROUTE_SETUP_FLOOR)]
}

# detailed route
detailed_route -output_drc $stage_dir/route_drc.rpt -droute_end_iter $::env(DETAILED_ROUTE_ITERATIONS) -verbose 1 \
    {*}$::env(DETAILED_ROUTE_TOOL_ARGS)
set report [open $stage_dir/route_drc.rpt]
set violations [regexp -all -line {^violation type:} [read $report]]
close $report

write_db $::env(STAGE_OUTPUT).odb
write_def $::env(STAGE_OUTPUT).def

# figures
report_corners route
puts "route: $violations router violations"

source [file join [file dirname [info script]] corners.tcl]

set block [ord::get_db_block]
set db [ord::get_db]
set_propagated_clock [all_clocks]
set_routing_layers -signal $::env(SIGNAL_LAYERS)
set step $::env(ECO_STEP)
set stage_dir [file dirname $::env(STAGE_OUTPUT)]
set prefix $::env(ECO_PREFIX)
set changes_file $::env(ECO_CHANGES)
set label $::env(ECO_LABEL)

proc save_step {} {
    write_db $::env(STAGE_OUTPUT).odb
    write_verilog $::env(STAGE_OUTPUT).v
}

# the change record shared by the steps, one line a cell or net
proc record {kind name} {
    set channel [open $::changes_file a]
    puts $channel "$kind $name"
    close $channel
}

proc recorded {kind} {
    set names {}
    if {[file exists $::changes_file]} {
        set channel [open $::changes_file]
        foreach line [split [read $channel] "\n"] {
            if {[lindex $line 0] eq $kind} {
                lappend names [lindex $line 1]
            }
        }
        close $channel
    }
    return [lsort -unique $names]
}

# netlist queries and edits for the change script
proc register {name} {
    if {![info exists ::register_names]} {
        set ::register_names {}
        foreach inst [$::block getInsts] {
            if {[string match SDF* [[$inst getMaster] getName]]} {
                lappend ::register_names [$inst getName]
            }
        }
    }
    set matches {}
    foreach candidate $::register_names {
        if {[string equal -length [string length "$name\$_"] [string map {\\ {}} $candidate] "$name\$_"]} {
            lappend matches $candidate
        }
    }
    if {[llength $matches] != 1} {
        error "register $name: [llength $matches] matching cells"
    }
    return [$::block findInst [lindex $matches 0]]
}

proc pin {inst name} {
    set iterm [$inst findITerm $name]
    if {$iterm eq "NULL"} {
        error "[$inst getName] has no pin $name"
    }
    return $iterm
}

proc pin_net {inst name} {
    set net [[pin $inst $name] getNet]
    if {$net eq "NULL"} {
        error "[$inst getName]/$name is not connected"
    }
    return $net
}

proc net_named {name} {
    set net [$::block findNet $name]
    if {$net eq "NULL"} {
        error "no net $name"
    }
    return $net
}

proc new_net {name} {
    set name $::prefix$name
    # A netlist reader may refuse a net and a cell of one name.
    if {[$::block findInst $name] ne "NULL"} {
        error "a cell is named $name"
    }
    set net [odb::dbNet_create $::block $name]
    if {$net eq "NULL"} {
        error "net $name exists"
    }
    record net $name
    return $net
}

# new_cell MASTER NAME PIN NET ...: an unplaced cell wired by pin
proc new_cell {master_name name args} {
    set master [$::db findMaster $master_name]
    if {$master eq "NULL"} {
        error "no master $master_name"
    }
    set name $::prefix$name
    if {[$::block findNet $name] ne "NULL"} {
        error "a net is named $name"
    }
    set inst [odb::dbInst_create $::block $master $name]
    if {$inst eq "NULL"} {
        error "cell $name exists"
    }
    foreach {pin_name net} $args {
        [pin $inst $pin_name] connect $net
    }
    record cell $name
    lappend ::new_cells $inst
    return $inst
}

proc reconnect {iterm net} {
    set old [$iterm getNet]
    record touched [$old getName]
    $iterm disconnect
    $iterm connect $net
    record gained [$net getName]
    record reconnected "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Scan data pins, and buffers that feed only scan data pins, are left out of a register's functional loads.
proc scan_only {iterm} {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDF* $master]} {
        return [expr {[[$iterm getMTerm] getName] in {SI SE}}]
    }
    if {![string match BUF* $master]} {
        return 0
    }
    set net [[pin $inst Y] getNet]
    if {$net eq "NULL"} {
        return 0
    }
    foreach load [$net getITerms] {
        if {[$load isInputSignal] && ![scan_only $load]} {
            return 0
        }
    }
    return 1
}

proc functional_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && ![scan_only $iterm]} {
            lappend loads $iterm
        }
    }
    return $loads
}

# placement of the new cells
# Every free site holds a filler, so a run of abutting fillers is free room. Each new cell takes the run nearest
# the cells it connects to, and only the fillers under it are removed; nothing else moves.
proc filler_rows {} {
    set rows [dict create]
    foreach inst [$::block getInsts] {
        if {[[$inst getMaster] getName] ni $::env(FILL_CELLS)} {
            continue
        }
        lassign [$inst getLocation] x y
        regexp {_([A-Z]+)$} [[$inst getMaster] getName] -> vt
        dict lappend rows $y [list $x [[$inst getMaster] getWidth] [$inst getName] $vt]
    }
    dict for {y fillers} $rows {
        dict set rows $y [lsort -integer -index 0 $fillers]
    }
    return $rows
}

proc cell_target {inst} {
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
            continue
        }
        foreach other [$net getITerms] {
            set neighbour [$other getInst]
            if {$neighbour eq $inst || ![$neighbour isPlaced]} {
                continue
            }
            set box [$neighbour getBBox]
            lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
            lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
        }
    }
    if {[llength $xs] == 0} {
        error "[$inst getName] connects to no placed cell"
    }
    return [list [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
                 [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]]
}

# the same cell in another threshold voltage, or NULL where the library or the flow's don't-use list lacks it
proc vt_twin {master vt} {
    set name [regsub {_([A-Z]+)$} [$master getName] _$vt]
    foreach pattern $::env(PNR_DONT_USE) {
        if {[string match $pattern $name]} {
            return NULL
        }
    }
    return [$::db findMaster $name]
}

proc place_new_cells {cells} {
    set rows [filler_rows]
    set row_orient [dict create]
    foreach row [$::block getRows] {
        lassign [$row getOrigin] x y
        dict set row_orient $y [$row getOrient]
    }
    set site [[lindex [$::block getRows] 0] getSite]
    set site_width [$site getWidth]
    set row_height [$site getHeight]
    set window [expr {30 * $row_height}]
    foreach inst $cells {
        lassign [cell_target $inst] target_x target_y
        set target_x [expr {$target_x - [[$inst getMaster] getWidth] / 2}]
        set target_y [expr {$target_y - $row_height / 2}]
        set width [[$inst getMaster] getWidth]
        set best {}
        dict for {y fillers} $rows {
            if {abs($y - $target_y) > $window} {
                continue
            }
            # runs of abutting fillers: start, end, fillers
            set runs {}
            set run {}
            foreach filler $fillers {
                lassign $filler x w
                if {[llength $run] && $x == [lindex $run 1]} {
                    lset run 1 [expr {$x + $w}]
                    lset run 2 end+1 $filler
                } else {
                    if {[llength $run]} {
                        lappend runs $run
                    }
                    set run [list $x [expr {$x + $w}] [list $filler]]
                }
            }
            lappend runs $run
            foreach run $runs {
                lassign $run start end members
                if {$end - $start < $width} {
                    continue
                }
                # the filler edge in the run nearest the target where the cell fits
                foreach filler $members {
                    set x [lindex $filler 0]
                    if {$x + $width > $end} {
                        break
                    }
                    set covered 0
                    set removed {}
                    set vts {}
                    foreach other $members {
                        lassign $other other_x other_w name vt
                        if {$other_x < $x + $width && $other_x + $other_w > $x} {
                            lappend removed $name
                            lappend vts $vt
                            set covered [expr {max($covered, $other_x + $other_w)}]
                        }
                    }
                    # The cell takes the threshold voltage of the fillers that it replaces and covers them exactly,
                    # so that the implant layers, which the abstract shows, stay as they were.
                    set vts [lsort -unique $vts]
                    if {$covered != $x + $width || [llength $vts] != 1} {
                        continue
                    }
                    set master [vt_twin [$inst getMaster] [lindex $vts 0]]
                    if {$master eq "NULL"} {
                        continue
                    }
                    # Each removed filler costs as much as a short detour, so that the change replaces few cells.
                    set cost [expr {abs($x - $target_x) + abs($y - $target_y) + [llength $removed] * $site_width * 8}]
                    if {![llength $best] || $cost < [lindex $best 0]} {
                        set best [list $cost $x $y $removed [expr {abs($x - $target_x) + abs($y - $target_y)}] $master]
                    }
                }
            }
        }
        if {![llength $best]} {
            error "no room for [$inst getName] near $target_x $target_y"
        }
        lassign $best cost x y removed distance master
        if {$master ne [$inst getMaster]} {
            $inst swapMaster $master
        }
        foreach name $removed {
            odb::dbInst_destroy [$::block findInst $name]
            record filler_removed $name
        }
        set kept {}
        foreach filler [dict get $rows $y] {
            if {[lindex $filler 2] ni $removed} {
                lappend kept $filler
            }
        }
        dict set rows $y $kept
        $inst setOrient [dict get $row_orient $y]
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        set micron [expr {double([$::block getDbUnitsPerMicron])}]
        puts [format "$::label: %s %s at %.3f %.3f um, %.3f um from its target, %d fillers removed" [$inst getName] \
            [[$inst getMaster] getName] [expr {$x / $micron}] [expr {$y / $micron}] [expr {$distance / $micron}] [llength $removed]]
    }
}

# nets of the start layout that the change gives new loads and takes none from
proc gaining_nets {} {
    set lost [recorded touched]
    set created [recorded net]
    set nets {}
    foreach name [recorded gained] {
        if {$name ni $lost && $name ni $created} {
            lappend nets [net_named $name]
        }
    }
    foreach name [recorded cell] {
        set inst [$::block findInst $name]
        if {$inst eq "NULL"} {
            continue
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || ![$iterm isInputSignal] || [$net getSigType] in {POWER GROUND}} {
                continue
            }
            if {[$net getName] ni $lost && [$net getName] ni $created} {
                lappend nets $net
            }
        }
    }
    return [lsort -unique $nets]
}

# nets of the start layout that the change takes loads from and gives none
proc losing_nets {} {
    set gained [recorded gained]
    set nets {}
    foreach name [recorded touched] {
        if {$name ni $gained && $name ni [recorded net]} {
            lappend nets [net_named $name]
        }
    }
    return $nets
}

# nets whose pins the change altered, the new ones included
proc touched_nets {} {
    set nets {}
    foreach name [concat [recorded touched] [recorded net]] {
        lappend nets [net_named $name]
    }
    foreach name [recorded cell] {
        set inst [$::block findInst $name]
        if {$inst eq "NULL"} {
            continue
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                lappend nets $net
            }
        }
    }
    return [lsort -unique $nets]
}

# rewrite_pieces NET PIECES: the net's wire written anew from the pieces
proc rewrite_pieces {name pieces} {
    set net [net_named $name]
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    odb::dbWire_create $net
    set ::checking_boxes 0
    restore_pieces $name $pieces 0
}

# restore_pieces NET {{LAYER {X Y ...} via|rect|none ARGUMENT} ...}: wire pieces appended to a net's wire
proc restore_pieces {name pieces {counted 1}} {
    # first pass: only the box around the pieces, grown by a micron, for the rule check
    if {$::checking_boxes} {
        set xs {}
        set ys {}
        foreach piece $pieces {
            foreach {x y} [lindex $piece 1] {
                lappend xs $x
                lappend ys $y
            }
        }
        set micron [$::block getDbUnitsPerMicron]
        lappend ::restore_boxes [list [expr {[tcl::mathfunc::min {*}$xs] - $micron}] \
            [expr {[tcl::mathfunc::min {*}$ys] - $micron}] [expr {[tcl::mathfunc::max {*}$xs] + $micron}] \
            [expr {[tcl::mathfunc::max {*}$ys] + $micron}]]
        return
    }
    set tech [$::db getTech]
    set wire [[net_named $name] getWire]
    if {$wire eq "NULL"} {
        error "$name has no wire to give pieces back to"
    }
    set encoder [odb::dbWireEncoder]
    $encoder append $wire
    foreach piece $pieces {
        lassign $piece layer_name points kind argument
        set layer [$tech findLayer $layer_name]
        if {$layer eq "NULL"} {
            error "no layer $layer_name"
        }
        $encoder newPath $layer ROUTED
        foreach {x y} $points {
            $encoder addPoint $x $y
        }
        switch $kind {
            via {
                set via [$tech findVia $argument]
                if {$via ne "NULL"} {
                    $encoder addTechVia $via
                } else {
                    set via [$::block findVia $argument]
                    if {$via eq "NULL"} {
                        error "no via $argument"
                    }
                    $encoder addVia $via
                }
            }
            rect {
                $encoder addRect {*}$argument
            }
            none {}
            default {
                error "unknown piece $kind"
            }
        }
    }
    $encoder end
    if {$counted} {
        lappend ::restored_nets $name
    }
}

# rule markers in the boxes of the pieces to give back, one 'NET LAYER X1 Y1 X2 Y2' a net and marker,
# in database units and grown by a tenth of a micron
proc boxes_markers {prefix} {
    set micron [$::block getDbUnitsPerMicron]
    set markers {}
    set index 0
    foreach box $::restore_boxes {
        set report ${prefix}_$index.rpt
        drt::check_drc -output_file $report -box $box
        set channel [open $report]
        set text [read $channel]
        close $channel
        set found 0
        foreach {- sources x1 y1 x2 y2 layer} [regexp -all -inline \
                {violation type:[^\n]*\n\s*srcs:([^\n]*)\n\s*bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)} $text] {
            incr found
            foreach source $sources {
                if {[regexp {^net:(.+)$} $source -> name]} {
                    lappend markers [list $name $layer [expr {round($x1 * $micron) - $micron / 10}] \
                        [expr {round($y1 * $micron) - $micron / 10}] [expr {round($x2 * $micron) + $micron / 10}] \
                        [expr {round($y2 * $micron) + $micron / 10}]]
                }
            }
        }
        if {$found != [route_violations $report]} {
            error "$report: [route_violations $report] markers, $found read"
        }
        incr index
    }
    return [lsort -unique $markers]
}

proc route_violations {file} {
    set channel [open $file]
    set count [regexp -all -line {^violation type:} [read $channel]]
    close $channel
    return $count
}

# The change is routed inside the released abstract: the keepout covers what its obstructions leave open on
# each routing layer, grown by the layer's spacing (scripts/abstract_keepout.py). Its obstructions take the
# layer's minimum width for the spacing rules, so that the shapes of 1.0 beside them stay legal.
proc keepout_boxes {} {
    set boxes {}
    if {$::env(ECO_KEEPOUT) eq ""} {
        return $boxes
    }
    set channel [open $::env(ECO_KEEPOUT)]
    foreach line [split [read $channel] "\n"] {
        if {[llength $line] == 5} {
            lappend boxes $line
        } elseif {[string trim $line] ne ""} {
            error "keepout: unreadable line: $line"
        }
    }
    close $channel
    if {![llength $boxes]} {
        error "keepout: $::env(ECO_KEEPOUT) holds no rectangle"
    }
    return $boxes
}

proc keepout_layer {name} {
    set layer [[$::db getTech] findLayer $name]
    if {$layer eq "NULL"} {
        error "keepout: no layer $name"
    }
    return $layer
}

proc obstruction_key {obstruction} {
    set box [$obstruction getBBox]
    set layer [$box getTechLayer]
    if {$layer eq "NULL"} {
        return {}
    }
    return [list [$layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# The start database's own obstructions stay; the keepout's are told from them by their rectangles.
proc add_keepout {} {
    set existing [dict create]
    foreach obstruction [$::block getObstructions] {
        dict set existing [obstruction_key $obstruction] 1
    }
    set count 0
    foreach box [keepout_boxes] {
        if {[dict exists $existing $box]} {
            error "keepout: the start database already has an obstruction $box"
        }
        lassign $box name x1 y1 x2 y2
        set layer [keepout_layer $name]
        set obstruction [odb::dbObstruction_create $::block $layer $x1 $y1 $x2 $y2]
        $obstruction setEffectiveWidth [$layer getWidth]
        incr count
    }
    puts "$::label: keepout of $count rectangles inside the released abstract"
}

proc remove_keepout {} {
    set wanted [dict create]
    foreach box [keepout_boxes] {
        dict set wanted $box 1
    }
    set removed 0
    foreach obstruction [$::block getObstructions] {
        if {[dict exists $wanted [obstruction_key $obstruction]]} {
            odb::dbObstruction_destroy $obstruction
            incr removed
        }
    }
    if {$removed != [dict size $wanted]} {
        error "keepout: $removed obstructions removed, [dict size $wanted] expected"
    }
    puts "$::label: keepout removed, $removed rectangles"
}

# detailed routing of what the incremental global route left without wires
source $::env(ECO_ROUTE_TCL)
proc route_detailed {name} {
    set report $::stage_dir/${name}_drc.rpt
    route_after_edit -output_drc $report -droute_end_iter $::env(DETAILED_ROUTE_ITERATIONS) \
        -verbose 1 {*}$::env(DETAILED_ROUTE_TOOL_ARGS)
    return [route_violations $report]
}

# timing of the three modes at both corners, each in scenes of its own
proc extract {name} {
    extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
    set ::spef $name.spef
    write_spef $::spef
    read_spef $::spef
}

proc add_mode {mode sdc} {
    if {[sta::cmd_mode_name] eq "default"} {
        set_mode flow
        read_sdc $::env(FLOW_SDC)
        set_propagated_clock [all_clocks]
    }
    read_sdc -mode $mode $sdc
    define_scene ss_$mode -mode $mode -liberty [concat $::env(SS_LIBS) $::env(MACRO_LIBS)]
    define_scene ff_$mode -mode $mode -liberty [concat $::env(FF_LIBS) $::env(MACRO_LIBS)]
    read_spef $::spef
    read_sdc -mode $mode $sdc
    set_mode $mode
    set_propagated_clock [all_clocks]
    set_mode flow
}

set modes {wide narrow shift}
proc time_modes {name} {
    extract $name
    foreach mode $::modes {
        add_mode $mode constraints/$::env(DESIGN)_$mode.sdc
    }
}

proc slack_lines {stage} {
    foreach mode $::modes {
        foreach corner {ss ff} {
            set scene [sta::find_scene ${corner}_$mode]
            puts [format "%s: %s %s setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps, TNS %.1f ps" $stage $mode $corner \
                [sta::time_sta_ui [sta::worst_slack_scene $scene max]] \
                [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]] \
                [sta::time_sta_ui [sta::worst_slack_scene $scene min]] \
                [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene min]]]
        }
    }
}

# the worst path of each side at each scene through the new cells and the cells whose inputs were reconnected
proc new_path_slacks {side} {
    set pins {}
    set changed [recorded cell]
    foreach name [recorded reconnected] {
        lappend changed [file dirname $name]
    }
    foreach name [lsort -unique $changed] {
        set inst [$::block findInst $name]
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal]} {
                lappend pins [get_pins $name/[[$iterm getMTerm] getName]]
            }
        }
    }
    set ends [dict create]
    foreach mode $::modes {
        foreach corner {ss ff} {
            foreach path [find_timing_paths -path_delay $side -through $pins -scenes ${corner}_$mode \
                              -group_path_count 50 -endpoint_path_count 1] {
                set end [get_full_name [get_property $path endpoint]]
                set slack [get_property $path slack]
                if {![dict exists $ends $end] || $slack < [dict get $ends $end]} {
                    dict set ends $end $slack
                }
            }
        }
    }
    return $ends
}

switch $step {
    change {
        # netlist change, placement of the new cells, and global routes for the nets it touched
        file delete $changes_file
        set new_cells {}
        add_keepout
        global_route -start_incremental
        source $::env(ECO_CHANGE_TCL)
        place_new_cells $new_cells
        global_connect
        # A net that only gains loads keeps its wiring, and the router adds the new branches to it.
        # A net that only loses loads keeps it too, and the router cuts it back at the pins that left it,
        # so that metal which the released abstract rests on is not routed anew.
        set kept_wires {}
        foreach net [concat [gaining_nets] [losing_nets]] {
            set wire [$net getWire]
            if {$wire ne "NULL"} {
                $wire detach
                lappend kept_wires $net $wire
                record kept_wire [$net getName]
            }
        }
        global_route -end_incremental
        foreach {net wire} $kept_wires {
            if {[$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
            $wire attach $net
        }
        save_step
        puts "$::label change: [llength [recorded cell]] cells added, [llength [recorded filler_removed]] fillers removed,\
            [llength [recorded reconnected]] pins reconnected, [llength [touched_nets]] nets touched"
    }
    route {
        set violations [route_detailed ${::label}_route]

        # pieces cut from nets that only lost loads are given back, away from the pins that left them
        set losing [lmap net [losing_nets] {$net getName}]
        if {[llength $losing]} {
            set routed_def $stage_dir/${::label}_routed.def
            write_def $routed_def
            set windows {}
            set margin $::env(ECO_PIN_WINDOW)
            foreach name [recorded reconnected] {
                set box [[$block findInst [file dirname $name]] getBBox]
                lappend windows --window [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
                    [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]
            }
            # The router prunes pieces that end nowhere, so they are given back after its last run. The rule
            # check around them must find no marker that it did not find before; pieces at a new marker are
            # left out and the rest tried again, at most ten times, else the router's wiring stays.
            set drop_file $stage_dir/${::label}_restore_drop.txt
            close [open $drop_file w]
            set pieces_tcl $stage_dir/${::label}_restore.tcl
            set revert_tcl $stage_dir/${::label}_revert.tcl
            set ::restore_boxes {}
            set restored 0
            for {set attempt 1} {$attempt <= 10 && !$restored} {incr attempt} {
                puts [exec python3 scripts/restore_wires.py --start $::env(ECO_START_DEF) --routed $routed_def \
                          --nets {*}$losing {*}$windows --drop $drop_file --tcl $pieces_tcl --revert-tcl $revert_tcl]
                if {![llength $::restore_boxes]} {
                    set ::checking_boxes 1
                    source $pieces_tcl
                    set before [boxes_markers $stage_dir/${::label}_before_restore]
                }
                set ::checking_boxes 0
                set ::restored_nets {}
                source $pieces_tcl
                set after [boxes_markers $stage_dir/${::label}_after_restore]
                set added [lmap marker $after {expr {$marker in $before ? [continue] : $marker}}]
                puts "$::label route: attempt $attempt, [llength $::restored_nets] nets given pieces back,\
                    rule markers around them [llength $before] before and [llength $after] after"
                if {![llength $added]} {
                    set restored 1
                    foreach name $::restored_nets {
                        record restored $name
                    }
                } else {
                    source $revert_tcl
                    set channel [open $drop_file a]
                    foreach marker $added {
                        puts $channel $marker
                    }
                    close $channel
                }
            }
            if {!$restored} {
                puts "$::label route: the router's wiring kept, pieces not given back"
            }
        }
        save_step
        puts "route: $violations router violations"
        puts "$::label route: [llength [touched_nets]] nets routed, $violations router violations"
    }
    repair {
        # A new path that holds less than the hold margin gets a buffer in front of its end, like the flow's pads.
        time_modes $stage_dir/${::label}_repair
        slack_lines ${::label}_repair_before
        set pads 0
        global_route -start_incremental
        set new_cells {}
        dict for {end slack} [new_path_slacks min] {
            if {$slack >= $::env(HOLD_MARGIN)} {
                continue
            }
            insert_buffer -buffer_cell $::env(HOLD_PAD_BUFFER) -load_pins [get_pins $end] -buffer_name ${prefix}hold_$pads \
                -net_name ${prefix}hold_net_$pads
            puts "$::label: hold pad in front of $end ($slack ps)"
            incr pads
        }
        foreach inst [$block getInsts] {
            if {[string match ${prefix}hold_* [$inst getName]] && ![$inst isPlaced]} {
                record cell [$inst getName]
                lappend new_cells $inst
            }
        }
        place_new_cells $new_cells
        global_connect
        global_route -end_incremental
        set violations [route_violations $stage_dir/${::label}_route_drc.rpt]
        if {$pads} {
            set violations [route_detailed ${::label}_repair]
        }
        save_step
        puts "route: $violations router violations"
        puts "$::label repair: $pads hold pads, $violations router violations"
    }
    final {
        remove_keepout

        # fill the gaps that the new cells left
        filler_placement -prefix ${prefix}fill_ $::env(FILL_CELLS)
        global_connect
        check_placement -verbose
        foreach inst [$block getInsts] {
            if {[string match ${prefix}fill_* [$inst getName]]} {
                record filler_added [$inst getName]
            }
        }

        # The layout is written before extraction, which drops the router's patches.
        write_db $::env(STAGE_OUTPUT).odb
        write_def $::env(STAGE_OUTPUT).def
        write_verilog $::env(STAGE_OUTPUT).v

        extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
        write_spef $::env(STAGE_OUTPUT).spef
        foreach corner {ss ff} {
            read_spef -corner $corner $::env(STAGE_OUTPUT).spef
        }
        report_corners final
        set ::spef $::env(STAGE_OUTPUT).spef
        foreach mode $modes {
            add_mode $mode constraints/$::env(DESIGN)_$mode.sdc
        }
        foreach side {max min} {
            set ends [lsort -real -stride 2 -index 1 [new_path_slacks $side]]
            foreach {end slack} $ends {
                puts [format "$::label: %s slack %.1f ps at %s through the changed cells" $side $slack $end]
            }
            puts "$::label: [expr {[llength $ends] / 2}] ends of $side paths through the changed cells"
        }
        report_checks -path_delay max -group_path_count 3 -scenes ss_wide
        report_checks -path_delay min -group_path_count 3 -scenes ff_wide

        # figures
        puts "$::label final: cells added: [join [recorded cell] {, }]"
        puts "$::label final: fillers removed: [join [recorded filler_removed] {, }]"
        puts "$::label final: fillers added: [join [recorded filler_added] {, }]"
        puts "$::label final: pins reconnected: [join [recorded reconnected] {, }]"
        puts "$::label final: nets touched: [join [lmap net [touched_nets] {$net getName}] {, }]"
        slack_lines $::label
        puts "$::label: [llength [recorded cell]] cells and [llength [recorded filler_added]] fillers added,\
            [llength [recorded filler_removed]] fillers removed, [llength [touched_nets]] nets touched"
    }
    default {
        error "unknown step $step"
    }
}

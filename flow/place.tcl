source [file join [file dirname [info script]] load.tcl]

set block [ord::get_db_block]
set_routing_layers -signal $::env(SIGNAL_LAYERS)

# register-file clock gates at their macros
source [file join [file dirname [info script]] clock_gates.tcl]

# Clock gates and clock mux cells stay as the RTL placed them.
# The clk_cfg scan mux is left free like the other scan muxes.
set clock_cells {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    set name [$inst getName]
    if {[string match ICG* $master] || [regexp {^u_(clock_switch\..*u_mux_[^ ]*\.u_(or|inv|mux)|scan_[^ ]*\.u_inv)$} $name]} {
        lappend clock_cells $name
    }
}
set_dont_touch [get_cells $clock_cells]

global_placement -timing_driven -density $::env(PLACE_DENSITY)

# Chains are stitched here by location, once a script is named.
if {$::env(SCAN_STITCH_TCL) ne ""} {
    source $::env(SCAN_STITCH_TCL)
}

# Sign-off asks for a buffer at every port that switches; clock and constant ports are left out.
buffer_ports -inputs -outputs

# The clock pins get their buffer beside the pin, ahead of the switch and scan mux cells, and
# keep it through repair; the clock trees start behind the mux cells.
foreach port {clk_wb clk_nb clk_cfg scan_clk} {
    set bterm [$block findBTerm $port]
    set net [$bterm getNet]
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] || [$iterm getIoType] eq "INPUT"} {
            lappend loads [$iterm getInst]
        }
    }
    set buffered [expr {[llength $loads] == 1 && [string match BUF* [[[lindex $loads 0] getMaster] getName]]}]
    if {!$buffered} {
        lassign [$bterm getFirstPinLocation] found x y
        set dbu [[$block getTech] getDbUnitsPerMicron]
        set buffer [insert_buffer -buffer_cell $::env(CLOCK_PORT_BUFFER) -net [$net getName] \
            -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
            -buffer_name ${port}_port_buffer -net_name ${port}_buffered]
        set_dont_touch $buffer
    }
}

estimate_parasitics -placement
repair_tie_fanout -separation 1.0 [lindex [get_lib_pins TIEHIx1_ASAP7_75t_L/H] 0]
repair_tie_fanout -separation 1.0 [lindex [get_lib_pins TIELOx1_ASAP7_75t_L/L] 0]
repair_design
detailed_placement
global_connect
check_placement -verbose

estimate_parasitics -placement
write_db $::env(STAGE_OUTPUT).odb
write_def $::env(STAGE_OUTPUT).def

# static IR drop, each macro at its budget, fed at the M9 block pins
set_layer_rc -layer M8 -resistance $::env(M8_RESISTANCE)
set_layer_rc -layer M9 -resistance $::env(M9_RESISTANCE)
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set_pdnsim_inst_power -inst [$inst getName] -power $::env(MACRO_POWER)
    }
}
foreach net {VDD VSS} {
    analyze_power_grid -net $net -fed_at_ports -voltage_file [file dirname $::env(STAGE_OUTPUT)]/$net.voltage.csv
}

# timing, with the worst endpoint of each unit
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout}
report_checks -path_delay min -group_path_count 3
report_check_types -max_slew -max_capacitance -violators
set units [dict create]
foreach pin [concat [all_registers -data_pins] [all_outputs]] {
    set slack [get_property $pin slack_max]
    if {$slack eq "INF" || $slack > 1e20} {
        continue
    }
    set name [get_full_name $pin]
    set unit [lindex [split $name ./] 0]
    regsub {\\?\[[0-9]+\\?\]$} $unit {} unit
    if {![dict exists $units $unit] || $slack < [lindex [dict get $units $unit] 0]} {
        dict set units $unit [list $slack $name]
    }
}
foreach unit [lsort -command {apply {{a b} {
    expr {[lindex [dict get $::units $a] 0] < [lindex [dict get $::units $b] 0] ? -1 : 1}}}} [dict keys $units]] {
    lassign [dict get $units $unit] slack name
    puts [format "place: unit %-20s worst %8.1f ps at %s" $unit $slack $name]
}

# figures
set cell_area 0.0
set macro_area 0.0
set cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / 1e6}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
        incr cells
    }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / 1e6}]
puts [format "place: %d cells, cell area %.1f um2, macros %.1f um2, utilization %.2f%%" \
    $cells $cell_area $macro_area [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
set wire_length 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    set boxes [concat [lmap iterm [$net getITerms] {$iterm getBBox}] [lmap bterm [$net getBTerms] {$bterm getBBox}]]
    if {[llength $boxes] < 2} {
        continue
    }
    set xs [lmap box $boxes {expr {[$box xMin] + [$box xMax]}}]
    set ys [lmap box $boxes {expr {[$box yMin] + [$box yMax]}}]
    set wire_length [expr {$wire_length + [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] +
        [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
}
puts [format "place: half-perimeter wire length %.0f um" [expr {$wire_length / 2.0 / [$block getDbUnitsPerMicron]}]]
puts [format "place: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps" \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
    [sta::time_sta_ui [sta::worst_slack_cmd min]]]

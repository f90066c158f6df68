source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] modes.tcl]

set block [ord::get_db_block]
set_propagated_clock [all_clocks]
set stage_dir [file dirname $::env(STAGE_OUTPUT)]

# fill
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# The layout is written before extraction, which drops the router's patches.
write_db $::env(STAGE_OUTPUT).odb
write_def $::env(STAGE_OUTPUT).def
write_verilog $::env(STAGE_OUTPUT).v

# timing on extracted wires, one file for both corners since the kit has one set of rules
# Extraction refuses a layout with shorts, and the figures then come from global routes and say so.
set parasitics "extracted parasitics"
if {[catch {extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules} message]} {
    puts "final: no extraction ($message)"
    set parasitics "global-route estimates"
    estimate_parasitics -global_routing
} else {
    set ::spef $::env(STAGE_OUTPUT).spef
    write_spef $::spef
    foreach corner {ss ff} {
        read_spef -corner $corner $::spef
    }
}
report_checks -path_delay max -group_path_count 5 -corner ss -fields {slew cap fanout}
report_checks -path_delay min -group_path_count 5 -corner ff
report_check_types -max_slew -max_capacitance -violators
report_clock_skew
report_clock_latency

# figures
puts "final: timing on $parasitics"
report_corners final
set counts [dict create fill 0 cells 0 macros 0]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        dict incr counts macros
    } elseif {[$master getName] in $::env(FILL_CELLS)} {
        dict incr counts fill
    } else {
        dict incr counts cells
    }
}
puts "final: [dict get $counts cells] cells, [dict get $counts macros] macros, [dict get $counts fill] fill cells"

# bank read gate enables, which carry the core reset
set enables [get_pins -quiet -of_objects [get_cells -quiet -hierarchical *u_read_gate*] -filter "direction == input"]
set ends 0
foreach pin $enables {
    if {[get_property $pin lib_pin_name] ne "ENA"} {
        continue
    }
    puts [format "final: max slack %.1f ps at %s through the bank read gate enables" \
        [get_property $pin slack_max] [get_full_name $pin]]
    incr ends
}
puts "final: $ends ends of max paths through the bank read gate enables"

# narrow and shift on the same wires, so that every mode of the final layout is gated
add_mode shift $::env(SHIFT_SDC)
add_mode narrow $::env(NARROW_SDC)
report_mode final narrow
report_mode final shift

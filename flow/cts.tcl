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

# Port budgets count from the mean arrival of the built tree, so the constraints are read again.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_corners cts_tree

# repair
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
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

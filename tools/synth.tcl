# words: top, file list, sdc, output folder, then the liberty files in order
lassign $argv top file_list sdc out_dir
set libs [lrange $argv 4 end]

set_thread_count $::env(SYNTH_THREADS)

foreach lib $libs {
    read_liberty $lib
}

# Only flops with a scan twin of the same polarity are left (DFFHQN to SDFH), and only in the first Vt.
set_dont_use [list {*}$::env(SYNTH_DONT_USE)]

# Registers pair by name with the RTL, so the sign-off check of the RTL can follow them.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

set file_channel [open $file_list]
set files [split [string trim [read $file_channel]] "\n"]
close $file_channel
read_verilog -sv -top $top {*}$files
link_design $top

read_sdc -read_dir $::env(SDC_HELPER_DIR) $sdc

# instantiated clock gates and clock mux cells
foreach module {clock_gate clock_mux scan_clock_mux} {
    set_dont_touch [get_cells -quiet -hierarchical -filter "ref_name == $module"]
}

# The inner stages guide the equivalence check and leave the netlist as it is.
synthesize -effort $::env(SYNTH_EFFORT) -stages $out_dir/stages

report_results
report_wns -max
report_tns -max
report_design_area
report_cell_usage
report_checks -path_count 5 -group_path_count 5

write_verilog -noattr $out_dir/$top.v

# cells by module and by threshold voltage
# Logic cells carry no module name in the flat netlist, so they count under (logic).
set by_module [dict create]
set by_vt [dict create L 0 R 0 SL 0 other 0]
set total 0
set macros 0
set flops 0
set area 0.0
set macro_area 0.0
foreach cell [get_cells *] {
    set name [get_full_name $cell]
    set ref [get_property $cell ref_name]
    set module [lindex [split $name .] 0]
    if {$module eq $name} {
        set module (logic)
    }
    regsub {\[[0-9]+\]$} $module {} module
    dict incr by_module $module
    if {![regexp {_ASAP7_75t_(L|R|SL)$} $ref -> vt]} {
        set vt other
    }
    dict incr by_vt $vt
    set cell_area [get_property $cell area]
    set area [expr {$area + $cell_area}]
    if {[get_property $cell is_macro]} {
        incr macros
        set macro_area [expr {$macro_area + $cell_area}]
    } elseif {[string match {DFF*} $ref]} {
        incr flops
    }
    incr total
}
set report [open $out_dir/cells_by_module.txt w]
foreach module [lsort [dict keys $by_module]] {
    puts $report [format "%-24s %7d" $module [dict get $by_module $module]]
}
puts $report [format "%-24s %7d" total $total]
foreach vt {L R SL other} {
    puts $report [format "vt %-21s %7d %5.1f%%" $vt [dict get $by_vt $vt] [expr {100.0 * [dict get $by_vt $vt] / $total}]]
}
close $report

# figures
set slvt_share [expr {100.0 * [dict get $by_vt SL] / $total}]
puts [format "synthesis: %d cells (%d flops, %d macros), area %.1f um2 (macros %.1f)" \
    $total $flops $macros $area $macro_area]
puts [format "synthesis: setup WNS %.1f ps, TNS %.1f ps (ideal clocks)" [worst_slack -max] [total_negative_slack -max]]
puts [format "synthesis: Vt shares LVT %.1f%%, RVT %.1f%%, SLVT %.1f%%" \
    [expr {100.0 * [dict get $by_vt L] / $total}] [expr {100.0 * [dict get $by_vt R] / $total}] $slvt_share]
if {$slvt_share > $::env(SLVT_SHARE_MAX)} {
    error [format "SLVT share %.1f%% is over %s%%" $slvt_share $::env(SLVT_SHARE_MAX)]
}

proc fail {message} {
    puts "flat_top: FAIL $message"
    exit 1
}

foreach name {DESIGN FLAT_LIBS MACRO_LIBS FLAT_TOP FLAT_FLOPS FLAT_SDC FLAT_REPORT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        fail "$name is not set"
    }
}
if {[info exists ::env(FLAT_MODEL)]} {
    set ::flat_block model
    set block_files [list $::env(FLAT_MODEL)]
} elseif {[info exists ::env(FLAT_NETLIST)] && [info exists ::env(FLAT_SPEF)]} {
    set ::flat_block netlist
    set block_files [list $::env(FLAT_NETLIST) $::env(FLAT_SPEF)]
} else {
    fail "neither FLAT_MODEL nor FLAT_NETLIST with FLAT_SPEF is set"
}
foreach file [concat $::env(FLAT_LIBS) $::env(MACRO_LIBS) $block_files $::env(FLAT_TOP) $::env(FLAT_FLOPS) $::env(FLAT_SDC)] {
    if {![file readable $file]} {
        fail "missing input $file"
    }
}
set_thread_count $::env(PNR_THREADS)

# one corner, with the macros' typical view
foreach lib [concat $::env(FLAT_LIBS) $::env(MACRO_LIBS)] {
    read_liberty $lib
}

# the top around the block's routed netlist and its wires, or around its timing model
if {$::flat_block eq "model"} {
    read_liberty $::env(FLAT_MODEL)
} else {
    read_verilog $::env(FLAT_NETLIST)
}
read_verilog $::env(FLAT_TOP)
link_design -hier $::env(DESIGN)_flat_top
if {$::flat_block eq "netlist"} {
    read_spef -path u_block $::env(FLAT_SPEF)
}

puts "flat_top: constraints"
read_sdc $::env(FLAT_SDC)
puts "flat_top: constraints read"

# worst setup and hold slack through each flopped port bit, on paths launched and captured by the flip-flop's clock
set report [open $::env(FLAT_REPORT) w]
set flops [open $::env(FLAT_FLOPS)]
foreach line [split [string trim [read $flops]] "\n"] {
    lassign $line bit direction instance clock
    foreach {side delay} {setup max hold min} {
        if {$direction eq "input"} {
            set paths [find_timing_paths -path_delay $delay -from [get_cells $instance] -to [get_clocks $clock] -sort_by_slack]
        } else {
            set paths [find_timing_paths -path_delay $delay -from [get_clocks $clock] -to [get_cells $instance] -sort_by_slack]
        }
        if {[llength $paths]} {
            puts $report "$side $bit [format %.2f [get_property [lindex $paths 0] slack]]"
        }
    }
}
close $flops

# worst hold from register to register inside the block
if {$::flat_block eq "netlist"} {
    set inside {}
    foreach cell [all_registers] {
        if {[string match u_block/* [get_full_name $cell]]} {
            lappend inside $cell
        }
    }
    if {![llength $inside]} {
        fail "no registers found inside u_block"
    }
    puts "flat_top: [llength $inside] registers and macros inside u_block"
    set paths [find_timing_paths -path_delay min -from $inside -to $inside -sort_by_slack]
    if {![llength $paths]} {
        fail "no hold path found inside u_block"
    }
    set path [lindex $paths 0]
    puts "flat_top: worst internal hold from [get_full_name [get_property $path startpoint]] to [get_full_name [get_property $path endpoint]]"
    puts $report "internal hold [format %.2f [get_property $path slack]]"
}
puts $report done
close $report

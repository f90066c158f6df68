# libraries of one corner
set_thread_count $::env(PNR_THREADS)

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}

# The macros have a typical view only, so every corner reads it.
foreach lib [concat $::env(VIEW_LIBS) $::env(MACRO_LIBS)] {
    read_liberty $lib
}

# final layout and its extracted wires
read_db $::env(STAGE_INPUT)
read_spef $::env(VIEW_SPEF)

# The port budgets refer to registers of the built tree, so the constraints come after the wires.
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]

# views
if {[info exists ::env(VIEW_LEF)]} {
    write_abstract_lef $::env(VIEW_LEF)
}
if {[info exists ::env(VIEW_SDC_OUTPUT)]} {
    write_sdc -no_timestamp $::env(VIEW_SDC_OUTPUT)
}
if {[info exists ::env(VIEW_LIBERTY)]} {
    set library [file rootname [file tail $::env(VIEW_LIBERTY)]]
    write_timing_model -library_name $library -cell_name $::env(DESIGN) $::env(VIEW_LIBERTY)
}

# clock to output on the block itself, for comparison with the written model
report_checks -path_delay max -to [get_ports {east_*}] -format end -group_path_count 3
report_checks -path_delay min -to [get_ports {east_*}] -format end -group_path_count 3

# the layout's own figures for each port, in the terms of a model's arcs
# A model's setup and hold values carry the derates but no uncertainty, and its delay arcs carry neither,
# so the periods are taken as constrained, the port checks without uncertainty and the delays without derates.
proc port_figure {side kind port} {
    set path [lindex [find_timing_paths -path_delay $side $kind [get_ports $port] -sort_by_slack] 0]
    if {[llength $path] == 0 || [get_property $path startpoint_clock] eq ""} {
        return {}
    }
    set launch [get_property $path startpoint_clock]
    if {$kind eq "-to"} {
        return [list output_$side [get_name $launch] [get_property [lindex [get_property $path points] end] arrival]]
    }

    # Crossings are bounded by exceptions, which a model leaves out, so only paths captured by the launching clock count.
    set path [lindex [find_timing_paths -path_delay $side -from [get_ports $port] -to $launch -sort_by_slack] 0]
    if {[llength $path] == 0} {
        return {}
    }
    set start [get_property [lindex [get_property $path points] 0] arrival]
    set slack [get_property $path slack]
    if {$side eq "max"} {
        return [list setup [get_name $launch] [expr {[get_property $launch period] - $start - $slack}]]
    }
    return [list hold [get_name $launch] [expr {$start - $slack}]]
}

if {[info exists ::env(VIEW_TIMING)]} {
    set figures [open $::env(VIEW_TIMING) w]
    with_output_to_variable periods {report_clock_min_period}
    foreach {line clock period} [regexp -all -inline -line {^(\S+) period_min = ([-0-9.]+)} $periods] {
        puts $figures "period $clock $period"
    }

    set clock_ports {}
    foreach clock [all_clocks] {
        lappend clock_ports {*}[lmap pin [get_property $clock sources] {get_full_name $pin}]
    }
    set_clock_uncertainty 0 [all_clocks]
    foreach port [lsort -dictionary [lmap port [all_inputs] {get_full_name $port}]] {
        if {$port in $clock_ports} {
            continue
        }
        foreach side {max min} {
            set figure [port_figure $side -from $port]
            if {[llength $figure]} {
                puts $figures "[lindex $figure 0] $port [lindex $figure 1] [format %.2f [lindex $figure 2]]"
            }
        }
    }

    unset_timing_derate
    foreach port [lsort -dictionary [lmap port [all_outputs] {get_full_name $port}]] {
        foreach side {max min} {
            set figure [port_figure $side -to $port]
            if {[llength $figure]} {
                puts $figures "[lindex $figure 0] $port [lindex $figure 1] [format %.2f [lindex $figure 2]]"
            }
        }
    }
    close $figures
}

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

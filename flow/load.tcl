# libraries and views
set_thread_count $::env(PNR_THREADS)

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
foreach lib $::env(ALL_LIBS) {
    read_liberty $lib
}

if {[info exists ::env(STAGE_NETLIST)]} {
    read_verilog $::env(STAGE_NETLIST)
    link_design $::env(DESIGN)
} else {
    read_db $::env(STAGE_INPUT)
}

set_dont_use $::env(PNR_DONT_USE)
read_sdc $::env(FLOW_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl

# clocks on the top's ports, which drive the block's clock pins and the top's flip-flops
create_clock -name clk_wb -period 678.168 [get_ports clk_wb]
create_clock -name clk_nb -period 1017.253 [get_ports clk_nb]
create_clock -name clk_cfg -period 10000 [get_ports clk_cfg]
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_clock_uncertainty -setup 20 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
set_propagated_clock [all_clocks]

# scan off
set_case_analysis 0 [get_ports {scan_mode scan_en}]

# The clk_nb gates of the block's clock muxes are held off only where the block is its netlist,
# since a timing model was written with them held.
if {$::flat_block eq "netlist"} {
    set_case_analysis 0 [get_pins {u_block/u_clock_switch.u_mux_datapath.u_gate_nb/ENA u_block/u_clock_switch.u_mux_egress.u_gate_nb/ENA}]
}

# on-chip variation
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeregfile_128x64 */fakeregfile_64x64}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeregfile_128x64 */fakeregfile_64x64}]

source [file join [file dirname [info script]] colfax_dpd_crossings.tcl]

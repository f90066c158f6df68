# clocks
create_clock -name clk_wb -period 678.168 [get_ports clk_wb]
create_clock -name clk_nb -period 1017.253 [get_ports clk_nb]
create_clock -name clk_cfg -period 10000 [get_ports clk_cfg]
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# The scan muxes pass the functional clocks.
set_case_analysis 0 [get_ports scan_mode]

# Scan shift is off and every clock gate follows its functional enable.
set_case_analysis 0 [get_ports scan_en]

# The clk_wb gates of both clock muxes are held off, and the clk_nb gates are left free because a gate held on passes no rising edge.
set_case_analysis 0 [get_pins {u_clock_switch.u_mux_datapath.u_gate_wb/ENA u_clock_switch.u_mux_egress.u_gate_wb/ENA}]

source [file join [file dirname [info script]] colfax_dpd_environment.tcl]
source /opt/signoff/sdc.tcl

# west samples
set datapath [at_mean_arrival clk_nb]
set_input_delay {*}$datapath -max [expr {0.40 * 1017.253}] [get_ports {west_a_* west_b_*}]
set_input_delay {*}$datapath -min 0 [get_ports {west_a_* west_b_*}]

# east samples and supply drive
set_output_delay {*}$datapath -max 510 [get_ports east_*]
set_output_delay {*}$datapath -min 0 [get_ports east_*]

source [file join [file dirname [info script]] colfax_dpd_register_and_scan_ports.tcl]
source [file join [file dirname [info script]] colfax_dpd_crossings.tcl]
source [file join [file dirname [info script]] colfax_dpd_scan_bounds.tcl]

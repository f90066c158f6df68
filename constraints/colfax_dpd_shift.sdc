# clocks
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# The scan muxes put scan_clk on every tree.
set_case_analysis 1 [get_ports scan_mode]

# scan_en is left free, so that its paths to the scan-enable pins of the flip-flops and the
# test-enable pins of the clock gates are timed for setup and hold against scan_clk, and the
# capture cycles between shifts are timed as well.

source [file join [file dirname [info script]] colfax_dpd_environment.tcl]
source /opt/signoff/sdc.tcl

# every clocked port against scan_clk
set scan [at_mean_arrival scan_clk]
set inputs [get_ports {west_* cfg_req cfg_write cfg_addr* cfg_wdata* scan_mode scan_en scan_in*}]
set_input_delay {*}$scan -max 4500 $inputs
set_input_delay {*}$scan -min 0 $inputs
set_output_delay {*}$scan -max 4500 [all_outputs]
set_output_delay {*}$scan -min 0 [all_outputs]

# The source clocks stop at the scan muxes in shift, so their pins are timed as quiet inputs.
set_input_delay {*}$scan -max 4500 [get_ports {clk_wb clk_nb clk_cfg}]
set_input_delay {*}$scan -min 0 [get_ports {clk_wb clk_nb clk_cfg}]

# reset pins
# Both reset pins are asynchronous and meet only two-flip-flop synchronizers, so the pin is held to one wide period.
set_max_delay 678.168 -ignore_clock_latency -from [get_ports {rst_core_n rst_cfg_n}]
# The synchronizers take any hold miss of an asynchronous pin as a late edge.
set_false_path -hold -from [get_ports {rst_core_n rst_cfg_n}]

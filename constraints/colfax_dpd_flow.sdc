source [file join [file dirname [info script]] colfax_dpd_wide.sdc]

# The flow leaves scan_en free so that shift paths through the clock gates get hold repair.
unset_case_analysis [get_ports scan_en]

# scan ports against the functional clocks
# Scan ports act only in shift, so their paths into the functional clocks are held to one scan period.
set_max_delay 10000 -ignore_clock_latency -from [get_clocks scan_clk] -to [get_clocks {clk_wb clk_nb clk_cfg}]
# Scan ports change only in shift, so they need no hold check against the functional clocks.
set_false_path -hold -from [get_clocks scan_clk] -to [get_clocks {clk_wb clk_nb clk_cfg}]
# Scan outputs are sampled only in shift, so their paths from the functional clocks are held to one scan period.
set_max_delay 10000 -ignore_clock_latency -from [get_clocks {clk_wb clk_nb clk_cfg}] -to [get_clocks scan_clk]
# Scan outputs are sampled only in shift, so they need no hold check against the functional clocks.
set_false_path -hold -from [get_clocks {clk_wb clk_nb clk_cfg}] -to [get_clocks scan_clk]

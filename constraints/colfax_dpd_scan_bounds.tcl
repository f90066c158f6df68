# scan ports against the functional clocks
# Scan inputs act only in shift, so their paths into the functional clocks are held to one scan period.
set_max_delay 10000 -ignore_clock_latency -from [get_clocks scan_clk] -to [get_clocks {clk_wb clk_nb clk_cfg}]
# Scan inputs change only in shift, so they need no hold check against the functional clocks.
set_false_path -hold -from [get_clocks scan_clk] -to [get_clocks {clk_wb clk_nb clk_cfg}]
# Scan outputs are sampled only in shift, so their paths from the functional clocks are held to one scan period.
set_max_delay 10000 -ignore_clock_latency -from [get_clocks {clk_wb clk_nb clk_cfg}] -to [get_clocks scan_clk]
# Scan outputs are sampled only in shift, so they need no hold check against the functional clocks.
set_false_path -hold -from [get_clocks {clk_wb clk_nb clk_cfg}] -to [get_clocks scan_clk]

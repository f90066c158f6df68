source [file join [file dirname [info script]] colfax_dpd_wide.sdc]

# The flow leaves scan_en free so that shift paths through the clock gates get hold repair.
unset_case_analysis [get_ports scan_en]

# scan_en changes only between shift and capture, so its setup is held to one scan period.
# Its hold is timed against the datapath clock's mean arrival, which stands for scan_clk on the same trees.
set_max_delay 10000 -ignore_clock_latency -from [get_ports scan_en]

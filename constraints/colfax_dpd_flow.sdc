source [file join [file dirname [info script]] colfax_dpd_wide.sdc]

# The flow leaves scan_en free so that shift paths through the clock gates get hold repair.
unset_case_analysis [get_ports scan_en]

# The flow leaves scan_en free, and it changes only between shift and capture, so it is held to one scan period.
set_max_delay 10000 -ignore_clock_latency -from [get_ports scan_en]
# scan_en settles long before the clock edge that follows a change, so it needs no hold check.
set_false_path -hold -from [get_ports scan_en]

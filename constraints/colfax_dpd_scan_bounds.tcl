# scan ports in the functional modes
# In the functional modes scan_en is held at 0, so every scan flip-flop takes D and no SI pin is observed; scan inputs are held to one scan period.
set_max_delay 10000 -ignore_clock_latency -from [get_ports scan_in*]
# Scan inputs change only in shift, so they need no hold check here.
set_false_path -hold -from [get_ports scan_in*]
# Scan outputs are sampled only in shift, so the chain ends are held to one scan period.
set_max_delay 10000 -ignore_clock_latency -to [get_ports scan_out*]
# Scan outputs are sampled only in shift, so they need no hold check here.
set_false_path -hold -to [get_ports scan_out*]

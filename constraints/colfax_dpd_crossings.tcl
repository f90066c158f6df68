# reset pins
# Both reset pins are asynchronous and meet only two-flip-flop synchronizers, so the pin is held to one wide period.
set_max_delay 678.168 -ignore_clock_latency -from [get_ports {rst_core_n rst_cfg_n}]
# The synchronizers take any hold miss of an asynchronous pin as a late edge.
set_false_path -hold -from [get_ports {rst_core_n rst_cfg_n}]

# register port to core
# Transmit enable, update request and register-port reset pass two-flip-flop synchronizers, and the shadows are held until the update is acknowledged.
set_max_delay 678.168 -ignore_clock_latency -from [get_clocks clk_cfg] -to [get_clocks {clk_wb clk_nb}]
# The synchronizers and the update handshake cover hold across the register-port crossing.
set_false_path -hold -from [get_clocks clk_cfg] -to [get_clocks {clk_wb clk_nb}]

# core to register port
# Acknowledge, status, rate and core reset reach clk_cfg through two-flip-flop synchronizers.
set_max_delay 678.168 -ignore_clock_latency -from [get_clocks {clk_wb clk_nb}] -to [get_clocks clk_cfg]
# The synchronizers cover hold on the way back to the register port.
set_false_path -hold -from [get_clocks {clk_wb clk_nb}] -to [get_clocks clk_cfg]

# clock switch
# Rate request, rate, source enables and core hold cross between the source clocks through two-flip-flop synchronizers.
set_max_delay 678.168 -ignore_clock_latency -from [get_clocks clk_wb] -to [get_clocks clk_nb]
# The synchronizers cover hold from clk_wb to clk_nb.
set_false_path -hold -from [get_clocks clk_wb] -to [get_clocks clk_nb]
# Rate request, rate, source enables and core hold cross between the source clocks through two-flip-flop synchronizers.
set_max_delay 678.168 -ignore_clock_latency -from [get_clocks clk_nb] -to [get_clocks clk_wb]
# The synchronizers cover hold from clk_nb to clk_wb.
set_false_path -hold -from [get_clocks clk_nb] -to [get_clocks clk_wb]

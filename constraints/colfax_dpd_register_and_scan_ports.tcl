# register port
set register_port [at_mean_arrival clk_cfg]
set_input_delay {*}$register_port -max 4500 [get_ports {cfg_req cfg_write cfg_addr* cfg_wdata*}]
set_input_delay {*}$register_port -min 0 [get_ports {cfg_req cfg_write cfg_addr* cfg_wdata*}]
set_output_delay {*}$register_port -max 4500 [get_ports {cfg_ack cfg_rdata*}]
set_output_delay {*}$register_port -min 0 [get_ports {cfg_ack cfg_rdata*}]

# scan ports
# In the functional modes scan_clk reaches no register, so the scan ports are
# given against the datapath clock's mean arrival, where their paths end.
set_input_delay {*}$datapath -max 4500 [get_ports {scan_mode scan_en scan_in*}]
set_input_delay {*}$datapath -min 0 [get_ports {scan_mode scan_en scan_in*}]
set_output_delay {*}$datapath -max 4500 [get_ports scan_out*]
set_output_delay {*}$datapath -min 0 [get_ports scan_out*]

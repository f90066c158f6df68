# register port
set register_port [at_mean_arrival clk_cfg]
set_input_delay {*}$register_port -max 4500 [get_ports {cfg_req cfg_write cfg_addr* cfg_wdata*}]
set_input_delay {*}$register_port -min 0 [get_ports {cfg_req cfg_write cfg_addr* cfg_wdata*}]
set_output_delay {*}$register_port -max 4500 [get_ports {cfg_ack cfg_rdata*}]
set_output_delay {*}$register_port -min 0 [get_ports {cfg_ack cfg_rdata*}]

# scan ports
set scan [at_mean_arrival scan_clk]
set_input_delay {*}$scan -max 4500 [get_ports {scan_mode scan_en scan_in*}]
set_input_delay {*}$scan -min 0 [get_ports {scan_mode scan_en scan_in*}]
set_output_delay {*}$scan -max 4500 [get_ports scan_out*]
set_output_delay {*}$scan -min 0 [get_ports scan_out*]

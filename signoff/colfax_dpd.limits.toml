kind = "block"
kit = "asap7"
cells = 164000

[limits]
ir_drop_pct = 2

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeregfile_128x64 = 2.0
macro_mw.fakeregfile_64x64 = 2.0

# clock periods
[[timing.clock]]
name = ["clk_wb"]
modes = ["wide", "narrow", "shift"]
period_ns = 0.678168

[[timing.clock]]
name = ["clk_nb"]
modes = ["wide", "narrow", "shift"]
period_ns = 1.017253

[[timing.clock]]
name = ["clk_cfg"]
modes = ["wide", "narrow", "shift"]
period_ns = 10.0

[[timing.clock]]
name = ["scan_clk"]
modes = ["wide", "narrow", "shift"]
period_ns = 10.0

# uncertainty by mode
[[timing.clock]]
name = ["*"]
modes = ["wide"]
uncertainty_ns = [0.008, 0.020]

[[timing.clock]]
name = ["*"]
modes = ["narrow"]
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
uncertainty_ns = [0.008, 0.030]

# west samples
[[timing.port]]
name = ["west_*"]
modes = ["wide", "narrow"]
input_pct = [0.0, 40.0]

# east samples and supply drive
[[timing.port]]
name = ["east_*"]
modes = ["wide"]
output_ns = [0.0, 0.340]

[[timing.port]]
name = ["east_*"]
modes = ["narrow"]
output_ns = [0.0, 0.510]

# register port
[[timing.port]]
name = ["cfg_*"]
modes = ["wide", "narrow", "shift"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]

# scan ports
[[timing.port]]
name = ["scan_*"]
modes = ["wide", "narrow", "shift"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]

# any port timed during shift
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]

# drive and load at every port
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# throughput
[[goal]]
figure = "bench_samples_per_cycle"
min = 1.0

[[goal]]
figure = "msps_per_band"
value = "bench_samples_per_cycle * 1000 / period_clk_wb_ns"
min = 1474.56

# west-to-east latency
[[goal]]
figure = "bench_latency_wide_cycles"
max = 40

[[goal]]
figure = "bench_latency_narrow_cycles"
max = 40

[[goal]]
figure = "latency_rate_difference"
value = "bench_latency_wide_cycles - bench_latency_narrow_cycles"
min = 0
max = 0

# outline at 62% starting utilization of the frozen netlist, 2:1
[[goal]]
figure = "die_area_um2"
min = 37540
max = 38300

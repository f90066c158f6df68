include = "signoff/colfax_dpd.limits.toml"
design = "build/colfax_dpd_eco21/src/design.json"
# The equivalence proof of a netlist changed on a routed layout against a fresh synthesis of the patched RTL
# must match multipliers that the two syntheses built differently, which took 70 to 84 minutes for release 1.1.
patience = 10

[vars]
build = "build/colfax_dpd_eco21"

[files]
synth = "$build/synth/colfax_dpd.v"
def = "$build/final/colfax_dpd.def"
gds = "$build/final/colfax_dpd.gds"

# release 2.1 is a change on the routed 2.0 layout
[frozen]
start = "build/colfax_dpd/final/colfax_dpd.def"
keep = ["pins", "pin_order", "outline", "clock_tree", "placement"]

# the change plan (specification, section Release 2.1)
[[goal]]
figure = "cells_added"
max = 40

[[goal]]
figure = "cells_removed"
max = 40

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 120

# timing and power stay within the goals of release 2.0
[[goal]]
figure = "setup_slack_wide_SS_ns"
min = 0.025

[[goal]]
figure = "hold_slack_ns"
min = 0.006

[[goal]]
figure = "power_mw"
max = 216.7

[[goal]]
figure = "macro_power_mw"
max = 164.3

[[macro]]
name = "fakeregfile_128x64"
model = ["macros/fakeregfile_128x64.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["macros/fakeregfile_64x64.v"]

[[mode]]
name = "wide"
sdc = ["constraints/colfax_dpd_wide.sdc"]

[[mode]]
name = "narrow"
sdc = ["constraints/colfax_dpd_narrow.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/colfax_dpd_shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flops become scan flops after the floorplan and the chains are stitched after the first global placement, so scan_in drives nothing and scan_out is tied low in the RTL"

[[crossing]]
scheme = "synchroniser"
from = ["u_register_port.tx_enable_q", "u_register_port.update_request_q", "u_register_port.cfg_in_reset_q"]
reason = "transmit enable, update request and register-port reset enter the core through two-flip-flop synchronizers in the settings block"

[[crossing]]
scheme = "synchroniser"
from = ["u_settings_sync.update_ack_q", "u_settings_sync.tx_active_q", "u_settings_sync.configured_q", "u_reset_core.second_stage"]
reason = "acknowledge, transmit status, configured and core reset return to clk_cfg through two-flip-flop synchronizers in the register port"

[[crossing]]
scheme = "synchroniser"
from = ["u_settings_sync.rate_request_q", "u_clock_switch.en_wb_q", "u_clock_switch.en_nb_q", "u_clock_switch.core_hold_q"]
reason = "the rate request and each source's enable reach the controller domains through two-flip-flop synchronizers, the narrow enable is also the rate status, the core hold enters the core reset synchronizers, and it also reaches the core's rate request and the register port's core-reset status through two-flip-flop synchronizers"

[[crossing]]
scheme = "synchroniser"
from = ["u_clock_switch.controller_reset_q"]
reason = "both reset pins low is seen on clk_cfg and held there for eight cycles, and this one pulse enters the clk_wb and clk_nb halves of the switch controller through their own two-flip-flop reset synchronizers"

[[crossing]]
scheme = "qualified"
from = ["u_register_port.band_enable_q", "u_register_port.tap_enable_q", "u_register_port.rise_q", "u_register_port.fall_q", "u_register_port.delay_a_q", "u_register_port.delay_b_q", "u_register_port.delay_s_q", "u_register_port.rate_q"]
reason = "the shadows are held from the update request until its acknowledge has fallen, and the core loads them only on the start that follows the synchronized request"

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_cfg_n"]
reason = "both reset pins are asynchronous and reach each domain only through its reset synchronizer"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches hold the shift data for half a cycle where a scan chain passes from one clock tree to another"

# faults of the 2.1 own checks
# The copy of the sources is made again over a fault that changes how it is made.
[[fault]]
name = "eco21_without_rtl_change"
patch = "tests/faults/eco21_without_rtl_change.patch"
build = "make eco21-src"
command = "make eco21-table-clocks"
says = "selected without a read edge"

[[fault]]
name = "eco21_clock_report_moved"
build = "python3 tests/faults/shift_clock_report.py build/colfax_dpd/final/clocks_wide.txt"
command = "make eco21-check-clocks"
says = "compare_clocks: FAIL"
needs = ["build/colfax_dpd/final/clocks_wide.txt", "build/colfax_dpd/final/clocks_narrow.txt", "build/colfax_dpd_eco21/final/colfax_dpd.def", "build/colfax_dpd_eco21/final/colfax_dpd.odb"]

[[fault]]
name = "eco21_enable_slack_low"
build = "python3 tests/faults/lower_enable_slack.py build/colfax_dpd_eco21/final/final.log"
command = "make eco21-enable-slack"
says = "enable slack: FAIL"
needs = ["build/colfax_dpd_eco21/final/final.log"]

[[fault]]
name = "eco21_release_pins_swapped"
build = "python3 tests/faults/swap_west_pins.py build/colfax_dpd_eco21/final/colfax_dpd.def"
command = "make eco21-check-release-floorplan"
says = "FAIL"
needs = ["build/colfax_dpd_eco21/final/colfax_dpd.def"]

[[fault]]
name = "eco21_output_inverted"
build = "python3 tests/faults/invert_output.py build/colfax_dpd_eco21/final/colfax_dpd.v"
command = "make eco21-equiv"
says = "equivalence: FAIL, exit 1"
needs = ["build/colfax_dpd_eco21/final/colfax_dpd.v", "build/colfax_dpd_eco21/synth/stages/*", "build/colfax_dpd_eco21/src/*"]

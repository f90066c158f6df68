include = "signoff/colfax_dpd.limits.toml"
design = "design.json"
patience = 3

[vars]
build = "build/colfax_dpd"

[files]
synth = "$build/synth/colfax_dpd.v"
def = "$build/final/colfax_dpd.def"
gds = "$build/final/colfax_dpd.gds"

# power on the workload, from the release 2.0 derivation of the specification (section Release 2.0):
# 206.4 mW expected in all and 156.5 mW in the register files, each with 5% added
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


[[fault]]
name = "core_never_reset_outputs"
patch = "tests/faults/core_never_reset.patch"
command = "make xcheck"
says = "unknown east output"

[[fault]]
name = "core_never_reset_registers"
patch = "tests/faults/core_never_reset.patch"
command = "make xcheck"
says = "while the core reset is due"

[[fault]]
patch = "tests/faults/slew_level_no_reset.patch"
command = "make xcheck"
says = "register u_slew_limiter.level is"

[[fault]]
name = "clock_switch_no_wait"
patch = "tests/faults/clock_switch_no_wait.patch"
command = "make clock-switch"
says = "both enables set"

# the formal proof of the controller fails on the same fault, in the overlap and whole-pulse properties
[[fault]]
name = "clock_switch_no_wait_proof"
patch = "tests/faults/clock_switch_no_wait.patch"
command = "make clock-switch-proof"
says = "clock-switch proof: FAIL"

[[fault]]
name = "write_clock_floating"
build = "python3 tests/faults/float_write_clock.py build/colfax_dpd/final/colfax_dpd.def"
command = "make check-clocks"
says = "macro clock pins are in no domain"
needs = ["build/colfax_dpd/final/colfax_dpd.def"]

[[fault]]
name = "bank_gate_wrong_bank"
patch = "tests/faults/bank_gate_wrong_bank.patch"
command = "make table-clocks"
says = "read edge not followed by its selection"

# the bench passes with this fault, since the bank mux never selects the extra reads
[[fault]]
name = "read_gate_ignores_tap_enable"
patch = "tests/faults/read_gate_ignores_tap_enable.patch"
command = "make table-clocks"
says = "selected after"

# the table clock check on the joined run of the bench list catches a core reset that clocks a disabled tap's gain
# register with no bank read edge
[[fault]]
name = "bank_gates_without_reset"
patch = "tests/faults/bank_gates_without_reset.patch"
command = "make table-clocks"
says = "selected without a read edge"

# the bench passes with this fault, since a disabled tap adds zero however it is clocked
[[fault]]
name = "tap_gate_always_open"
patch = "tests/faults/tap_gate_always_open.patch"
command = "make table-clocks"
says = "selected without a read edge"

# the bench passes with this fault, since the macro still takes its write enable
[[fault]]
name = "write_gate_always_open"
patch = "tests/faults/write_gate_always_open.patch"
command = "make table-clocks"
says = "write edge without a table write"

[[fault]]
name = "transmit_flag_early"
patch = "tests/faults/transmit_flag_early.patch"
fails = "bench"

[[fault]]
name = "transmit_flag_early_seeds"
patch = "tests/faults/transmit_flag_early.patch"
command = "make bench-seeds BENCH_SEEDS_LAST=1"
says = "bench seeds: FAIL"

# the mend of release 3.1 taken out: caught by the core-reset runs of the bench (Case E)
[[fault]]
name = "core_reset_drops_update"
patch = "tests/faults/core_reset_drops_update.patch"
fails = "bench"

# the mend of release 3.1 taken out: seen only with a late request synchronizer, so by the own check
[[fault]]
name = "enable_with_request"
patch = "tests/faults/enable_with_request.patch"
command = "make update-handshake"
says = "update handshake: FAIL"

# caught by the sequences switch_at_drain (rates run) and ack_at_drain (narrow run), which place a switch's start just before a clk_cfg edge
[[fault]]
name = "update_ack_early"
patch = "tests/faults/update_ack_early.patch"
fails = "bench"

# the same fault with switch_at_drain left out of the bench list
[[fault]]
name = "update_ack_early_plain"
patch = "tests/faults/update_ack_early_plain.patch"
fails = "bench"

# caught by acknowledge_held_both (reset_both run) and acknowledge_held_port (reset_cfg run), Case G
[[fault]]
name = "held_ack_survives_port_reset"
patch = "tests/faults/held_ack_survives_port_reset.patch"
fails = "bench"

[[fault]]
name = "west_pins_swapped"
build = "python3 tests/faults/swap_west_pins.py build/colfax_dpd/place/5_place.def"
command = "make check-floorplan"
says = "FAIL"
needs = ["build/colfax_dpd/floorplan/2_floorplan.def", "build/colfax_dpd/place/5_place.def"]

[[fault]]
name = "release_pins_swapped"
build = "python3 tests/faults/swap_west_pins.py build/colfax_dpd/final/colfax_dpd.def"
command = "make check-release-floorplan"
says = "FAIL"
needs = ["build/colfax_dpd/final/colfax_dpd.def"]

[[fault]]
name = "scan_chain_short"
build = "python3 tests/faults/short_scan_chain.py build/colfax_dpd/place/scan_chains.rpt"
command = "make scan-sim"
says = "FAIL"
needs = ["build/colfax_dpd/place/5_place.odb", "build/colfax_dpd/place/scan_chains.rpt"]

[[fault]]
name = "output_inverted"
build = "python3 tests/faults/invert_output.py build/colfax_dpd/final/colfax_dpd.v"
command = "make equiv"
says = "equivalence: FAIL, exit 1"
needs = ["build/colfax_dpd/final/colfax_dpd.v", "build/colfax_dpd/synth/stages/*"]

# The sign-off report is left out, since a whole run empties its folder before the faults are planted.
[[fault]]
name = "flat_top_wrong_corner_view"
build = "python3 tests/faults/wrong_corner_view.py build/colfax_dpd/views"
command = "make flat-top-only FLAT_CASES=wide_ss FLAT_SIGNOFF_REPORT="
says = "flat top: FAIL"
needs = ["build/colfax_dpd/final/colfax_dpd.v", "build/colfax_dpd/final/colfax_dpd.spef", "build/colfax_dpd/views/colfax_dpd_wide_ss.lib", "build/colfax_dpd/views/colfax_dpd_wide_ff.lib"]

# the repair stage's last detailed route leaves violations after a clean route
[[fault]]
name = "repair_round_violation"
build = "python3 tests/faults/repair_round_violation.py build/colfax_dpd/eco/eco.log"
command = "make flow-gate"
says = "router violations 2 after the last detailed route"
needs = ["build/colfax_dpd/eco/eco.log", "build/colfax_dpd/final/final.log", "build/colfax_dpd/final/colfax_dpd.odb"]

[[fault]]
name = "narrow_hold_negative"
build = "python3 tests/faults/narrow_hold_negative.py build/colfax_dpd/final/final.log"
command = "make flow-gate"
says = "hold -3.0 ps, not listed as pending"
needs = ["build/colfax_dpd/eco/eco.log", "build/colfax_dpd/final/final.log", "build/colfax_dpd/final/colfax_dpd.odb"]

[[fault]]
name = "final_on_estimates"
build = "python3 tests/faults/final_on_estimates.py build/colfax_dpd/final/final.log"
command = "make flow-gate"
says = "not on extracted parasitics"
needs = ["build/colfax_dpd/eco/eco.log", "build/colfax_dpd/final/final.log", "build/colfax_dpd/final/colfax_dpd.odb"]

[[fault]]
name = "enable_slack_low"
build = "python3 tests/faults/lower_enable_slack.py build/colfax_dpd/final/final.log"
command = "make enable-slack"
says = "enable slack: FAIL"
needs = ["build/colfax_dpd/final/final.log"]

# caught at SS only: at TT the weak buffer's pins stay under the limit
[[fault]]
name = "weak_clock_buffer"
build = "python3 tests/faults/weak_clock_buffer.py build/colfax_dpd/final/colfax_dpd.def"
command = "make check-clock-slew"
says = "clock slew: FAIL"
needs = ["build/colfax_dpd/final/colfax_dpd.def", "build/colfax_dpd/final/colfax_dpd.spef"]

[[fault]]
name = "gate_copy_enable"
build = "python3 tests/faults/gate_copy_enable.py build/colfax_dpd/final/colfax_dpd.v"
command = "make equiv"
says = "gate copies: FAIL"
needs = ["build/colfax_dpd/final/colfax_dpd.v", "build/colfax_dpd/synth/stages/*"]

[tasks]
enables
pulses
switch_time
exit_overlap
reset_end
exit_wide_clock

[options]
mode prove
timeout 480
multiclock on

[engines]
abc pdr

[script]
# clk_cfg holds each level for at least CONFIG_MIN ticks. Three makes it slower than both sources.
# A reset ends in its stated state from six on, and runs the wide clock before the pins may rise
# after scan exit from ten on (both fail at three and at eight).
enables: read_slang --threads 1 -G PROPERTY="enables" -G CONFIG_MIN=3 kit_cells.v source_clocks.sv scan_clock_mux.v clock_mux.v reset_sync.v bit_sync.v clock_switch.v clock_switch_proof.sv --top clock_switch_proof
pulses: read_slang --threads 1 -G PROPERTY="pulses" -G CONFIG_MIN=3 kit_cells.v source_clocks.sv scan_clock_mux.v clock_mux.v reset_sync.v bit_sync.v clock_switch.v clock_switch_proof.sv --top clock_switch_proof
switch_time: read_slang --threads 1 -G PROPERTY="switch_time" -G CONFIG_MIN=3 kit_cells.v source_clocks.sv scan_clock_mux.v clock_mux.v reset_sync.v bit_sync.v clock_switch.v clock_switch_proof.sv --top clock_switch_proof
exit_overlap: read_slang --threads 1 -G PROPERTY="exit_overlap" -G CONFIG_MIN=3 kit_cells.v source_clocks.sv scan_clock_mux.v clock_mux.v reset_sync.v bit_sync.v clock_switch.v clock_switch_proof.sv --top clock_switch_proof
reset_end: read_slang --threads 1 -G PROPERTY="reset_end" -G CONFIG_MIN=6 kit_cells.v source_clocks.sv scan_clock_mux.v clock_mux.v reset_sync.v bit_sync.v clock_switch.v clock_switch_proof.sv --top clock_switch_proof
exit_wide_clock: read_slang --threads 1 -G PROPERTY="exit_wide_clock" -G CONFIG_MIN=10 kit_cells.v source_clocks.sv scan_clock_mux.v clock_mux.v reset_sync.v bit_sync.v clock_switch.v clock_switch_proof.sv --top clock_switch_proof
prep -flatten -top clock_switch_proof

# the proof's own registers step on every formal step
formalff -clk2ff w:tick %co t:$dff %i

# Without -nopeepopt the gate's AND gets its own copy of the latch, apart from the one the
# properties read.
clk2fflogic -nopeepopt

[files]
kit_cells.v
source_clocks.sv
clock_switch_proof.sv
rtl/scan_clock_mux.v
rtl/clock_mux.v
rtl/reset_sync.v
rtl/bit_sync.v
rtl/clock_switch.v

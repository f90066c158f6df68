[tasks]
wide_reset_keeps_enable
wide_reset_keeps_enable_any_state
narrow_request_ignores_hold
narrow_request_ignores_hold_free_request
stretch_bit_inverted
stretch_bit_inverted_any_state

[options]
mode prove
timeout 480
multiclock on

[engines]
abc pdr

[script]
wide_reset_keeps_enable: read_slang --threads 1 -G START="reset_end" kit_cells.v source_clocks.sv scan_clock_mux.v clock_mux.v reset_sync.v bit_sync.v clock_switch.v clock_switch_fault.v clock_switch_miter.sv --top clock_switch_miter
wide_reset_keeps_enable_any_state: read_slang --threads 1 -G START="any" kit_cells.v source_clocks.sv scan_clock_mux.v clock_mux.v reset_sync.v bit_sync.v clock_switch.v clock_switch_fault.v clock_switch_miter.sv --top clock_switch_miter
narrow_request_ignores_hold: read_slang --threads 1 -G START="reset_end" -G WIDE_REQUEST_IN_HOLD=1 kit_cells.v source_clocks.sv scan_clock_mux.v clock_mux.v reset_sync.v bit_sync.v clock_switch.v clock_switch_fault.v clock_switch_miter.sv --top clock_switch_miter
narrow_request_ignores_hold_free_request: read_slang --threads 1 -G START="reset_end" kit_cells.v source_clocks.sv scan_clock_mux.v clock_mux.v reset_sync.v bit_sync.v clock_switch.v clock_switch_fault.v clock_switch_miter.sv --top clock_switch_miter
stretch_bit_inverted: read_slang --threads 1 -G START="steps_left" -G STRETCH_STATE=1 kit_cells.v source_clocks.sv scan_clock_mux.v clock_mux.v reset_sync.v bit_sync.v clock_switch.v clock_switch_fault.v clock_switch_miter.sv --top clock_switch_miter
stretch_bit_inverted_any_state: read_slang --threads 1 -G START="any" -G STRETCH_STATE=1 kit_cells.v source_clocks.sv scan_clock_mux.v clock_mux.v reset_sync.v bit_sync.v clock_switch.v clock_switch_fault.v clock_switch_miter.sv --top clock_switch_miter
prep -flatten -top clock_switch_miter

# the miter's own registers step on every formal step
formalff -clk2ff w:tick %co t:$dff %i

# Without -nopeepopt the gate's AND gets its own copy of the latch, apart from the one the
# miter constrains.
clk2fflogic -nopeepopt

[files]
kit_cells.v
source_clocks.sv
clock_switch_miter.sv
rtl/scan_clock_mux.v
rtl/clock_mux.v
rtl/reset_sync.v
rtl/bit_sync.v
rtl/clock_switch.v
fault/clock_switch_fault.v

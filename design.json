{
  "top": "colfax_dpd",
  "files": [
    "rtl/bit_sync.v",
    "rtl/reset_sync.v",
    "rtl/clock_gate.v",
    "rtl/clock_mux.v",
    "rtl/scan_clock_mux.v",
    "rtl/clock_switch.v",
    "rtl/register_port.v",
    "rtl/settings_sync.v",
    "rtl/table_ram.v",
    "rtl/delay_ram.v",
    "rtl/west_port.v",
    "rtl/magnitude.v",
    "rtl/envelope_path.v",
    "rtl/slew_limiter.v",
    "rtl/alignment_delay.v",
    "rtl/supply_spine.v",
    "rtl/sample_chain.v",
    "rtl/gain_tap.v",
    "rtl/band_output.v",
    "rtl/east_port.v",
    "rtl/colfax_dpd.v"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk_wb", "period_ns": 0.678168, "target_ns": 0.678168},
    {"port": "clk_nb", "period_ns": 1.017253, "target_ns": 1.017253},
    {"port": "clk_cfg", "period_ns": 10.0, "target_ns": 10.0},
    {"port": "scan_clk", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "rst_core_n", "active": "low", "sync": false},
  "more_resets": [{"port": "rst_cfg_n", "active": "low", "sync": false}],
  "bench": {
    "top": "colfax_dpd_tb",
    "files": ["tb/colfax_model.sv", "tb/colfax_dpd_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": ["+test=workload", "+test=narrow,update_overtaken_narrow,ack_at_drain",
                 "+test=transmit,stop_in_flight,update_after_ramp,update_overtaken,update_overtaken_slow",
                 "+test=enables", "+test=gaps,delays", "+test=reset_core,reset_in_update_wide,reset_in_update_to_narrow",
                 "+test=reset_cfg,first_request,request_at_fall,acknowledge_held_port",
                 "+test=reset_both,pin_overlap,both_low,acknowledge_held_both",
                 "+test=full_scale", "+test=registers,update_with_enable",
                 "+test=rates,rate_at_release,switch_interrupted,switch_at_drain",
                 "+test=enables,reset_core,reset_in_update_narrow,reset_in_update_to_wide +enables_off=100"]
  },
  "spec": "doc/plan.rst",
  "model": "tb/colfax_model.sv",
  "macros": ["fakeregfile_128x64", "fakeregfile_64x64"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/colfax_dpd_flow.sdc"]},
  "goal": {"figure": "bench_samples_per_cycle", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}

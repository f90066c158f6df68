# views of 1.1 that may differ from 1.0 beyond the comparison's limits, by pin or arc, with the cause
cfg_req  the request now passes a gate with the restore flag before it is taken, which moves its setup and hold
cfg_wdata[7]  its input net runs beside a net that the change rerouted, which changes its capacitance
cfg_wdata[27]  its input buffer's load net runs beside a net that the change rerouted, which moves its setup
clk_wb/clk_wb/minimum_period  in narrow mode clk_wb clocks only the switch controller, whose wide enable has one more gate before it

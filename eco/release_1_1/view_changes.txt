# views of 1.1 that may differ from 1.0 beyond the comparison's limits, by pin or arc, with the cause
cfg_req  the request now passes a gate with the restore flag before it is taken, which moves its setup and hold
cfg_wdata[27]  its input buffer's load net runs beside a net that the change rerouted, which moves its setup
cfg_wdata[26]  its input net and its input buffer's load net run beside a net to which the change added a branch (_012209_), which moves its setup
cfg_wdata[29]  its input path runs within 0.6 um of a net that the change rerouted (net3221), which moves its setup and hold by up to 1.6 ps
clk_wb/clk_wb/minimum_period  in narrow mode clk_wb clocks only the switch controller, whose wide enable has one more gate before it
cfg_ack/clk_cfg/rising_edge*  at TT the model writer took five load points for one of its clock-to-output tables where 1.0 has six; the values at the shared points agree within 0.01 ps

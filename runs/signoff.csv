name,figure,value
colfax_dpd,bench_latency_narrow_cycles,37
colfax_dpd,bench_latency_wide_cycles,37
colfax_dpd,bench_samples_per_cycle,1
colfax_dpd,cell_area_um2,12207.7
colfax_dpd,core_area_um2,36156.7
colfax_dpd,die_area_um2,37922.6
colfax_dpd,excepted_endpoints,448
colfax_dpd,exceptions,24
colfax_dpd,hold_slack_ns,0.008673
colfax_dpd,latency_rate_difference,0
colfax_dpd,max_delays_ns,10.6782
colfax_dpd,msps_per_band,1474.56
colfax_dpd,period_ns,0.678168
colfax_dpd,power_mw,315.563
colfax_dpd,setup_slack_ns,0.03052
colfax_dpd,synth_cells,70638
colfax_dpd,timed_endpoints,84742
colfax_dpd,wire_length_um,431967
colfax_dpd_eco1,bench_latency_narrow_cycles,37
colfax_dpd_eco1,bench_latency_wide_cycles,37
colfax_dpd_eco1,bench_samples_per_cycle,1
colfax_dpd_eco1,cell_area_um2,12208.4
colfax_dpd_eco1,core_area_um2,36156.7
colfax_dpd_eco1,die_area_um2,37922.6
colfax_dpd_eco1,excepted_endpoints,448
colfax_dpd_eco1,exceptions,24
colfax_dpd_eco1,hold_slack_ns,0.008673
colfax_dpd_eco1,latency_rate_difference,0
colfax_dpd_eco1,max_delays_ns,10.6782
colfax_dpd_eco1,msps_per_band,1474.56
colfax_dpd_eco1,period_ns,0.678168
colfax_dpd_eco1,power_mw,321.835
colfax_dpd_eco1,setup_slack_ns,0.03052
colfax_dpd_eco1,synth_cells,70032
colfax_dpd_eco1,timed_endpoints,84742
colfax_dpd_eco1,wire_length_um,432039

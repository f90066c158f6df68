name,figure,value
colfax_dpd,bench_latency_narrow_cycles,37
colfax_dpd,bench_latency_wide_cycles,37
colfax_dpd,bench_samples_per_cycle,1
colfax_dpd,cell_area_um2,12112.1
colfax_dpd,core_area_um2,36156.7
colfax_dpd,die_area_um2,37922.6
colfax_dpd,excepted_endpoints,448
colfax_dpd,exceptions,23
colfax_dpd,hold_slack_ns,0.011731
colfax_dpd,latency_rate_difference,0
colfax_dpd,max_delays_ns,10.6782
colfax_dpd,msps_per_band,1474.56
colfax_dpd,period_ns,0.678168
colfax_dpd,power_mw,205.43
colfax_dpd,setup_slack_ns,0.046996
colfax_dpd,synth_cells,70084
colfax_dpd,timed_endpoints,97516
colfax_dpd,wire_length_um,437568
colfax_dpd_eco21,bench_latency_narrow_cycles,37
colfax_dpd_eco21,bench_latency_wide_cycles,37
colfax_dpd_eco21,bench_samples_per_cycle,1
colfax_dpd_eco21,cell_area_um2,12193.6
colfax_dpd_eco21,core_area_um2,36156.7
colfax_dpd_eco21,die_area_um2,37922.6
colfax_dpd_eco21,excepted_endpoints,448
colfax_dpd_eco21,exceptions,23
colfax_dpd_eco21,hold_slack_ns,0.010797
colfax_dpd_eco21,latency_rate_difference,0
colfax_dpd_eco21,max_delays_ns,10.6782
colfax_dpd_eco21,msps_per_band,1474.56
colfax_dpd_eco21,period_ns,0.678168
colfax_dpd_eco21,power_mw,204.296
colfax_dpd_eco21,setup_slack_ns,0.028513
colfax_dpd_eco21,synth_cells,70685
colfax_dpd_eco21,timed_endpoints,97462
colfax_dpd_eco21,wire_length_um,436221

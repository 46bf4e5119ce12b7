name,figure,value
massicot_rrs,bench_rearm_behind_max_samples,4.5
massicot_rrs,bench_rearm_behind_min_samples,4.5
massicot_rrs,bench_residual_msps,1000.05
massicot_rrs,bench_tracking_residual_power_s0,2874.8
massicot_rrs,bench_tracking_residual_power_s2,3733.9
massicot_rrs,cell_area_um2,2948.6
massicot_rrs,core_area_um2,141256
massicot_rrs,die_area_um2,142884
massicot_rrs,excepted_endpoints,4156
massicot_rrs,exceptions,20
massicot_rrs,hold_slack_ns,0.006136
massicot_rrs,max_delays_ns,14.9412
massicot_rrs,period_ns,0.94118
massicot_rrs,power_mw,159.271
massicot_rrs,setup_slack_ns,0.036944
massicot_rrs,synth_cells,17156
massicot_rrs,timed_endpoints,15889
massicot_rrs,wire_length_um,301601
rrs_sector,bench_latency_jump_cycles,21
rrs_sector,bench_latency_jump_even_cycles,21
rrs_sector,bench_latency_phase_cycles,13
rrs_sector,bench_latency_step_cycles,21
rrs_sector,bench_rearm_lag_max_samples,4
rrs_sector,bench_rearm_lag_min_samples,4
rrs_sector,bench_residual_msps,1000.05
rrs_sector,cell_area_um2,8287.81
rrs_sector,core_area_um2,13604.9
rrs_sector,die_area_um2,14113.4
rrs_sector,excepted_endpoints,3722
rrs_sector,exceptions,16
rrs_sector,hold_slack_ns,0.011202
rrs_sector,max_delays_ns,21.4624
rrs_sector,period_ns,0.94118
rrs_sector,power_mw,29.7326
rrs_sector,setup_slack_ns,0.012028
rrs_sector,synth_cells,56880
rrs_sector,timed_endpoints,27705
rrs_sector,wire_length_um,225488

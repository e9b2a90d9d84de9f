name,figure,value
ntc,bench_lags,2
ntc,bench_lane_samples_per_cycle,1
ntc,bench_residual_msps,983.04
ntc,bench_rls_first_update_cycles,242
ntc,bench_rls_update_interval_cycles,253
ntc,cell_area_um2,17583.2
ntc,core_area_um2,38116.1
ntc,die_area_um2,39855.4
ntc,excepted_endpoints,330
ntc,exceptions,14
ntc,hold_slack_ns,0.006232
ntc,max_delays_ns,7.3697
ntc,period_ns,0.7407
ntc,power_mw,125.075
ntc,rls_update_margin_cycles,27
ntc,setup_slack_ns,0.012591
ntc,synth_cells,99115
ntc,timed_endpoints,73626
ntc,wire_length_um,767812

name,figure,value
ntc,bench_lags,2
ntc,bench_lane_samples_per_cycle,1
ntc,bench_residual_msps,983.04
ntc,bench_rls_first_update_cycles,242
ntc,bench_rls_update_interval_cycles,253
ntc,cell_area_um2,18135.3
ntc,core_area_um2,38116.1
ntc,die_area_um2,39855.4
ntc,excepted_endpoints,330
ntc,exceptions,14
ntc,hold_slack_ns,0.004772
ntc,max_delays_ns,7.3697
ntc,period_ns,0.7407
ntc,power_mw,111.78
ntc,rls_update_margin_cycles,27
ntc,setup_slack_ns,0.022573
ntc,synth_cells,99125
ntc,timed_endpoints,74072
ntc,wire_length_um,766146
ntc-eco1,bench_lags,2
ntc-eco1,bench_lane_samples_per_cycle,1
ntc-eco1,bench_residual_msps,983.04
ntc-eco1,bench_rls_first_update_cycles,242
ntc-eco1,bench_rls_update_interval_cycles,253
ntc-eco1,cell_area_um2,17631.3
ntc-eco1,core_area_um2,38116.1
ntc-eco1,die_area_um2,39855.4
ntc-eco1,excepted_endpoints,330
ntc-eco1,exceptions,14
ntc-eco1,hold_slack_ns,0.006301
ntc-eco1,max_delays_ns,7.3697
ntc-eco1,period_ns,0.7407
ntc-eco1,power_mw,125.236
ntc-eco1,rls_update_margin_cycles,27
ntc-eco1,setup_slack_ns,0.012536
ntc-eco1,synth_cells,100970
ntc-eco1,timed_endpoints,73722
ntc-eco1,wire_length_um,771169
ntc-eco2,bench_lags,2
ntc-eco2,bench_lane_samples_per_cycle,1
ntc-eco2,bench_residual_msps,983.04
ntc-eco2,bench_rls_first_update_cycles,242
ntc-eco2,bench_rls_update_interval_cycles,253
ntc-eco2,cell_area_um2,17615.9
ntc-eco2,core_area_um2,38116.1
ntc-eco2,die_area_um2,39855.4
ntc-eco2,excepted_endpoints,330
ntc-eco2,exceptions,14
ntc-eco2,hold_slack_ns,0.006256
ntc-eco2,max_delays_ns,7.3697
ntc-eco2,period_ns,0.7407
ntc-eco2,power_mw,125.113
ntc-eco2,rls_update_margin_cycles,27
ntc-eco2,setup_slack_ns,0.012533
ntc-eco2,synth_cells,100237
ntc-eco2,timed_endpoints,73722
ntc-eco2,wire_length_um,771130
ntc-eco3,bench_lags,2
ntc-eco3,bench_lane_samples_per_cycle,1
ntc-eco3,bench_residual_msps,983.04
ntc-eco3,bench_rls_first_update_cycles,242
ntc-eco3,bench_rls_update_interval_cycles,253
ntc-eco3,cell_area_um2,17900.8
ntc-eco3,core_area_um2,38116.1
ntc-eco3,die_area_um2,39855.4
ntc-eco3,excepted_endpoints,330
ntc-eco3,exceptions,14
ntc-eco3,hold_slack_ns,0.00884
ntc-eco3,max_delays_ns,7.3697
ntc-eco3,period_ns,0.7407
ntc-eco3,power_mw,124.547
ntc-eco3,rls_update_margin_cycles,27
ntc-eco3,setup_slack_ns,0.024892
ntc-eco3,synth_cells,97893
ntc-eco3,timed_endpoints,73726
ntc-eco3,wire_length_um,744958

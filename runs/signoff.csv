name,figure,value
ravine_mlr,bench_loop_exit_cycles,6
ravine_mlr,bench_peak_cycles,255
ravine_mlr,bench_peak_fail_pct,100
ravine_mlr,bench_peak_fetch_pct,50
ravine_mlr,bench_peak_fill_pct,66.7
ravine_mlr,bench_peak_from_ns,5148.1
ravine_mlr,bench_peak_to_ns,7318.1
ravine_mlr,bench_peak_toggle_pct,100
ravine_mlr,bench_rejoin_spread_cycles,0
ravine_mlr,bench_stall_cycles,0
ravine_mlr,cell_area_um2,267715
ravine_mlr,core_area_um2,9.13636e+06
ravine_mlr,die_area_um2,9.286e+06
ravine_mlr,excepted_endpoints,1108
ravine_mlr,exceptions,14
ravine_mlr,hold_slack_ns,0.005907
ravine_mlr,max_delays_ns,14
ravine_mlr,multicycles,3
ravine_mlr,period_ns,8.51
ravine_mlr,power_mw,175.303
ravine_mlr,setup_slack_ns,0.013531
ravine_mlr,synth_cells,6993
ravine_mlr,timed_endpoints,11472
ravine_mlr,wire_length_um,5.5709e+06
ravine_mlr_eco,bench_loop_exit_cycles,6
ravine_mlr_eco,bench_peak_cycles,255
ravine_mlr_eco,bench_peak_fail_pct,100
ravine_mlr_eco,bench_peak_fetch_pct,50
ravine_mlr_eco,bench_peak_fill_pct,66.7
ravine_mlr_eco,bench_peak_from_ns,5148.1
ravine_mlr_eco,bench_peak_to_ns,7318.1
ravine_mlr_eco,bench_peak_toggle_pct,100
ravine_mlr_eco,bench_rejoin_spread_cycles,0
ravine_mlr_eco,bench_stall_cycles,0
ravine_mlr_eco,cell_area_um2,278768
ravine_mlr_eco,core_area_um2,9.13636e+06
ravine_mlr_eco,die_area_um2,9.286e+06
ravine_mlr_eco,excepted_endpoints,236
ravine_mlr_eco,exceptions,12
ravine_mlr_eco,hold_slack_ns,0.030509
ravine_mlr_eco,max_delays_ns,14
ravine_mlr_eco,period_ns,8.51
ravine_mlr_eco,power_mw,176.163
ravine_mlr_eco,setup_slack_ns,0.220354
ravine_mlr_eco,synth_cells,6993
ravine_mlr_eco,timed_endpoints,11470
ravine_mlr_eco,wire_length_um,5.51898e+06
ravine_site,bench_loop_exit_cycles,6
ravine_site,bench_peak_cycles,255
ravine_site,bench_peak_fail_pct,100
ravine_site,bench_peak_fetch_pct,50
ravine_site,bench_peak_fill_pct,66.7
ravine_site,bench_peak_from_ns,5148.1
ravine_site,bench_peak_to_ns,7318.1
ravine_site,bench_peak_toggle_pct,100
ravine_site,bench_rejoin_spread_cycles,0
ravine_site,bench_stall_cycles,0
ravine_site,cell_area_um2,316941
ravine_site,core_area_um2,912705
ravine_site,die_area_um2,957008
ravine_site,excepted_endpoints,16157
ravine_site,exceptions,14
ravine_site,hold_slack_ns,0.035228
ravine_site,max_delays_ns,45
ravine_site,multicycles,3
ravine_site,period_ns,8.51
ravine_site,power_mw,28.7954
ravine_site,setup_slack_ns,0.114911
ravine_site,synth_cells,11547
ravine_site,timed_endpoints,15139
ravine_site,wire_length_um,975676

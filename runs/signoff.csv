name,figure,value
wcb,bench_cycles,20480
wcb,bench_evict_accept_pct,99.8
wcb,bench_fab_accept_pct,100
wcb,bench_partial_accept_pct,70.6
wcb,bench_two_writes_accept_pct,100
wcb,bench_workload_end_ns,25693
wcb,bench_workload_start_ns,90
wcb,cell_area_um2,8594.06
wcb,cell_power_mw,24.7055
wcb,core_area_um2,20933.2
wcb,die_area_um2,21600
wcb,excepted_endpoints,1418
wcb,exceptions,16
wcb,hold_slack_ns,0.001074
wcb,max_delays_ns,10.8889
wcb,period_ns,0.8889
wcb,power_mw,93.7846
wcb,setup_slack_ns,0.009689
wcb,synth_cells,51598
wcb,timed_endpoints,52502
wcb,wire_length_um,385332
wcb_drain,bench_cycles,20480
wcb_drain,bench_evict_accept_pct,99.8
wcb_drain,bench_fab_accept_pct,100
wcb_drain,bench_partial_accept_pct,70.6
wcb_drain,bench_two_writes_accept_pct,100
wcb_drain,bench_workload_end_ns,25693
wcb_drain,bench_workload_start_ns,90
wcb_drain,cell_area_um2,8803.83
wcb_drain,cell_power_mw,24.4591
wcb_drain,core_area_um2,20933.2
wcb_drain,die_area_um2,21600
wcb_drain,excepted_endpoints,1422
wcb_drain,exceptions,16
wcb_drain,hold_slack_ns,0.000557
wcb_drain,max_delays_ns,10.8889
wcb_drain,period_ns,0.8889
wcb_drain,power_mw,93.5405
wcb_drain,setup_slack_ns,0.002057
wcb_drain,synth_cells,51895
wcb_drain,timed_endpoints,54600
wcb_drain,wire_length_um,401502

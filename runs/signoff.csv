name,figure,value
mersing_exc,bench_cycles_per_sample,3
mersing_exc,bench_latency_cycles,24
mersing_exc,bench_paced_delay_strobes_max,8
mersing_exc,bench_paced_delay_strobes_min,6
mersing_exc,bench_paced_line_wait_cycles_min,1
mersing_exc,bench_paced_streams,8
mersing_exc,bench_paced_symbols,1499
mersing_exc,bench_paced_underflows,0
mersing_exc,bench_paced_wait_cycles_min,0
mersing_exc,bench_standby_end_ns,48810.6
mersing_exc,bench_standby_start_ns,14009.3
mersing_exc,bench_workload_end_ns,351962
mersing_exc,bench_workload_start_ns,163485
mersing_exc,cell_area_um2,1.02898e+06
mersing_exc,core_area_um2,3.22999e+06
mersing_exc,die_area_um2,3.31023e+06
mersing_exc,excepted_endpoints,8
mersing_exc,exceptions,10
mersing_exc,hold_slack_ns,0.015851
mersing_exc,max_delays_ns,26.085
mersing_exc,output_msps,38.3362
mersing_exc,period_ns,8.695
mersing_exc,power_mw,45.4555
mersing_exc,setup_slack_ns,0.027778
mersing_exc,synth_cells,115479
mersing_exc,timed_endpoints,30268
mersing_exc,wire_length_um,4.34607e+06
mersing_exc_revb,bench_cycles_per_sample,3
mersing_exc_revb,bench_latency_cycles,24
mersing_exc_revb,bench_paced_delay_strobes_max,8
mersing_exc_revb,bench_paced_delay_strobes_min,6
mersing_exc_revb,bench_paced_line_wait_cycles_min,1
mersing_exc_revb,bench_paced_streams,8
mersing_exc_revb,bench_paced_symbols,1499
mersing_exc_revb,bench_paced_underflows,0
mersing_exc_revb,bench_paced_wait_cycles_min,0
mersing_exc_revb,bench_standby_end_ns,48810.6
mersing_exc_revb,bench_standby_start_ns,14009.3
mersing_exc_revb,bench_workload_end_ns,351962
mersing_exc_revb,bench_workload_start_ns,163485
mersing_exc_revb,cell_area_um2,1.03104e+06
mersing_exc_revb,core_area_um2,2.90419e+06
mersing_exc_revb,die_area_um2,2.97921e+06
mersing_exc_revb,excepted_endpoints,8
mersing_exc_revb,exceptions,10
mersing_exc_revb,hold_slack_ns,0.002589
mersing_exc_revb,max_delays_ns,26.085
mersing_exc_revb,output_msps,38.3362
mersing_exc_revb,period_ns,8.695
mersing_exc_revb,power_mw,45.4171
mersing_exc_revb,setup_slack_ns,0.005381
mersing_exc_revb,synth_cells,115203
mersing_exc_revb,timed_endpoints,30238
mersing_exc_revb,wire_length_um,4.6393e+06

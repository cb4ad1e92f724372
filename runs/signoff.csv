name,figure,value
mersing_exc,bench_cycles_per_sample,3
mersing_exc,bench_latency_cycles,24
mersing_exc,bench_paced_delay_strobes_max,8
mersing_exc,bench_paced_delay_strobes_min,7
mersing_exc,bench_paced_line_wait_cycles_min,1
mersing_exc,bench_paced_streams,7
mersing_exc,bench_paced_symbols,1499
mersing_exc,bench_paced_underflows,0
mersing_exc,bench_paced_wait_cycles_min,0
mersing_exc,bench_standby_end_ns,48775.9
mersing_exc,bench_standby_start_ns,13974.5
mersing_exc,bench_workload_end_ns,351927
mersing_exc,bench_workload_start_ns,163450
mersing_exc,cell_area_um2,965704
mersing_exc,core_area_um2,3.22999e+06
mersing_exc,die_area_um2,3.31023e+06
mersing_exc,excepted_endpoints,8
mersing_exc,exceptions,10
mersing_exc,hold_slack_ns,0.029902
mersing_exc,max_delays_ns,26.085
mersing_exc,output_msps,38.3362
mersing_exc,period_ns,8.695
mersing_exc,power_mw,42.9523
mersing_exc,setup_slack_ns,-0.55481
mersing_exc,synth_cells,114550
mersing_exc,timed_endpoints,29949
mersing_exc,wire_length_um,3.92721e+06

name,figure,value
welland_tf,bench_dropped_hits,413
welland_tf,bench_latency_cycles,128
welland_tf,bench_seed_interval_cycles,96
welland_tf,bench_workload_end_ns,59160
welland_tf,bench_workload_start_ns,648
welland_tf,cell_area_um2,778114
welland_tf,core_area_um2,3.28434e+06
welland_tf,die_area_um2,3.41039e+06
welland_tf,excepted_endpoints,320
welland_tf,exceptions,20
welland_tf,hold_slack_ns,0.05186
welland_tf,max_delays_ns,12
welland_tf,period_ns,12
welland_tf,power_mw,111.334
welland_tf,setup_slack_ns,0.101793
welland_tf,synth_cells,103889
welland_tf,timed_endpoints,38109
welland_tf,wire_length_um,4.59462e+06

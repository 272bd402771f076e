name,figure,value
lalibela_cce,bench_cycles,48018
lalibela_cce,bench_latency_cycles,8
lalibela_cce,bench_random_flow_events_per_kcycle,881
lalibela_cce,bench_single_flow_events_per_kcycle,500
lalibela_cce,bench_spread_events_per_kcycle,1000
lalibela_cce,bench_spread_running_events_per_kcycle,1000
lalibela_cce,bench_workload_from_ns,8082
lalibela_cce,bench_workload_to_ns,59993
lalibela_cce,cell_area_um2,9138.54
lalibela_cce,core_area_um2,24893
lalibela_cce,die_area_um2,26894.8
lalibela_cce,excepted_endpoints,16
lalibela_cce,exceptions,8
lalibela_cce,hold_slack_ns,0.009755
lalibela_cce,max_delays_ns,1.25
lalibela_cce,period_ns,1.25
lalibela_cce,power_mw,45.651
lalibela_cce,setup_slack_ns,0.005029
lalibela_cce,synth_cells,55936
lalibela_cce,timed_endpoints,37160
lalibela_cce,wire_length_um,490819
lalibela_cce_v2,bench_cycles,48018
lalibela_cce_v2,bench_latency_cycles,8
lalibela_cce_v2,bench_random_flow_events_per_kcycle,881
lalibela_cce_v2,bench_single_flow_events_per_kcycle,500
lalibela_cce_v2,bench_spread_events_per_kcycle,1000
lalibela_cce_v2,bench_spread_running_events_per_kcycle,1000
lalibela_cce_v2,bench_workload_from_ns,8082
lalibela_cce_v2,bench_workload_to_ns,59993
lalibela_cce_v2,cell_area_um2,9192.06
lalibela_cce_v2,core_area_um2,24893
lalibela_cce_v2,die_area_um2,26894.8
lalibela_cce_v2,excepted_endpoints,16
lalibela_cce_v2,exceptions,8
lalibela_cce_v2,hold_slack_ns,0.010008
lalibela_cce_v2,max_delays_ns,1.25
lalibela_cce_v2,period_ns,1.25
lalibela_cce_v2,power_mw,45.7003
lalibela_cce_v2,setup_slack_ns,0.005817
lalibela_cce_v2,synth_cells,55975
lalibela_cce_v2,timed_endpoints,37288
lalibela_cce_v2,wire_length_um,497606

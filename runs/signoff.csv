name,figure,value
ranger,bench_events_per_kcycle,2000
ranger,bench_result_latency_cycles,4860
ranger,cell_area_um2,600683
ranger,core_area_um2,1.86862e+06
ranger,die_area_um2,1.95474e+06
ranger,excepted_endpoints,7905
ranger,exceptions,18
ranger,hold_slack_ns,0.027018
ranger,max_delays_ns,8
ranger,period_ns,8.333
ranger,power_mw,25.6189
ranger,setup_slack_ns,0.043396
ranger,synth_cells,34859
ranger,timed_endpoints,24247
ranger,wire_length_um,2.3155e+06
ranger_dual,bench_dual_first_latency_cycles,4860
ranger_dual,bench_dual_second_latency_cycles,5068
ranger_dual,bench_events_per_kcycle,2000
ranger_dual,bench_result_latency_cycles,4860
ranger_dual,cell_area_um2,662641
ranger_dual,core_area_um2,1.86862e+06
ranger_dual,die_area_um2,1.95474e+06
ranger_dual,excepted_endpoints,9141
ranger_dual,exceptions,18
ranger_dual,hold_slack_ns,0.053067
ranger_dual,max_delays_ns,8
ranger_dual,period_ns,8.333
ranger_dual,power_mw,25.9858
ranger_dual,setup_slack_ns,0.067571
ranger_dual,synth_cells,37217
ranger_dual,timed_endpoints,27975
ranger_dual,wire_length_um,2.48201e+06

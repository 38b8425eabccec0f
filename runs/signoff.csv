name,figure,value
ranger,bench_events_per_kcycle,2000
ranger,bench_result_latency_cycles,4860
ranger,cell_area_um2,640514
ranger,core_area_um2,1.86862e+06
ranger,die_area_um2,1.95474e+06
ranger,excepted_endpoints,7895
ranger,exceptions,19
ranger,hold_slack_ns,0.039439
ranger,max_delays_ns,8
ranger,period_ns,8.333
ranger,power_mw,34.7522
ranger,setup_slack_ns,0.044295
ranger,synth_cells,34859
ranger,timed_endpoints,24242
ranger,wire_length_um,2.39154e+06
ranger_dual,bench_dual_first_latency_cycles,4860
ranger_dual,bench_dual_second_latency_cycles,5068
ranger_dual,bench_events_per_kcycle,2000
ranger_dual,bench_result_latency_cycles,4860
ranger_dual,cell_area_um2,704147
ranger_dual,core_area_um2,1.86862e+06
ranger_dual,die_area_um2,1.95474e+06
ranger_dual,excepted_endpoints,9139
ranger_dual,exceptions,19
ranger_dual,hold_slack_ns,0.044123
ranger_dual,max_delays_ns,8
ranger_dual,period_ns,8.333
ranger_dual,power_mw,35.0164
ranger_dual,setup_slack_ns,0.021011
ranger_dual,synth_cells,37217
ranger_dual,timed_endpoints,27974
ranger_dual,wire_length_um,2.54949e+06

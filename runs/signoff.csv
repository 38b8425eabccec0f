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

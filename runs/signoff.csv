name,figure,value
ranger,bench_events_per_kcycle,2000
ranger,bench_result_latency_cycles,4860
ranger,cell_area_um2,635866
ranger,core_area_um2,1.86862e+06
ranger,die_area_um2,1.95474e+06
ranger,excepted_endpoints,7905
ranger,exceptions,19
ranger,hold_slack_ns,0.06459
ranger,max_delays_ns,8
ranger,period_ns,8.333
ranger,power_mw,34.6693
ranger,setup_slack_ns,-6.83858
ranger,synth_cells,34859
ranger,timed_endpoints,24247
ranger,wire_length_um,2.37222e+06

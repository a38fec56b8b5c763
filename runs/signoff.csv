name,figure,value
rdc,bench_cycles,19109
rdc,bench_decision_cycles,43
rdc,bench_drain_words,18388
rdc,bench_read_latency_max,6
rdc,bench_read_latency_min,6
rdc,bench_replay_cycles,586
rdc,bench_replay_width,7
rdc,cell_area_um2,8742.42
rdc,core_area_um2,26455.4
rdc,die_area_um2,27908.2
rdc,excepted_endpoints,690
rdc,exceptions,14
rdc,hold_slack_ns,0.005304
rdc,max_delays_ns,1
rdc,period_ns,0.941
rdc,power_mw,131.342
rdc,read_latency_spread,0
rdc,replay_excess_cycles,0.857143
rdc,setup_slack_ns,0.015342
rdc,synth_cells,49942
rdc,timed_endpoints,38941
rdc,wire_length_um,453646

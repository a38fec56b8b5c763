name,figure,value
rdc,bench_cycles,21135
rdc,bench_decision_cycles,43
rdc,bench_drain_words,20329
rdc,bench_read_latency_max,6
rdc,bench_read_latency_min,6
rdc,bench_replay_cycles,586
rdc,bench_replay_width,7
rdc,cell_area_um2,8615.19
rdc,core_area_um2,26455.4
rdc,die_area_um2,27908.2
rdc,excepted_endpoints,690
rdc,exceptions,14
rdc,hold_slack_ns,0.014611
rdc,max_delays_ns,1
rdc,period_ns,0.941
rdc,power_mw,131.396
rdc,read_latency_spread,0
rdc,replay_excess_cycles,0.857143
rdc,setup_slack_ns,0.047683
rdc,synth_cells,50131
rdc,timed_endpoints,39037
rdc,wire_length_um,419823
rdc-compact,bench_cycles,21135
rdc-compact,bench_decision_cycles,43
rdc-compact,bench_drain_words,20329
rdc-compact,bench_read_latency_max,6
rdc-compact,bench_read_latency_min,6
rdc-compact,bench_replay_cycles,586
rdc-compact,bench_replay_width,7
rdc-compact,cell_area_um2,8768.32
rdc-compact,core_area_um2,21556.8
rdc-compact,die_area_um2,22870.2
rdc-compact,excepted_endpoints,708
rdc-compact,exceptions,16
rdc-compact,hold_slack_ns,0.011569
rdc-compact,max_delays_ns,1
rdc-compact,period_ns,0.941
rdc-compact,power_mw,131.757
rdc-compact,read_latency_spread,0
rdc-compact,replay_excess_cycles,0.857143
rdc-compact,setup_slack_ns,0.047732
rdc-compact,synth_cells,49827
rdc-compact,timed_endpoints,39055
rdc-compact,wire_length_um,426193
rdc-eco,bench_cycles,21135
rdc-eco,bench_decision_cycles,43
rdc-eco,bench_drain_words,20329
rdc-eco,bench_read_latency_max,6
rdc-eco,bench_read_latency_min,6
rdc-eco,bench_replay_cycles,586
rdc-eco,bench_replay_width,7
rdc-eco,cell_area_um2,8634.73
rdc-eco,core_area_um2,26455.4
rdc-eco,die_area_um2,27908.2
rdc-eco,excepted_endpoints,702
rdc-eco,exceptions,14
rdc-eco,hold_slack_ns,0.014611
rdc-eco,max_delays_ns,1
rdc-eco,period_ns,0.941
rdc-eco,power_mw,131.401
rdc-eco,read_latency_spread,0
rdc-eco,replay_excess_cycles,0.857143
rdc-eco,setup_slack_ns,0.046386
rdc-eco,synth_cells,50408
rdc-eco,timed_endpoints,39049
rdc-eco,wire_length_um,420986
rdc-eco-1.2,bench_cycles,21135
rdc-eco-1.2,bench_decision_cycles,43
rdc-eco-1.2,bench_drain_words,20329
rdc-eco-1.2,bench_read_latency_max,6
rdc-eco-1.2,bench_read_latency_min,6
rdc-eco-1.2,bench_replay_cycles,586
rdc-eco-1.2,bench_replay_width,7
rdc-eco-1.2,cell_area_um2,8634.73
rdc-eco-1.2,core_area_um2,26455.4
rdc-eco-1.2,die_area_um2,27908.2
rdc-eco-1.2,excepted_endpoints,706
rdc-eco-1.2,exceptions,14
rdc-eco-1.2,hold_slack_ns,0.014611
rdc-eco-1.2,max_delays_ns,1
rdc-eco-1.2,period_ns,0.941
rdc-eco-1.2,power_mw,131.403
rdc-eco-1.2,read_latency_spread,0
rdc-eco-1.2,replay_excess_cycles,0.857143
rdc-eco-1.2,setup_slack_ns,0.046665
rdc-eco-1.2,synth_cells,49788
rdc-eco-1.2,timed_endpoints,39053
rdc-eco-1.2,wire_length_um,421172
rdc-eco-1.8,bench_cycles,21135
rdc-eco-1.8,bench_decision_cycles,43
rdc-eco-1.8,bench_drain_words,20329
rdc-eco-1.8,bench_read_latency_max,6
rdc-eco-1.8,bench_read_latency_min,6
rdc-eco-1.8,bench_replay_cycles,586
rdc-eco-1.8,bench_replay_width,7
rdc-eco-1.8,cell_area_um2,8634.73
rdc-eco-1.8,core_area_um2,26455.4
rdc-eco-1.8,die_area_um2,27908.2
rdc-eco-1.8,excepted_endpoints,706
rdc-eco-1.8,exceptions,14
rdc-eco-1.8,hold_slack_ns,0.014611
rdc-eco-1.8,max_delays_ns,1
rdc-eco-1.8,period_ns,0.941
rdc-eco-1.8,power_mw,131.403
rdc-eco-1.8,read_latency_spread,0
rdc-eco-1.8,replay_excess_cycles,0.857143
rdc-eco-1.8,setup_slack_ns,0.046665
rdc-eco-1.8,synth_cells,49827
rdc-eco-1.8,timed_endpoints,39053
rdc-eco-1.8,wire_length_um,421173
rdc-lowpower,bench_cycles,21135
rdc-lowpower,bench_decision_cycles,43
rdc-lowpower,bench_drain_words,20329
rdc-lowpower,bench_read_latency_max,6
rdc-lowpower,bench_read_latency_min,6
rdc-lowpower,bench_replay_cycles,586
rdc-lowpower,bench_replay_width,7
rdc-lowpower,cell_area_um2,8634.82
rdc-lowpower,core_area_um2,26455.4
rdc-lowpower,die_area_um2,27908.2
rdc-lowpower,excepted_endpoints,708
rdc-lowpower,exceptions,16
rdc-lowpower,hold_slack_ns,0.014547
rdc-lowpower,max_delays_ns,1
rdc-lowpower,period_ns,0.941
rdc-lowpower,power_mw,71.5173
rdc-lowpower,read_latency_spread,0
rdc-lowpower,replay_excess_cycles,0.857143
rdc-lowpower,setup_slack_ns,0.048225
rdc-lowpower,synth_cells,50151
rdc-lowpower,timed_endpoints,39107
rdc-lowpower,wire_length_um,428337
rdc-parity,bench_cycles,21135
rdc-parity,bench_decision_cycles,43
rdc-parity,bench_drain_words,20329
rdc-parity,bench_read_latency_max,6
rdc-parity,bench_read_latency_min,6
rdc-parity,bench_replay_cycles,586
rdc-parity,bench_replay_width,7
rdc-parity,cell_area_um2,8860.54
rdc-parity,core_area_um2,26455.4
rdc-parity,die_area_um2,27908.2
rdc-parity,excepted_endpoints,824
rdc-parity,exceptions,16
rdc-parity,hold_slack_ns,0.01428
rdc-parity,max_delays_ns,1
rdc-parity,period_ns,0.941
rdc-parity,power_mw,132.668
rdc-parity,read_latency_spread,0
rdc-parity,replay_excess_cycles,0.857143
rdc-parity,setup_slack_ns,0.047574
rdc-parity,synth_cells,50540
rdc-parity,timed_endpoints,40523
rdc-parity,wire_length_um,476045
rdc1200,bench_cycles,22889
rdc1200,bench_decision_cycles,43
rdc1200,bench_drain_words,22022
rdc1200,bench_read_latency_max,6
rdc1200,bench_read_latency_min,6
rdc1200,bench_replay_cycles,586
rdc1200,bench_replay_width,7
rdc1200,cell_area_um2,8361.31
rdc1200,core_area_um2,26455.4
rdc1200,die_area_um2,27908.2
rdc1200,excepted_endpoints,708
rdc1200,exceptions,16
rdc1200,hold_slack_ns,0.009846
rdc1200,max_delays_ns,1
rdc1200,period_ns,0.833
rdc1200,power_mw,149.063
rdc1200,read_latency_spread,0
rdc1200,replay_excess_cycles,0.857143
rdc1200,setup_slack_ns,0.042746
rdc1200,synth_cells,47860
rdc1200,timed_endpoints,39055
rdc1200,wire_length_um,438582

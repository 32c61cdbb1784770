name,figure,value
tcm_port,bench_lane_latency_cycles,6
tcm_port,bench_lane_words_per_cycle,1
tcm_port,bench_workload_end_ns,139663
tcm_port,bench_workload_start_ns,113646
tcm_port,cell_area_um2,8267.52
tcm_port,core_area_um2,32245.7
tcm_port,die_area_um2,33042.1
tcm_port,excepted_endpoints,4
tcm_port,exceptions,6
tcm_port,hold_slack_ns,0.005007
tcm_port,lane_latency_spread_cycles,0
tcm_port,max_delays_ns,0.941
tcm_port,period_ns,0.941
tcm_port,power_mw,100.787
tcm_port,setup_slack_ns,0.007816
tcm_port,synth_cells,53466
tcm_port,timed_endpoints,32798
tcm_port,wire_length_um,551171
tcm_port.eco,bench_lane_latency_cycles,6
tcm_port.eco,bench_lane_words_per_cycle,1
tcm_port.eco,bench_workload_end_ns,139663
tcm_port.eco,bench_workload_start_ns,113646
tcm_port.eco,cell_area_um2,8353.23
tcm_port.eco,core_area_um2,32245.7
tcm_port.eco,die_area_um2,33042.1
tcm_port.eco,excepted_endpoints,4
tcm_port.eco,exceptions,6
tcm_port.eco,hold_slack_ns,0.004407
tcm_port.eco,lane_latency_spread_cycles,0
tcm_port.eco,max_delays_ns,0.941
tcm_port.eco,period_ns,0.941
tcm_port.eco,power_mw,101.84
tcm_port.eco,setup_slack_ns,0.009211
tcm_port.eco,synth_cells,53382
tcm_port.eco,timed_endpoints,32734
tcm_port.eco,wire_length_um,560125
tcm_port.eco1,bench_lane_latency_cycles,6
tcm_port.eco1,bench_lane_words_per_cycle,1
tcm_port.eco1,bench_workload_end_ns,139663
tcm_port.eco1,bench_workload_start_ns,113646
tcm_port.eco1,cell_area_um2,8152.19
tcm_port.eco1,core_area_um2,32245.7
tcm_port.eco1,die_area_um2,33042.1
tcm_port.eco1,excepted_endpoints,4
tcm_port.eco1,exceptions,6
tcm_port.eco1,hold_slack_ns,0.000866
tcm_port.eco1,lane_latency_spread_cycles,0
tcm_port.eco1,max_delays_ns,0.941
tcm_port.eco1,period_ns,0.941
tcm_port.eco1,power_mw,100.819
tcm_port.eco1,setup_slack_ns,0.002381
tcm_port.eco1,synth_cells,52101
tcm_port.eco1,timed_endpoints,32638
tcm_port.eco1,wire_length_um,545142
tcm_top,bench_lane_latency_cycles,6
tcm_top,bench_lane_words_per_cycle,1
tcm_top,bench_workload_end_ns,139663
tcm_top,bench_workload_start_ns,113646
tcm_top,cell_area_um2,3574.86
tcm_top,core_area_um2,202663
tcm_top,die_area_um2,202788
tcm_top,excepted_endpoints,396
tcm_top,exceptions,10
tcm_top,hold_slack_ns,-0.012595
tcm_top,lane_latency_spread_cycles,0
tcm_top,max_delays_ns,0.941
tcm_top,period_ns,0.941
tcm_top,power_mw,479.736
tcm_top,setup_slack_ns,-0.010241
tcm_top,synth_cells,16163
tcm_top,timed_endpoints,15314
tcm_top,wire_length_um,719228
tcm_top.eco,bench_lane_latency_cycles,6
tcm_top.eco,bench_lane_words_per_cycle,1
tcm_top.eco,bench_workload_end_ns,139663
tcm_top.eco,bench_workload_start_ns,113646
tcm_top.eco,cell_area_um2,3574.86
tcm_top.eco,core_area_um2,202663
tcm_top.eco,die_area_um2,202788
tcm_top.eco,excepted_endpoints,396
tcm_top.eco,exceptions,10
tcm_top.eco,hold_slack_ns,-0.012889
tcm_top.eco,lane_latency_spread_cycles,0
tcm_top.eco,max_delays_ns,0.941
tcm_top.eco,period_ns,0.941
tcm_top.eco,power_mw,479.956
tcm_top.eco,setup_slack_ns,-0.010241
tcm_top.eco,synth_cells,16163
tcm_top.eco,timed_endpoints,15314
tcm_top.eco,wire_length_um,719228

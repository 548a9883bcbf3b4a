name,figure,value
atu,bench_alternating_lane_atomics_per_cycle,8
atu,bench_lane_atomics_per_cycle,8
atu,bench_return_latency_cycles,12
atu,bench_workload_window_end_ns,1694.7
atu,bench_workload_window_start_ns,194.7
atu,cell_area_um2,6763.79
atu,core_area_um2,158717
atu,die_area_um2,167551
atu,excepted_endpoints,184
atu,exceptions,19
atu,hold_slack_ns,0.010534
atu,max_delays_ns,1.25
atu,period_ns,1.25
atu,power_mw,212.541
atu,setup_slack_ns,0.014348
atu,synth_cells,23926
atu,timed_endpoints,68951
atu,wire_length_um,1.98785e+06
atu_partition,bench_alternating_lane_atomics_per_cycle,8
atu_partition,bench_lane_atomics_per_cycle,8
atu_partition,bench_return_latency_cycles,12
atu_partition,bench_workload_window_end_ns,1694.7
atu_partition,bench_workload_window_start_ns,194.7
atu_partition,cell_area_um2,3864.76
atu_partition,core_area_um2,11659.3
atu_partition,die_area_um2,11762.2
atu_partition,excepted_endpoints,0
atu_partition,exceptions,5
atu_partition,hold_slack_ns,0.003471
atu_partition,period_ns,1.25
atu_partition,power_mw,22.7997
atu_partition,setup_slack_ns,0.011821
atu_partition,synth_cells,25855
atu_partition,timed_endpoints,23303
atu_partition,wire_length_um,224169

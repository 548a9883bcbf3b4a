name,figure,value
atu_partition,bench_alternating_lane_atomics_per_cycle,8
atu_partition,bench_lane_atomics_per_cycle,8
atu_partition,bench_return_latency_cycles,11
atu_partition,bench_workload_window_end_ns,1695.9
atu_partition,bench_workload_window_start_ns,195.9
atu_partition,cell_area_um2,3877.62
atu_partition,core_area_um2,11659.3
atu_partition,die_area_um2,11762.2
atu_partition,excepted_endpoints,0
atu_partition,exceptions,5
atu_partition,hold_slack_ns,0.005853
atu_partition,period_ns,1.25
atu_partition,power_mw,21.579
atu_partition,setup_slack_ns,0.006138
atu_partition,synth_cells,25855
atu_partition,timed_endpoints,23303
atu_partition,wire_length_um,224583

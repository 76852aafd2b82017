name,figure,value
occupancy_monitor,bench_banks,8
occupancy_monitor,bench_cycles,10898
occupancy_monitor,bench_event_latency_cycles,8
occupancy_monitor,bench_hot_port_deltas_per_cycle,8
occupancy_monitor,bench_hot_queue_deltas_per_cycle,8
occupancy_monitor,bench_spread_deltas_per_cycle,6.552
occupancy_monitor,cell_area_um2,25581.1
occupancy_monitor,core_area_um2,52463.9
occupancy_monitor,die_area_um2,54504
occupancy_monitor,die_aspect_ratio,1.5
occupancy_monitor,excepted_endpoints,336
occupancy_monitor,exceptions,10
occupancy_monitor,hold_slack_ns,0.008135
occupancy_monitor,max_delays_ns,3.75
occupancy_monitor,period_ns,1.25
occupancy_monitor,power_mw,52.1191
occupancy_monitor,setup_slack_ns,0.014
occupancy_monitor,spread_throughput_shortfall,-0.552
occupancy_monitor,synth_cells,162919
occupancy_monitor,timed_endpoints,78888
occupancy_monitor,wire_length_um,1.42637e+06

name,figure,value
occupancy_monitor,bench_banks,8
occupancy_monitor,bench_cycles,10898
occupancy_monitor,bench_event_latency_cycles,8
occupancy_monitor,bench_hot_port_deltas_per_cycle,8
occupancy_monitor,bench_hot_queue_deltas_per_cycle,8
occupancy_monitor,bench_spread_deltas_per_cycle,6.552
occupancy_monitor,cell_area_um2,24196.4
occupancy_monitor,core_area_um2,52463.9
occupancy_monitor,die_area_um2,54504
occupancy_monitor,die_aspect_ratio,1.5
occupancy_monitor,excepted_endpoints,332
occupancy_monitor,exceptions,14
occupancy_monitor,hold_slack_ns,0.000986
occupancy_monitor,max_delays_ns,3.75
occupancy_monitor,period_ns,1.25
occupancy_monitor,power_mw,50.4895
occupancy_monitor,setup_slack_ns,0.006632
occupancy_monitor,spread_throughput_shortfall,-0.552
occupancy_monitor,synth_cells,162944
occupancy_monitor,timed_endpoints,78908
occupancy_monitor,wire_length_um,1.40133e+06

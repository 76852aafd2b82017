# Flow settings by stage

# Floorplan
# Die and keep-out frozen at RTL freeze, from 52% starting utilization at 1.5:1 on the synthesis of that time
set die_outline {285.93 190.62}
set floorplan_margin 2.16
set keepout_size 38.34
set keepout_routing_layers {M1 M2 M3 M4 M5}
set macro_halo 2.0
set channel_width 16.0
set channel_max_density 0.70
set tap_distance 25

# Pins
set pin_layers_west {M4 M6}
set pin_layers_east {M4 M6}
set pin_layers_south {M5 M7}

# Scan
set scan_chains_core 23
set scan_chains_telemetry 1
set scan_chain_max_length 1000

# Placement
set place_density 0.70
set place_timing_overflow {60 30}

# Routing
set signal_layers {M2 M7}
set clock_layers {M4 M7}

# Hold margins over the 10 ps uncertainty, by endpoint class, at the tree stage and at global route
array set cts_hold_margins {base 5.0 functional 9.0 macro 13.0 input 8.0}
array set grt_hold_margins {base 6.0 functional 10.0 macro 14.0 input 7.0}

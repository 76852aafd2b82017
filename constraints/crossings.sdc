# Clock-domain crossings and asynchronous inputs, common to both modes

# Reset pins
# Both resets assert asynchronously and are released through a synchronizer in each domain, so only a bound on
# their arrival is kept, one core period, and hold is not checked.
set_max_delay 1250 -from [get_ports {core_rst_n telemetry_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n telemetry_rst_n}]

# Snapshot FIFO pointers
# The Gray pointers change one bit per write or read, so their bits need only arrive within one core period of
# each other at the first synchronizer stage; hold across the unrelated clocks is not checked. The paths are
# taken by their endpoints because synthesis shares the top Gray bit with the binary count.
set_max_delay 1250 -ignore_clock_latency -from [get_clocks core_clk] -to [get_cells {snapshot_buffer.write_pointer_sync.first_stage*}]
set_false_path -hold -from [get_clocks core_clk] -to [get_cells {snapshot_buffer.write_pointer_sync.first_stage*}]
set_max_delay 1250 -ignore_clock_latency -from [get_clocks telemetry_clk] -to [get_cells {snapshot_buffer.read_pointer_sync.first_stage*}]
set_false_path -hold -from [get_clocks telemetry_clk] -to [get_cells {snapshot_buffer.read_pointer_sync.first_stage*}]

# Snapshot FIFO words
# A word is written one core edge before its write pointer moves and is read two telemetry edges after the
# pointer is seen, so the path from the entries to the telemetry registers is bounded to one telemetry period
# and hold is not checked.
set_max_delay 2500 -ignore_clock_latency -from [get_cells {snapshot_buffer.entries*}] -to [get_clocks telemetry_clk]
set_false_path -hold -from [get_cells {snapshot_buffer.entries*}] -to [get_clocks telemetry_clk]

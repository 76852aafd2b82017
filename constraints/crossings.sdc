# Clock-domain crossings and asynchronous inputs, common to both modes

# Reset pins
# Each reset pin asserts its own domain's reset synchronizer asynchronously and is released through it. The
# telemetry pin also enters the core domain as data, through the two-stage telemetry_in_core_sync. Only a bound
# on the pins' arrival is kept, one core period, and hold is not checked.
set_max_delay 1250 -from [get_ports {core_rst_n telemetry_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n telemetry_rst_n}]

# Snapshot FIFO hold flags
# Each side of the snapshot FIFO raises a hold flag while it is in reset and takes the other side's flag
# through a two-flop synchronizer. A flag rises two edges of its clock before its pointer is reset, so a bound
# of one core period on each crossing keeps the flag ahead of the pointer at the other side; hold across the
# unrelated clocks is not checked.
set_max_delay 1250 -ignore_clock_latency -from [get_clocks core_clk] -to [get_cells {snapshot_buffer.write_hold_crossing.first_stage*}]
set_false_path -hold -from [get_clocks core_clk] -to [get_cells {snapshot_buffer.write_hold_crossing.first_stage*}]
set_max_delay 1250 -ignore_clock_latency -from [get_clocks telemetry_clk] -to [get_cells {snapshot_buffer.read_hold_crossing.first_stage*}]
set_false_path -hold -from [get_clocks telemetry_clk] -to [get_cells {snapshot_buffer.read_hold_crossing.first_stage*}]

# Snapshot FIFO pointers
# The Gray pointers change one bit per write or read, so their bits need only arrive within one core period of
# each other at the first synchronizer stage; hold across the unrelated clocks is not checked. The paths are
# taken by their endpoints because synthesis shares the top Gray bit with the binary count.
set_max_delay 1250 -ignore_clock_latency -from [get_clocks core_clk] -to [get_cells {snapshot_buffer.write_pointer_sync.first_stage*}]
set_false_path -hold -from [get_clocks core_clk] -to [get_cells {snapshot_buffer.write_pointer_sync.first_stage*}]
set_max_delay 1250 -ignore_clock_latency -from [get_clocks telemetry_clk] -to [get_cells {snapshot_buffer.read_pointer_sync.first_stage*}]
set_false_path -hold -from [get_clocks telemetry_clk] -to [get_cells {snapshot_buffer.read_pointer_sync.first_stage*}]

# Snapshot FIFO words
# A word and its write pointer change at the same core edge. The pointer passes two synchronizer stages on
# telemetry_clk, read_valid follows the second stage, and the output register loads the word at the next
# telemetry edge, at least two telemetry periods after the word was written. The path from the entries to the
# telemetry registers is bounded to one telemetry period, and hold is not checked.
set_max_delay 2500 -ignore_clock_latency -from [get_cells {snapshot_buffer.entries*}] -to [get_clocks telemetry_clk]
set_false_path -hold -from [get_cells {snapshot_buffer.entries*}] -to [get_clocks telemetry_clk]

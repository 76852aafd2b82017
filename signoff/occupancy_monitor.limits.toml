# Buffer occupancy monitor: the specification's targets

kind = "block"
kit = "asap7"

# the specification's estimate is about 50,000 instances; the ceiling is twice that
cells = 100000

[limits]
ir_drop_pct = 3.0

[routing]
# M8 and M9 carry power only
top_layer = "M7"

[power]
# each SRAM macro is assumed to draw 1.2 mW
macro_mw.fakeregfile_128x64 = 1.2
macro_mw.fakeregfile_64x64 = 1.2

# Clocks, by mode: functional at 800 and 400 MHz, scan shift at 100 MHz

[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 1.25
uncertainty_ns = [0.010, 0.038]

[[timing.clock]]
name = ["telemetry_clk"]
modes = ["func"]
period_ns = 2.5
uncertainty_ns = [0.010, 0.075]

[[timing.clock]]
name = ["core_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.038]

[[timing.clock]]
name = ["telemetry_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.075]

# Port budgets in functional mode

[[timing.port]]
# delta lanes from the traffic manager; delta_ready is held to the event outputs' budget
name = ["delta_*"]
modes = ["func"]
input_ns = [0.0, 0.560]
output_ns = [0.0, 0.625]

[[timing.port]]
name = ["event_*"]
modes = ["func"]
input_ns = [0.0, 0.625]
output_ns = [0.0, 0.625]

[[timing.port]]
name = ["config_*"]
modes = ["func"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.500]

[[timing.port]]
name = ["snapshot_*"]
modes = ["func"]
input_ns = [0.0, 1.000]
output_ns = [0.0, 1.000]

# Port budgets in scan shift: a quarter of the 10 ns period

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]

# Drivers and loads on every port, clocks included

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

# Throughput on spread queues: 8 deltas a cycle with 16 banks, 6 with 8
[[goal]]
figure = "bench_banks"
min = 8
max = 16

[[goal]]
figure = "spread_throughput_shortfall"
value = "4 + bench_banks / 4 - bench_spread_deltas_per_cycle"
max = 0

# Delta in to crossing event out without contention, in core cycles
[[goal]]
figure = "bench_max_event_latency_cycles"
max = 8

# Outline frozen at RTL freeze: 52% starting utilization over the core less the keep-out gives 285.93 um by
# 190.62 um, rectangular at 1.5:1 and wider than tall
[[goal]]
figure = "die_area_um2"
max = 54510

[[goal]]
figure = "die_aspect_ratio"
value = "die_width_um / die_height_um"
min = 1.49
max = 1.51

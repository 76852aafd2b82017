include = "signoff/occupancy_monitor.limits.toml"
design = "design.json"

[vars]
stage = "7_eco"

[files]
synth = "build/occupancy_monitor/1_synth.v"
odb = "build/occupancy_monitor/$stage.odb"
gds = "build/occupancy_monitor/$stage.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc", "constraints/crossings.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc", "constraints/crossings.sdc"]

# Scan ports in functional mode: the enables are held low, so only the chain ends have paths
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.625]
output_ns = [0.0, 0.625]

# Timing views: the kit's, less its placeholder power, written by make macro-views (flow/macro_power_view.py),
# so that each macro draws the specification's 1.2 mW from power.macro_mw and nothing more
[[macro]]
name = "fakeregfile_128x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_128x64.lef"
lib = { typical = "build/occupancy_monitor/macro_views/fakeregfile_128x64.lib" }
model = ["models/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_64x64.lef"
lib = { typical = "build/occupancy_monitor/macro_views/fakeregfile_64x64.lib" }
model = ["models/fakeregfile_64x64.sv"]


# Feed points of the drop analysis at the assumed bump grid: each rail on a 40 um grid on its M9 straps,
# the two rails offset by half a pitch. They follow the outline, which follows the synthesized area.
[power]
sources.VDD = [["M9", 9.660, 12.160], ["M9", 9.660, 52.160], ["M9", 9.660, 92.160], ["M9", 9.660, 132.160], ["M9", 9.660, 172.160], ["M9", 49.660, 12.160], ["M9", 49.660, 52.160], ["M9", 49.660, 92.160], ["M9", 49.660, 132.160], ["M9", 49.660, 172.160], ["M9", 89.660, 12.160], ["M9", 89.660, 52.160], ["M9", 89.660, 92.160], ["M9", 89.660, 132.160], ["M9", 89.660, 172.160], ["M9", 129.660, 12.160], ["M9", 129.660, 52.160], ["M9", 129.660, 92.160], ["M9", 129.660, 132.160], ["M9", 129.660, 172.160], ["M9", 169.660, 12.160], ["M9", 169.660, 52.160], ["M9", 169.660, 92.160], ["M9", 169.660, 132.160], ["M9", 169.660, 172.160], ["M9", 209.660, 12.160], ["M9", 209.660, 52.160], ["M9", 209.660, 92.160], ["M9", 209.660, 132.160], ["M9", 209.660, 172.160], ["M9", 249.660, 12.160], ["M9", 249.660, 52.160], ["M9", 249.660, 92.160], ["M9", 249.660, 132.160], ["M9", 249.660, 172.160]]
sources.VSS = [["M9", 27.160, 32.160], ["M9", 27.160, 72.160], ["M9", 27.160, 112.160], ["M9", 27.160, 152.160], ["M9", 67.160, 32.160], ["M9", 67.160, 72.160], ["M9", 67.160, 112.160], ["M9", 67.160, 152.160], ["M9", 107.160, 32.160], ["M9", 107.160, 72.160], ["M9", 107.160, 112.160], ["M9", 107.160, 152.160], ["M9", 147.160, 32.160], ["M9", 147.160, 72.160], ["M9", 147.160, 112.160], ["M9", 147.160, 152.160], ["M9", 187.160, 32.160], ["M9", 187.160, 72.160], ["M9", 187.160, 112.160], ["M9", 187.160, 152.160], ["M9", 227.160, 32.160], ["M9", 227.160, 72.160], ["M9", 227.160, 112.160], ["M9", 227.160, 152.160], ["M9", 267.160, 32.160], ["M9", 267.160, 72.160], ["M9", 267.160, 112.160], ["M9", 267.160, 152.160]]

[[inserted]]
hold = { scan_enable = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the RTL ties scan_in off and drives scan_out low; the flow swaps in scan flops and stitches the chains after global placement"

# Crossings between core_clk and telemetry_clk, and the asynchronous reset pins
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "telemetry_rst_n"]
modes = ["func"]
reason = "each reset pin asserts its own domain's two-stage reset synchronizer asynchronously and is released through it; the telemetry pin also enters the core domain through the two-stage synchronizer telemetry_in_core_sync"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "telemetry_rst_n"]
modes = ["shift"]
reason = "the reset synchronizers are not scanned, so shifting leaves the reset paths as in functional mode"

[[crossing]]
scheme = "synchroniser"
from = ["snapshot_buffer.write_hold", "snapshot_buffer.read_hold"]
reason = "hold flags of the two sides of the snapshot FIFO, each through a two-flop synchronizer into the other domain"

[[crossing]]
scheme = "synchroniser"
from = ["snapshot_buffer.write_gray", "snapshot_buffer.read_gray", "snapshot_buffer.write_binary[4]", "snapshot_buffer.read_binary[4]"]
reason = "Gray pointers of the snapshot FIFO, each through a two-flop synchronizer; synthesis shares the top Gray bit with the top bit of the binary count"

[[crossing]]
scheme = "qualified"
from = ["snapshot_buffer.entries*"]
reason = "snapshot FIFO words, read only once the synchronized write pointer shows them written"

# Hand-off views, committed from the final layout by copying build/occupancy_monitor/views after make views
[[rebuilt]]
committed = "views/occupancy_monitor.lef"
built = "build/occupancy_monitor/views/occupancy_monitor.lef"

[[rebuilt]]
committed = "views/occupancy_monitor_*.lib"
built = "build/occupancy_monitor/views/occupancy_monitor_*.lib"

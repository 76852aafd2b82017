# Buffer occupancy monitor

The occupancy monitor keeps the depth, peak and threshold state of the 2,048 queues of one 3.2 Tb/s pipe of
a 51.2 Tb/s switch, counts a depth histogram for each of its 64 ports, raises an event when a queue crosses
the high or low mark of its profile, and streams read-clear snapshots to the telemetry system. It is one flat
block, `occupancy_monitor`, on ASAP7 at 800 MHz (core) and 400 MHz (telemetry), with 24 two-port register
files: sixteen `fakeregfile_128x64` for queue records and eight `fakeregfile_64x64` for histograms. The chip
carries 16 of them. The specification and interface are in `doc/`.

![placed layout](runs/placed.png)

The picture is the placed design at 8 banks (see `runs/runs.rst`).

## Status

The design is **not signed off**. The RTL, testbench, formal proof, constraints and the flow through
placement are in place, and CI runs them. The clock tree, routing, GDS and a whole `signoff run` have not
yet been run on this design, so the layout, power, IR-drop, DRC and LVS targets are open. RTL freeze has
not been declared.

| target | specification | measured | source |
|---|---|---|---|
| core clock, slow corner | 1.25 ns, setup uncertainty 38 ps, 5% OCV | WNS -8.0 ps, TNS -34.6 ps after placement and setup repair, ideal clocks (target met within 5% of the period, not closed) | run `place_final`, the commit of this table |
| telemetry clock | 2.5 ns, asynchronous | no failing endpoint after placement | run `place_final` |
| hold, fast corner | 10 ps uncertainty | not measured (no clock tree yet) | |
| delta in to crossing event out | at most 8 cycles | 8 cycles | testbench `+test=latency` |
| spread throughput at 8 banks | 6 deltas a cycle | 6.552 | testbench `+test=workload` |
| single hot queue | loses none | 8.000 deltas a cycle, no loss | testbench `+test=hot_queue` |
| logical queue banks | 8 to 16 | 8 | testbench `FIGURE banks` |
| size | about 50,000 instances | 166,320 placed cells (far above the estimate, see below) | run `place_final` |
| SLVT share | at most 28% of cells | 0.20% | run `place_final` |
| starting utilization | 52% over the core less the keep-out | 51.9% | floorplan report |
| outline | rectangular, 1.5:1, wider than tall | 262.44 x 174.96 um | floorplan report |
| keep-out | northeast square, a fifth of the height | 35.1 um square, no cells | `scripts/check_floorplan.tcl` |
| signal layers | M1 to M7 | set in the flow; not measured on a routed layout | |
| static IR drop | at most 3% per rail | not measured | |

## Size

The first synthesis gave 209,334 cells at 16 banks and 117,283 at 8, so `BANKS` is 8, the nearer to the
planned 50,000 (`runs/first_synthesis.rst`). The design is still more than twice the estimate. Most of the
cells are in the per-bank staging queues and their two write ports, which select among 18 candidate groups of
85 bits, and in the histogram switch. The groups are that wide because the specification keeps every
enqueue length of a merged update, so that each enqueue is binned at its own depth. Timing repair of the
front of the pipeline then added about 25,000 cells.

## Open items

- Clock tree, routing, antennas, fill, GDS and hand-off views: scripts exist (`flow/cts.tcl` to
  `flow/views.tcl`) and have been tried on a development database only.
- A whole `signoff run` in both modes (`make signoff`), power, static IR drop, DRC and LVS.
- Global-route congestion of the spine (design review R10).
- The staging-merge proof reaches only depth 3. The bank proof closes by induction on Yices; on z3 it timed
  out after the last timing changes to the update unit
  (`formal/README.rst`).
- Mutants pass the sign-off bars; the surviving ones (for example the same-queue path of the two staging
  ports) still need better tests.
- Hold is only judged at placement (6.0 ps at the slow corner); scan stitching leaves a tie net named like
  `scan_out[0]`, which the scan shift simulation reports as a double driver.

## Building and testing

The flow needs the installed OpenROAD, Yosys (with read_slang), Verilator, SymbiYosys, the ASAP7 platform
under `$FLOW_HOME/platforms/asap7`, and the `signoff` command, which is the project's sign-off tool.

| command | what it does |
|---|---|
| `make ci` | the test command: sign-off of lock, design, bench and mutants, the memory set-up test, the flow through placement, the early sign-off on the placed database, and the floorplan check |
| `make place` | synthesis, scan swap, floorplan, power grid, placement and scan stitching into `build/occupancy_monitor/` |
| `make -f formal/formal.mk formal` | the formal proofs |
| `make signoff` | the whole flow to GDS and a whole sign-off run (not yet run) |

`build/` is best a link to a folder outside the checkout.

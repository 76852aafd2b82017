# Buffer occupancy monitor

The occupancy monitor keeps the depth, peak and threshold state of the 2,048 queues of one 3.2 Tb/s pipe of
a 51.2 Tb/s switch, counts a depth histogram for each of its 64 ports, raises an event when a queue crosses
the high or low mark of its profile, and streams read-clear snapshots to the telemetry system. It is one flat
block, `occupancy_monitor`, on ASAP7 at 800 MHz (core) and 400 MHz (telemetry), with 24 two-port register
files: sixteen `fakeregfile_128x64` for queue records and eight `fakeregfile_64x64` for histograms. The chip
carries 16 of them. The specification and interface are in `doc/`.

![routed layout](runs/layout.png)

The picture is the GDS of the routed design after the ECO stage, `7_eco`, of the run at commit `a347ea2`
(`runs/backend_clean_run.rst`), drawn by `flow/layout_image.py`.

## Status

The design is **not signed off**. `make signoff` ran once from a fresh clone of commit `a347ea2`: every stage
from an empty build folder to the routed, extracted layout after the ECO stage (`7_eco`) and its GDS, the
hand-off views, a whole `signoff run` in both modes (`func`, `shift`) and the project's own checks. The flow
took 3 hours 53 minutes to `7_eco` on 8 threads. The sign-off run took 110 minutes and gave SIGNOFF FAIL: 26 checks
passed, slack and record are open, and electrical failed only because its slew and capacitance rows in
`signoff/pending` had nothing left to fail, since both limits are now met (the rows are removed). Every miss stands in `signoff/pending` with
its figure. Figures below come from that run unless another source is named.

After that run, the staging-merge proof and a new testbench block found an RTL fault, which commit `0387330`
fixes (see RTL freeze). The layout and the sign-off figures are of the RTL before the fix; the flow has not yet
run on the fixed RTL.

| target | specification | measured | source |
|---|---|---|---|
| core clock, slow corner | 1.25 ns, setup uncertainty 38 ps, 5% OCV | WNS -50.4 ps, 17 of 39,278 endpoints, TNS -0.403 ns (not met) | sign-off `slack`, `7_eco` |
| fast and typical corners, setup | | met | sign-off `slack` |
| hold | 10 ps uncertainty | met at slow; -8.7 ps fast and -0.6 ps typical on one scan input (not met) | sign-off `slack` |
| slew and capacitance | Liberty limits | met | sign-off `electrical` |
| delta in to crossing event out | at most 8 cycles | 8 cycles | testbench `+test=latency`, on RTL and both netlists (sign-off `gatesim`) |
| spread throughput at 8 banks | 6 deltas a cycle | 6.552 | testbench `+test=workload` |
| single hot queue | loses none | 8.000 deltas a cycle, no loss | testbench `+test=hot_queue` |
| logical queue banks | 8 to 16 | 8 | testbench `FIGURE banks` |
| size | about 50,000 instances | 179,414 cells without taps and fillers (far above the estimate, see Size) | flow report `7_eco` |
| DRC, LVS | clean | clean | sign-off `drc`, `lvs` |
| static IR drop | at most 3% per rail | VDD 1.27% (8.9 mV), VSS 1.01% (7.1 mV) | sign-off `ir` |
| SLVT share | at most 28% of cells | 0.7% (1,326 of 181,251 cells) | `scripts/slvt_share.tcl` on `7_eco` |
| routing | no overflow, M1 to M7 | no global-route overflow, no detailed-route violation | sign-off `routing`, `runs/backend_clean_run.rst` |
| RTL coverage | | 99.5% of lines, 98.5% of branches | sign-off `coverage` |
| starting utilization | 52% over the core less the keep-out | 51.9% | floorplan report |
| outline | rectangular, 1.5:1, wider than tall | 285.93 x 190.62 um (54,505 um2), core 281.61 x 186.30 um | floorplan report `2_2_floorplan` |
| keep-out | northeast square, a fifth of the height | 38.34 um square; no cells and no signal wire on M1 to M5 in it on `7_eco` | `scripts/check_floorplan.tcl`, `scripts/keepout_layers.tcl` |

## RTL freeze

The RTL was frozen at commit `62ed667`. The measured die is 285.93 x 190.62 um (54,505 um2) with the keep-out
square of 38.34 um at the northeast corner. A later RTL change needs a reason from a report, a review or a
failing test.

One change has been made since, in commit `0387330`. Two groups of one queue with four dequeue lanes each, on
both staging write ports in one cycle, both merged into one waiting entry that held only enqueues, because the
merge target check added their lane counts in three bits and eight wrapped to zero. The entry then claimed no
dequeue lanes, later enqueues could merge behind its dequeues, and the 16-bit dequeue sum could overflow. The
staging-merge proof failed on it at step 4 (`formal/README.rst`), and so did the `merge_rules` testbench run
(191 errors on the RTL before the fix; the block came in commit `bd60dbe`). The check now adds the counts in four bits. The bench,
mutants and coverage pass on the fixed RTL (`make bench`, 12 of 12 runs), and the bank proof still closes by
induction.

## Size

The first synthesis gave 209,334 cells at 16 banks and 117,283 at 8, so `BANKS` is 8, the nearer to the
planned 50,000 (`runs/first_synthesis.rst`). The routed design has 179,414 cells without taps and fillers, more
than three times the estimate. Most of the logic is in the per-bank staging queues and their two write ports,
which select among 18 candidate groups of 85 bits, and in the histogram switch. The groups are that wide
because the specification keeps every enqueue length of a merged update, so that each enqueue is binned at its
own depth. Timing repair of the front of the pipeline then added about 25,000 cells, and hold repair after the
clock tree about 10,000 (6,965 buffers and 1,097 delay cells at endpoints, `runs/backend_second_pass.rst`).

## Open items

- Setup at the slow corner: -50.4 ps on 17 endpoints of `7_eco`, the worst from the row input `delta_queue`
  through the grant stage's rank logic. The ECO stage's repair reached +10.4 ps by its own estimate, and its full
  reroute then moved these paths by about 50 ps, partly because its hold buffers sit on the input port ahead of
  the rank logic. The next ECO should reroute only the changed nets, and on a pin without an access point
  (DRT-1231) remove the wires of that pin's nets and route again, instead of the full reroute; the hold buffers
  of these inputs belong next to their hold endpoints (`runs/backend_clean_run.rst`).
- Hold at the fast corner: -8.7 ps on one scan input between banks 0 and 1 (-0.6 ps typical).
- The flow has not run on the fixed RTL of commit `0387330`; the layout figures are of the RTL before the fix.
- `runs/signoff.csv` has no row, since `make signoff` runs sign-off without `--record`.
- Own checks on `7_eco`, run by `make signoff`: 142 tree buffer pins exceed our 60 ps clock slew limit at the
  slow corner (worst 102.0 ps), 39 at typical and 31 at fast. Every register, clock gate and macro clock pin
  is under it. The tree needs shorter leaf nets or more leaf buffers. Scan shift through all 24 chains, reset
  outputs, SLVT share, macro release, keep-out and the bank read-path slack pass.
- Port registers of `core_clk` lie from -102.5 to +54.7 ps of the registers' mean arrival of 367 ps after the
  tree (`4_cts_ports.txt`); sign-off's port budgets pass.
- Size: the design is more than three times the planned 50,000 instances.
- Scan stitching leaves the old constant net named `scan_out[0]` in `3_2_stitch`; placement removes it, and the
  final netlist traces clean.
- The staging-merge proof has no unbounded result on the fixed RTL: `abc bmc3` passes steps 0 to 5 and `abc
  pdr` is undecided after an hour. The bank proof's bounded run timed out in step 14 of 16 while the machine was
  shared with a detailed route; its induction passes (`formal/README.rst`).
- Four mutants survive the bench and still need better tests: an inverted bit 7 of the sweep timer's prescaler
  (`sweep_engine.sv`), `scan_enable` stuck at 0 in a clock gate's test enable (`occupancy_monitor.sv`), an extra
  macro read select in bank 6 (`queue_memory.sv`) and the reset value of `first_valid` in histogram bank 3
  (`histogram_bank.sv`). The scan one needs a scan shift test on the RTL, for
  which the bench's twelve runs have no room.

## Building and testing

The flow needs the installed OpenROAD, Yosys (with read_slang), Verilator, SymbiYosys, the ASAP7 platform
under `$FLOW_HOME/platforms/asap7`, and the `signoff` command, which is the project's sign-off tool.

| command | what it does |
|---|---|
| `make ci` | the test command: sign-off of lock, design, bench, mutants and coverage, the memory set-up test, the flow through placement, the early sign-off on the placed database, and the floorplan check |
| `make place` | synthesis, scan swap, floorplan, power grid, placement and scan stitching into `build/occupancy_monitor/` |
| `make -f formal/formal.mk formal` | the formal proofs |
| `make signoff` | the whole flow from an empty build folder to GDS, the ECO stage and views, a whole sign-off run and the project's own checks (about 6 hours on 8 threads) |

`build/` is best a link to a folder outside the checkout.

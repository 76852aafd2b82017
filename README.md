# Buffer occupancy monitor

The occupancy monitor keeps the depth, peak and threshold state of the 2,048 queues of one 3.2 Tb/s pipe of
a 51.2 Tb/s switch, counts a depth histogram for each of its 64 ports, raises an event when a queue crosses
the high or low mark of its profile, and streams read-clear snapshots to the telemetry system. It is one flat
block, `occupancy_monitor`, on ASAP7 at 800 MHz (core) and 400 MHz (telemetry), with 24 two-port register
files: sixteen `fakeregfile_128x64` for queue records and eight `fakeregfile_64x64` for histograms. The chip
carries 16 of them. The specification and interface are in `doc/`.

![routed layout](runs/layout.png)

The picture is the GDS of the routed design of the fixed RTL after the ECO stage, `7_eco`
(`runs/backend_fixed_rtl.rst`), drawn by `flow/layout_image.py`: queue macros in pairs along the north and
south edges, histogram macros against the east edge, the keep-out in the northeast corner, and the pins by
edge.

## Status

The design is **not signed off**. The fixed RTL (commit `0387330`) has been taken through every stage on the
frozen outline, with `make` stage by stage on 8 threads from commit `86c6913` on, to the routed and extracted
`7_eco` (`runs/backend_fixed_rtl.rst`), and a whole `signoff run --record` in both modes ran on it at commit
`a5f337d`, in 103 minutes. It gave SIGNOFF FAIL: 25 checks passed; slack stayed open, with setup -7.0 ps on
2 of 39,278 endpoints (delta lane inputs into `grant.row_rank`) and hold -20.7 ps on one scan input;
electrical failed on one data pin 6.7 ps over the 320 ps slew limit, clocks on 32 register clock pins over
60 ps at the typical corner, and record only because its pending row had nothing left to fail (the row is
removed; `runs/signoff.csv` holds the run's 21 figures). The figures below come from that run and that layout unless another
source is named. The run before, on the RTL before the fix (`a347ea2`), is in `runs/backend_clean_run.rst`.

| target | specification | measured | source |
|---|---|---|---|
| core clock, slow corner | 1.25 ns, setup uncertainty 38 ps, 5% OCV | WNS -7.0 ps on 2 of 39,278 endpoints, TNS -0.010 ns (not met) | sign-off `slack`, `7_eco` |
| fast and typical corners, setup | | met | sign-off `slack` |
| hold | 10 ps uncertainty | -20.7 ps fast, -19.1 ps typical, -12.8 ps slow on one scan input (not met) | sign-off `slack` |
| slew and capacitance | Liberty limits | one data pin at 326.7 ps against 320 ps (not met); capacitance met | sign-off `electrical` |
| clock path slew | 60 ps, the kit's limit, in both SDCs | 32 register clock pins over at the typical corner, worst 70.5 ps (not met); 50 pins over by our own script at the slow corner, worst 77.3 ps | sign-off `clocks`, `scripts/clock_slew.tcl` |
| delta in to crossing event out | at most 8 cycles | 8 cycles | testbench `+test=latency`, on RTL and both netlists (sign-off `gatesim`, 24 of 24 runs) |
| spread throughput at 8 banks | 6 deltas a cycle | 6.552 | testbench `+test=workload` |
| single hot queue | loses none | 8.000 deltas a cycle, no loss | testbench `+test=hot_queue` |
| logical queue banks | 8 to 16 | 8 | testbench `FIGURE banks` |
| size | about 50,000 instances | 183,411 cells without taps and fillers (far above the estimate, see Size) | flow report `7_eco` |
| DRC, LVS | clean | clean | sign-off `drc`, `lvs` |
| static IR drop | at most 3% per rail | 1.42% (9.9 mV), worst rail | sign-off `ir` |
| power | | 52.0 mW, of which the 24 macros 28.8 mW by the specification's 1.2 mW each | sign-off `power` |
| SLVT share | at most 28% of cells | 0.7% (1,362 of 185,248 cells) | `scripts/slvt_share.tcl` on `7_eco` |
| routing | no overflow, M1 to M7 | no global-route overflow, no detailed-route violation, 1.42 m of wire on M2 to M7 | sign-off `routing`, `runs/backend_fixed_rtl.rst` |
| RTL coverage | | 99.5% of lines, 98.5% of branches | sign-off `coverage` |
| mutants | | 29 of 30 (all) and 18 of 20 (control) caught; the three left change no output | sign-off `mutants` |
| starting utilization | 52% over the core less the keep-out | 52.5% | floorplan report `2_2_floorplan` |
| outline | locked: at most 54,510 um2, 1.49 to 1.51 | 285.93 x 190.62 um (54,504 um2, 1.500:1), frozen at RTL freeze | `scripts/check_floorplan.tcl` |
| keep-out | northeast square, a fifth of the height | 38.34 um square; no cells and no signal wire on M1 to M5 in it; open on M1 to M5 in the abstract | `scripts/keepout_layers.tcl`, `scripts/check_abstract.tcl` |
| hand-off models | | agree with the flat layout within 3 ps on 380 ports at each corner | `scripts/model_agreement.tcl` |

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
planned 50,000 (`runs/first_synthesis.rst`). The routed design has about 180,000 cells without taps and
fillers, more than three times the estimate. `runs/cells_by_unit.rst` (made by `make cells-table`, here from
the `a347ea2` clean run) counts them by unit: the eight staging queues hold 88,777 of the 159,855 synthesized
cells and 89,906 of the 179,414 final ones, the histogram switch 10,189 and 12,445. The staging groups are
wide because the specification keeps every enqueue length of a merged update, so that each enqueue is binned
at its own depth. Of the final cells, 18,690 are the scan flops that replace plain ones, 15,515 repair buffers
and 18,165 hold buffers and delay cells, and scan removed 17,780 synthesis buffers. Neither padding nor cutting
of the function was done to move this figure.

## Open items

- Setup at the slow corner: -7.0 ps on 2 endpoints, `delta_queue[4]` into `grant.row_rank[5]`. The flow read
  +2.6 ps there: the reference register of the port budgets, picked nearest the mean arrival, was a different
  one in the flow's session than in sign-off's, 9.6 ps apart in late arrival (`runs/timing_correlation.rst`).
  The input paths need 20 ps of setup in the ECO, or a reference taken on the late side.
- Hold: -20.7 ps at the fast corner on one scan input, `profile_table_0.g_profile[12].stored_low[18]/SI`, whose
  clock gate branch arrives 38 ps after the launching register. The ECO's repair had it met before its routing.
  A last scripted ECO on the routed database (a delay cell at this pin, a buffer on the slow data pin, and more
  setup on the two input paths) is the next step.
- Electrical: one data pin at 326.7 ps against the 320 ps slew limit at the slow corner, in bank 7's staging.
- Clock slew: sign-off's `clocks` check finds 32 register clock pins over 60 ps at the typical corner (worst
  70.5 ps, histogram banks 0 and 6), and our own script 50 pins at the slow corner, worst 77.3 ps at the root
  buffer's input, which the port buffer at the pin drives over a long wire. The a347ea2 layout had 142 pins over
  by our script, worst 102.0 ps. The leaf nets around the histogram macros route longer than the placement
  estimate that the tree stage splits by.
- The ECO route stopped twice on pins without an access point (DRT-1231) and went through at the third attempt,
  with the nets of the cells within 2 um of each such pin rerouted; the stage took almost two hours, more than
  a full reroute (`runs/backend_fixed_rtl.rst`).
- The layout was not built by one `make signoff` from a clean checkout but stage by stage in one checkout, with
  the ECO's routing retried by hand after two script faults that the retry commits fix.
- Port registers of `core_clk` lie from -23.3 to +10.2 ps of the registers' mean arrival at the slow corner on
  `7_eco` (`scripts/port_clocks.tcl`, `doc/integration.rst`); the tree stage's tap search moved none of them.
- Hold repair after the tree inserts 14,111 buffers and 1,309 delay cells, twice the last layout's, since it
  keeps 50 ps of setup on every path that it delays.
- Size: the design is more than three times the planned 50,000 instances (see Size).
- Scan stitching leaves the old constant net named `scan_out[0]` in `3_2_stitch`; placement removes it, and the
  final netlist traces clean.
- The unbounded staging-merge proof is a split k-induction: each of its 13 tasks assumes the other groups as
  they held one cycle earlier, so only all 13 together make the proof (`formal/README.rst`). The proof's limits
  stay: records below 112, 1-bit lengths, two tracked queues. The bank proof's bounded check reached its full
  depth of 16 in 575 s only with a raised time-out; its task keeps 600 s.
- Three mutants survive the bench, and none of them changes an output for any input: bit 7 of the sweep timer's
  prescaler inverted (the count steps by 0x81 and wraps at the same cycles), an extra read select of bank 6's
  first macro (its output is never selected before a proper read reloads it), and the reset value of
  `first_valid` in histogram bank 3 (the initialization pass writes the same row a cycle later). They stay listed.
- The hand-off views in `views/` come from this layout, which is not signed off; sign-off compares them with the
  built ones from the next run on (`[[rebuilt]]`). The models give the late clock-to-output for hold too, which
  reads output hold 6 to 38 ps better than the flat layout (`doc/integration.rst`).
- Release 1.0 has not been made: it needs a `make signoff` from a clean checkout with `--release`.

## Building and testing

The flow needs the installed OpenROAD, Yosys (with read_slang), Verilator, SymbiYosys, the ASAP7 platform
under `$FLOW_HOME/platforms/asap7`, and the `signoff` command, which is the project's sign-off tool.

| command | what it does |
|---|---|
| `make ci` | the test command: sign-off of lock, design, bench, mutants and coverage, the memory set-up test, the flow through placement, the early sign-off on the placed database, and the floorplan check |
| `make place` | synthesis, scan swap, floorplan, power grid, placement and scan stitching into `build/occupancy_monitor/` |
| `make -f formal/formal.mk formal` | the formal proofs |
| `make signoff` | the whole flow from an empty build folder to GDS, the ECO stage and views, a whole sign-off run that records `runs/signoff.csv`, and the project's own checks (about 6 hours on 8 threads) |
| `make views check-views test-views` | the hand-off views of the final layout, their checks, and the checks refusing bad inputs |
| `make cells-table memory-tables pin-table` | the generated tables in `runs/` and `doc/` from the build |
| `make -f formal/formal.mk formal-split` | the unbounded staging-merge proof, 13 tasks |

`build/` is best a link to a folder outside the checkout.

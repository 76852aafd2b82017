# Buffer occupancy monitor

The occupancy monitor keeps the depth, peak and threshold state of the 2,048 queues of one 3.2 Tb/s pipe of
a 51.2 Tb/s switch, counts a depth histogram for each of its 64 ports, raises an event when a queue crosses
the high or low mark of its profile, and streams read-clear snapshots to the telemetry system. It is one flat
block, `occupancy_monitor`, on ASAP7 at 800 MHz (core) and 400 MHz (telemetry), with 24 two-port register
files: sixteen `fakeregfile_128x64` for queue records and eight `fakeregfile_64x64` for histograms. The chip
carries 16 of them. The specification and interface are in `doc/`.

![routed layout](runs/layout.png)

The picture is the GDS of the trial build of `724820a` after its last ECO round, `7_eco` (`runs/build_time.rst`),
drawn by `flow/layout_image.py`: queue macros in pairs along the north and south edges, histogram macros against
the east edge, the keep-out in the northeast corner, and the pins by edge.

## Status

**The head of main is not released yet; release 1.0 (below) is the last signed-off commit.** Release 1.0.1 is to
be one `make signoff` of one commit from a clean checkout, finished within a working session, with early timing
models for hold. The flow changes for it are in `eb9ae03` and `724820a` (`runs/build_time.rst`): hold repair at
global route, ECO rounds that repair only below a 3 ps trigger and time the nets they change on placement
estimates, 12 threads a stage (10 for detailed routing, 15 for sign-off), and an early Liberty model for each
corner, which `scripts/model_agreement.tcl` now checks for hold as well as setup (`doc/integration.rst`).

The clean run of `eb9ae03` stopped in its first ECO round after 1 h 57 min (EST-0104 after the round's tree
edits), which `724820a` fixes. The same build went on from its finish stage with `724820a` as a trial: two ECO
rounds routed and landed at setup +14.0 ps and hold +18.9 / +8.1 ps (slow / fast, the flow's own extraction),
and the last two rounds found nothing to do. Its sign-off run (`signoff run --record -j 15`, 85 minutes) passed 28 checks and failed
only `rebuilt`, since the committed Liberty views were still release 1.0's three; the six new ones are committed
now. It read setup +14.0 / +184.2 / +268.2 ps and hold +18.9 / +13.8 / +8.1 ps at the slow, typical and fast
corners, IR drop 1.44% and power 52.1 mW, with 190,485 placed cells. The project's checks and view checks passed
on it, the model agreement within 0.8 ps for setup and hold at every corner. Since the scripts changed during the run, it is not
the release. The release needs a clean run of the head, about 5 h 20 min through sign-off on the trial's stage times, and then
`make release`, which did not fit in what was left of this session.

**Release 1.0 is commit `3b34e52`, signed off: SIGNOFF PASS with the release bars.** `make release` on the
release build at that commit passed 30 checks (frozen, antenna, levels and faults not applicable), comparing its
figures with the record run's and the committed views with the built ones, and the project's own checks and view
checks passed in the same run. `runs/release.rst` is its record (verdict, figures and the SHA-256 of the twelve
hand-off views), and `runs/release_open.rst` lists the open items at the release with their figures.

The release build is a clean checkout of commit `6c41ee0` built with `make eco views macro-views` on 8 threads
(`runs/release_build.rst`). The stage scripts of `3b34e52` differ from those of `6c41ee0` in two points. First,
the fourth ECO round was added at `c2ac8c8` after the build's third round had routed; the third round's files
were renamed to that round's stage rather than made again, since their inputs had not changed. Second, the
scan shift constraints view was added at `3b34e52` and built on the same layout. So the release is not one
`make signoff` from a clean checkout of the release commit. Sign-off refuses `--record` together with
`--release`, so the record run came first: `signoff run --record -j 13` at commit `ecd566f` on the same build
passed 29 checks (record not applicable) in 85 minutes, and `runs/signoff.csv` holds its figures. The project's
own checks (`make checks check-views`) pass on this layout: macro release, SLVT share, keep-out, bank read slack
(worst 9.0 ps, bank 7 macro 0), the scan shift through 24 chains, reset outputs, clock slew at three corners in
both modes, the abstract and the model agreement. The tables in `runs/` and `doc/` are this build's, and so were
the views and the picture until the trial build of `724820a` replaced them: `views/` now holds that build's
abstract (equal to release 1.0's) and its late and early Liberty models, so that a clean run of the head can be
compared with them. Release 1.0's views are in `3b34e52` and their checksums in `runs/release.rst`.

`make test-views`, which the release target does not run, failed one of its 19 cases at `3b34e52`. The new
shift constraints case gave its session a relative path, so the session could not find the views. The case was
mended after the release, and all 19 cases then passed on the release build's views (`runs/release_build.rst`).

After the release, commit `a2004d1` fixed a units fault in the endpoint hold repair of the tree stage and the
ECO rounds (`runs/eco_hold_margin.rst`). The flow at the head of the branch therefore builds a different layout
from release 1.0, and no whole build has been run with it yet (see Open items).

Every figure below comes from the record run at commit `ecd566f` on the release build's `7_eco` unless another
source is named.

| target | specification | measured | source |
|---|---|---|---|
| core clock, slow corner | 1.25 ns, setup uncertainty 38 ps, 5% OCV | WNS +9.0 ps (bank 7 macro 0 read path into `update.s5_bin[4]`, on the typical-only macro view) | sign-off `slack` |
| fast and typical corners, setup | | +179.0 ps typical, +267.5 ps fast | sign-off `slack` |
| hold | 10 ps uncertainty | +6.5 ps slow, +10.8 ps typical, +6.4 ps fast, in both modes | sign-off `slack` |
| slew and capacitance | Liberty limits | worst data pin 303.6 ps against 320 ps; capacitance 21.4 fF against 23.0 fF | sign-off `electrical` |
| clock path slew | 60 ps, the kit's limit, in both SDCs | register clock pins 49.3 ps at worst, at the typical corner; every tree, gate, register and macro clock pin at or under 60 ps at all three corners in both modes | sign-off `clocks`, `scripts/clock_slew.tcl` |
| port register spread | 5% of the period from the mean | 32.6 ps (`core_clk`, slow), 2.2 ps (`telemetry_clk`) | sign-off `clocks` |
| delta in to crossing event out | at most 8 cycles | 8 cycles | see Testbench figures |
| spread throughput at 8 banks | 6 deltas a cycle | 6.552 | see Testbench figures |
| single hot queue | loses none | 8.000 deltas a cycle, no loss | see Testbench figures |
| logical queue banks | 8 to 16 | 8 | testbench `FIGURE banks` |
| size | about 50,000 instances | 186,989 placed cells without taps and fillers, 145,144 logic cells by sign-off's count (at most 150,000), see Size | sign-off `size`, `runs/cells_by_unit.rst` |
| DRC, LVS | clean | clean | sign-off `drc`, `lvs` |
| static IR drop | at most 3% per rail | 1.42% (9.9 mV) on VDD, 1.06% (7.4 mV) on VSS | sign-off `ir` |
| power | | 52.1 mW at the typical corner on the workload run, of which the 24 macros 28.8 mW by the specification's 1.2 mW each | sign-off `power` |
| SLVT share | at most 28% of cells | 0.7% (1,382 of 186,989 cells) | `scripts/slvt_share.tcl` on `7_eco` |
| routing | no overflow, M1 to M7 | no detailed-route violation, 1.43 m of wire on M2 to M7 | sign-off `routing` |
| RTL coverage | | 99.5% of lines, 98.5% of branches | sign-off `coverage` |
| mutants | | 29 of 30 (all) and 18 of 20 (control) caught; of the three left, two are proved equivalent and the third gives equal outputs at the functional ports (see Open items) | sign-off `mutants`, `make -f formal/formal.mk formal-mutants` |
| starting utilization | 52% over the core less the keep-out | 52.5% | floorplan report `2_2_floorplan` |
| outline | locked: at most 54,510 um2, 1.49 to 1.51 | 285.93 x 190.62 um (54,504 um2, 1.500:1), frozen at RTL freeze | sign-off `goals`, `scripts/check_floorplan.tcl` |
| keep-out | northeast square, a fifth of the height | 38.34 um square; no cells and no signal wire on M1 to M5 in it; open on M1 to M5 in the abstract | `scripts/keepout_layers.tcl`, `scripts/check_abstract.tcl` |
| hand-off models | | agree with the flat layout within 3 ps on 380 ports at each corner; equal to the committed `views/` | `scripts/model_agreement.tcl`, sign-off `rebuilt` |

Before the release build, the fixed RTL (commit `0387330`) was taken through every stage in one checkout, stage
by stage, to a three-round ECO (commit `8cd82de`, `runs/backend_fixed_rtl.rst`). That staged layout gave
SIGNOFF PASS at commit `d0343c6` (with `signoff/pending` emptied, as committed in `e9abd26`), at setup +8.8 ps
and hold +4.3 ps. It was not built from a clean checkout and is not the release.

## Testbench figures

The same bench runs on the RTL in sign-off's `bench` check and on the synthesized and final netlists in its
`gatesim` check, each netlist test with all-ones power-up and three random seeds. All figures below come from
the record run at commit `ecd566f` on the release build's `7_eco`.

| figure | RTL | synthesized netlist, 4 runs | final netlist, 4 runs |
|---|---|---|---|
| `event_latency_cycles` (`+test=latency`) | 8 | 8 in each | 8 in each |
| `spread_deltas_per_cycle` (`+test=workload`) | 6.552 | 6.552 in each | 6.552 in each |
| `hot_queue_deltas_per_cycle` (`+test=hot_queue`) | 8.000 | 8.000 in each | 8.000 in each |

Up to commit `f3a76d7` the all-ones netlist runs gave 6.502 for the spread. The bench's clocks had no initial
value, so a clock that power-up randomization set high fell at time 0, stepped the bench once more and drew
another traffic sample. The clocks now start low.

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
planned 50,000 (`runs/first_synthesis.rst`). The release build's layout has 187,013 cells without taps and
fillers (186,989 standard cells and the 24 macros), more than three times the estimate. `runs/cells_by_unit.rst`
(made by `make cells-table` from this layout) counts them by unit: the eight staging queues hold 91,573 of the
162,943 synthesized cells and 93,095 of the final ones, the histogram switch 10,177 and 12,886. The staging groups are wide because the specification keeps
every enqueue length of a merged update, so that each enqueue is binned at its own depth. Of the final cells,
18,690 are the scan flops that replace plain ones, 15,793 repair buffers and 20,345 hold buffers and delay
cells, and scan removed 17,775 synthesis buffers. Neither padding nor cutting of the function was done to move
this figure.

## Open items

- Release 1.0.1 is not made: no clean `make signoff` of one commit has run through with the present flow (see
  Status), and the 5-hour target for the whole run with the project's checks is not shown. The trial's stages add
  up to about 5 h 20 min through sign-off; the DRT-1231 stops (39 minutes), the second routed ECO round after the
  first round's tree edits (52 minutes) and sign-off (85 minutes) limit it (`runs/build_time.rst`).
- Release 1.0 was not made by one `make signoff` from a clean checkout of the release commit (see Status). Its
  layout comes from a clean checkout of `6c41ee0` with a fourth ECO round added during the build, and the record
  and release sign-off runs were made at `ecd566f` and `3b34e52` on that build. Both runs passed.
- The first three ECO rounds of the release build ended their repair with hold near zero at the slow corner (1.3,
  0.8 and 0.0 ps) rather than at their 10 ps margin. The cause was a units fault in the endpoint delay cells
  (`runs/eco_hold_margin.rst`), fixed after release 1.0. Two more causes of ECO rounds that lose their margin in
  routing are now fixed as well (`runs/build_time.rst`): global route repairs hold on its own estimate, and an ECO
  round times the nets it changes on placement estimates, where a new pin on an extracted net had been timed with
  no wire and the rounds had stacked up to three delay cells on a pin. On the head's finish stage, the first ECO
  round's routed extraction then landed at +3.4 / +5.8 ps hold, against -9.4 / -19.3 ps before.
- ECO routing stops on pins without an access point (DRT-1231), each stop costing 13 to 15 minutes, and a round
  has needed up to two. The stopped pins' cells, their neighbours and their nets were the same before and after the
  ECO's repair, and a round with a different repair stopped on the same pins (`runs/build_time.rst`). From the
  router's source, a wire that meets a pin in one routing worker while its access points lie in the next one stops
  the route; this was read, not traced inside the router, and its fix lies in the router. The flow keeps the
  retry, logs each attempt, and repairs only in the rounds that miss their trigger.
- The ECO round that mends the tree times its new tree nets on estimates, and in release 1.0's build its routing
  left fast hold at -11.2 ps, which the next round repaired on the extracted tree. A tree built to the limit at the
  clock tree stage would need no tree change after routing.
- The tree stage's hold repair inserts 14,111 hold buffers and 3,835 delay cells. Four in five sit on scan shift
  hops, and 7,637 serve endpoints that met hold before them and were delayed only to the 15 ps margin
  (`runs/hold_buffers_cts.rst`). The margin covers the clock wires that read longer at global route; a smaller one
  could save about 5,000 cells, which was not built.
- Worst setup at the slow corner (+9.0 ps) and the worst bank read path rest on the macros' typical-only view
  with a 10% derate, so they are estimates.
- Port registers of `core_clk` lie from -32.3 to +1.1 ps of the registers' mean arrival at the slow corner
  (`scripts/port_clocks.tcl`, `doc/integration.rst`), within sign-off's 62.5 ps; the tree stage's tap search
  moved none of them.
- Size: the design is more than three times the planned 50,000 instances (see Size).
- Scan stitching leaves the old constant net named `scan_out[0]` in `3_2_stitch`; placement removes it, and the
  final netlist traces clean.
- The unbounded staging-merge proof is a split k-induction: each of its 13 tasks assumes the other groups as
  they held one cycle earlier, so only all 13 together make the proof (`formal/README.rst`). The proof's limits
  stay: records below 112, 1-bit lengths, two tracked queues. The bank proof's bounded check reached its full
  depth of 16 in 575 s only with a raised time-out; its task keeps 600 s.
- Three mutants survive the bench: bit 7 of the sweep timer's prescaler inverted, an extra read select of bank
  6's first macro, and the reset value of `first_valid` in histogram bank 3. Miter proofs by k-induction
  (`make -f formal/formal.mk formal-mutants`, 4.5 minutes, each with a control copy that fails as it must) show
  the first two equivalent to the RTL. The third changes the histogram bank's `sweep_result_data` in the fourth
  cycle after a reset, while its valid is low, and a second miter proves that the sweep engine, its only reader,
  masks the word while its valid is low. The two proofs compose, by an argument made by hand, to equal outputs
  at the block's functional ports; a scan unload after a core reset still shows the word. No bench run can
  catch the first two. The three stay listed (`formal/README.rst`, Surviving mutants).

## Building and testing

The flow needs the installed OpenROAD, Yosys (with read_slang), Verilator, SymbiYosys, the ASAP7 platform
under `$FLOW_HOME/platforms/asap7`, and the `signoff` command, which is the project's sign-off tool.

| command | what it does |
|---|---|
| `make ci` | the test command: sign-off of lock, design, bench, mutants and coverage, the memory set-up test, the flow through placement, the early sign-off on the placed database, and the floorplan check |
| `make place` | synthesis, scan swap, floorplan, power grid, placement and scan stitching into `build/occupancy_monitor/` |
| `make -f formal/formal.mk formal` | the formal proofs |
| `make signoff` | the whole flow from an empty build folder to GDS, up to four ECO rounds and views, then `make signoff-run` (about 5 h 20 min through sign-off on the trial's stage times, `runs/stage_times.rst`) |
| `make signoff-run` | the sign-off run with `--record` and the project's checks on the build as it stands |
| `make release` | the sign-off run with the release bars on the build as it stands, its record in `runs/release.rst` (`scripts/release_record.py`: verdict, figures, view checksums) and the project's checks; the record run and the build's views must be committed first |
| `make views check-views test-views` | the hand-off views of the final layout, their checks, and the checks refusing bad inputs |
| `make cells-table memory-tables pin-table` | the generated tables in `runs/` and `doc/` from the build |
| `make -f formal/formal.mk formal-split` | the unbounded staging-merge proof, 13 tasks |
| `make -f formal/formal.mk formal-mutants` | the equivalence proofs of the three surviving mutants and their controls |
| `openroad -exit scripts/eco_hold_trace.tcl` | one ECO round with hold read after each repair step (environment as in its make rule; `runs/eco_hold_margin.rst`) |

`build/` is best a link to a folder outside the checkout.

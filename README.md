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

The design is **not signed off**. The last whole sign-off is that of the `make signoff` from a fresh clone of
commit `a347ea2` (`runs/backend_clean_run.rst`): SIGNOFF FAIL, with slack and record open. Its figures are in
the table below where no other source is named. That layout carries the staging-merge fault that commit
`0387330` fixed (see RTL freeze).

The fixed RTL has since been taken through every stage on the frozen outline (`runs/backend_fixed_rtl.rst`),
stage by stage with `make` on 8 threads, from commit `86c6913` on. It reached the routed and extracted
`6_final` with 0 detailed-route violations: slow setup -19.5 ps on the reset synchronizer's fan-out into the
profile tables, hold -28.5 ps at the fast corner on input paths into port registers, by the flow's own timing,
which now reads within 5 ps of sign-off on the safe side (`runs/timing_correlation.rst`). Its ECO stage repaired
setup to +10.9 ps and hold with 3,171 buffers and 32 delay cells on its own estimate, and its routing of the
touched nets stopped twice on pins without an access point (DRT-1231) and was in its third attempt when this
README was written. No sign-off has run on the fixed RTL yet, so `runs/signoff.csv` still has no row.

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
| size | about 50,000 instances | 179,414 cells without taps and fillers at `a347ea2`, 180,146 at `6_final` of the fixed RTL (far above the estimate, see Size) | flow reports `7_eco`, `6_final` |
| DRC, LVS | clean | clean | sign-off `drc`, `lvs` |
| static IR drop | at most 3% per rail | VDD 1.27% (8.9 mV), VSS 1.01% (7.1 mV) | sign-off `ir` |
| SLVT share | at most 28% of cells | 0.7% (1,326 of 181,251 cells) | `scripts/slvt_share.tcl` on `7_eco` |
| routing | no overflow, M1 to M7 | no global-route overflow, no detailed-route violation; the same on the fixed RTL at `5_2_route` | sign-off `routing`, `runs/backend_fixed_rtl.rst` |
| RTL coverage | | 99.5% of lines, 98.5% of branches, fixed RTL | `signoff run --only lock,design,bench,mutants,coverage` |
| mutants | | 29 of 30 (all) and 18 of 20 (control) caught; the three left change no output | the same run |
| starting utilization | 52% over the core less the keep-out | 52.5% on the frozen outline, fixed RTL | floorplan report `2_2_floorplan` |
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
planned 50,000 (`runs/first_synthesis.rst`). The routed design has about 180,000 cells without taps and
fillers, more than three times the estimate. `runs/cells_by_unit.rst` (made by `make cells-table`, here from
the `a347ea2` clean run) counts them by unit: the eight staging queues hold 88,777 of the 159,855 synthesized
cells and 89,906 of the 179,414 final ones, the histogram switch 10,189 and 12,445. The staging groups are
wide because the specification keeps every enqueue length of a merged update, so that each enqueue is binned
at its own depth. Of the final cells, 18,690 are the scan flops that replace plain ones, 15,515 repair buffers
and 18,165 hold buffers and delay cells, and scan removed 17,780 synthesis buffers. Neither padding nor cutting
of the function was done to move this figure.

## Open items

- No sign-off on the fixed RTL yet. The ECO stage of its layout stopped twice in detailed routing on a pin
  without an access point (DRT-1231: a scan enable pin in bank 0's staging, then a data pin in profile table 0,
  then a scan enable pin in histogram bank 2), each time after 13 to 25 minutes. `flow/eco_route.sh` lists each
  such pin and routes again with the wires of every net on that cell and on the cells within 2 um of it
  removed; its third attempt was running when this was written. A full sign-off takes about 110 minutes after
  that.
- Setup and hold as signed off stand at the `a347ea2` figures (-50.4 ps, -8.7 ps). On the fixed RTL the delta
  lane paths are no longer the worst: at `6_final` they carry no hold buffer, and the worst setup paths run from
  the core reset synchronizer into the profile tables (-19.5 ps before the ECO).
- `runs/signoff.csv` has no row. `make signoff` now runs sign-off with `--record`, and the row comes with the
  first sign-off of the fixed RTL.
- Clock slew: on `a347ea2`, 142 tree pins were over 60 ps at the slow corner (worst 102.0 ps). The tree stage
  now splits every tree net over 48 ps on the placement estimate (133 nets on the fixed RTL) and both SDCs set
  the 60 ps clock path limit; `scripts/clock_slew.tcl` has not yet run on the new layout.
- Port registers of `core_clk` lie from -108.6 to +46.2 ps of the registers' mean arrival after the tree, at
  the placement estimate (`4_cts_ports.txt`); the tap search moves none of them. On the routed `a347ea2`
  layout `scripts/port_clocks.tcl` measured -1.1 to +27.3 ps at the slow corner, counting the registers only.
- Hold repair after the tree now inserts 14,111 buffers and 1,309 delay cells, twice the last layout's, since it
  keeps 50 ps of setup on every path that it delays.
- Size: the design is more than three times the planned 50,000 instances (see Size).
- Scan stitching leaves the old constant net named `scan_out[0]` in `3_2_stitch`; placement removes it, and the
  final netlist traces clean.
- The unbounded staging-merge proof is a split k-induction: each of its 13 tasks assumes the other groups as
  they held one cycle earlier, so only all 13 together make the proof (`formal/README.rst`). The proof's
  limits stay: records below 112, 1-bit lengths, two tracked queues. The bank proof's bounded check reached its
  full depth of 16 in 575 s only with a raised time-out; its task keeps 600 s.
- Three mutants survive the bench, and none of them changes an output for any input: bit 7 of the sweep timer's
  prescaler inverted (the count steps by 0x81 and wraps at the same cycles), an extra read select of bank 6's
  first macro (its output is never selected before a proper read reloads it), and the reset value of
  `first_valid` in histogram bank 3 (the initialization pass writes the same row a cycle later). They stay
  listed. The new test enable windows in the `both_resets` run have not yet run on the netlists (sign-off
  `gatesim`).
- The hand-off views, the memory release note's tables (`doc/macro_map.rst`) and the pin table
  (`doc/pin_map.rst`) are built by `make views`, `make memory-tables` and `make pin-table` from the final
  layout; they are not yet built from the fixed RTL, and the committed views with their `[[rebuilt]]` entries
  wait for it. The models give the late clock-to-output for hold too, which reads output hold 6 to 38 ps better
  than the flat layout (`doc/integration.rst`).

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

# Buffer occupancy monitor

The occupancy monitor keeps the depth, peak and threshold state of the 2,048 queues of one 3.2 Tb/s pipe of
a 51.2 Tb/s switch, counts a depth histogram for each of its 64 ports, raises an event when a queue crosses
the high or low mark of its profile, and streams read-clear snapshots to the telemetry system. It is one flat
block, `occupancy_monitor`, on ASAP7 at 800 MHz (core) and 400 MHz (telemetry), with 24 two-port register
files: sixteen `fakeregfile_128x64` for queue records and eight `fakeregfile_64x64` for histograms. The chip
carries 16 of them. The specification and interface are in `doc/`.

![routed layout](runs/layout.png)

The picture is the GDS of release 1.0.1's build after its last ECO round, `7_eco` (`runs/stage_times.rst`),
drawn by `flow/layout_image.py`: queue macros in pairs along the north and south edges, histogram macros against
the east edge, the keep-out in the northeast corner, and the pins by edge.

## Status

Release 1.0.1 (commit `df63287`) is the latest release and is signed off, with SIGNOFF PASS and the release bars on
one `make signoff` of `f420cbd`. The head is not signed off.

The head mends two RTL faults and one constraint reason (`runs/reset_crossings.rst`). Each domain now takes the
other domain's reset only through a two-stage synchronizer, so no register takes it asynchronously, and the two
sides of the snapshot FIFO exchange hold flags. A refused sweep start reaches `STATUS` in time for a read right
behind it. The bench (12 runs), `scripts/reset_crossing.sh` and the four-state reset check pass on it, and
sign-off's crossings check passed on its placed design. Its layout was started as one `make signoff` of `7e3c2bf`
from a clean checkout, the last commit that changes the RTL, the constraints or a layout stage. That run routed
its second ECO round to +7.1 ps of setup and +13.8 / +4.8 ps of hold (slow / fast) with 170,800 cells, and was in
its third round, for one slew miss, 4 h 53 min after its start. It did not reach sign-off, so the mend is not
signed off.

The head also carries the back end meant for release 1.1, unchanged. Its first whole build, one `make signoff` of
`acba527`, failed sign-off on `electrical` alone among the layout checks, with 60 slew misses from routed detours
beside stacked leaves of the placement's fanout trees (`runs/release_11_build.rst`). The head builds those trees
only on nets of more than 200 loads and sizes the tree's leaf and gated buffers for power. The release history is
in `runs/release_history.rst`.

## Targets

Release 1.0.1's figures come from its build, one `make signoff` of `f420cbd` from a clean checkout, as recorded
in the files named in the last column. "Limit as now" means that release 1.1 keeps the sign-off limit.

| figure | limit | release 1.0.1 | release 1.1 target | source |
|---|---|---|---|---|
| setup slack | met at 1.25 ns, setup uncertainty 38 ps, 5% OCV | +14.0 ps slow, +184.2 ps typical, +268.2 ps fast | limit as now | `f420cbd` build, sign-off `slack` (`runs/release.rst`) |
| hold slack | met with 10 ps uncertainty | +18.9 ps slow, +8.1 ps fast, in both modes | limit as now | `f420cbd` build, sign-off `slack` (`runs/release.rst`) |
| clock slew | 60 ps, the kit's limit, in both SDCs | 47.6 ps at register clock pins, every clock pin at most 54.0 ps at all three corners | 60 ps met at the tree stage, no ECO edit of a tree net | `f420cbd` build, sign-off `clocks`, `scripts/clock_slew.tcl` |
| SLVT share | at most 28% of cells | 0.7% (1,366 of 190,485 cells) | 28%, limit as now | `f420cbd` build, `scripts/slvt_share.tcl` on `7_eco` |
| static IR drop | at most 3% per rail | 1.44% (10.1 mV) on VDD, 1.06% (7.4 mV) on VSS | 3%, limit as now | `f420cbd` build, sign-off `ir` (`runs/release.rst`) |
| power | none | 52.1 mW at the typical corner on the workload run | at most 50.0 mW | `f420cbd` build, sign-off `power` (`runs/signoff.csv`) |
| `core_clk` mean insertion | none | 421.9 ps at the slow corner | at most 340 ps at the slow corner | `f420cbd` build, `scripts/port_clocks.tcl` (`doc/integration.rst`) |
| hold buffers and delay cells | none | 23,851 | at most 12,000 | `f420cbd` build, `runs/cells_by_unit.rst` |
| repair buffers | none | 15,788 | fewer than 15,788 | `f420cbd` build, `runs/cells_by_unit.rst` |
| `make signoff` time | 5 hours with the project's checks | 5 h 53 min with the checks, 5 h 35 min through sign-off | at most 5 hours | `f420cbd` build, `runs/stage_times.rst` |
| placed cells | at most 150,000 logic cells | 190,485 without taps and fillers, 145,144 logic cells | 150,000 logic cells, limit as now | `f420cbd` build, sign-off `size` (`runs/release.rst`) |

## Open items

The reset crossing mend leaves these open:

- Layout and sign-off of the mend. The `make signoff` of `7e3c2bf` did not reach sign-off. It was in its
  third ECO round after 4 h 53 min, with four stops of ECO routing on pins without an access point (DRT-1231)
  retried. With sign-off after it (101 minutes at release 1.0.1, `runs/build_time.rst`), a whole run takes
  longer than six hours.
- Sign-off does not judge reset-domain crossings, and zero-delay simulation does not show them. The project's
  check is the wrapper test, which makes the split at one register on each side (the sweep engine's `in_flight`
  and the snapshot output flags), not at every register that took the reset before the mend. It compares taken
  words with the FIFO's writes by value, so its core reset cases are timed in the peak phase, where every word
  differs.

The items below were open at release 1.0.1. `runs/release_open.rst` gives each with its figure and source.

- `make signoff` with the checks took 5 h 53 min against 5 hours. The DRT-1231 stops, the second routed ECO
  round and the 101-minute sign-off limit it (`runs/build_time.rst`).
- The first ECO round lost its margin in routing. It repaired to +10.1 ps setup and +10.0 ps fast hold and routed
  to -3.5 and -7.1 ps, so a second routed round followed.
- ECO routing stopped once a round on pins without an access point (DRT-1231) and routed on the retry. The cause
  was read in the router's source, not traced, and the flow keeps the retry.
- The tree stage inserted 14,111 hold buffers and 3,835 delay cells, and 7,637 of them serve endpoints that
  already met hold and were delayed only to the 15 ps margin (`runs/hold_buffers_cts.rst`).
- Size is more than three times the planned 50,000 instances, with 190,509 cells without taps and fillers.
- Macro paths are timed on the macros' typical-only view, so the worst bank read path (+18.1 ps, bank 3 macro 1)
  is an estimate (`scripts/bank_read_slack.tcl`).
- Port registers of `core_clk` lie up to 34.5 ps from the mean arrival at the slow corner, within 62.5 ps
  (`scripts/port_clocks.tcl`).
- Release 1.1's targets are not yet shown by a `make signoff` of the head. In the build of `acba527` the first
  ECO round's reroutes in queue bank 4 took detours of two to three times their length, beside stacked leaves of
  the placement's fanout trees, and left 60 slew misses. The head builds those trees only over 200 loads; this
  was not routed (`runs/release_11_build.rst`).
- In the same build sign-off read the `core_clk` port skew at 48.3 ps (limit 62.5, target no worse than 34.5 at
  release 1.0.1): two port registers lay 48.7 and 45.3 ps before the mean (`header_address[12]`,
  `config_out_data[2]`), and the tree stage moved none.
- Power: sign-off's power check on the build of `acba527` read the block without macros at 22.87 mW (23.32 at
  release 1.0.1), about 51.7 mW in all against 50.0; its clock network stayed at 7.74 mW. The head's sizing of
  the tree's leaf and gated buffers is estimated at about 1.5 mW less, which was not run through sign-off.
- Scan stitching leaves the old constant net `scan_out[0]` in `3_2_stitch`. Placement removes it.
- Three mutants survive the bench. Two are proved equivalent, and the third gives equal functional outputs only
  by a hand composition of two proofs, while a scan unload after a core reset still shows the changed word
  (`formal/README.rst`, Surviving mutants).
- The staging-merge proof is unbounded only as 13 split k-induction tasks taken together, with records below
  112, 1-bit lengths and two tracked queues. The bank proof's bounded check reaches depth 16 in 575 s only with
  a raised time-out, and its task keeps 600 s.

## Building and testing

The flow needs the installed OpenROAD, Yosys (with read_slang), Verilator, SymbiYosys, the ASAP7 platform
under `$FLOW_HOME/platforms/asap7`, and the `signoff` command, which is the project's sign-off tool.

| command | what it does |
|---|---|
| `make ci` | the test command: sign-off of lock, design, bench, mutants and coverage, the memory set-up test, the reset crossing test, the flow through placement, the early sign-off on the placed database, and the floorplan check |
| `make test-crossings` | the bench's reset runs under `tests/reset_crossing_tb.sv`, which checks the reset crossings inside the design (`scripts/reset_crossing.sh`) |
| `make place` | synthesis, scan swap, floorplan, power grid, placement and scan stitching into `build/occupancy_monitor/` |
| `make -f formal/formal.mk formal` | the formal proofs |
| `make signoff` | the whole flow from an empty build folder to GDS, up to four ECO rounds and views, then `make signoff-run` |
| `make signoff-run` | the sign-off run with `--record` and the project's checks on the build as it stands |
| `make release` | the sign-off run with the release bars on the build as it stands, its record in `runs/release.rst` (`scripts/release_record.py`: verdict, figures, view checksums) and the project's checks; the record run and the build's views must be committed first |
| `make views check-views test-views` | the hand-off views of the final layout, their checks, and the checks refusing bad inputs |
| `make cells-table memory-tables pin-table` | the generated tables in `runs/` and `doc/` from the build |
| `make -f formal/formal.mk formal-split` | the unbounded staging-merge proof, 13 tasks |
| `make -f formal/formal.mk formal-mutants` | the equivalence proofs of the three surviving mutants and their controls |
| `openroad -exit scripts/eco_hold_trace.tcl` | one ECO round with hold read after each repair step (environment as in its make rule; `runs/eco_hold_margin.rst`) |

`build/` is best a link to a folder outside the checkout.

# Buffer occupancy monitor

The occupancy monitor keeps the depth, peak and threshold state of the 2,048 queues of one 3.2 Tb/s pipe of
a 51.2 Tb/s switch, counts a depth histogram for each of its 64 ports, raises an event when a queue crosses
the high or low mark of its profile, and streams read-clear snapshots to the telemetry system. It is one flat
block, `occupancy_monitor`, on ASAP7 at 800 MHz (core) and 400 MHz (telemetry), with 24 two-port register
files: sixteen `fakeregfile_128x64` for queue records and eight `fakeregfile_64x64` for histograms. The chip
carries 16 of them. The specification and interface are in `doc/`.

![routed layout](runs/layout.png)

The picture is the GDS of the head's build after its last ECO round, `7_eco` (`runs/reset_crossings.rst`),
drawn by `flow/layout_image.py`: queue macros in pairs along the north and south edges, histogram macros against
the east edge, the keep-out in the northeast corner, and the pins by edge.

## Status

Release 1.0.1 (commit `df63287`) is the latest release, signed off with SIGNOFF PASS and the release bars on one
`make signoff` of `f420cbd`.

The head is not signed off: its layout is `make signoff` of `7e3c2bf` with ECO rounds 3 and 4 run again at
`f45a460`, and `make signoff-run` at `148d53f` gave SIGNOFF PASS on it (29 checks passed; frozen, antenna, levels,
faults and record not applicable). `7e3c2bf` is the last commit that changes the RTL or the constraints. The
project's checks after that run passed too. The head's figures below come from that run, and the committed views,
`runs/signoff.csv`, `runs/cells_by_unit.rst` and the picture from its build (`runs/reset_crossings.rst`). No
release has been made of it. The commits after `148d53f` change the committed views, records, documents and CI,
and nothing that `make signoff` builds.

The head mends two RTL faults and one constraint reason (`runs/reset_crossings.rst`). Each domain now takes the
other domain's reset only through a two-stage synchronizer, so no register takes it asynchronously, and the two
sides of the snapshot FIFO exchange hold flags. A refused sweep start reaches `STATUS` in time for a read right
behind it. The bench (12 runs), `scripts/reset_crossing.sh` and the four-state reset check pass on it.

The head's back end is the one meant for release 1.1. Its first whole build, one `make signoff` of `acba527`,
failed sign-off on `electrical` alone among the layout checks (`runs/release_11_build.rst`); the head builds the
placement's fanout trees only on nets of more than 200 loads and sizes the tree's leaf and gated buffers for power,
and the sign-off run on its layout above passed. It meets two of the six release 1.1 targets that go beyond the
limits, the hold and repair buffer counts (table below). The release history is in `runs/release_history.rst`.

## Targets

Release 1.0.1's figures come from its build, one `make signoff` of `f420cbd` from a clean checkout; the head's
from the sign-off of `148d53f` on the layout of `7e3c2bf` described under Status. The last column names the
records. "Limit as now" means that release 1.1 keeps the sign-off limit.

| figure | limit | release 1.0.1 | head | release 1.1 target | source |
|---|---|---|---|---|---|
| setup slack | met at 1.25 ns, setup uncertainty 38 ps, 5% OCV | +14.0 ps slow, +184.2 ps typical, +268.2 ps fast | +6.6 ps slow, +189.9 ps typical, +282.5 ps fast | limit as now | sign-off `slack` (`runs/release.rst`, `runs/signoff.csv`) |
| hold slack | met with 10 ps uncertainty | +18.9 ps slow, +8.1 ps fast, in both modes | +11.5 ps slow, +10.1 ps typical, +1.0 ps fast, in both modes | limit as now | sign-off `slack` (`runs/release.rst`, `runs/signoff.csv`) |
| clock slew | 60 ps, the kit's limit, in both SDCs | 47.6 ps at register clock pins, every clock pin at most 54.0 ps at all three corners | 47.0 ps at register clock pins (typical); at the slow corner at most 55.0 ps at tree pins and 56.1 ps at register clock pins | 60 ps met at the tree stage, no ECO edit of a tree net: not met, ECO round 3 gave one tree net (61.5 ps) a second driver | sign-off `clocks`, `scripts/clock_slew.tcl` |
| SLVT share | at most 28% of cells | 0.7% (1,366 of 190,485 cells) | 0.4% (636 of 172,640 cells) | 28%, limit as now | `scripts/slvt_share.tcl` on `7_eco` |
| static IR drop | at most 3% per rail | 1.44% (10.1 mV) on VDD, 1.06% (7.4 mV) on VSS | 1.42% (10.0 mV) on VDD, 1.10% (7.7 mV) on VSS | 3%, limit as now | sign-off `ir` |
| power | none | 52.1 mW at the typical corner on the workload run | 50.49 mW (macros 28.8, clock network 6.48, leakage 0.29) | at most 50.0 mW: not met | sign-off `power` (`runs/signoff.csv`) |
| `core_clk` mean insertion | none | 421.9 ps at the slow corner | 356.6 ps at the slow corner | at most 340 ps at the slow corner: not met | `scripts/port_clocks.tcl` (`doc/integration.rst`) |
| hold buffers and delay cells | none | 23,851 | 7,975 | at most 12,000: met | `runs/cells_by_unit.rst` |
| repair buffers | none | 15,788 | 14,747 | fewer than 15,788: met | `runs/cells_by_unit.rst` |
| `make signoff` time | 5 hours with the project's checks | 5 h 53 min with the checks, 5 h 35 min through sign-off | not measured: the run spans two sessions; its layout reached round 2's end in 4 h 24 min, and sign-off alone took 2 h 16 min | at most 5 hours: not met | `runs/stage_times.rst`, `runs/reset_crossings.rst` |
| placed cells | at most 150,000 logic cells | 190,485 without taps and fillers, 145,144 logic cells | 172,664 without taps and fillers, 145,191 logic cells | 150,000 logic cells, limit as now | sign-off `size`, `runs/cells_by_unit.rst` |

## Open items

The head's layout and its sign-off run leave these open:

- Fast-corner hold is met by +1.0 ps, the thinnest margin so far (release 1.0.1: +8.1 ps). The last ECO round
  repaired to +5.0 ps and lost 4 ps in routing.
- Release 1.1's power target: 50.49 mW against 50.0. The clock network fell from 7.7 to 6.5 mW; the macros'
  28.8 mW follow from the assumed 1.2 mW each. No further power step was run.
- Release 1.1's insertion target: 356.6 ps against 340 ps at the slow corner (was 421.9 ps).
- Release 1.1's clock slew target: ECO round 3 gave one gated subtree's root net, at 61.5 ps after round 2, a
  second driver, so the tree stage's own result did not hold to the end.
- The tree stage leaves 12 `core_clk` leaf and delay buffers with no load. The cause was not traced.
- ECO routing stopped on pins without an access point (DRT-1231) in each of rounds 1 to 3, the first attempt
  of each on the same pin, and routed on the retry. Carrying the stopped pins from round to round was not done.
- The head's layout is not one uninterrupted `make signoff`: rounds 1 and 2 ran with the flow of `7e3c2bf` and
  rounds 3 and 4 with that of `f45a460`, whose only flow change is round 3's slew setting. A whole `make
  signoff` of the head from an empty build folder was not run, so its time (target 5 hours) is not measured.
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
- Size is more than three times the planned 50,000 instances, with 190,509 cells without taps and fillers
  (172,664 on the head).
- Macro paths are timed on the macros' typical-only view, so the worst bank read path (+18.1 ps, bank 3 macro 1;
  +20.1 ps, bank 1 macro 0, on the head) is an estimate (`scripts/bank_read_slack.tcl`).
- Port registers of `core_clk` lie up to 34.5 ps from the mean arrival at the slow corner, within 62.5 ps
  (`scripts/port_clocks.tcl`); on the head, sign-off reads 47.0 ps (`config_out_data[30]`, after the mean).
- In the build of `acba527` sign-off read the `core_clk` port skew at 48.3 ps (limit 62.5): two port registers
  lay 48.7 and 45.3 ps before the mean (`header_address[12]`, `config_out_data[2]`), and the tree stage moved
  none.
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
| `make ci` | the test command, in three groups side by side at `CI_THREADS` (5) threads each: sign-off of lock, design, bench, mutants and coverage; the memory set-up test and the reset crossing test; the flow through placement, the early sign-off on the placed database, and the floorplan check |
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

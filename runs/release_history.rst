Releases 1.0 and 1.0.1
======================

This record holds the README's account of releases 1.0 and 1.0.1 as it stood at release 1.0.1 (commit
``df63287`` for the release, ``0d1c312`` for the README).

Status at release 1.0.1
-----------------------

**Release 1.0.1 is commit df63287, signed off: SIGNOFF PASS with the release bars.** Its layout is one
``make signoff`` of one commit from a clean checkout: commit ``f420cbd``, whose flow scripts are those of ``724820a``,
built on 12 threads a stage (10 for detailed routing, 15 for sign-off) in 5 h 53 min from start to the end of the
project's checks (``runs/stage_times.rst``). Its synthesized netlist, its placement, tree, global route and detailed
route databases, and the first ECO round's netlist, DEF and SPEF (date line aside) were byte-identical to those of
the trial build of the same scripts (``runs/build_time.rst``), and the hand-off views equalled the committed ones. The two routed ECO
rounds each stopped once on DRT-1231 and routed on the retry; the third and fourth rounds met their 3 ps trigger
and copied their stage.

The run's sign-off (``signoff run --record -j 15``, 101 minutes) gave SIGNOFF PASS with 29 checks passed
(frozen, antenna, levels, faults and record not applicable), and ``runs/signoff.csv`` holds its figures. The
project's own checks and view checks passed in the same run: macro release, SLVT share, keep-out, bank read
slack, the scan shift through 24 chains, reset outputs, clock slew at three corners in both modes, the abstract,
and the model agreement (setup through the late models and hold through the early ones). ``make release`` at
``df63287``, on the same build, then gave SIGNOFF PASS with the release bars: 30 checks passed (frozen, antenna, levels and faults not applicable), comparing
its figures with the record run's and the committed views with the built ones. ``runs/release.rst`` is its record
(verdict, figures and the SHA-256 of the fifteen hand-off views), and ``runs/release_open.rst`` lists the open
items at the release with their figures. The release sign-off took 91 minutes. The release target then ran the
project's checks and view checks again on the same build, and all passed; the target ended with exit status 0.

Release 1.0.1 differs from release 1.0 (commit ``3b34e52``) in the flow, not in the RTL: the endpoint hold
repair's units fix (``a2004d1``, ``runs/eco_hold_margin.rst``), hold repair at global route, ECO rounds that repair
only below a 3 ps trigger and time the nets they change on placement estimates, and an early Liberty model for
each corner for the top level's hold (``runs/build_time.rst``, ``doc/integration.rst``). Release 1.0's layout was
not one ``make signoff`` of its commit: a fourth ECO round was added during its build, and its record and release
runs were made at ``ecd566f`` and ``3b34e52`` on that build (``runs/release_build.rst``). Its record is in
``3b34e52``.

Every figure below comes from the record run of release 1.0.1's build (``make signoff`` of ``f420cbd``) unless
another source is named.

.. list-table::
   :header-rows: 1

   * - target
     - specification
     - measured
     - source
   * - core clock, slow corner
     - 1.25 ns, setup uncertainty 38 ps, 5% OCV
     - WNS +14.0 ps (``core_reset_sync.second_stage`` to ``g_bank[7].queue_bank.staging.entry_young[0]``); worst bank read path +18.1 ps (bank 3 macro 1), on the typical-only macro view
     - sign-off ``slack``, ``scripts/bank_read_slack.tcl``
   * - fast and typical corners, setup
     -
     - +184.2 ps typical, +268.2 ps fast
     - sign-off ``slack``
   * - hold
     - 10 ps uncertainty
     - +18.9 ps slow, +13.8 ps typical, +8.1 ps fast, in both modes
     - sign-off ``slack``
   * - slew and capacitance
     - Liberty limits
     - worst data pin 303.3 ps against 320 ps; capacitance 19.9 fF against 23.0 fF
     - sign-off ``electrical``
   * - clock path slew
     - 60 ps, the kit's limit, in both SDCs
     - register clock pins 47.6 ps at worst, at the typical corner; every tree, gate, register and macro clock pin at or under 54.0 ps at all three corners in both modes
     - sign-off ``clocks``, ``scripts/clock_slew.tcl``
   * - port register spread
     - 5% of the period from the mean
     - 34.5 ps (``core_clk``, slow), 2.5 ps (``telemetry_clk``)
     - sign-off ``clocks``
   * - delta in to crossing event out
     - at most 8 cycles
     - 8 cycles
     - see `Testbench figures`_
   * - spread throughput at 8 banks
     - 6 deltas a cycle
     - 6.552
     - see `Testbench figures`_
   * - single hot queue
     - loses none
     - 8.000 deltas a cycle, no loss
     - see `Testbench figures`_
   * - logical queue banks
     - 8 to 16
     - 8
     - testbench ``FIGURE banks``
   * - size
     - about 50,000 instances
     - 190,485 placed cells without taps and fillers, 145,144 logic cells by sign-off's count (at most 150,000), see `Size`_
     - sign-off ``size``, ``runs/cells_by_unit.rst``
   * - DRC, LVS
     - clean
     - clean
     - sign-off ``drc``, ``lvs``
   * - static IR drop
     - at most 3% per rail
     - 1.44% (10.1 mV) on VDD, 1.06% (7.4 mV) on VSS
     - sign-off ``ir``
   * - power
     -
     - 52.1 mW at the typical corner on the workload run, of which the 24 macros 28.8 mW by the specification's 1.2 mW each
     - sign-off ``power``
   * - SLVT share
     - at most 28% of cells
     - 0.7% (1,366 of 190,485 cells)
     - ``scripts/slvt_share.tcl`` on ``7_eco``
   * - routing
     - no overflow, M1 to M7
     - no detailed-route violation, 1.43 m of wire on M2 to M7
     - sign-off ``routing``
   * - RTL coverage
     -
     - 99.5% of lines, 98.5% of branches
     - sign-off ``coverage``
   * - mutants
     -
     - 29 of 30 (all) and 18 of 20 (control) caught; of the three left, two are proved equivalent and the third gives equal outputs at the functional ports (see `Open items`_)
     - sign-off ``mutants``, ``make -f formal/formal.mk formal-mutants``
   * - starting utilization
     - 52% over the core less the keep-out
     - 52.5%
     - floorplan report ``2_2_floorplan``
   * - outline
     - locked: at most 54,510 um2, 1.49 to 1.51
     - 285.93 x 190.62 um (54,504 um2, 1.500:1), frozen at RTL freeze
     - sign-off ``goals``, ``scripts/check_floorplan.tcl``
   * - keep-out
     - northeast square, a fifth of the height
     - 38.34 um square; no cells and no signal wire on M1 to M5 in it; open on M1 to M5 in the abstract
     - ``scripts/keepout_layers.tcl``, ``scripts/check_abstract.tcl``
   * - hand-off models
     -
     - agree with the flat layout within 3 ps on 380 ports at each corner, setup through the late and hold through the early models (within 0.8 ps measured); equal to the committed ``views/``
     - ``scripts/model_agreement.tcl``, sign-off ``rebuilt``

Before the release build, the fixed RTL (commit ``0387330``) was taken through every stage in one checkout, stage
by stage, to a three-round ECO (commit ``8cd82de``, ``runs/backend_fixed_rtl.rst``). That staged layout gave
SIGNOFF PASS at commit ``d0343c6`` (with ``signoff/pending`` emptied, as committed in ``e9abd26``), at setup +8.8 ps
and hold +4.3 ps. It was not built from a clean checkout and is not the release.

Testbench figures
-----------------

The same bench runs on the RTL in sign-off's ``bench`` check and on the synthesized and final netlists in its
``gatesim`` check, each netlist test with all-ones power-up and three random seeds. All figures below come from
the record run of release 1.0.1's build (``make signoff`` of ``f420cbd``), on its ``7_eco``.

.. list-table::
   :header-rows: 1

   * - figure
     - RTL
     - synthesized netlist, 4 runs
     - final netlist, 4 runs
   * - ``event_latency_cycles`` (``+test=latency``)
     - 8
     - 8 in each
     - 8 in each
   * - ``spread_deltas_per_cycle`` (``+test=workload``)
     - 6.552
     - 6.552 in each
     - 6.552 in each
   * - ``hot_queue_deltas_per_cycle`` (``+test=hot_queue``)
     - 8.000
     - 8.000 in each
     - 8.000 in each

Up to commit ``f3a76d7`` the all-ones netlist runs gave 6.502 for the spread. The bench's clocks had no initial
value, so a clock that power-up randomization set high fell at time 0, stepped the bench once more and drew
another traffic sample. The clocks now start low.

RTL freeze
----------

The RTL was frozen at commit ``62ed667``. The measured die is 285.93 x 190.62 um (54,505 um2) with the keep-out
square of 38.34 um at the northeast corner. A later RTL change needs a reason from a report, a review or a
failing test.

One change has been made since, in commit ``0387330``. Two groups of one queue with four dequeue lanes each, on
both staging write ports in one cycle, both merged into one waiting entry that held only enqueues, because the
merge target check added their lane counts in three bits and eight wrapped to zero. The entry then claimed no
dequeue lanes, later enqueues could merge behind its dequeues, and the 16-bit dequeue sum could overflow. The
staging-merge proof failed on it at step 4 (``formal/README.rst``), and so did the ``merge_rules`` testbench run
(191 errors on the RTL before the fix; the block came in commit ``bd60dbe``). The check now adds the counts in four bits. The bench,
mutants and coverage pass on the fixed RTL (``make bench``, 12 of 12 runs), and the bank proof still closes by
induction.

Size
----

The first synthesis gave 209,334 cells at 16 banks and 117,283 at 8, so ``BANKS`` is 8, the nearer to the
planned 50,000 (``runs/first_synthesis.rst``). Release 1.0.1's layout has 190,509 cells without taps and
fillers (190,485 standard cells and the 24 macros), more than three times the estimate. ``runs/cells_by_unit.rst``
(made by ``make cells-table`` from this layout) counts them by unit: the eight staging queues hold 91,573 of the
162,943 synthesized cells and 93,944 of the final ones, the histogram switch 10,177 and 13,450. The staging
groups are wide because the specification keeps every enqueue length of a merged update, so that each enqueue is
binned at its own depth. Of the final cells, 18,690 are the scan flops that replace plain ones, 15,788 repair
buffers and 23,851 hold buffers and delay cells, and scan removed 17,775 synthesis buffers. Neither padding nor cutting of the function was done to move
this figure.

Open items
----------

- The 5-hour target for ``make signoff`` with the project's checks is not met: release 1.0.1's run took 5 h 53 min
  (``runs/stage_times.rst``), against about 7 h 26 min for release 1.0's build. The two DRT-1231 stops (about 40
  minutes), the second routed ECO round that follows the first round's tree edits (55 minutes) and sign-off
  (101 minutes) limit it (``runs/build_time.rst``). The next attempts are a tree built to its slew limit at the
  tree stage, so that no tree edit follows routing, and finding the pins that the router will stop on before the
  ECO route.
- The first ECO round still loses its margin in routing: it repaired to setup +10.1 ps and hold +22.5 / +10.0 ps
  (slow / fast) and routed to -3.5 ps and +9.6 / -7.1 ps on the flow's own extraction, so the second round
  repairs again (+15.2 / +15.2 / +10.0 ps) and lands at +14.0 ps and +18.9 / +8.1 ps. The round mends the tree
  nets that routing took over the slew limit and times its new tree nets on estimates; a tree built to the limit
  at the clock tree stage would need no tree change after routing.
- ECO routing stops on pins without an access point (DRT-1231): each routed round of release 1.0.1's build
  stopped once, after 20 minutes, and routed on the retry in 26 and 27 minutes. The stopped pins' cells, their
  neighbours and their nets were the same before and after the ECO's repair, and a round with a different repair
  stopped on the same pins (``runs/build_time.rst``). From the router's source, a wire that meets a pin in one
  routing worker while its access points lie in the next one stops the route; this was read, not traced inside
  the router, and its fix lies in the router. The flow keeps the retry and logs each attempt.
- The tree stage's hold repair inserts 14,111 hold buffers and 3,835 delay cells. Four in five sit on scan shift
  hops, and 7,637 serve endpoints that met hold before them and were delayed only to the 15 ps margin
  (``runs/hold_buffers_cts.rst``). The margin covers the clock wires that read longer at global route; a smaller one
  could save about 5,000 cells, which was not built.
- The worst bank read path (+18.1 ps, bank 3 macro 1) rests on the macros' typical-only view with a 10% derate, so it and every
  macro path's slack are estimates. The worst setup path at the slow corner (+14.0 ps) runs from the core reset
  synchronizer to a staging register and does not touch a macro.
- Port registers of ``core_clk`` lie up to 34.5 ps from the registers' mean arrival at the slow corner by sign-off's
  count, within its 62.5 ps, and from -31.3 to -0.3 ps for the input port registers by ``scripts/port_clocks.tcl``
  (``doc/integration.rst``); the tree stage's tap search moved none of them.
- The comment in ``flow/eco.tcl`` gives the shift of the other loads of a changed extracted net as 1 to 8 ps; the
  measured shift is 3 to 9 ps (``runs/build_time.rst``). The comment was left as released, so that the head's flow
  scripts stay those of release 1.0.1's build.
- Size: the design is more than three times the planned 50,000 instances (see `Size`_).
- Scan stitching leaves the old constant net named ``scan_out[0]`` in ``3_2_stitch``; placement removes it, and the
  final netlist traces clean.
- The unbounded staging-merge proof is a split k-induction: each of its 13 tasks assumes the other groups as
  they held one cycle earlier, so only all 13 together make the proof (``formal/README.rst``). The proof's limits
  stay: records below 112, 1-bit lengths, two tracked queues. The bank proof's bounded check reached its full
  depth of 16 in 575 s only with a raised time-out; its task keeps 600 s.
- Three mutants survive the bench: bit 7 of the sweep timer's prescaler inverted, an extra read select of bank
  6's first macro, and the reset value of ``first_valid`` in histogram bank 3. Miter proofs by k-induction
  (``make -f formal/formal.mk formal-mutants``, 4.5 minutes, each with a control copy that fails as it must) show
  the first two equivalent to the RTL. The third changes the histogram bank's ``sweep_result_data`` in the fourth
  cycle after a reset, while its valid is low, and a second miter proves that the sweep engine, its only reader,
  masks the word while its valid is low. The two proofs compose, by an argument made by hand, to equal outputs
  at the block's functional ports; a scan unload after a core reset still shows the word. No bench run can
  catch the first two. The three stay listed (``formal/README.rst``, Surviving mutants).

Back-end recovery trial
=======================

Release 1.0.1 signs off, but its back end spends many cells and much clock. Its final layout holds 23,851 hold
buffers and delay cells and 15,780 repair buffers, the ``core_clk`` tree reaches its registers after 421.9 ps at
the slow corner, and the clock network draws 7.7 mW of the block's own 23.3 mW. This record covers the first trials
of the back end that replaces it. Both start from the placement of release 1.0.1's build (``3_3_place``, copied, so
synthesis and placement are those of ``f420cbd``) and run the tree stage and global route of the head's flow.
Trial 1 went on through detailed routing and the ECO rounds. Neither trial ran sign-off, so this record gives no
sign-off figure, and power in particular was not measured on either layout.

What set the insertion delay
----------------------------

We walked the release layout's ``core_clk`` tree (``scripts/clock_tree_report.tcl``). Registers sat 14 to 19
cells deep, and the first nine levels held only 2 to 14 buffers each, so a quarter of a nanosecond went by before
the tree branched at all. Three things made that trunk:

- ``-distance_between_buffers 40`` put a buffer every 40 um along every H-tree segment and the trunk from the
  pin. Without it the registers' mean arrival at the end of the tree's build fell from 409 to 333 ps on the same
  placement.
- The builder clusters the 279 clock gates as macros with an insertion delay of their own and balances the two
  trees by delay buffers at the register tree's root (65 of them). The gates' trees came out with the gate's own
  arrival spread over 86 ps, so the latest gate set the delay that every free register was padded to.
- The kit's smallest gate, ICGx1, drove 20 to 302 registers. 29 gate nets broke the slew estimate at the tree
  stage and took a buffer beside the gate, a level more under each.

The builder's 983 dummy loads balanced leaves but cost 0.8 mW of tree power (slow corner, every clock toggling).
Faster cells were tried too. SLVT tree buffers took the mean to 300 ps but raised the tree's power by about 3 mW, so
the tree stays LVT.

Trials of the tree stage alone, on release 1.0.1's placement (slow corner, placement estimate, late arrival):

=============================================  ==========  ============  ============  ==========
tree stage settings                            mean ps     p5 to p95 ps  tree cells    tree mW
=============================================  ==========  ============  ============  ==========
release 1.0.1 (buffers every 40 um)            434.6       414 to 460    3,407         13.2
no spacing, dummy loads, ICGx1                 356.8       318 to 402    3,298         12.8
no spacing, dummy loads, ICGx4                 344.9       311 to 388    3,268         12.7
no spacing, no dummy loads, ICGx1              357.8       313 to 396    2,332         12.0
head: ICGx4, gate moves, span limits           344.7       314 to 372    3,423         13.3
head with BUFx6f leaves, no dummy loads        348.9       314 to 383    2,503         11.8
=============================================  ==========  ============  ============  ==========

Tree cells count buffers, gates and dummy loads; tree power is OpenSTA's clock group with every clock toggling,
which is not sign-off's power. The committed head has no dummy loads and keeps BUFx12f leaves, a combination that
only its parts were run for.

What changed
------------

- The clock gates are built at ICGx4, the trunk spacing is gone, and the builder adds no dummy loads.
- A clock gate whose registers' mean lies more than 12 ps after the registers' mean moves to the leaf within
  30 um that brings it nearest. In trial 1, 51 gates moved and the gates' 95th percentile went from 28 to 14 ps
  after the mean.
- The macros are clocked 50 ps early. Their inputs had 321 ps of setup and the registers behind their outputs
  139 ps of hold on the release layout, while the bank read path had 75 ps of setup, so an early macro clock
  trades slack that is spare for hold that took 2,438 cells. A macro may tap any tree net below the trunk, since
  near most macros the leaves arrive too late. In trial 1, which still tapped leaves only, 10 of 24 macros stayed
  more than 30 ps after the goal; in trial 2, with any net below the trunk, 8 did.
- Tree nets are split to a slew limit that falls with their span (48 ps up to 30 um, then 40, 35 and 32 ps),
  since the routed slew exceeded the estimate by up to 72% on long nets.
- Hold is repaired with a margin per endpoint class (*Hold margins by endpoint class*) and with the kit's HB delay
  cells freed, so that the resizer takes HB4xp67. The ECO rounds repair hold with 5 ps in hand and start only below
  0.5 ps.
- ``repair_design`` keeps 5% of slew and capacitance in hand at the tree stage and at global route, against 15%
  (*Repair buffers by cause*).

Results
-------

Trial 1 ran every stage from the tree to the ECO rounds, with global route and detailed route slowed by the tree
trials and trial 2 sharing the machine. Trial 2 ran the tree stage and global route on 4 threads.

=============================================  ==============  ===========  ===========
figure                                         release 1.0.1   trial 1      trial 2
=============================================  ==============  ===========  ===========
cells after the tree stage                     182,066         169,827      168,484
hold buffers and delay cells, tree stage       17,946          6,754        6,321
setup / fast hold after the tree stage, ps     7.8 / 10.0      8.1 / 5.0    9.6 / 5.0
hold buffers and delay cells, global route     4,139           1,187        1,092
cells after global route                       186,794         171,549      170,063
setup / fast hold after global route, ps       2.0 / 2.2       5.1 / 3.3    5.2 / 3.5
worst tree slew after routing, slow, ps        81.6            62.7
tree nets over 55 ps after routing             10              2
first ECO round: cells changed                 2,812           2,314
first ECO round: repaired, setup / hold ps     10.1 / 10.0     10.6 / 5.0
first ECO round: routed, setup / hold ps       -3.5 / -7.1     1.0 / -2.3
second ECO round: cells changed                1,157           206
second ECO round: routed, setup / hold ps      (met)           -2.1 / 4.9
third ECO round: routed, setup / hold ps       (not run)       -11.1 / 0.4
cells after the second ECO round               (not read)      172,096
hold buffers and delay cells, final layout     23,851          8,078 *
repair buffers, final layout                   15,780          14,990 *
=============================================  ==============  ===========  ===========

The figures marked * are those of the second round's layout, counted by cell name; release 1.0.1's are those of
its final layout (*Repair buffers by cause*, and the final-layout census of ``scripts/hold_buffer_census.tcl``).

The first ECO round of trial 1 still edited the tree. Its trigger brought it on for setup and hold, and it then
made 16 tree drivers stronger (12 of them the macros' own buffers) and split the 2 tree nets over 55 ps. Those
edits move the clock of every register behind them, and the round lost 9.6 ps of setup and 7.3 ps of hold in its
routing, as release 1.0.1's first round had. The head now builds the macro buffers stronger at the tree stage
(trial 2's tree stage did), mends only tree nets over 57 ps in the ECO rounds, and keeps 15 ps of setup in the first
round. None of these three was run through routing.

The second round changed 206 cells and routed to -2.1 ps of setup on one endpoint, a D pin at the end of the core
reset's fan-out, which runs through 22 repair buffers from ``core_reset_sync.second_stage`` and lost 17 ps to the
rerouting of its long wires, so a third round started. That round changed 30 cells and routed to -11.1 ps of
setup, again from ``core_reset_sync.second_stage`` (to ``g_bank[7].queue_bank.staging.entry_young[0]``), and to
+0.4 ps of fast hold, so the fourth and last round started. The rounds do not converge on the core reset's
fan-out: each repair of that tree of repair buffers changes long wires whose new routes come out slower than their
estimates. This record was written while the fourth round ran; its outcome is not part of it. The reset fan-out
needs its own treatment before the release run, for example a setup margin at global route on the synchronizer's
fan-out or a reset tree built at the tree stage, and none was tried.

Run times
---------

The trials shared the machine with each other and with the tree-stage experiments, so their stage times are no
measure of the flow's. For the record, trial 1 took 31 minutes for the tree stage, 24 for global route, 59 for
detailed route and 6 to finish. The first ECO round took 7 minutes to repair and 50 to route, 24 of them lost to
a DRT-1231 stop on ``g_bank[3].queue_bank.stage4_sum[19]$_DFF_P_/D`` before the retry routed it. The second round
took 11 and 20 minutes.

What was not checked
--------------------

No trial ran sign-off, the project's checks or the view checks, so the power, the IR drop, the port register
spread and the clock slew at the three corners of these layouts are unknown. The committed head differs from
both trials: it keeps BUFx12f leaves without dummy loads, taps macros on any net below the trunk, builds the macro
buffers stronger at the tree stage and uses the new ECO limits. It has run as a whole nowhere yet.


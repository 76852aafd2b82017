First layout of the fixed RTL
=============================

This run took the RTL of commit ``0387330`` (the staging-merge fix) through every stage on the frozen outline,
with the changes that the sign-off of the ``a347ea2`` layout called for: port budgets referenced as sign-off
references them, a clock tree built to the 60 ps clock path limit, hold repair kept off the input ports, and an
ECO stage that routes only the nets that it touched. The stages ran one after another with ``make`` on
8 threads in the build folder of the checkout, from commit ``86c6913`` on (the flow files of the later commits
of this run are unchanged).

Stages
------

======================  =============  ========  =========  =========  =======  ==========  =======
stage                   slow WNS (ps)  slow TNS  slow hold  fast hold  cells    area (um2)  minutes
======================  =============  ========  =========  =========  =======  ==========  =======
synthesis to placement  \-             \-        \-         \-         \-       \-          13
4_cts, before repair    -139.5         -13,847   -100.6     -66.2      162,522  23,477      \-
4_cts, after repair     7.8            0.0       1.0        0.1        179,540  24,859      44
5_1_grt, before repair  -120.5         -26,199   -7.6       -26.9      179,540  24,859      \-
5_1_grt, after repair   1.9            0.0       -7.6       -26.9      180,146  24,943      16
6_final, extracted      -19.5          -244.1    -26.9      -28.5      180,146  24,943      66 + 6
7_1_eco, extracted      2.6            0.0       -12.8      -20.7      183,411  25,183      see ECO
======================  =============  ========  =========  =========  =======  ==========  =======

The starting utilization on the frozen outline is 52.5% (``2_2_floorplan``). Global routing had no overflow at
the first layer adjustments that the stage tries (M2 0.50 down to M7 0.20), and detailed routing ended with 0 violations and no antenna
violation. The area is that of the standard cells, taps and fillers left out.

Clock tree
----------

After the tree builder, 96 tree nets were split between two drivers, 37 clock gate outputs got a tree buffer
beside the gate, and the ``core_clk`` port got a buffer at its pin, in four rounds on the placement estimate::

    cts: slew round 0, 108 tree nets split or buffered so far, 30 nets over 48 ps with a gate or a port as driver
    cts: slew round 1, 130 tree nets split or buffered so far, 9 nets over 48 ps with a gate or a port as driver
    cts: slew round 2, 133 tree nets split or buffered so far, 1 nets over 48 ps with a gate or a port as driver
    cts: core_clk drove its root at 98.8 ps, buffered at the pin

The second round shows a side effect that the rounds then mend: a gated tree's root buffer that was split
loads its clock gate with a second buffer, and the gate's net went from 56 to 83 ps until it got its own
buffer.

The port registers did not move. The tree puts them from -108.6 ps (a clock gate whose enable is a port) to
+46.2 ps of the registers' mean arrival at the placement estimate, and the tap search found no leaf within
20 um that was nearer the mean (``4_cts_ports.txt``).

Hold repair after the tree kept off the nets of the input ports and their port buffers and kept 50 ps of setup
on what it delayed. It inserted 14,111 buffers and 1,309 delay cells at endpoints, against 6,965 and 1,097 on
the last layout; the setup margin sends the delay further from the drivers, onto more nets.

ECO
---

The first ECO round's output was called ``7_eco`` when it ran, and was signed off under that name (below). The
ECO now has three rounds (commits ``4d7d727`` and ``8cd82de``, under *Later ECO rounds*), and this layout is
their first, ``7_1_eco``.

On the extracted ``6_final`` the worst setup paths ran from the core reset synchronizer into the profile
tables, and the hold misses were input paths straight into port registers (``delta_queue[20]`` to
``row_buffer.spare_queue[20]``, -28.5 ps at the fast corner). The delta lane paths into ``grant.row_rank`` carry
no hold buffer now. The repair stage gave::

    [INFO RSZ-0094] Found 125 endpoints with setup violations.
        final |       0 |      11 |        1 |      0 |     2 |    +0.0% |   10.900 |        0.0 |  ...
    [INFO RSZ-0046] Found 2420 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 3171 hold buffers.
    repair_hold_at_pins: round 0, 21 pins short of 10 ps, 21 delay cells
    repair_hold_at_pins: round 1, 11 pins short of 10 ps, 11 delay cells
    eco: 3277 cells added, resized, moved or removed; wires of 2996 of 6261 touched nets removed

The routing session then stopped on pins without an access point, each time in a different place:

=======  =======================================================================  ================
attempt  pin (DRT-1231)                                                           stopped after
=======  =======================================================================  ================
1        ``g_bank[0].queue_bank.staging.g_port[0].stored_length[53]$_DFF_P_/SE``  about 13 minutes
2        ``profile_table_0.g_profile[14].stored_high[10]$_DFF_P_/D``              about 25 minutes
3        ``g_hist_bank[2].hist_bank.second_data[60]$_DFF_P_/SE``                  about 27 minutes
=======  =======================================================================  ================

The first retry removed the wires of the nets on the named cells only (9 nets), and the third attempt those on
every cell within 2 um of them too (677 nets, the scan enable nets among them). A first version of the retry
did not find the cell, since the router prints the name as the database holds it, with its brackets escaped;
that cost one more attempt. The third attempt routed clean, with no antenna violation::

    [INFO DRT-0195] Start 0th optimization iteration.
        Completing 100% with 7666 violations.
        Completing 100% with 600 violations.
        Completing 100% with 401 violations.
        Completing 100% with 16 violations.
        Completing 100% with 1 violations.
        Completing 100% with 1 violations.
        Completing 100% with 0 violations.
    eco_route: 0 violations after detailed routing

From the start of the first routing attempt at 08:12 to the GDS at 10:09 the stage took almost two hours, more
than the 80 minutes of the full reroute of the last layout. Each attempt spends its first 5 minutes on pin
access and then works over the whole design, so this way of routing an ECO pays off only if it goes through at
the first or second attempt. Its gain is in the timing: setup kept what the repair estimated (+10.9 ps
estimated, +2.6 ps extracted), where the full reroute of the last layout lost about 50 ps.

Hold did not keep. One scan input, ``profile_table_0.g_profile[12].stored_low[18]`` from
``g_bank[3].queue_bank.parity_inject_taken``, misses by 20.7 ps at the fast corner, behind a clock gate whose
branch arrives 38 ps after the launching register, and two delta lane inputs into ``grant.group_local`` miss
by 0.25 and 0.06 ps. The repair's estimate had them met, before routing changed their wires.
Sign-off
--------

``signoff run signoff/occupancy_monitor.toml --record -j 13`` ran on this layout at commit ``a5f337d`` in
103 minutes::

    SIGNOFF FAIL occupancy_monitor (not signed off): 25 passed; failed: clocks, electrical, record; open: slack;
    not applicable: frozen, antenna, rebuilt, levels, faults

=============================  ===========================================================================
check                          result
=============================  ===========================================================================
slack, setup SS                -7.0 ps on 2 of 39,278 endpoints, ``delta_queue[4]`` to ``grant.row_rank[5]``
slack, hold FF / TT / SS       -20.7 / -19.1 / -12.8 ps on one scan input, in both modes
electrical                     one data pin at 326.7 ps against 320 ps at the slow corner
clocks                         32 register clock pins over 60 ps at the typical corner, worst 70.5 ps
record                         the pending row had nothing to fail; 21 figures written to runs/signoff.csv
ir                             1.42% (9.9 mV) on the worst rail
power                          52.0 mW, macros 28.8 mW
drc, lvs, gatesim, equiv       pass (gatesim 24 of 24 runs, with the new test enable windows)
=============================  ===========================================================================

The flow's own report of this layout read setup +2.6 ps; the difference is the reference register of the port
budgets (``timing_correlation.rst``). Hold agreed to the picosecond. The project's checks on this layout:
macro release, SLVT share (0.7%), keep-out, bank read slack (worst 13.9 ps), scan shift through 24 chains and
reset outputs pass; ``scripts/clock_slew.tcl`` fails with 50 pins over 60 ps at the slow corner, worst 77.3 ps
at the root buffer's input; ``make check-views`` passes.

Later ECO rounds
----------------

Two more rounds ran on the routed first round, each a repair on the extracted layout and a routing of the nets
that it touched, with ``make`` on 8 threads from commits ``4d7d727`` (second round) and ``8cd82de`` (third). The
first round was not run again. Both rounds read the constraints after the parasitics, so their reports start
from sign-off's figures (``timing_correlation.rst``).

==================================  =============  =========  =========  =======  ==========  =============
stage                               slow WNS (ps)  slow hold  fast hold  cells    area (um2)  route attempts
==================================  =============  =========  =========  =======  ==========  =============
7_1_eco, as the second round reads  -7.0           -12.8      -20.7      183,411  25,183      \-
7_2_eco repair, before routing      15.2           \-         \-         \-       \-          \-
7_2_eco, extracted                  1.0            2.5        -11.2      184,976  25,301      3
7_eco repair, before routing        14.8           5.3        9.2        185,668  25,352      \-
7_eco, extracted                    8.8            5.4        4.3        185,668  25,352      2
==================================  =============  =========  =========  =======  ==========  =============

The second round first mended the clock tree nets over 55 ps at the slow corner on the extracted layout: 13 nets
got a second driver (the histogram switch's output branches, leaves around the histogram macros, two staging
gates of bank 1) and three loads a repeater halfway to their driver, among them the root buffer
``clkbuf_0_core_clk``, which the port buffer at the pin had driven over 94 um. The new tree nets had no
extracted wires, so the repair timed them on estimates. It then repaired setup (134 endpoints under its 15 ps
margin, worst -20.3 ps after the tree changes, 57 cells resized) and hold (850 endpoints under 10 ps, 1,542
buffers and 4 delay cells); 3,247 cells changed and the wires of 4,608 nets were removed. Routing stopped twice
on DRT-1231 (``profile_table_1.g_profile[10].stored_high[4]/SI``, then
``hist_switch.g_fifo[2].entries[94]/SE``) and routed clean at the third attempt, 98 minutes in all.

Extracted, setup held (+1.0 ps) but fast hold fell to -11.2 ps (TNS -142.4 ps), with the worst paths captured
on the main tree behind the new root repeater: the repeater and the root buffer take 46.2 ps at the fast corner,
against 43.2 ps for the root buffer alone before, while the launching registers on the other branch kept their
arrival. ``scripts/clock_slew.tcl`` at the slow corner now found the register clock pins at 55.3 ps at worst
(73.2 ps before) but 13 pins over 60 ps: the outputs of ten macro clock buffers at 62.2 to 62.6 ps, and the
net of the clock gate ``hist_switch.g_pick[0].out_gate``, 70.9 ps, which a second driver of its branch's root
had loaded further.

The third round leaves the tree's structure alone. It makes a tree driver whose net is over 55 ps one size
stronger until it is under, which keeps the extracted wires valid for the repair: ten macro clock buffers went
from BUFx12f to BUFx16f, one branch buffer likewise, and the clock gate from ICGx1 to ICGx2 (37.6 ps). Its
repair found 2 setup endpoints and 749 hold endpoints under the 10 ps margins and inserted 690 hold buffers;
1,409 cells changed and the wires of 1,740 nets were removed. Routing stopped once on DRT-1231
(``hist_switch.g_fifo[3].entries[18]/SI``) and routed clean at the second attempt, 66 minutes in all. Setup
lost 6 ps and hold 5 ps from the estimate to the extraction.

Sign-off of the third round
---------------------------

``signoff run signoff/occupancy_monitor.toml --record -j 13`` ran on the third round's ``7_eco`` at commit
``d0343c6`` in 96 minutes::

    SIGNOFF FAIL occupancy_monitor (not signed off): 26 passed; failed: slack, clocks, electrical; not applicable:
    frozen, antenna, levels, faults, record

Every item of the three failed checks passed; each failed only on its pending row, which had nothing left to
fail (``nothing fails under the pending row ...: remove the row``). The rows were removed after the run, and a
second whole run, ``signoff run signoff/occupancy_monitor.toml --record -j 8 --out build/signoff/rerun`` on
commit ``d0343c6`` with the pending list emptied as in ``e9abd26``, gave::

    SIGNOFF PASS occupancy_monitor: 29 passed; not applicable: frozen, antenna, levels, faults, record

with the same figures as the first run.

=============================  ===========================================================================
check                          result
=============================  ===========================================================================
slack, setup SS / TT / FF      +8.8 / +176.4 / +264.3 ps; the slow corner's worst is bank 7's macro read path
slack, hold SS / TT / FF       +5.4 / +10.3 / +4.3 ps, in both modes
electrical                     worst data pin 312.2 ps against 320 ps, no pin over
clocks                         register clock pins at most 49.6 ps at the typical corner; port registers
                               within 33.3 ps of the mean (``core_clk``, slow)
ir                             1.42% (9.9 mV) on VDD, 1.06% on VSS
power                          52.1 mW, macros 28.8 mW
drc, lvs, routing              pass, 0 router violations, 1.43 m of wire
gatesim, equiv, rebuilt        pass (24 of 24 runs; the committed views equal the built ones)
=============================  ===========================================================================

The flow's report of the same layout read +8.8 ps of slow setup, +5.4 ps of slow hold and +4.3 ps of fast hold,
sign-off's figures to the tenth of a picosecond. The project's checks pass on this layout (``make checks
check-views``) once the clock gate model covers every gate size: the first ``make checks`` traced chains 13 to
20 as clocked from the net of the clock gate that the third round made an ICGx2, which had no model, and failed.

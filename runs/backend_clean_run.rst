Clean run to sign-off
=====================

This is the first ``make signoff`` that went through: every stage from an empty build folder in a fresh clone
of commit ``a347ea2``, the ECO stage, the hand-off views, a whole ``signoff run`` in both modes and the
project's own checks, on 8 threads. The stages up to ``6_final`` are those of the second pass
(``backend_second_pass.rst``) and gave the same figures to the last digit, so the flow repeats exactly at a fixed
thread count.

Stages
------

==========================  ==============  ===========  ===========  ===========  =========  ===========  =======
stage                       slow WNS (ps)   slow TNS     slow hold    fast hold    cells      area (um2)   ended
==========================  ==============  ===========  ===========  ===========  =========  ===========  =======
synthesis to placement      \-              \-           \-           \-           \-         \-           21:29
4_cts, after repair         1.2             0.0          8.5          0.0          176,200    24,492       21:54
5_1_grt, after repair       3.5             0.0          -15.0        -17.6        176,817    24,579       22:08
6_final, extracted          -37.8           -303.6       -11.7        -22.0        176,817    24,579       23:24
7_eco, extracted            -38.9           -246.9       5.0          -8.7         179,414    24,769       01:13
==========================  ==============  ===========  ===========  ===========  =========  ===========  =======

The run started at 21:20. Detailed routing took 70 minutes, and the ECO stage 109, of which 80 were its
detailed route. The area is that of the standard cells, taps and fillers left out.

ECO
---

On the extracted ``6_final`` the ECO stage repaired setup with 10 ps in hand, then hold with 10 ps in hand::

    [INFO RSZ-0094] Found 79 endpoints with setup violations.
        final |       0 |      46 |        0 |      2 |     5 |    +0.0% |   10.424 |        0.0 |  ...
    [INFO RSZ-0046] Found 2170 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 1846 hold buffers.
    eco: 2640 cells added or resized
    eco: wires of 176917 nets removed, routing all of them again

Routing every net again from the guides went through without a pin access fault this time and ended clean
(64,080, 12,136 and 9,998 violations in the first iterations, 0 after the eighth). The extraction of the new
routes then undid the setup repair. The reset synchronizer's fan-out, which held the five worst paths of
``6_final``, now meets timing, but five new paths fail, all from the row input ``delta_queue`` through the
grant stage's rank logic::

    -38.94  delta_queue[55] (input port clocked by core_clk) -> grant.row_rank[2]$_DFF_P_
    -35.92  delta_queue[1] (input port clocked by core_clk) -> grant.row_rank[5]$_DFF_P_
    -19.93  delta_queue[55] (input port clocked by core_clk) -> row_buffer.spare_rank[23]$_DFF_P_

The input ``delta_queue[55]`` now passes four hold buffers (130 ps at the slow corner), three of them from the
ECO, ahead of 15 levels of logic. The input's minimum delay leaves some of its fan-out short of hold at the fast
corner, and the ECO's hold repair put its buffers on the port, where the rank paths start too. Its own estimate still showed 10 ps of setup there, and the full reroute moved
the rank paths by about 50 ps. One hold path is left at the fast corner (-8.7 ps, a stage 5 register of bank 0
into a staging length register of bank 1).

So a full reroute after the ECO's repair keeps the layout clean but gives up the correlation that the repair
relies on. The next ECO should route only the changed nets incrementally, and on DRT-1231 remove the wires of the
named pin's nets and route again, rather than falling back to a full route. The rank inputs need their hold
buffers moved behind the fan-out, next to the hold endpoints, so that the setup paths do not carry them.

Sign-off
--------

The whole ``signoff run`` on ``7_eco`` took 110 minutes, the routing check the longest (6,574 s from the start),
and ended::

    SIGNOFF FAIL occupancy_monitor (not signed off): 26 passed; failed: electrical; open: slack, record;
    not applicable: frozen, antenna, rebuilt, levels, faults

    fail setup/func/SS: -0.050403 ns (at least 0), delta_queue[55] to grant.row_rank[2]$_DFF_P_/D; 17 of 39278
         endpoints miss, by 0.4032 ns in all
    fail hold/func/FF: -0.008665 ns (at least 0), g_bank[0].queue_bank.update.s5_aux[5]$_DFF_P_/QN to
         g_bank[1].queue_bank.staging.entry_length[310]$_DFF_P_/SI; 1 of 39268 endpoints miss
    fail pending/slew/*: nothing fails under the pending row occupancy_monitor:electrical:slew/*: remove the row

Sign-off reads setup 11.5 ps worse than the flow's report (-50.4 against -38.9 ps), and the same hold figures.
Electrical failed only on its stale pending rows: the slew and capacitance limits are met, where the first pass
had 1,364 and 5 pins over. Static IR drop is 1.27% on VDD and 1.01% on VSS at 51.5 mW, of which 28.8 mW are the
macros. The record check is open because ``make signoff`` runs without ``--record``. Every other check passed,
DRC, LVS, gatesim (24 runs on both netlists), crossings, equivalence and routing among them.

==================  =============================  =============================
figure              first pass, 6_final            clean run, 7_eco
==================  =============================  =============================
setup, slow         -15.4 ps, 26 endpoints         -50.4 ps, 17 endpoints
hold                -44.7 ps slow, -39.0 ps fast   +5.0 ps slow, -8.7 ps fast
slew, capacitance   1,369 pins over                none over
IR drop, VDD        12.51%                         1.27%
power               157.6 mW                       51.5 mW
cells               174,328                        179,414
==================  =============================  =============================

The project's own checks ran after the sign-off run in the same ``make signoff``:

==================  ===========================================================================================
check               result on 7_eco
==================  ===========================================================================================
macro release       pass, 16 and 8 instances of the current macros
SLVT share          pass, 1,326 of 181,251 cells (0.7%)
keep-out            pass, no cell and no signal wire on M1 to M5 in it
bank read slack     pass, worst read-path slack 11.4 ps, out of bank 6 macro 0 at the slow corner
scan shift          pass, 24 chains, 18,690 flops, no mismatch
reset outputs       pass, no unknown control output after reset
clock slew          fail, tree buffer pins over 60 ps: 142 slow (worst 102.0 ps), 39 typical, 31 fast
==================  ===========================================================================================

The clock slew misses are on the inputs of tree buffers with long leaf nets, as in the first pass; the registers,
clock gates and macro clock pins are all under 60 ps.

After the run
-------------

While this run went on, the staging-merge proof and a new block of the ``merge_rules`` testbench run found a
fault in ``staging_queue.sv``: two groups of one queue with four dequeue lanes each both merged into one waiting
entry, because their lane count wrapped in three bits (``formal/README.rst``). The RTL was fixed after this run
(commit ``0387330``), so the layout above carries the fault. The bench, mutants and coverage pass on the fixed
RTL (``make bench``); the flow has not been run on it.

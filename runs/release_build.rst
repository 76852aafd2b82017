Release build from a clean checkout
===================================

This run is the first step of release 1.0: ``make eco views macro-views`` from an empty build folder in a fresh
clone of commit ``6c41ee0``, on 8 threads, which is what ``make signoff`` runs ahead of sign-off. Its third ECO
round routed to a hold miss of -4.5 ps at the slow corner, so a fourth round was added (commit ``c2ac8c8``).

Stages
------

The flow repeats exactly at a fixed thread count. Up to the routed ``5_2_route`` and in the cell count and area
of ``6_final`` this run equals the staged build that gave SIGNOFF PASS (``backend_fixed_rtl.rst``). The finish
stage now reads the constraints after the parasitics, so hold at ``6_final`` reads differently, and from there
the ECO rounds take their own course. Figures are the flow's own at the end of each stage, in ps.

=====================  =========  =========  =========  =========  =======  ===========  ======================
stage                  slow WNS   slow hold  fast WNS   fast hold  cells    area (um2)   time
=====================  =========  =========  =========  =========  =======  ===========  ======================
synthesis to 3_3       \-         \-         \-         \-         \-       \-           9 minutes
4_cts                  7.8        1.0        258.0      0.1        179,540  24,858.8     35 minutes
5_2_route              \-         \-         \-         \-         \-       \-           70 minutes with 5_1_grt
6_final, extracted     -19.5      -22.8      275.1      -20.2      180,146  24,943.1     12 minutes
7_1_eco, repaired      10.9       1.3        275.1      2.0        182,990  25,151.9     9 minutes
7_1_eco, extracted     10.6       -12.8      261.0      -20.7      182,990  25,151.9     47 minutes, 2 attempts
7_2_eco, repaired      15.1       0.8        263.4      0.6        184,380  25,259.0     5 minutes
7_2_eco, extracted     1.9        -2.7       268.3      -9.0       184,380  25,259.0     57 minutes, 2 attempts
7_3_eco, repaired      15.8       0.0        268.8      6.0        185,036  25,307.0     8 minutes
7_3_eco, extracted     10.5       -4.5       270.4      0.1        185,036  25,307.0     55 minutes, 2 attempts
=====================  =========  =========  =========  =========  =======  ===========  ======================

The run took 5 hours 7 minutes to the third round's extraction. Detailed routing took 58 minutes. Each ECO route
stopped once on a pin without an access point (DRT-1231) and went through at the second attempt, and each time
on a pin that had also stopped the staged build's route of the same round:

=====  ==============================================================  ===========================
round  pin (DRT-1231)                                                  first attempt stopped after
=====  ==============================================================  ===========================
1      ``profile_table_0.g_profile[14].stored_high[10]$_DFF_P_/D``      7 minutes
2      ``hist_switch.g_fifo[2].entries[94]$_DFF_P_/SE``                 26 minutes
3      ``hist_switch.g_fifo[3].entries[18]$_DFF_P_/SI``                 about 30 minutes
=====  ==============================================================  ===========================

So the fault follows the placement of these cells and the repair around them, not chance.

Hold after the third round
--------------------------

The third round ran under the stage name ``7_eco``, then the last one. Its routed layout misses hold at the slow
corner on one endpoint, read with ``report_checks`` on its extraction::

    row_buffer.spare_member[63]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)  461.16  456.70   -4.46 (VIOLATED)
    row_buffer.spare_queue[81]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)  467.70  477.74   10.04 (MET)

The path starts at the input port ``delta_valid[7]``, whose buffer ``input2083`` (BUFx2, SLVT) drives twelve
port registers with a slew of 97.8 ps. The capture register sits 58.8 ps later on the tree than the port
budgets' reference register, on the gated branch of ``row_buffer.spare_clk``. The path has 454.5 ps of setup
slack, so it can take a delay cell at its endpoint at no cost.

The repair had not seen it. The round's hold repair found 746 endpoints under its 10 ps margin, left the input
port nets alone as it must and stopped at -2.9 ps (RSZ-0064), and the endpoint repair then put delay cells on the
two pins still short. The report after legalization read this endpoint at 0.0 ps, and routing took 4.5 ps more.
Every round ends its repair with hold near zero rather than at the margin (1.3, 0.8 and 0.0 ps at the slow
corner), and each routing costs 5 to 20 ps. One possible cause, not shown, is that a delay cell on a load of a
port buffer's net changes that net, so its extracted wires give way to estimates for the other loads.

The fourth round
----------------

The fourth round (``7_3_eco`` to ``7_eco``) repairs the routed and extracted third round with the same margins.
The third round's files were renamed from ``7_eco`` to ``7_3_eco`` in the build rather than made again, since
the third round's inputs did not change and the flow repeats exactly.

Its repair found 109 hold endpoints under the margin, inserted 111 hold buffers and put one delay cell on
``row_buffer.spare_member[63]/D``, which the hold repair cannot reach behind the port net. 237 cells changed and
the wires of 689 nets were removed. The route went through at its first attempt, and the whole round took 43
minutes (the views 11 more):

=====================  =========  =========  =========  =========  =======  ===========
stage                  slow WNS   slow hold  fast WNS   fast hold  cells    area (um2)
=====================  =========  =========  =========  =========  =======  ===========
7_eco, repaired        10.5       10.0       270.4      4.0        185,152  25,315.5
7_eco, extracted       9.0        6.5        265.1      8.4        185,152  25,315.5
=====================  =========  =========  =========  =========  =======  ===========

This round kept its margin through routing within 3.5 ps, where the third lost 4.5 ps from a repaired 0.0 ps.
The views of this layout are committed in ``views/``.

The project's checks
--------------------

``make checks check-views`` ran on this ``7_eco`` in the release build's checkout at commit ``ecd566f``, on 2
threads beside its sign-off run, and passed in 16 minutes::

    macro_release: PASS
    slvt_share: 1382 of 186989 cells are SLVT (0.7%), limit 28%
    keepout_layers: PASS, 743097 cells and 187818 routed nets checked
    bank_read_slack: PASS
    SCAN PASS
    RESET PASS
    clock_slew: PASS, every clock pin at or under 60.0 ps at the slow corner in func mode
    check_abstract: PASS: 122 south, 209 west, 103 east signal pins; keep-out open on M1, M2, M3, M4, M5; VDD and VSS on M8 and M9
    model_agreement: PASS: slow corner, 380 ports within 3.0 ps

The clock slew check passed at all three corners in both modes, and the model agreement at all three corners.

Release run
-----------

At commit ``3b34e52`` the build gained the scan shift constraints view (``make views`` then made only that file),
and ``make release`` ran on the build in its checkout. Its sign-off ran beside sessions of 4 threads (ECO
replays, a clock tree stage and a global route of ``runs/eco_hold_margin.rst``), never beside a detailed route.
Sign-off with the release bars gave SIGNOFF PASS with 30 checks passed (frozen, antenna, levels
and faults not applicable) in 97 minutes; its ``rebuilt`` and ``record`` checks compared the committed views and
``runs/signoff.csv`` with this build. ``scripts/release_record.py`` wrote ``runs/release.rst`` from its report.
The project's checks and view checks that the target runs after it all passed, with the same lines as above.

``make test-views`` at ``3b34e52`` then failed one of its 19 cases: the new shift constraints case ran its
session from a folder given by a relative path, so the session could not find the views. The case was mended in
the test script after the release, and the mended script, run in the release build's checkout with make's
relative build folder, passed all 19 cases on its views.

ECO rounds ending under their hold margin
=========================================

The first three ECO rounds of the release build ended their repair with slow-corner hold at 1.3, 0.8 and 0.0 ps
rather than at their 10 ps margin (*Release build from a clean checkout*). This record shows the cause: the
endpoint delay cells of ``repair_hold_at_pins`` (``flow/backend_procs.tcl``) took any pin at or under 0 ps
instead of under the margin, because the procedure scaled OpenSTA's times as seconds while OpenSTA's commands
take and give them in the Liberty time unit, ps for the kit.

How it was read
---------------

``scripts/eco_hold_trace.tcl`` runs ``flow/eco.tcl`` as the round's make rule does and reads hold after the
driver-side repair (``repair_timing -hold``), after the endpoint delay cells and after legalization: the five
worst endpoints at each corner and the count under the margin, with OpenSTA's own units. Both sessions below ran
the third round (``7_2_eco`` to ``7_3_eco``, setup and hold margins 10 ps, clock drive 55 ps) on the release
build's ``7_2_eco`` on 4 threads, each in a folder of its own that links the stage's database and extraction.

The procedure as built
----------------------

At commit ``3b34e52`` the session repeated the release build's round exactly: 652 hold buffers, two delay cells,
and the same stage line as the build's log::

    7_3_eco_repaired:  slow setup 15.8 ps (tns 0.0), hold 0.0 ps (tns 0.0)  fast setup 268.8 ps (tns 0.0), hold 6.0 ps (tns 0.0)  cells 185036, area 25307.0 um2

Its readings at the slow corner::

    after hold repair, slow: 4 endpoints under 10 ps; worst row_buffer.spare_queue[87]$_DFF_P_/D -2.7; row_buffer.spare_queue[71]$_DFF_P_/D -0.6; row_buffer.spare_member[63]$_DFF_P_/D 0.0; row_buffer.spare_queue[81]$_DFF_P_/D 9.7; ...
    repair_hold_at_pins: round 0, 2 pins short of 10 ps, 2 delay cells
    after the delay cells, slow: 2 endpoints under 10 ps; worst row_buffer.spare_member[63]$_DFF_P_/D 0.0; row_buffer.spare_queue[81]$_DFF_P_/D 9.7; ...
    after legalization, slow: 2 endpoints under 10 ps; worst row_buffer.spare_member[63]$_DFF_P_/D 0.0; row_buffer.spare_queue[81]$_DFF_P_/D 9.7; ...

The driver-side repair keeps off the input ports' nets, so it leaves the port-register endpoints behind them to
the delay cells. The procedure asked ``find_timing_paths`` for slack up to ``10 * 1e-12``, which OpenSTA reads as
1e-11 ps, so it took only the two pins under 0 ps and gave each the largest delay cell, since it read their
shortfall as 1e12 times too large. ``row_buffer.spare_member[63]`` stayed at 0.0 ps; after routing it read
-4.5 ps, the miss that the fourth round mended. Legalization changed no reading.

With the units corrected
------------------------

The second session ran the same round with the procedure comparing the margin with OpenSTA's slacks directly
(the change that comes with this record)::

    after hold repair, slow: 4 endpoints under 10 ps; worst (the same as above)
    repair_hold_at_pins: round 0, 5 pins short of 10 ps, 5 delay cells
    repair_hold_at_pins: round 1, 5 pins short of 10 ps, 5 delay cells
    repair_hold_at_pins: round 2, 5 pins short of 10 ps, 5 delay cells
    after legalization, slow: 0 endpoints under 10 ps; worst row_buffer.spare_queue[82]$_DFF_P_/D 12.9; row_buffer.spare_queue[80]$_DFF_P_/D 15.5; ...
    after legalization, fast: 0 endpoints under 10 ps; worst registers.sweep_interval[5]$_SDFF_PP0_/D 10.0; ...
    7_3_eco_repaired:  slow setup 15.8 ps (tns 0.0), hold 12.9 ps (tns 0.0)  fast setup 268.8 ps (tns 0.0), hold 10.0 ps (tns 0.0)  cells 185049, area 25307.8 um2

The round now reaches its margin at both corners before routing. The five pins took three delay cells each. In
the first of its rounds the procedure sized each cell to the pin's shortfall (HB1 or HB2 for 0.3 to 12.9 ps), yet
the next reading of the same pins was 18 to 33 ps short: ``row_buffer.spare_member[63]`` went from 10.0 ps short
to 29.6 ps short behind an HB1, and ``row_buffer.spare_queue[81]`` from 0.3 to 32.6 ps. A delay cell cannot make
its own path faster, so the input port nets that the cells split must have lost their extracted wires in the
session, which then times those nets' loads without wire delay. This is inferred from the readings and was not
traced further. On the routed layout those nets get their wires back, so these endpoints should come out above
the margin by about the wire delay that the session dropped; each keeps over 400 ps of setup. The round was not
routed with the change.

The clock tree stage
--------------------

The tree stage (``flow/cts.tcl``) calls the same procedure after its own hold repair, with legalization and
placement estimates between rounds. Run on the release build's ``3_3_place`` on 4 threads with the units
corrected, it repeated the build's stage up to that call (the same tree, 13,456 hold endpoints and 14,111 hold
buffers) and then:

==========================  =========  =========  =========  =========  =======  ===========
``4_cts``                   slow WNS   slow hold  fast WNS   fast hold  cells    area (um2)
==========================  =========  =========  =========  =========  =======  ===========
as built (release build)    7.8        1.0        258.0      0.1        179,540  24,858.8
units corrected             7.8        13.4       259.1      10.0       182,066  24,972.2
==========================  =========  =========  =========  =========  =======  ===========

The delay cells rose from 1,309 to 3,835 (2,526 more cells, 0.5% more area), and setup did not move. No later
stage has been run with the change, so its effect on routing, on the ECO rounds and on sign-off is not known.
Release 1.0 was built before it.

Global route
------------

The global-route stage (``flow/route_global.tcl``) then ran on that tree stage, on 4 threads, with no overflow
(1,776,190 um of guides). Its readings against the release build's, each before and after the stage's repair:

======================================  =========  ===========  =========  =========  =============  =======
``5_1_grt``                             slow WNS   slow TNS     slow hold  fast hold  fast hold TNS  cells
======================================  =========  ===========  =========  =========  =============  =======
release build, before repair            -120.5     -26,199.3    -7.6       -26.9      -977.5         179,540
units corrected, before repair          -73.6      -16,974.0    4.6        -11.2      -98.1          182,066
release build, after repair             1.9        0.0          -7.6       -26.9      -1,035.0       180,146
units corrected, after repair           -1.3       -5.5         -1.3       -18.9      -169.9         182,655
======================================  =========  ===========  =========  =========  =============  =======

Hold at global route is better at both corners, and the fast corner's total is a sixth of what it was. Setup after
the stage's repair reads 3.2 ps worse (-1.3 against +1.9 ps).

Detailed route and finish
-------------------------

Detailed routing (``flow/route_detail.tcl``, 8 threads, 64 minutes) of that global route ended with no
violations, as the release build's did (63,068 violations in the first iteration, against 63,368). The finish
stage (``flow/finish.tcl``) read it on its extraction:

===========================  =========  ========  =========  ========  =========  ==========  =======
``6_final``                  slow WNS   slow TNS  slow hold  slow TNS  fast hold  fast TNS    cells
===========================  =========  ========  =========  ========  =========  ==========  =======
release build                -19.5      -244.1    -22.8      -244.8    -20.2      -1,274.3    180,146
units corrected              -0.0       -0.0      -11.3      -25.4     -24.5      -259.8      182,655
===========================  =========  ========  =========  ========  =========  ==========  =======

The layout with the fix reaches the ECO rounds with setup met and a tenth of the slow hold total and a fifth of
the fast one. Its worst fast-corner hold endpoint is 4.3 ps worse.

First ECO round
---------------

The first round (``6_final`` to ``7_1_eco``, margins 10 ps, ``scripts/eco_hold_trace.tcl`` around
``flow/eco.tcl``) and its routing (``flow/eco_route.sh``, 8 threads) then ran on that layout. Routing stopped
twice on pins without an access point (DRT-1231: ``snapshot_buffer.entries[121]$_DFF_P_/D``, then
``g_bank[3].queue_bank.parity_error_pulse$_SDFF_PP0_/SE``) and went through at the third attempt.

===========================  =========  =========  =========  =========  =======
``7_1_eco``                  slow WNS   slow hold  fast WNS   fast hold  cells
===========================  =========  =========  =========  =========  =======
release build, repaired      10.9       1.3        275.1      2.0        182,990
units corrected, repaired    10.2       12.4       270.3      10.0       183,667
release build, routed        10.6       -12.8      261.0      -20.7      182,990
units corrected, routed      10.0       -9.4       274.9      -19.3      183,667
===========================  =========  =========  =========  =========  =======

The repair now reaches the margin at both corners, with 1,012 cells more where the release build's round took
2,844. Routing still takes about 22 ps of slow hold and 29 ps of fast hold from one endpoint at each corner
(total slack equal to the worst), as it took 14 and 23 ps on the release build. Those endpoints were not read in
this session. So the fix removes the repair's shortfall, but not what routing of the round costs, and later rounds
are still needed. The later rounds were not run with the fix.

Build time and ECO rounds
=========================

A clean ``make signoff`` of the occupancy monitor took about eight hours on 8 threads at the head of release
1.0's branch. A build of commit ``8341296`` from a clean checkout reached the third ECO round's routing after 4 h
25 min, and at that rate the run would have ended close to eight hours with sign-off. The time went into global
and detailed routing (70 minutes), four ECO rounds of 43 to 63 minutes each, mostly detailed routing with a stop
on a pin without an access point (DRT-1231) in each of the first three, the views (11 minutes) and sign-off (85
to 97 minutes). Each ECO round also lost 10 to 30 ps between its repair and its routed extraction, so the rounds
chased each other. This record gives the causes found and what the flow at commit ``eb9ae03`` does about
them. The stage times of the clean run of that commit are in ``runs/stage_times.rst``.

Unless another source is named, the experiments ran on the stages of the head's build that was taken from
release 1.0's placement with the hold units fix (``runs/eco_hold_margin.rst``), each in a folder of its own with
a copy of the scripts.

Hold buffers after the tree
---------------------------

The tree stage inserts 14,111 hold buffers and 3,835 endpoint delay cells. ``runs/hold_buffers_cts.rst`` sorts
them by the endpoint they delay: four in five sit on scan shift hops from one register's QN to the next one's SI,
which the kit's SDFH cells check for hold in every mode, and 7,637 of the cells serve endpoints that met hold
without them and were delayed only to reach the repair's 15 ps margin on top of the SDC's 10 ps uncertainty.
Clock skew explains a few hundred cells, and the buffer limit of 30% (about 49,000 buffers) never binds. The
figure is therefore set by the margin. The margin stays, since the clock wires read longer on global routes
than on placement estimates and fast hold fell from +10.0 ps after the tree to -11.2 ps at global route before
any repair there. A smaller margin at the tree would need the hold repair at global route below to take more.

Hold at global route
--------------------

Global route had a setup repair but no hold repair, and its repairs of slew and setup took fast hold to
-18.9 ps (TNS -170 ps). Detailed routing and extraction then took it to -24.5 ps (TNS -260 ps) at the finish
stage, so the first ECO round always had hundreds of endpoints to mend. ``flow/route_global.tcl`` now repairs
hold with a 15 ps margin and 5 ps of setup kept, away from the input ports' nets, and puts delay cells at the
endpoints that the buffers leave.

A first try repaired on live global routes. The resizer then rerouted each changed net at every move, and it ran
on one thread for over 15 minutes without finishing its first pass, so that session was stopped. The repair now
reads a snapshot: the global-route estimate is written as SPEF, the nets take it, and the nets that the repair
changes fall back to placement estimates, as in the ECO rounds. The incremental global route has to start before
the repair, since it otherwise crashes in legalization on the nets that the repair made. The snapshot read hold
within 0.3 ps of the live estimate but setup about 12 ps better, so a setup repair on the live estimate follows
when setup is short.

On the head's tree stage, in 20 minutes on 6 threads:

=======================================  =========  =========  =========  =======
``5_1_grt``                              slow WNS   slow hold  fast hold  cells
=======================================  =========  =========  =========  =======
before (no hold repair)                  -1.3       -1.3       -18.9      182,655
snapshot, before the hold repair         +10.5      -1.6       -19.1      182,655
snapshot, after it                       +13.6      +26.3      +15.0      186,794
live estimate, end of the stage          +2.0       +26.5      +2.2       186,794
=======================================  =========  =========  =========  =======

The repair found 3,945 endpoints under the margin and inserted 4,115 hold buffers and 24 delay cells. The worst
fast-corner path at the end of the stage runs from the input port ``delta_queue[20]``; the next ones lie at
+10.3 ps and above.

Wires of nets that an ECO changes
---------------------------------

In the ECO rounds a delay cell on a load of an input port's buffer made that load read much less hold than it
should, and the rounds stacked up to three delay cells on a pin. One HB1 delay cell was inserted at a load of
``net2082`` (the buffer ``input2083`` of ``delta_valid[7]``, twelve loads) on the head's ``6_final`` and its
extraction, and hold was read at every load before and after, in two sessions: as the ECO rounds had it, with the
extraction alone, and with every net first estimated on placement and then given the extraction.

====================================  ===================  ===================  =========================
hold slack, ps                        the delayed load,    the delayed load,    the other eleven loads
                                      slow                 fast                 (change, slow and fast)
====================================  ===================  ===================  =========================
before the delay cell                 176.4                100.3
after it, extraction alone            161.8                68.0                 -0.6 to -1.3
after it, estimate under extraction   206.8                112.5                -2.7 to -9.0
====================================  ===================  ===================  =========================

With the extraction alone the delay cell made its load 14.6 ps worse at the slow corner: the cell's input is a
new pin on an extracted net and is not in the net's extracted network, and OpenSTA then timed it with no wire
from the driver. With the estimate underneath, the changed net takes Steiner wires and the delay cell gives its
load 30.4 ps more hold; the other loads then read 3 to 9 ps early, which is the safe side for hold. The ECO
rounds now estimate every net on placement before they read the extraction. (The comment in ``flow/eco.tcl``
puts that shift at 1 to 8 ps; the table above is the reading.) On the head's ``6_final`` the first round's
endpoint delay cells then took 5 pins in one pass and none in the next, where they had taken the same 5 pins
three times, and the round's routed extraction landed within 9 ps of its repair, where it had lost up to 29 ps:

=============================================  =========  =========  =========  =======
first ECO round on the head's ``6_final``      slow WNS   slow hold  fast hold  cells
=============================================  =========  =========  =========  =======
repaired, extraction alone                     +10.2      +12.4      +10.0      183,667
routed and extracted                           +10.0      -9.4       -19.3      183,667
repaired, estimate under extraction            +10.2      +12.4      +10.0      183,621
routed and extracted                           +8.6       +3.4       +5.8       183,621
=============================================  =========  =========  =========  =======

The worst hold after routing is now the input port path from ``config_in_data[20]`` to
``registers.write_data[20]``. Both rounds left the tree as it was, as the first round did then, and ran on a
layout without the hold repair at global route, which came later.

DRT-1231 in the ECO routes
--------------------------

Each ECO route stopped on a pin without an access point once or twice. The first stop of the head's first
round, ``snapshot_buffer.entries[121]$_DFF_P_/D``, was read on its databases before and after the round's repair:

- the cell, its master, place and orientation, and the 89 cells within 3 um along its rows and 1 um across them
  (taps included) were the same in ``6_final`` and ``7_1_eco_repaired``; only the fillers differed, which every
  routing session places after detailed routing, the first one included,
- its net ``fifo_write_data[55]`` was not touched by the repair and kept its wire,
- the router's own pin access found access points for every pin (``#stdCellPinNoAp = 0`` for 5,199 pins of 494
  unique instances).

The first round repeated with the changed repair above, which touched other cells (1,960 cells against 2,032),
stopped on the same two pins in the same order, after 13 and 15 minutes. So the stops do not follow the cells
that the ECO places. In the router's source, the error comes from a worker that takes in a pin but finds none of
its access points inside its routing box; in the first iteration on a routed database a pin is taken in where an
existing wire of its net ends on it. A wire that meets the pin in one worker while the access points chosen in
this run lie in the next one therefore stops the route. This is a reading of the source and the logs; it was
not traced inside the router. It is a property of the routed database and the router's worker grid, not of
the ECO's legalization, so the fix lies in the router. The flow keeps the retry, which reroutes the nets of the
cells within 2 um of the pin, writes each attempt to ``reports/STAGE_route_attempts.txt``, and needs the ECO
routes to be few.

Rounds that land
----------------

An ECO round now repairs only when its layout misses the trigger: setup or hold under 3 ps at either corner, a
slew or capacitance limit, or, where the round mends the tree, a tree pin over 58 ps at the slow corner. A round
that meets it writes its stage as a copy of the stage it read, and its routing session copies the outputs
without routing. The first round now also mends the tree nets that routing took over the 55 ps drive target,
which the second round did before. OpenSTA's fanout count crashed the session (signal 11), so the trigger leaves
fanout to sign-off. Both paths of the trigger ran on the head's ``7_1_eco``: with the trigger at -100 ps the
round wrote ``7_eco`` as a copy and its routing session wrote the GDS and picture without routing.

Threads
-------

Every stage of ``make signoff`` runs on 12 of the 15 cores, detailed routing on 10 and sign-off on 15.
Detailed routing took 28 to 30 GB on 8 threads, about 6.6 GB of its own and 2.7 GB a thread, so 10 threads keep
it near 34 GB on the 47 GB machine.

The placement stage of the clean run of ``eb9ae03`` was replayed from that run's ``3_2_stitch`` on 12 threads,
in a folder of its own and beside the running build and an ECO route. It wrote a database byte for byte equal to
the run's ``3_3_place.odb`` (MD5 ``0e9aa17a0b5c7a1b05514297d913ba14``), which is also the MD5 of release 1.0's
build of the same stage on 8 threads, so the stages up to placement give the same database at either count. An earlier replay of an ECO round's
repair on 4 threads had given the 8-thread build's hold buffers, delay cells and stage line exactly
(``runs/eco_hold_margin.rst``).

The clean run and its trial continuation
----------------------------------------

``make signoff`` ran from a clean checkout of ``eb9ae03`` with an empty build folder. Up to the finish stage it
went as the experiments above said it would: its placement equals release 1.0's byte for byte, and its tree and
global route stages read the same slack, cell counts and areas as the experiments' (their databases differ in
bytes). It stopped after 1 h 57 min in the first ECO round with EST-0104: the round now mends the tree
first, and the tree edits change the database outside the resizer, which the estimator refuses once it watches
the database. Commit ``724820a`` estimates the nets again after the tree edits and reads the extraction once
more. The same build then went on from its finish stage with that commit's scripts (``make eco views
macro-views``, then ``make signoff-run``). That continuation is a trial of the flow and not the release run,
since the scripts changed during the run.

=========================  =========  =========  =========  =======  ==========================================
stage                      slow WNS   slow hold  fast hold  cells    routing
=========================  =========  =========  =========  =======  ==========================================
``4_cts``                  +7.8       +13.4      +10.0      182,066
``5_1_grt``                +2.0       +26.5      +2.2       186,794
``6_final``, extracted     -1.7       +18.6      -0.4       186,794  no violation
``7_1_eco``, repaired      +10.1      +22.5      +10.0      188,108  20 tree drivers stronger, 4 tree edits
``7_1_eco``, extracted     -3.5       +9.6       -7.1       188,108  2 attempts, one DRT-1231 stop (20 min)
``7_2_eco``, repaired      +15.2      +15.2      +10.0      188,648
``7_2_eco``, extracted     +14.0      +18.9      +8.1       188,648  2 attempts, one DRT-1231 stop (19 min)
``7_3_eco``, ``7_eco``     +14.0      +18.9      +8.1       188,648  met the 3 ps trigger, no change
=========================  =========  =========  =========  =======  ==========================================

The finish stage now misses hold by 0.4 ps on one endpoint, where it missed by 24.5 ps with a TNS of -260 ps. The
first ECO round, which now mends the tree as well, lost 13.6 ps of setup and 17.1 ps of fast hold in its
routing: its tree edits time their new tree nets on estimates, and the misses after routing were scan shift hops
between units and register paths whose clocks the edits moved. The second round repaired on the extracted tree
and landed within 2.4 ps of its repair, and the third and fourth rounds found nothing to do. The run routed twice
in four attempts, where release 1.0's build routed four times in seven attempts.

Stage times
-----------

In minutes, each stage's own time. Release 1.0's build ran on 8 threads (``runs/release_build.rst``); the trial
ran on 12 (10 for detailed routing, 15 for sign-off), and its first ECO repair includes the stop on EST-0104 and
the restart with ``724820a``. ``runs/stage_times.rst`` has the trial's table as ``scripts/stage_times.py`` wrote
it from the build's file times.

=====================================  ==================  ==================================
stage                                  release 1.0 build   trial of ``724820a``
=====================================  ==================  ==================================
synthesis to placement                 9                   11
clock tree                             35                  29
global and detailed route              70                  68
finish                                 12                  6
ECO round 1, repair and route          56 (2 attempts)     75 (2 attempts; about 25 of it the stop)
ECO round 2, repair and route          62 (2 attempts)     52 (2 attempts)
ECO round 3, repair and route          63 (2 attempts)     7 (met the trigger)
ECO round 4, repair and route          43 (1 attempt)      4 (met the trigger)
views                                  11                  7
sign-off                               85                  85
=====================================  ==================  ==================================

Without the EST-0104 stop, whose cause is fixed, the trial's stages add up to about 5 h 19 min through sign-off,
against about 7 h 26 min for release 1.0's build. The 5-hour target for ``make signoff`` with the project's checks
is not shown yet. What limits it now: the two DRT-1231 stops cost 39 minutes, the first ECO round's tree edits
lose their margin in routing so that a second routed round follows (52 minutes), and sign-off itself takes
85 minutes. The next attempts are to build the tree to its slew limit at the tree stage, so that no tree
edit follows routing, and to find the pins that the router will stop on before the ECO route.

Sign-off of the trial
---------------------

``make signoff-run`` on the trial's ``7_eco`` ran ``signoff run --record -j 15`` in 85 minutes: SIGNOFF FAIL, with
28 checks passed and ``rebuilt`` failed, since the committed Liberty views were still release 1.0's three and the
run built six (frozen, antenna, levels, faults and record not applicable). The six are committed now, so that a
clean run of the head can be compared with them. Its figures:

==========================  ==================================
figure                      trial of ``724820a``, sign-off
==========================  ==================================
setup, slow / typ / fast    +14.0 / +184.2 / +268.2 ps
hold, slow / typ / fast     +18.9 / +13.8 / +8.1 ps, both modes
IR drop                     1.44% (10.1 mV)
power                       52.1 mW
placed cells                190,485
==========================  ==================================

The project's checks and view checks that ``make signoff-run`` runs after sign-off all passed on the trial's layout:
macro release, SLVT share (1,366 of 190,485 cells), keep-out, bank read slack, the scan shift through 24 chains,
reset outputs, clock slew at three corners in both modes, the abstract, and the model agreement for setup and hold
at all three corners within 0.8 ps. The target still ended with an error, because sign-off had failed.

Release 1.0.1's run
-------------------

``make signoff`` of commit ``f420cbd`` (the scripts of ``724820a``) from a clean checkout, on 12 threads a stage,
10 for detailed routing and 15 for sign-off, started at 20:40 and its sign-off ended after 5 h 35 min. The files
compared with the trial build's were byte-identical: ``1_synth.v``, ``3_3_place.odb``, ``4_cts.odb``,
``5_1_grt.odb``, ``5_2_route.odb``, ``6_final.v``, and ``7_1_eco.v`` and ``7_1_eco.def``; ``7_1_eco.spef``
differed in its date line only. The six Liberty views and the abstract equalled the committed ones, so sign-off's
``rebuilt`` passed. The ECO rounds ran as in the trial: the first repaired from -1.7 ps setup and -0.4 ps fast hold
with 2,812 cell changes and routed to -3.5 / -7.1 ps, the second repaired with 1,157 changes, and the third and
fourth met the 3 ps trigger. Each routed round stopped once on DRT-1231 after 20 minutes, on the trial's pins,
and routed on the retry in 26 and 27 minutes.

=====================================  ==================  ====================  ==========================
stage                                  release 1.0 build   trial of 724820a      release 1.0.1's build
=====================================  ==================  ====================  ==========================
synthesis to placement                 9                   11                    10
clock tree                             35                  29                    27
global and detailed route              70                  68                    64
finish                                 12                  6                     6
ECO round 1, repair and route          56 (2 attempts)     75 (2 attempts)       51 (2 attempts)
ECO round 2, repair and route          62 (2 attempts)     52 (2 attempts)       55 (2 attempts)
ECO round 3, repair and route          63 (2 attempts)     7 (met the trigger)   8 (met the trigger)
ECO round 4, repair and route          43 (1 attempt)      4 (met the trigger)   5 (met the trigger)
views                                  11                  7                     8
sign-off                               85                  85                    101
=====================================  ==================  ====================  ==========================

Sign-off took 101 minutes against the trial's 85 on the same layout. Three short sessions of
``scripts/port_clocks.tcl`` on one thread ran beside it for about 15 minutes; no other cause was looked for.
Through sign-off the run took 5 h 35 min, and 5 h 53 min with the project's checks, which shared the machine
with the release sign-off for their last 18 minutes. The 5-hour target is not met. What limits it is as in the
trial: the DRT-1231 stops (40 minutes), the second routed round after the first round's tree edits (55
minutes) and sign-off.

First whole build of the release 1.1 back end
=============================================

This record covers one ``make signoff`` from a clean checkout of ``acba527`` on this machine, with 12 threads a
stage, 10 for detailed routing and 15 for sign-off. It is the first build of the back end described in *Back-end
recovery trial* from synthesis on, with one addition: placement builds buffer trees on nets of high fanout. The
build is not release 1.1, because its ECO rounds left slew misses and the tree change below, which was made while
it ran, is not in it. Stage figures are from the stage logs (``report_stage`` lines, slow and fast corners).

The core reset's fan-out
------------------------

The ECO rounds of trial 1 did not converge on paths from ``core_reset_sync.second_stage``. Read on release
1.0.1's placement, the reset's 602 loads hung on a chain of 18 repair buffers, 610 ps from the synchronizer to its
first inverter, and that path was the worst of the block at placement (-1.7 ps with ideal clocks)::

     2   62.7   62.7 ^ core_reset_sync.second_stage/QN (DFFASRHQNx1_ASAP7_75t_L)
     5   28.4   91.0 ^ load_slew15026/Y (BUFx3_ASAP7_75t_SL)
     ...
     7   31.0  610.1 ^ load_slew14989/Y (BUFx6f_ASAP7_75t_L)
    18   29.4  639.5 v _198902_/Y (INVx6_ASAP7_75t_L)

``repair_design`` mends a long net's slew from the loads back toward the driver, so loads spread over the die end
up on a chain. Placement now builds a tree on every net of more than 64 loads before ``repair_design``
(``flow/fanout_tree.tcl``): the loads are halved along the longer side of their box until no group holds more than
24, a BUFx4f at each group's centroid drives the group, and the buffers are grouped the same way until the driver
has at most 24 of them. Three ways were run from release 1.0.1's stitched netlist at 4 threads:

======================================  ==========  =========  ========  ========================
placement                               worst ps    total ps   buffers   reset to its tree leaves
======================================  ==========  =========  ========  ========================
release 1.0.1                           -8.5        -67.4      13,971    610 ps, 18-buffer chain
``set_max_fanout 20`` on the design      -7.9        -102.4     10,947    386 ps, then a chain
buffer trees over 64 loads              -3.7        -16.3      11,233    319 ps
======================================  ==========  =========  ========  ========================

``repair_design -buffer_gain`` is deprecated in this OpenROAD and stopped with EST-0104, so it was not compared.
The trees cover 596 nets with 3,195 buffers. The build's placement gave the same cell count and placed timing as the 4-thread trial.

Stages
------

=====================================  ==============  ==============================  ==================
stage                                  cells           setup / fast hold, ps           finished (UTC)
=====================================  ==============  ==============================  ==================
placement                              166,780         -3.7 (ideal clocks)             10:55
tree stage                             165,223         -1.6 / +5.0                     11:22
global route                           167,003         +5.0 / +6.1                     11:44
detailed route, 0 violations           167,003                                         12:41
finish (extracted)                     167,003         -18.1 / +0.2 (slow hold -6.2)   12:51
ECO 1 repair                           167,673         +15.2 / +5.0                    13:10
ECO 1 route (retry after DRT-1231)     167,673         -22.6 / -27.7                   14:06
ECO 2 repair                           167,907         +16.3 / +5.0                    14:17
ECO 2 route                            167,907         +15.1 / +4.6                    14:40
=====================================  ==============  ==============================  ==================

The tree stage placed 5,236 hold buffers and 583 delay cells (*Hold buffers of the tree stage*) against 17,946 hold
cells in release 1.0.1's. The build started at 10:45.

What the first ECO round's routing did
--------------------------------------

The first round repaired to +15.2 ps of setup, and its routing, which stopped once on an SI pin without an
access point (DRT-1231, ``g_bank[4].queue_bank.staging.entry_local[19]``) and routed on the retry, came out at
-22.6 ps of setup, -11.3 and -27.7 ps of hold, 66 slew misses, 2 capacitance misses and a gated tree net at
149.6 ps. The second round made two tree drivers stronger and met setup and hold after routing, but 60 slew misses
and one capacitance miss stayed, on data nets with slews of 322 to 791 ps against the kit's 320 ps. The third round's
repair changed 43 cells and still read 60 slew misses and one capacitance miss after it. Why ``repair_design`` leaves these
routed detours alone was not read.

The misses sit in one region of queue bank 4, around 60 to 110 um east and 70 to 105 um north, on nets the round
had changed, many of them inputs of the fanout trees' buffers. Their new routes are detours. One of them::

    net g_bank[4].queue_bank.candidate_length[96], NAND2x1 at (95, 105) to wire18114 at (66, 86), 48 um apart
    wire capacitance 22.8 fF after detailed route, 47.2 fF after the first ECO round's routing
    guide of the round's incremental global route spans 147 um; a full global route of the repaired layout, 120 um

A full global route of the repaired layout detours as well, so the cause looks like congestion in that region
rather than the incremental router alone. The cell area there is no higher than in release 1.0.1's build, but the
region holds stacks of the trees' leaf buffers. The queue banks' select nets of 140 to 200 loads drive the same
mux cells, so their trees grouped the same loads and put their leaves on the same spots: one 10 um square held 88
leaf buffers of 88 different trees, driving 1,934 load pins, and another 73. The head (``a0a04e3``) builds trees
only on nets of more than 200 loads, 12 nets with 264 buffers, which leaves those select nets to
``repair_design`` as in release 1.0.1. On the build's stitched netlist (4 threads) the core reset still reaches
its tree leaves in 319 ps with +41 ps of slack, and placed timing is -8.5 ps worst and -48.4 ps total with 13,912
buffers. Whether this removes the detours was not run.

Clock tree of the build
-----------------------

``scripts/port_clocks.tcl`` on the first round's extracted layout gave a ``core_clk`` mean insertion of 327.6 ps at
the slow corner (421.9 ps at release 1.0.1). The port registers lay from -48.7 to +25.5 ps of the mean, against
-31.3 to -0.3 ps at release 1.0.1. Two registers set the early end, ``header_address[12]`` (-48.7 ps) and
``config_out_data[2]`` (-45.3 ps), on leaves 255 and 127 of the free registers' tree; every other port register
lay within -19.4 ps. The tree stage's own step that moves port registers toward the mean moved none.

Power of the tree
-----------------

OpenSTA on the global-route databases at the typical corner, every clock toggling and an input activity of 0.1,
read the clock group at 14.8 mW against 15.4 mW in release 1.0.1's build, only 4% less. The tree holds as many
BUFx12f as before (2,424 against 2,427), since most of them sit under the clock gates: the builder gives each
gated net an H-tree of its own with a buffer on every branch, 3 buffers for up to 28 registers and 9 for up to
112, and 1,713 of its 2,183 buffers were under gates.

Three changes to that part of the tree were run as tree stages on the build's placement:

=================================================  ==========  =============  ===========  ==============
tree stage                                         tree mW     mean after     cells after  hold cells
                                                   (OpenSTA)   gate moves ps  tree stage   
=================================================  ==========  =============  ===========  ==============
the build (``acba527``)                            14.8        321.7          165,223      5,819
gates drive one level of buffers of their own      (stopped)   350.0          (stopped)    (stopped)
buffers under the gates sized to their loads       12.6        324.6          165,445      6,063
leaves and buffers under the gates sized           11.7        326.7          165,809      6,403
=================================================  ==========  =============  ===========  ==============

Hold cells are the ``holdN`` buffers and ``hold_pin_N`` delay cells in each stage's database. The first change left the gated
nets to the flow (``set_cts_config -skip_nets``), each gate driving one buffer for every group of up to 24
registers. The builder then balanced the shallower gated branches against the free registers with 363 delay
buffers, 135 gate nets broke their slew limit, and the mean rose by 28 ps, so the stage was stopped. The sizing
keeps the builder's tree and gives each leaf and each buffer under a gate the smallest of BUFx4f, BUFx6f and
BUFx12f that keeps its loads under 40 ps. The sizing adds 244 to 584 hold cells at the tree stage, for a cause that
was not read. The last row went on through global route with +5.1 ps of
setup and +12.2 / +6.0 ps of hold, and it is on the head (``7531fbe``), with the ECO rounds free to make those
buffers stronger again.

Sign-off
--------

The build's sign-off, run whole by ``make signoff``, gave SIGNOFF FAIL. 27 checks passed, ``electrical`` failed on
the routed detours (60 slew misses at the slow corner, worst ``wire18114/A`` at 786 ps against 320 ps, and one
capacitance miss at ``_161812_/Y``, 48.1 fF against 46.1 fF, in both modes), and ``rebuilt`` failed because the
committed views are still release 1.0.1's, as they are in any build before its views are committed.

===================================  ==========================  ==========================
figure (sign-off's ``report.json``)  release 1.0.1               build of ``acba527``
===================================  ==========================  ==========================
setup slack, slow / typical / fast   +14.0 / +184.2 / +268.2 ps  +14.4 / +198.4 / +284.3 ps
hold slack, slow / fast              +18.9 / +8.1 ps             +7.1 / +5.0 ps
worst clock slew                     54.0 ps                     54.6 ps
port skew, ``core_clk``              34.5 ps                     48.3 ps
static IR drop                       1.44%                       1.30%
total power                          52.1 mW                     51.7 mW
placed cells                         190,485                     169,753
===================================  ==========================  ==========================

Power at sign-off
-----------------

Sign-off's ``power`` check passed on the build's final layout (``7_eco``), and ``scripts/clock_power.py`` split
its per-instance table. The block's own logic and clock drew 22.87 mW against 23.32 mW at release 1.0.1, so with
the 24 macros at 28.8 mW the total is about 51.7 mW against the 50.0 mW target.

======================  ==============  ====================
group                   release 1.0.1   build of ``acba527``
======================  ==============  ====================
clock network           7.69 mW         7.74 mW
registers               7.75 mW         7.81 mW
hold cells              0.51 mW         0.13 mW
repair buffers          3.05 mW         1.66 mW
other logic             4.30 mW         5.52 mW
block, without macros   23.32 mW        22.87 mW
======================  ==============  ====================

The script counts the fanout trees' 3,194 buffers (1.10 mW) under other logic. The clock network did not fall:
its BUFx12f drew 3.29 mW inside the cells and 3.66 mW in their nets, as at release 1.0.1. The head's sizing of the
leaf and gated buffers took the tree's internal power 38% lower and its net power 6% lower in OpenSTA at the tree
stage; applied to these figures that would be about 1.5 mW, which leaves the total near 50.1 mW. That estimate
was not run through sign-off.

The head through global route
-----------------------------

The head (``fff5901``) ran from synthesis through global route in a clean checkout on 4 threads a stage, both its
changes together: fanout trees only over 200 loads (12 nets, 264 buffers) and the sized leaf and gated buffers.

=====================================  ====================  ==================
figure                                 build of ``acba527``  head, 4 threads
=====================================  ====================  ==================
placed timing, worst / total ps        -3.7 / -16.3          -8.5 / -48.4
registers' mean after gate moves, ps   321.7                 326.7
cells after the tree stage             165,223               168,181
hold cells after the tree stage        5,819                 6,123
setup / fast hold, tree stage, ps      -1.6 / +5.0           +9.7 / +5.0
cells after global route               167,003               169,722
hold cells after global route          6,949                 7,131
setup / fast hold, global route, ps    +5.0 / +6.1           +4.7 / +6.0
clock group, OpenSTA at global route   14.8 mW               11.7 mW
=====================================  ====================  ==================

The clock group is OpenSTA's at the typical corner on the global-route database, every clock toggling and an
input activity of 0.1. Its combinational group rose by 0.9% at the same time, from the repair buffers that the
select nets take again. Detailed routing and the ECO rounds of the head were not run.

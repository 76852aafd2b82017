Hold margins by endpoint class
==============================

In release 1.0.1's flow, the tree stage and the global-route stage repair hold with 15 ps over the SDC's 10 ps hold
uncertainty (the tree stage's endpoint delay cells with 10 ps), and the routed ECO rounds with 10 ps. One margin
serves every endpoint, although the endpoints differ in how far their hold slack moves once the design is routed and
extracted. This record measures that movement per endpoint class on release 1.0.1's build (make signoff from a clean
checkout of f420cbd), from the tree stage (``4_cts``) and from the global-route stage (``5_1_grt``) to the final
layout (``7_eco`` with its extraction, the layout that sign-off reads), and derives a margin per class from it. The
flow was not changed.

How it was read
---------------

``scripts/hold_margin_census.tcl`` loads one database per session and writes the worst hold path of every hold
endpoint at the slow and fast corners: slack, startpoint, the cells of the path with their masters and delays, and
the capture clock's arrival. A last session joins the three tables. The classes are those of the tree stage's hold
buffer census (*Hold buffers of the tree stage*, "How it was read"), with one more, the clock-gate enables, which
that census never met because no hold cell delays one. All 39,268 endpoints appear at every stage.

Each session loads its database as its stage did and stops unless its worst hold at both corners comes within
0.5 ps of the stage's last line in its log, and unless its cell count equals the log's.

=========  ===========================================  ==============  ==============  ======  ========
stage      parasitics                                   session hold    stage log       time    memory
                                                        slow / fast ps  slow / fast ps
=========  ===========================================  ==============  ==============  ======  ========
4_cts      placement estimate, tree wires on M5,        13.4 / 10.0     13.4 / 10.0     4:00    3.5 GB
           constraints read twice as the stage does
5_1_grt    global routes made again, read as SPEF       21.7 / -2.6     26.5 / 2.2      3:09    3.5 GB
7_eco      the stage's extraction at both corners       18.9 / 8.1      18.9 / 8.1      4:37    4.2 GB
=========  ===========================================  ==============  ==============  ======  ========

The sessions ran one at a time on 2 threads, and the join took 9 s. Time is wall-clock time and memory the peak
resident size. The parasitics are read with ``read_spef -reduce``. On the global-route estimate it gave the same
slack as the full networks at all 78,536 endpoints and corners, and it cut that session's memory from 4.4 to
3.5 GB.

At the tree stage and on the final layout, the sessions read the same slack to 0.01 ps as the stages' own hold
reports at the ten endpoints that each report lists.

The global-route estimate
-------------------------

The global-route stage's database holds no routes that OpenROAD can estimate from. ``read_guides`` loads
``5_1_grt.guide`` but allows no parasitics estimation from them (GRT-0008), and the session that tried it read
hold at -33.5 and -34.5 ps. We therefore routed ``5_1_grt.odb`` again with the layer adjustments that the stage
settled on (M2 0.50 to M7 0.20, 50 congestion iterations), wrote the estimate with
``estimate_parasitics -global_routing -spef_file`` and read it for both corners after the constraints, as the
stage's own hold snapshot is read. That routing session took 5 min 8 s and 4.5 GB, and its two corner files came
out identical.

This is a new route of the same placement, not the stage's own, and it reads differently at some endpoints. The
worst hold is 4.8 ps below the stage's line at both corners. Of the ten endpoints in the stage's hold report, the
telemetry registers agree within 0.6 ps, while the input-port registers read 6 to 17 ps higher, since the port
budgets' reference register is chosen on this session's clocks. At the fast corner, 403 endpoints read under
12.8 ps, where the stage's report puts only four, and the worst of them
(``g_hist_bank[2].hist_bank.sweep_result_data[19]``, -2.6 ps) is not among those. That session therefore ran with
a tolerance of 5 ps on the stage line (``HOLD_TOLERANCE_PS=5``), and the global-route figures below carry this
spread. At the default 0.5 ps the script stops on it::

    hold_margin_census: 5_1_grt worst hold slow 21.7 ps, fast -2.6 ps (5_1_grt line: 26.5, 2.2)
    hold_margin_census: FAIL session hold differs from the 5_1_grt line by more than 0.5 ps

Note also that the stage's repair reads a snapshot on which the nets that it changes run on placement estimates.
Its own log reads fast hold at 15.0 ps after the repair and at 2.2 ps on the global routes at the stage's end, so
at the worst endpoint the repair saw 12.8 ps more than the stage's own global-route reading of the result. The
figures here start from a global-route reading, not from the repair's snapshot.

Which endpoints count
---------------------

A change (final slack less the stage's) is kept only where no cell of the endpoint's worst path, at the stage or
on the final layout, was added, removed or given another master in between. The launch and capture registers
count as cells of the path, so a VT swap of either excludes the endpoint. Changes of the clock tree stay in,
including the first ECO round's 20 stronger tree drivers and 4 tree edits.

The excluded endpoints are the ones that the later stages repaired, which removes the worst part of the tail. For
those whose paths only gained cells, the script also gives the change with the added cells' delay taken out. This
estimate ignores the wire and load that the cells changed, but it shows what the exclusion hides.

Tree stage to final layout
--------------------------

Change of hold slack in ps, final less ``4_cts``, at the percentiles given:

====================  ======  =====  ========  =====  =====  =====  =====  =====  =====
class                 corner   kept  excluded    min   0.1%     1%     5%    50%    95%
====================  ======  =====  ========  =====  =====  =====  =====  =====  =====
scan shift Q to SI    fast    14596      4070  -40.4  -34.9   -9.8   -3.3    0.1    4.7
scan shift Q to SI    slow    14596      4070  -70.7  -58.0  -17.3   -4.5    0.4    7.5
functional D          fast    15826      2298  -42.1  -29.4  -18.6  -12.2   -0.2   12.2
functional D          slow    15807      2317  -82.1  -54.6  -28.4  -20.9   -0.3   23.4
macro pin             fast     1197       419  -45.5  -45.3  -24.3  -14.2   -2.0   11.9
macro pin             slow     1209       407  -80.5  -79.1  -29.8  -20.8   -2.8   21.4
D from an input port  fast      165       394  -17.3  -17.3  -16.6  -12.7   -1.2    6.0
D from an input port  slow      169       390  -30.4  -30.4  -30.3  -23.9   -7.5    5.1
SI from scan_in       fast        3        21  -15.5  -15.5  -15.5  -15.5   -7.9   -7.9
SI from scan_in       slow        3        21  -21.9  -21.9  -21.9  -21.9  -20.8  -20.8
clock-gate enable     fast      265        14  -24.4  -24.4  -18.5  -15.3   -7.5    1.3
clock-gate enable     slow      265        14  -37.9  -37.9  -37.2  -29.2  -15.0   -1.1
====================  ======  =====  ========  =====  =====  =====  =====  =====  =====

The same for the kept endpoints that the tree stage left within 0 to 25 ps, the ones that a margin decides. The
slow corner has two of them, because its slack lies far above the fast corner's:

====================  ======  =========  =====  =====  =====  =====  ====  ====
class                 corner  endpoints    min   0.1%     1%     5%   50%   95%
====================  ======  =========  =====  =====  =====  =====  ====  ====
scan shift Q to SI    fast         9846  -16.4  -11.4   -7.3   -2.5   0.1   3.6
functional D          fast         1084  -13.2  -13.1  -11.4   -9.6  -1.4  14.4
macro pin             fast          548  -13.9  -13.9  -12.9  -10.1  -0.4  11.9
D from an input port  fast           91   -5.9   -5.9   -5.9   -3.9  -0.1   6.0
D from an input port  slow            2   -3.6   -3.6   -3.6   -3.6  -3.6  -3.6
SI from scan_in       fast            1   -7.9   -7.9   -7.9   -7.9  -7.9  -7.9
====================  ======  =========  =====  =====  =====  =====  ====  ====

Excluded endpoints whose paths only gained cells, with the cells' delay taken out, at the fast corner (near: within
0 to 25 ps at the stage):

====================  =========  ======  ======  ======  ======  ======  ====  =======
class                 endpoints     min    0.1%      1%      5%     50%  near  near 1%
====================  =========  ======  ======  ======  ======  ======  ====  =======
scan shift Q to SI         4068   -49.9   -48.4   -35.4   -19.9    -3.0  3894    -24.5
functional D               1675   -92.0   -65.7   -54.7   -37.4   -12.7   532    -30.8
macro pin                   410  -100.7  -100.7   -67.0   -46.0   -14.5   303    -38.8
D from an input port        390   -23.8   -23.8   -23.0   -15.6    -2.4   359    -21.9
SI from scan_in              21    -4.6    -4.6    -4.6    -3.5     1.2    21     -4.6
====================  =========  ======  ======  ======  ======  ======  ====  =======

Global-route stage to final layout
----------------------------------

====================  ======  =====  ========  =====  =====  =====  =====  =====  ====
class                 corner   kept  excluded    min   0.1%     1%     5%    50%   95%
====================  ======  =====  ========  =====  =====  =====  =====  =====  ====
scan shift Q to SI    fast    17624      1042  -45.0  -22.1  -14.2   -4.9   -0.2   3.7
scan shift Q to SI    slow    17624      1042  -88.6  -36.4  -23.2   -7.6   -0.6   5.4
functional D          fast    16884      1240  -43.8  -25.2  -17.6  -13.7   -0.8  14.4
functional D          slow    16881      1243  -61.2  -42.2  -30.1  -23.4   -2.0  23.0
macro pin             fast     1370       246  -67.1  -53.7  -40.9  -20.6   -7.4   8.4
macro pin             slow     1384       232  -76.6  -74.8  -54.0  -32.1  -12.4  13.9
D from an input port  fast      536        23  -19.8  -19.8  -13.5   -7.1   -1.2  10.9
D from an input port  slow      536        23  -31.6  -31.6  -28.8  -24.1  -15.6   4.5
SI from scan_in       fast       24         0  -10.6  -10.6  -10.6   -3.3    8.2  15.1
SI from scan_in       slow       24         0  -26.6  -26.6  -26.6  -19.6   -2.0  10.1
clock-gate enable     fast      268        11  -33.0  -33.0  -25.8  -18.3  -12.0  -0.4
clock-gate enable     slow      268        11  -55.6  -55.6  -48.8  -32.4  -21.2  -1.7
====================  ======  =====  ========  =====  =====  =====  =====  =====  ====

Kept endpoints within 0 to 25 ps at the stage:

====================  ======  =========  =====  =====  =====  =====  ====  ====
class                 corner  endpoints    min   0.1%     1%     5%   50%   95%
====================  ======  =========  =====  =====  =====  =====  ====  ====
scan shift Q to SI    fast        11700  -14.4  -12.7   -8.8   -3.0  -0.1   3.4
scan shift Q to SI    slow            2   21.5   21.5   21.5   21.5  21.5  21.5
functional D          fast         1048  -14.4  -13.5  -11.8  -10.6  -0.4  18.7
macro pin             fast          304  -14.5  -14.5  -13.4  -12.2  -2.8   9.5
D from an input port  fast          168   -9.8   -9.8   -8.0   -5.0  -0.6   4.4
SI from scan_in       fast           14    3.2    3.2    3.2    3.2   8.2  14.7
====================  ======  =========  =====  =====  =====  =====  ====  ====

Excluded endpoints whose paths only gained cells, with the cells' delay taken out, at the fast corner:

====================  =========  =====  =====  =====  =====  =====  ====  =======
class                 endpoints    min   0.1%     1%     5%    50%  near  near 1%
====================  =========  =====  =====  =====  =====  =====  ====  =======
scan shift Q to SI         1040  -40.6  -38.8  -27.5  -23.2    3.3   896    -25.1
functional D               1010  -38.9  -37.5  -29.7  -25.6  -12.8   258    -29.7
macro pin                   246  -67.2  -67.2  -62.2  -43.9  -18.0   136    -43.9
D from an input port         23  -25.0  -25.0  -25.0  -20.7   -6.1    15    -12.2
====================  =========  =====  =====  =====  =====  =====  ====  =======

Margins
-------

For a trial margin, an endpoint that the stage left at 25 ps or less is taken to sit at the margin, where the
repair would leave it, and the others keep their slack. The margin of a class is the smallest whole number of ps
that leaves at most 0.5% of the class's endpoints under 0 ps on the final layout at either corner. The fast corner
sets every figure. Some endpoints above 25 ps at the stage still end short, and no margin reaches them, so they
are counted apart. The first figure uses the kept endpoints only, and the second adds the excluded ones whose
paths only gained cells.

====================  ==========  ===============  ===========  ===============  ==============  ==============
class                 tree, kept  tree, with the   route, kept  route, with the  proposed, tree  proposed, route
                                  repaired                      repaired
====================  ==========  ===============  ===========  ===============  ==============  ==============
scan shift Q to SI    9           21               10           18               21              18
functional D          9           18               10           14               18              14
macro pin             13          30 (13 beyond)   14           23 (12 beyond)   30              23
D from an input port  6           23               7            10               23              10
SI from scan_in       8           8                0            0                23              10
clock-gate enable     0           0                0            0                18              14
====================  ==========  ===============  ===========  ===============  ==============  ==============

We propose the figures with the repaired endpoints, each on top of the SDC's 10 ps. The kept endpoints alone give 9
to 14 ps for the large classes, a little under today's 15 ps, but they leave out exactly the endpoints that went
short and were mended later. With those added back, the scan shift and functional D classes need 18 to 21 ps at the
tree and 14 to 18 ps at global route, and the macro pins 30 and 23 ps. At the macro pins, 13 and 12 endpoints that
the stage left above 25 ps end short in any case, which a margin at the stage cannot prevent. The input-port
registers need 23 ps at the tree but only 10 ps at global route, from where their changes are smaller. The 24 scan
inputs from ``scan_in`` and the 279 clock-gate enables are too few or too far from the margin for a figure of their
own, so the proposal gives them the figures of the D from an input port and functional D classes. The global-route
figures rest on the second route described above, and none of these margins has been tried in a build, so their cost
in hold cells and setup is not known.

Endpoints that lost more than 10 ps
-----------------------------------

Most of the kept endpoints that lost more than 10 ps lost it on the clock side: the change of the launch clock
and clock-to-output, of the capture clock and of pessimism removal, against the change of delay from the
startpoint to the endpoint.

====================  ===============  ===============  ===============  ===============
class                 tree, fast       tree, slow       route, fast      route, slow
                      (clock side)     (clock side)     (clock side)     (clock side)
====================  ===============  ===============  ===============  ===============
scan shift Q to SI    140 (140)        329 (329)        418 (418)        695 (693)
functional D          1,470 (1,273)    4,165 (3,981)    2,670 (2,467)    4,814 (4,500)
macro pin             162 (120)        442 (415)        498 (405)        753 (647)
D from an input port  15 (1)           62 (36)          9 (0)            429 (419)
SI from scan_in       1 (0)            2 (0)            1 (0)            4 (0)
clock-gate enable     75 (74)          200 (199)        173 (171)        237 (235)
====================  ===============  ===============  ===============  ===============

The scan shift hops lose on the clock side almost without exception. Their data delay changes by -22 to +16 ps,
while the launch clock arrives up to 60 ps (from the tree) and 86 ps (from global route) earlier than at the stage,
or the capture clock up to 51 ps later. An earlier launch fits the first ECO round's stronger tree drivers, but the
branches were not traced. The input-port registers at the slow corner lose up to 32 ps because their capture clock
comes 22 to 31 ps later on the routed tree, of which the move of the port budgets' reference register returns 8 to
19 ps, and because the path from the input buffer reads 11 to 19 ps faster on the extraction, all in the worst
cases. On the data side of the functional registers, the global routes read some long data nets slower than
extraction does, which leaves those endpoints with more hold at the stage than they keep.
``g_bank[4].queue_bank.update.s5_aux[19]`` went from 126.7 to 167.0 to 123.1 ps at the three stages with the same
cells on its path. Such endpoints have ample slack. Some lines from the join follow, the first from the tree stage's
comparison, the next two from the global-route stage's::

    grant.g_slot[2].stored_dequeue_sum[2]$_DFF_P_/SI from grant.g_slot[2].stored_dequeue_sum[5]$_DFF_P_/QN: 55.5 to 15.0 ps, change -40.4, data -0.2, launch -15.5, capture 21.4, rest -3.4
    row_buffer.spare_queue[82]$_DFF_P_/D from delta_queue[82]: 70.5 to 38.9 ps, change -31.6, data -17.4, launch 7.9, capture 22.6, rest 0.4
    g_bank[0].queue_bank.memory.g_pair.g_macro[1].macro/wdata_in[41] from g_bank[0].queue_bank.update.record[41]$_DFF_P_/QN: 139.5 to 72.4 ps, change -67.1, data -50.0, launch -5.7, capture 11.9, rest 0.4
    margin 4_cts scan shift Q to SI: 9 ps on kept endpoints, 21 ps with the repaired ones
    margin 5_1_grt macro pin: 14 ps on kept endpoints, 23 ps with the repaired ones

The worst path's startpoint decides between functional D and D from an input port, and 78 endpoint corners change
class between a stage and the final layout. The tables use the final layout's class.

Checks of the script
--------------------

Given the placed database in place of the tree stage's, and then an extraction file that does not exist, the
script stopped with exit status 1 (paths shortened here)::

    hold_margin_census: 3_3_place has 159115 cells and 0 hold cells, its log 182066 cells (4_cts)
    hold_margin_census: FAIL .../3_3_place.odb holds no hold buffers or delay cells
    hold_margin_census: FAIL cannot read .../7_eco_missing.spef (HOLD_SPEF)

The global-route session at the default tolerance, shown above, stopped in the same way.

Margins taken by the flow
-------------------------

The figures above come from a flow whose first routed ECO round edited the tree: it made 20 tree drivers stronger
and split four tree nets after routing, and the scan hops' tail of losses over 10 ps is clock-side almost without
exception. The flow that follows this record builds the tree to its slew limit at the tree stage instead, so that
edit and most of that tail should go. We therefore take the tail that the kept endpoints give (the "kept only"
column) rather than the one that the repaired endpoints add, and leave what remains to the routed ECO round, which
now repairs hold with 5 ps in hand and starts a round only below 0.5 ps:

====================  ==========  ============  ==================================================
class                 tree stage  global route  how the margin is given
====================  ==========  ============  ==================================================
scan shift Q to SI    5           6             the repair's own margin (base)
functional D          9           10            a delay cell at each D pin still short of it
macro pin             13          14            hold uncertainty raised on the macros' clock pins
D from an input port  8           7             uncertainty raised on the capturing registers
SI from scan_in       8           7             as D from an input port
====================  ==========  ============  ==================================================

The scan shift margin lies under the 9 to 10 ps that the kept endpoints call for. Four in five hold cells served
that class, and at 9 ps the tree stage would have kept most of the cells that served the margin alone, so the
first trial took 5 and 6 ps and measured what the routed layout then needs (*Back-end recovery trial*). The
margins stand in ``flow/settings.tcl``.

Repair buffers by cause
=======================

The final layout of release 1.0.1's build (make signoff from a clean checkout of f420cbd) holds 15,780 repair
buffers: 9,309 ``load_slewN`` and 6,158 ``wireN`` from ``repair_design``, 310 ``rebufferN`` and 3 ``splitN`` from
``repair_timing``. At the typical corner of sign-off they draw 3.05 mW of the block's 23.32 mW (1.60 mW
``load_slew``, 1.40 mW ``wire``). This record sorts them by the stage that made them and by the limit that the net
under them would break without them, to find the ones that the flow could stop making. No flow setting was changed.

How it was read
---------------

``scripts/repair_buffer_census.tcl`` lists the repair buffers of each stage database in a session of its own and
takes as a buffer's stage the earliest one in an unbroken run of stages that holds its name. No name came back at
a new place (the largest move of a kept cell was 2.7 um), and the stage counts agree with the stage logs: the place
stage leaves 13,517 repair buffers in its database, 13,457 from ``repair_design`` and 70 from ``repair_timing``
less 10 that it removed, and 13,515 of them reach the final layout. Each buffer is charged to the net above its
chain of repair buffers, with the chain's other loads as the net's loads.

The session then removes all repair buffers from its copy of ``7_eco.odb``, estimates every net on the final
placement and reads the slow corner's checks. The clocks, limits, drives and loads come from the func constraints,
and the test enables are left free, as the place stage repairs them. A net is *over a limit* when the checker lists
one of its pins, *margin only* when it stays under the limits but breaks them less the flow's 15 % slew and
capacitance margins, and *within limits* otherwise. Every violating pin carries the kit's 320 ps slew limit, the
output pins have their own capacitance limits, and neither the kit nor the constraints give a fanout limit, so
fanout decides none.
The script stops with an error when the violations that it reads differ from the checker's counts, when a stage
file is missing or when the layout is not routed. ``scripts/repair_buffer_report.py`` adds the power of each
buffer from sign-off's per-instance table, the stage logs' repair lines and the synthesized netlist.

Note that the verdicts rest on the placement estimate. The tree, global-route and ECO stages repaired on longer
wires (global routes, then extraction), so a net that reads within limits here was not always within them there.

Where they come from
--------------------

=========  =========  =====  =======  =======  =======  =======  ========
kind       3_3_place  4_cts  5_1_grt  7_1_eco  7_2_eco  total    mW
=========  =========  =====  =======  =======  =======  =======  ========
load_slew      8,363    719      217        9        1    9,309     1.596
wire           5,082    758      258       58        2    6,158     1.404
rebuffer          70    117      109        8        6      310     0.045
split              0      2        1        0        0        3     0.001
total         13,515  1,596      585       75        9   15,780     3.046
=========  =========  =====  =======  =======  =======  =======  ========

The stage logs give these repair lines (RSZ-0034, -0036, -0038, -0040/-0045, -0059). No stage reports a fanout
violation (RSZ-0035) or a long wire (RSZ-0037), and none prints RSZ-0058, so ``repair_design`` ran with no wire
length limit.

=========  ======  ===  =============================  ===============  =======
stage      slew    cap  repair_design buffers (nets)   repair_timing    removed
=========  ======  ===  =============================  ===============  =======
3_3_place   2,674  927  13,457 (2,674)                              70       10
4_cts         716   16  1,477 (702)                                120        2
5_1_grt       232   12  475 (236)                                  110        0
7_1_eco        42    0  67 (42)                                      8        0
7_2_eco         2    0  3 (2)                                        6        0
=========  ======  ===  =============================  ===============  =======

Why they are there
------------------

With its repair buffers removed, the final layout has 134,690 slew and 889 capacitance violations. By the net that
each buffer sits on:

=========================================  =====  =======  ========  ===============
cause                                      nets   buffers  mW        mW internal and
                                                                     leakage
=========================================  =====  =======  ========  ===============
over a limit, slew and capacitance           889    8,650     1.560            0.570
over a limit, slew                         1,695    4,635     1.029            0.376
margin only, slew                            725    1,484     0.256            0.097
margin only, slew and capacitance              8       16     0.005            0.002
margin only, capacitance                       4        8     0.001            0.001
within limits                                369      674     0.148            0.059
setup repair (rebuffer, split)               153      313     0.046            0.016
=========================================  =====  =======  ========  ===============

The ``load_slew`` and ``wire`` buffers by stage show where the margins act:

=========  =====  ============  ===========  =============  ========
stage      nets   over a limit  margin only  within limits  mW
=========  =====  ============  ===========  =============  ========
3_3_place  2,700        13,193          110            142     2.697
4_cts        707            64        1,349             64     0.214
5_1_grt      239            25           32            418     0.073
7_1_eco       42             3           16             48     0.015
7_2_eco        2             0            1              2     0.002
=========  =====  ============  ===========  =============  ========

The place stage repairs with no margin, and nearly all of its buffers sit on nets that break the limit. The tree
stage repeats the repair with 15 % margins, and 1,349 of its 1,477 buffers go to nets that read between 85 % and
100 % of the limit (the worst pin of such a net reads 276, 294 and 315 ps at the 10th, 50th and 90th percentile).
The global-route stage's buffers mostly sit on nets that are within limits on the placement estimate.

The net classes are taken from the loads and names, in this order:

===================  ==========================================================
class                taken when
===================  ==========================================================
scan enable/test     the source is ``scan_enable`` or ``test_mode``, or most loads are SE pins
reset                the source or the net is named with rst or reset
clock-gate enable    a load is an ICG enable
scan chain hop       a load is an SI pin and the fanout is 3 or less
port                 the source is an input port or a load is an output port
high-fanout control  the fanout is 32 or more
wide data bus        the net or its source is a bit of a bus of 16 bits or more
other                none of the above
===================  ==========================================================


===================  =====  =======  ============  ===========  =============  ========
class                nets   buffers  over a limit  margin only  within limits  mW
===================  =====  =======  ============  ===========  =============  ========
high-fanout control  1,316    9,152         8,988          137             27     1.740
other                2,038    4,841         3,030        1,079            732     0.906
scan enable/test         2      678           678            0              0     0.009
wide data bus          224      503           278          165             60     0.146
scan chain hop         129      295           178           90             27     0.090
reset                   71      281           230           26             25     0.120
clock-gate enable        9       18             6           10              2     0.006
port                     9       12             1            7              4     0.029
===================  =====  =======  ============  ===========  =============  ========

``scan_enable`` alone carries 657 buffers for 18,691 loads over 19.9 mm of estimated wire, and the second stage of
the core reset synchronizer 99 for 599 loads. By design unit the queue banks hold 5,136 buffers (1.22 mW), the
grant 695 and the histogram banks 250. Another 8,062 (1.20 mW) sit on nets of synthesized logic that has no
hierarchical name and no named load, so they have no unit. The nets over a limit have a median fanout of 31 and
137 um of wire, and 2,228 of the 2,594 are driven by an x1 cell in the final layout.

Synthesis already buffered most of these nets. ``1_synth.v`` holds 17,773 buffers (17,749 BUFx2), and the scan
stage removes all of them (``[INFO RSZ-0026] Removed 17773 buffers.``). 11,530 of the place stage's 13,515 repair
buffers sit on 2,223 nets that synthesis had buffered with 11,096 cells, so the place repair rebuilds about as many
buffers as synthesis had put there.

``rsz::find_max_wire_length`` gives 172.6 um for the kit's buffers at the slow corner, but ``repair_design`` takes
that value only when it is asked for, and the flow gives no ``-max_wire_length``. The ``wireN`` buffers therefore
come from the slew and capacitance of long wire segments, and a longer length limit would remove none of them.

Some report lines::

    repair_buffer_census: unbuffered layout has 134690 slew and 889 capacitance violations (read 134690 and 889, 170988 drivers with a limit)
    repair_buffer_census: 152024 pins over the slew limit less 15.0%
    repair_buffer_census: nets by verdict {over a limit} 2594 {margin only} 740 {within limits} 464
    3_3_place repair buffers on nets that synthesis had buffered: 11530 of 13515, on 2223 nets, which held 11096 synthesis buffers

What looks avoidable
--------------------

The tree stage's margin is the clearest case. 1,349 buffers (0.195 mW, 0.071 mW of it internal and leakage) serve
only the 15 % slew margin of ``repair_design -slew_margin 15 -cap_margin 15`` in ``flow/cts.tcl``. The comment
there records that with no margin, 1,364 pins were over 320 ps after extraction, so the margin cannot go to zero.
The trial we propose is 5 %, the ECO rounds' value, which still keeps the rounds' repair on the extracted layout as
the last step. The capacitance margin acts on 12 nets only.

The global-route stage's repair makes 418 buffers (0.064 mW) on nets that are within limits on the placement
estimate. It reads global-route parasitics with the same 15 % margins, so part of these come from the longer
global-route wires rather than from the margin. The same 5 % margin in ``flow/route_global.tcl`` is the trial to
run. We cannot say from this census how many of them it would save.

The place stage's buffers are needed in some form: 13,193 of its 13,445 sit on nets over the limit with no
margin, and the wire length limit plays no part. What the census does show is that most of those nets are driven
by x1 cells, so a stronger driver could replace some of the chains. That was not measured.

The 313 setup repair buffers serve timing and are not judged here.

================================================  =======  ========
count                                             before   after
================================================  =======  ========
repair buffers in the final layout                 15,780  14,990 *
buffers made by the tree stage's repair_design      1,477  443
buffers made by global route's repair_design          475  437
buffers made by the first ECO round's repair           67  371
power of the repair buffers, typical (mW)            3.05  not read
================================================  =======  ========

The after column comes from trial 1 of *Back-end recovery trial*, with 5 % margins at the tree stage and at
global route; the count marked * is that of its second ECO round's layout. The ECO round repairs on the extraction
what the smaller margins leave, so the saving is some 790 buffers rather than the 1,800 that the margins alone
serve.

Runs
----

The census ran on 2 threads in 1 min 53 s at 2.96 GB (the stage listings included), and the report step in 4 s::

    LAYOUT=.../7_eco.odb STAGES=".../3_3_place.odb .../4_cts.odb .../5_1_grt.odb .../7_1_eco.odb .../7_2_eco.odb" \
      FLOW_HOME=/opt/orfs/flow RESULTS=<folder> openroad -no_init -no_splash -threads 2 -exit scripts/repair_buffer_census.tcl
    python3 scripts/repair_buffer_report.py --census <folder>/reports --power .../power/instances.tsv \
      --netlist .../1_synth.v --logs .../logs --out <folder>/reports/repair_buffer_tables.txt

Both refuse bad inputs. Given the place stage as the layout, a missing stage database or a missing power table,
they stopped with exit status 1::

    repair_buffer_census: FAIL /var/cache/ocm/rel101bbuild/occupancy_monitor/3_3_place.odb is not routed, so it is no final layout
    repair_buffer_census: FAIL no database /var/cache/ocm/rel101bbuild/occupancy_monitor/4_cts_missing.odb
    repair_buffer_report: FAIL no power table /var/cache/ocm/rb/none/instances.tsv

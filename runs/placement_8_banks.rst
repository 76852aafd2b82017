Placement at 8 banks
====================

The RTL's default bank count is now 8, and the flow builds the RTL's default unless ``BANKS`` is given. This run
is the CI flow (``make ci``) on the RTL of that default, through ``flow/place.tcl``, with the repairs described in
``placement.rst``. Timing is at the SS corner with the functional constraints, ideal clocks, 5% derates and
placement parasitics.

Results
-------

=================================  ==============
figure                             value
=================================  ==============
cells after synthesis              122,930
flops                              18,610
placed instances                   130,410
cell area                          19,015 um2
core utilization after repair      54.8%
SLVT cells                         214 (0.17%)
worst setup slack                  -849 ps
total negative slack               -1,148 ns
worst hold slack                   7.9 ps
pins over the slew limit           92
longest scan chain                 806 flops
=================================  ==============

``scripts/check_floorplan.tcl`` passes all 28 of its items, and ``signoff run --early`` passes lock, placement,
exceptions, constrained and sdc.

Worst paths
-----------

Of the 400 worst endpoints on core_clk, 377 are staging entry registers of the queue banks, 20 are in the
update unit and 3 in the grant. The worst path again starts at ``g_bank[0].queue_bank.init_active``, which
synthesis shares among the banks: its buffers take it to 538 ps. The grant and merge decision add about 560 ps,
and a ripple adder for the merged dequeue sum (thirteen MAJx2 cells, about 530 ps) ends at
``g_bank[4].queue_bank.staging.entry_dequeue_sum[15]``::

   90.6   90.6 ^ g_bank[0].queue_bank.init_active$_SDFF_PP1_/QN (SDFHx1_ASAP7_75t_L)
   44.3  538.5 ^ _121500_/Y (AND3x1_ASAP7_75t_L)
   41.9 1543.3 v _124758_/Y (MAJx2_ASAP7_75t_L)
   33.5 2032.7 ^ _124776_/Y (XNOR2x2_ASAP7_75t_L)
         -848.8   slack (VIOLATED)

The telemetry clock meets its constraints. The scan enable reaches its 18,610 flops through a chain of 35
BUFx24 buffers from ``repair_design``. That is untimed in both modes, since the enable is held by case analysis,
but it will slow any capture that a tester runs at speed.

Later build
-----------

The same flow was run again on revised RTL (159,855 cells and 18,690 flops after synthesis, 279 clock gates).
Its placed design reads a worst setup slack of -8 ps and a total of -35 ps, all on the path from
``g_bank[7].queue_bank.stage4_op[0]`` to the staging entry registers of that bank, with a worst hold slack of
6 ps, 472 pins over the slew limit and 55.5% of the core in cells and macros. The outline grew to 285.93 by
190.62 um, which moved the bump points of the drop analysis, and the floorplan check failed on them until
they were written again into ``signoff/occupancy_monitor.toml``. It then passed all 28 items. ``placed.png``
shows this build.

Not run
-------

No ``repair_timing``, no clock tree and no global route were run, so there is no congestion figure.

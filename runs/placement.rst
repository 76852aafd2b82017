Placement of the full design at 16 banks
========================================

The netlist of the first synthesis went through the scan swap, floorplan, power grid, timing-driven global
placement, scan stitching and ``flow/place.tcl`` (tie and port buffers, ``repair_design``, detailed placement).
Timing is at the SS corner with the functional constraints, ideal clocks, 5% derates and placement parasitics.
Three runs of the last stage decided its present form.

Run 1: the scan enable left unbuffered
--------------------------------------

``report_check_types`` after the first run showed slews of 152 ns on every scan flop's SE pin::

   event_out.row_data[17]$_DFFE_PP_/SE   320.00 151994.25 -151674.25 (VIOLATED)

The functional constraints hold ``scan_enable`` and ``test_mode`` at 0 by case analysis, and ``repair_design``
leaves constant nets alone. The enables are now freed for the repair and held again afterwards.

Run 2: one tie cell for the whole block
---------------------------------------

The second run still showed slews of 38 ns at the reset synchronizers and of 8 ns at the recirculation slots::

   core_reset_sync.first_stage/SETN      320.00 38727.70 -38407.70 (VIOLATED)
   candidate_length[613]$_SDFF_PN0_/D    320.00 8919.53 -8599.53 (VIOLATED)

Synthesis maps every constant to one TIEHI and one TIELO cell, and repair skips tie nets too.
``repair_tie_fanout`` now gives each load its own tie cell (1,548 TIEHI and 333 TIELO).

Run 3: results
--------------

=============================  =========  =========  ========
figure                         run 1      run 2      run 3
=============================  =========  =========  ========
worst setup slack (ps)         -1,542     -1,542     -1,542
total negative slack (ns)      -10,104    -10,106    -10,106
worst hold slack (ps)          9.5        9.5        9.5
pins over the slew limit       uncounted  uncounted  489
worst slew (ps)                151,994    38,728     342
buffers from repair_design     24,379     25,330     25,330
=============================  =========  =========  ========

After run 3 the design holds 223,313 instances with 32,148 um2 of cells, 57.2% of the core. The SLVT share is
0.26% (545 cells, all from repair). The setup figures did not move, since the worst paths lie in logic that
repair does not touch. The worst path starts at ``g_bank[0].queue_bank.init_active``, which synthesis merged
with the same register of the other fifteen banks, so one flop drives all sixteen banks through about 640 ps of
buffers. About 2,000 ps of logic and repeaters follow, through the grant and the merge decision to the write
select of a staging entry, ending at
``g_bank[6].queue_bank.staging.entry_dequeues[11]``. Every one of the forty worst endpoints is a staging entry
register of a queue bank.

Not run
-------

No ``repair_timing`` was run, clocks are ideal, and global routing was not run, so there is no congestion
figure yet. The remaining 489 slew violations exceed the limit by at most 22 ps.


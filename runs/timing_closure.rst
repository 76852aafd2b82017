Timing of the placed design at 8 banks
======================================

These runs took the 8-bank design from the first placement to placed timing within the target. Timing is at
the SS corner with the functional constraints, ideal clocks, 5% derates and placement parasitics. Figures
come from ``reports/3_3_place_timing.txt`` and ``reports/3_3_place_area.txt`` of each run.

Run place_b8: the first placement
---------------------------------

The worst paths all ran through the grant and the staging merge, which sat in one cycle::

   tns max -4411465.5
   wns max -1133.5

Grouped by start and end, the failing endpoints were: grant to staging entries (-1,134 ps, 2,944 endpoints),
staging state to staging entries (-1,041 ps), the row buffer to the dequeue sums of the groups (-919 ps),
the grant's own credit and slot state (-800 ps), and the update loop of the banks (-747 ps). The update loop
ran from the bank-pair read select through the parity check of the read record into a ripple of MAJ cells.

Fixes in the RTL and the flow
-----------------------------

- The queue-ID compares moved in front of the row register, so each row is stored with its group leaders.
  The grant is decided from bank IDs and credits alone in cycle 1 and writes two port registers at each
  bank. The staging merge and write take cycle 2. The latency stays 8 cycles.
- The staging credits are returned from registers only. The workload run fell from 6.758 to 6.552 deltas a
  cycle, above the 6 required at 8 banks.
- The update unit computes the result from the record as read and from the zero record side by side, and the
  parity check selects at the end. Bins come from compares against powers of two. The marks are looked up in
  stage 5 and registered.
- The histogram switch keeps each head's needs and valid bit in registers.
- Yosys maps carry chains as a Han-Carlson tree (``flow/synth.tcl``).
- ``flow/place.tcl`` now runs setup repair at the slow corner before detailed placement.

Results
-------

==============  =====================  ==========  ==========  ===========  ==================
run             RTL                    WNS (ps)    TNS (ns)    hold (ps)    cells after place
==============  =====================  ==========  ==========  ===========  ==================
place_b8        first RTL, BANKS=8     -1,133.5    -4,411.5    9.3          126,286
place_front     front restructured     -851.9      -1,752      8.3          not recorded
place_both      front and update       -351.3      -89.9       6.1          166,815
place_repair    as place_both          -8.0        -0.035      6.0          166,320
==============  =====================  ==========  ==========  ===========  ==================

The first three ran without ``repair_timing``, the last with it. place_both and place_repair were made from
the RTL of the working tree while the front was still being edited, so ``place_final`` in ``runs.rst``, a clean ``make place`` of the committed RTL, is the one the README
quotes. It gave the same figures as place_repair.

Not checked
-----------

Clocks are ideal, no clock tree or global route was run, and hold is judged only at the slow corner here.

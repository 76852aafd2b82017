Timing correlation with sign-off
================================

On the ``7_eco`` layout of commit ``a347ea2`` the flow's own report gave -38.9 ps of setup at the slow corner,
and sign-off's slow session gave -50.4 ps on the same path, from ``delta_queue[55]`` to ``grant.row_rank[2]``.
The flow's ECO repaired to +10 ps on its own reading, so an error of 11.5 ps was enough to leave the path
failing at sign-off. Hold at the fast corner already agreed (-8.7 ps in the flow, -8.665 ps at sign-off).

Cause
-----

The same database and parasitics were timed again in separate sessions, changing one input at a time.

===================================================================  =============  ========
session on the ``a347ea2`` 7_eco                                     slow WNS (ps)  TNS (ps)
===================================================================  =============  ========
flow report, slow and fast corners in one session                    -38.9          -246.9
the same, extracted again with the kit's via resistances             -38.9          -246.9
slow corner alone, kit Liberty                                       -55.5          -485.0
slow corner alone, sequential Liberty without the clock gates' when  -55.5          -485.0
slow and fast corners, reference register of the slow corner         -55.5          -485.0
sign-off, slow session                                               -50.4          -403.2
===================================================================  =============  ========

Neither the via resistance nor the clock gates' conditional arcs moved the figure. What moved it was the
number of corners in the session. The port budgets count from a reference register that ``at_mean_arrival``
picks nearest the mean clock arrival. With both corners loaded it takes the register nearest the mean at both,
which was ``hist_switch.g_fifo[3].entries[100]`` at 385.5 ps at the slow corner. Alone, the slow corner takes
one much nearer its own mean, 397.0 ps in sign-off's session and 402.1 ps in the flow's. Every input path into the
block starts from that arrival, so the two-corner session read input setup 11.5 ps better than sign-off.

The remaining 5.1 ps, on the pessimistic side, comes from the choice of reference register itself. The
registers nearest the mean lie within a few picoseconds of each other, and sign-off's session, which reads its
own export of the layout, picked a different one (``sweep.timer_prescale[3]``) from the flow's
(``g_bank[2].queue_bank.staging.entry_dequeue_sum[39]``).

Fix
---

``constraints/reference.tcl`` gives the port budgets their reference. With one corner loaded, as in every
sign-off session, it returns ``at_mean_arrival`` unchanged. With several corners loaded it picks the register
nearest the slow corner's mean. The flow's setup repair then works against the same arrival as sign-off's
slow session, and reads 5 ps on the safe side. The extraction in the finish and ECO stages also sets the kit's
via resistances on the cut layers now, as sign-off's extraction does, although on this layout it made no
difference.

=======================  =============  ============
figure                   before (flow)  after (flow)
=======================  =============  ============
slow setup WNS           -38.9 ps       -55.5 ps
sign-off slow setup WNS  -50.4 ps       -50.4 ps
flow minus sign-off      +11.5 ps       -5.1 ps
fast hold WNS            -8.7 ps        -8.7 ps
sign-off fast hold WNS   -8.665 ps      -8.665 ps
=======================  =============  ============

All figures come from the ``a347ea2`` layout. The sessions were run by hand from the committed scripts with the
build folder of that run; they are not part of ``make``.

On the fixed RTL
----------------

The first sign-off of the fixed RTL's ``7_eco`` shows the fix is not enough for the input paths. The flow's
report gave +2.6 ps of slow setup, sign-off -7.0 ps on ``delta_queue[4]`` into ``grant.row_rank[5]``. Hold
agreed to the picosecond (-20.7 ps at the fast corner in both).

====================  =====================================  ===============================
session               reference register of the budgets      late arrival at the slow corner
====================  =====================================  ===============================
flow, two corners     ``core_reset_sync.first_stage``        435.5 ps
sign-off, slow alone  ``grant.g_slot[3].stored_length[39]``  445.1 ps
====================  =====================================  ===============================

Both are registers nearest the slow corner's mean, where each arrival is the midpoint of early and late. The
registers near the mean differ in their spread between early and late, so the register picked decides the input
budget to within about 10 ps.

Cause: the constraints were read before the parasitics
-------------------------------------------------------

The flow's sessions read the SDC first and the SPEF after it. ``at_mean_arrival`` runs while the SDC is read, so
it picked its register on bare wires, and that choice then stood once the parasitics were in. Sign-off reads the
parasitics first. The fixed RTL's first ECO round (``7_1_eco``) was timed again at the slow corner alone,
changing one input at a time; these sessions were run by hand from the build folder and are not part of ``make``.

=====================================================================  =====================================  =============
session on the fixed RTL's ``7_1_eco``, slow corner                    reference register of the budgets      setup WNS (ps)
=====================================================================  =====================================  =============
flow's SPEF, SDC read before it                                        ``core_reset_sync.first_stage``        +2.6
sign-off's SPEF, SDC read before it                                    ``core_reset_sync.first_stage``        +2.6
flow's SPEF, sign-off's Liberty (clock gates without their ``when``)   ``core_reset_sync.first_stage``        +2.6
flow's SPEF, SDC read after it                                         ``grant.g_slot[3].stored_length[39]``  -7.0
sign-off, slow session                                                 ``grant.g_slot[3].stored_length[39]``  -7.0
=====================================================================  =====================================  =============

The two extractions give the same timing, and the clock gates' conditional arcs change nothing; the order of
reading alone moves the reference and the 9.6 ps. The finish stage, both ECO rounds and their routing now read
the SDC after the SPEF. The second ECO round's own report, in a session with the slow and fast corners, then
read -7.0 ps of slow setup (TNS -10.0 ps) and -20.7 ps of fast hold on the ``7_1_eco`` database, the figures of
sign-off's run on the same layout, before it repaired anything. The ``a347ea2`` figures above were taken with
the same order of reading, so part of their difference may have had this cause too; that layout was not timed
again.

On the third ECO round's ``7_eco``, both reading the constraints after the parasitics:

=====================  ====================  ========
figure                 flow (two corners)    sign-off
=====================  ====================  ========
slow setup WNS         +8.8 ps               +8.8 ps
slow hold WNS          +5.4 ps               +5.4 ps
fast hold WNS          +4.3 ps               +4.3 ps
=====================  ====================  ========

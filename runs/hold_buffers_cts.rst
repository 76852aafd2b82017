Hold buffers of the tree stage
==============================

The tree stage's hold repair added 14,111 hold buffers and 3,835 endpoint delay cells to the occupancy monitor,
against 162,522 cells at the end of the tree itself (8.7 % for the buffers alone, 11.0 % with the delay cells).
This record sorts them by the endpoint that each one delays. The database is the head's tree stage (4_cts) of the
build taken from release 1.0's placement with the hold units fix.

How it was read
---------------

``scripts/hold_buffer_census.tcl`` loads the stage as ``flow/cts.tcl`` leaves it: the slow and fast kit
libraries, the func constraints against the built tree and the placement estimate, with the clock wires on M5.
The session reproduces the stage's hold, 13.4 ps slow and 10.0 ps fast, and the script stops with an error when
it does not, when the database's hold cells differ from the counts in the stage's log or when the class and unit
totals do not add up to the cells found. Run on ``3_3_place`` in place of ``4_cts``, it stopped as it should::

    hold_buffer_census: FAIL database holds 0 hold buffers and 0 delay cells, the log 14111 and 3835

The resizer names its hold buffers ``holdN``, all 14,111 of them BUFx2_ASAP7_75t_L. The delay cells are
``hold_pin_N``: 2,737 HB1xp67, 723 HB2xp67, 252 HB3xp67 and 123 HB4xp67. Together they take 1,275.6 um2. Each
cell is charged to one endpoint, the one with the least slack among the worst hold paths that pass through it.
For that endpoint the table takes the slack without the hold cells (the path's slack less the delay of the hold cells on
it) at the corner where it is lowest, and the clock arrival at the capture and launch pins, midway between early
and late. For a path from an input port the launch is the reference register of the port budgets. 2,634 cells
reach their endpoint through logic rather than through buffers only.

Where the cells go
------------------

=========================  =======  ===========  ========  =========  ============  ================  ================
endpoint class             buffers  delay cells  area um2  endpoints  fast / slow   skew p10/p50/p90  slack without
                                                                      corner        ps                cells, p50 ps
=========================  =======  ===========  ========  =========  ============  ================  ================
scan shift, Q to SI         11,168        3,271   1,020.2     10,782  10,263 / 519  -7 / 0 / 12       4
macro pins                   2,281          157     176.2        768     758 / 10   -27 / -5 / 26     -23
functional D                   462            6      34.1        275     252 / 23   -1 / 5 / 28       6
D from an input port           200          358      41.5        367     309 / 58   -16 / -8 / -6     -12
SI from scan_in                  0           43       3.7         23       0 / 23   -14 / 12 / 33     -47
total                       14,111        3,835   1,275.6     12,215
=========================  =======  ===========  ========  =========  ============  ================  ================

No cell delays a scan enable, a clock-gate enable or any other pin. The macro pins are the register files' write
data (652 pins, 2,059 cells), write address (56, 178), read address (43, 151), write enable (15, 42) and read
enable (2, 8). By design unit, the queue banks hold most of them, as they hold most of the registers:

==========================  =======  ===========  ========
unit                        buffers  delay cells  area um2
==========================  =======  ===========  ========
g_bank[*].queue_bank          6,416        1,566     566.1
g_hist_bank[*].hist_bank      2,342          258     186.9
hist_switch                   2,066          484     182.1
snapshot_buffer               1,114          395     104.8
profile_table_1                 616          246      60.3
profile_table_0                 511          237      52.8
row_buffer                      334          294      46.8
grant                           234           48      20.1
merge                           176           74      17.5
registers                       135           83      15.7
top level                        96           67      11.6
nine smaller units               71           83      11.0
==========================  =======  ===========  ========

Some report lines::

    hold cells: 14111 buffers and 3835 delay cells, 1275.6 um2, in 12215 of 18302 endpoints' cones, 2634 through logic, 0 without an endpoint
    sample scan shift Q to SI: row_buffer.spare_valid$_SDFF_PP0_/SI from grant.row_leader[6]$_DFF_P_/QN, fast skew 24.0 ps, slack without hold cells -44.2 ps, free capture
    sample macro pin: g_hist_bank[3].hist_bank.memory.macro/raddr_in[0] from g_hist_bank[3].hist_bank.op_address[0]$_DFF_P_/QN, slow skew 43.5 ps, slack without hold cells -92.9 ps, free capture
    sample D from an input port: merge.length[68]$_DFF_P_/D from delta_length[54], fast skew -13.3 ps, slack without hold cells -15.4 ps, row_buffer.head_gate.gate capture

Why there are so many
---------------------

Four in five hold cells (14,439 of 17,946) sit on scan shift paths from one register's QN to the next one's SI.
The func constraints hold ``scan_enable`` at 0, but the kit's SDFH cells carry a hold check on SI without a
condition beside the two that depend on SE, so these paths are timed in the func mode. They are real in shift
mode in any case, because hold does not depend on the period. The hops are short (1.8 um median between the two
registers) and the clocks nearly equal (median skew 0.2 ps), so the chain order is already local, and 10,263 of
the 10,782 endpoints are set by the fast corner, where a clock-to-Q and 2 um of wire leave little over the hold time
and the SDC's 10 ps hold uncertainty. 7,841 of these endpoints take one cell and 2,311 take two.

Most of the count comes from the margin, not from misses. Of the scan shift endpoints, 7,089 (7,175 cells) met
hold without their cells and were delayed only to reach the repair's 15 ps margin. 4,765 of them (4,824 cells)
were already 5 ps or more clear. Over all classes, 7,637 cells serve endpoints that met hold without them.

Clock skew explains little. With the capture and launch clocks equal, the endpoints of 389 cells would have met
the margin without them. The capture register sits behind a clock gate and the launch does not at 853 endpoints
(1,887 cells), and capture comes 20 ps or more after launch at 392 scan shift endpoints (1,026 cells). A better
balance between the gated and free branches can save some hundreds of cells, not thousands.

The macro pins need 3.2 cells each at the fast corner although their capture clock comes 5 ps before the launch
at the median, so their count follows from the register files' hold requirement (typical view with the 0.90 early
derate), not from skew. The input-port registers capture 8 ps before the reference register, and their 558 cells
come from the port budgets' minimum input delay of 0 ps against a path of one input buffer.

What would cut it
-----------------

``-max_buffer_percent 30`` allows about 49,000 buffers on this design, so it never limited the repair. A smaller
value would stop the driver-side repair earlier and pass the same endpoints to ``repair_hold_at_pins``, which gives
each its own delay cell, so it would move cells rather than save them. Scan chain reordering has little to gain,
since the hops are already neighbours, though keeping each chain within one clock branch could serve the 732 scan
shift endpoints (1,608 cells) whose capture is gated and launch free. The hold margin is the lever: on these
figures a 5 ps margin on top of the 10 ps uncertainty would leave untouched the endpoints of about 5,100 cells that
are 5 ps or more clear without them. That estimate was not run as a build. On an earlier layout, sign-off read hold
9 ps better than the tree stage's estimate.

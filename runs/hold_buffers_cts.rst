Hold buffers of the tree stage
==============================

The tree stage of release 1.1's build (``4_cts`` of one ``make signoff`` from a clean checkout of ``acba527``)
added 5,236 hold buffers and 583 endpoint delay cells, 5,819 hold cells against 17,946 in the tree stage of
release 1.0's placement that the earlier version of this record counted (14,111 buffers and 3,835 delay cells).
The stage ended with 165,223 cells. This record sorts the cells by the endpoint that each one delays.

How it was read
---------------

``scripts/hold_buffer_census.tcl`` loads the stage as ``flow/cts.tcl`` leaves it: the slow and fast kit
libraries, the func constraints against the built tree and the placement estimate, with the clock wires on M5.
The session reproduced the stage's hold, 17.9 ps slow and 5.0 ps fast, and the script stops with an error when it
does not, when the database's hold cells differ from the counts in the stage's log or when the class and unit
totals do not add up to the cells found. The resizer's own line counted 111 hold buffers where the database holds
5,236, because the stage repairs hold in several calls by endpoint class and the line gives the last call's
count after its back-outs; the script takes the count from the database and prints both::

    hold_buffer_census: 4_cts.log, 5236 hold buffers (resizer's count 111) and 583 delay cells of 6404 cells added
    hold_buffer_census: worst hold slow 17.9 ps, fast 5.0 ps (4_cts in 4_cts.log: 17.9, 5.0)
    hold_buffer_census: PASS, class and unit totals add up to the cells found

Each cell is charged to one endpoint, the one with the least slack among the worst hold paths that pass through
it. For that endpoint the table takes the slack without the hold cells at the corner where it is lowest, and the
clock arrival at the capture and launch pins, midway between early and late.

What changed from the earlier tree stage
----------------------------------------

- Hold is repaired with a margin per endpoint class on top of the 10 ps hold uncertainty, taken from the change
  of slack from the tree stage to the routed extraction of release 1.0.1's build (``hold_margins.rst``): 5 ps for
  the scan shift hops, 9 ps for functional D pins, 13 ps for macro pins and 8 ps for D pins behind input ports,
  against 15 ps for all before.
- The kit's HB delay cells are free to the resizer, which now takes HB4xp67 for every hold buffer, where it took
  BUFx2 before.
- The macros are clocked about 50 ps early from tree nets below the trunk, which moved slack from their input
  setup to the hold of their inputs.

Where the cells go
------------------

=========================  =======  ===========  ========  =========  ============  ================  ================
endpoint class             buffers  delay cells  area um2  endpoints  fast / slow   skew p10/p50/p90  slack without
                                                                      corner        ps                cells, p50 ps
=========================  =======  ===========  ========  =========  ============  ================  ================
scan shift, Q to SI          4,433            3     452.6      4,342  4,230 / 112   -4 / 4 / 17       -2
macro pins                     469            0      47.9        418    418 / 0     -28 / -11 / 21    -3
functional D                   119          165      21.8        278    275 / 3     0 / 17 / 28       3
D from an input port           215          375      51.1        410    206 / 204   3 / 9 / 18        -20
SI from scan_in                  0           40       3.4         23      5 / 18    -13 / 13 / 31     -33
total                        5,236          583     576.7      5,471
=========================  =======  ===========  ========  =========  ============  ================  ================

The cells by master: 5,236 hold buffers and 145 delay cells of HB4xp67, and 345 HB1xp67, 51 HB2xp67 and 42
HB3xp67 delay cells. 684 cells reach their endpoint through logic rather than through buffers only. By design
unit:

==========================  =======  ===========  ========
unit                        buffers  delay cells  area um2
==========================  =======  ===========  ========
g_bank[*].queue_bank          2,232           46     231.3
hist_switch                     846           75      90.7
snapshot_buffer                 594           66      64.5
g_hist_bank[*].hist_bank        428            9      44.2
profile_table_0                 254            0      25.9
profile_table_1                 249            0      25.4
merge                           207           20      22.3
grant                           154           11      16.4
row_buffer                      120          322      37.9
registers                        79           22       9.7
top level                        34            2       3.6
four smaller units               39           10       4.7
==========================  =======  ===========  ========

What the figures show
---------------------

The scan shift hops still take most cells, 4,436 of 5,819, but now one a pin: 4,248 of their 4,342 endpoints
take one cell and 94 take two. The hops are as short as before (1.7 um median between the registers). 1,739 of
these endpoints met hold without their cell and were delayed only to reach the 5 ps margin; a margin read from
the routed layout rather than from the tree stage's estimate could save part of those, which was not tried.

The macro pins went from 2,438 cells to 469. Their capture clock now comes 11 ps before the launch at the median,
against 5 ps before.

The D pins behind input ports take 590 cells on 410 endpoints, as before. 398 of them capture behind a clock gate
while the port budgets' reference register is free, and their count follows from the budgets' minimum input delay
of 0 ps against a path of one input buffer.

The census was read from the tree stage only. The final layout's count also holds the cells of global route and
of the ECO rounds.

Occupancy monitor specification
===============================

The occupancy monitor keeps the depth, peak and threshold state of the 2,048 queues of one 3.2 Tb/s pipe. It
counts a depth histogram for each of the pipe's 64 ports, raises an event when a queue crosses the high or low
mark of its profile, and streams read-clear snapshots of peaks and histograms to the telemetry system. The chip
carries 16 monitors, one for each pipe. The block is ``occupancy_monitor``, one flat block on ASAP7 with an
800 MHz core clock and a 400 MHz telemetry clock that is asynchronous to it.

The ports, registers and word formats are given in *Occupancy monitor interface*, and the notes for pipe
assembly in *Occupancy monitor integration notes*.

Function
--------

The traffic manager presents one row of eight deltas a cycle. Lanes 0 to 3 carry enqueues and lanes 4 to 7
dequeues, each with an 11-bit queue ID and a 14-bit length in 64-byte cells. A pipe of 3.2 Tb/s at 105-byte
packets plus 20 bytes of preamble and gap carries 3.2 x 10^9 packets a second, which is four a cycle at
800 MHz, hence four lanes of each kind. The eight lanes share one ``delta_ready``, so a row is taken whole and
the deltas of one queue stay in order.

Inside the block the deltas of one queue in a row are combined into a group. Groups are steered to the staging
queue of their bank, and each bank does one read-modify-write of a 64-bit queue record a cycle. An update can
raise a high event, a low event or both, and it sends one histogram request that carries a bin for each of its
enqueues. The sweep engine and the configuration registers reach the records through the same pipeline slot as
the updates, so a read-clear or a record operation is atomic against live traffic.

Parameters
----------

=======================  =====  ==================================================================================================
Name                     Value  Meaning
=======================  =====  ==================================================================================================
``BANKS``                16     logical queue banks, 16 planned and 8 allowed, set from the instance counts of the first synthesis
``STAGING_DEPTH``        6      entries in each bank's staging queue
``RECIRC_SLOTS``         8      recirculation slots shared by all banks in the grant stage
``GRANTS_PER_BANK``      2      staging writes a bank can take in one cycle
``EVENT_FIFO_DEPTH``     8      event FIFO entries in each bank
``HIST_FIFO_DEPTH``      6      histogram request FIFO entries for each queue bank, held in the histogram switch
``SNAPSHOT_FIFO_DEPTH``  16     entries of the asynchronous snapshot FIFO, 66 bits each
``SCAN_CHAINS``          24     chains 0 to 22 on ``core_clk``, chain 23 on ``telemetry_clk``
=======================  =====  ==================================================================================================

Queues and records
------------------

Queue ``q`` has 11 bits. Its port is ``q[10:5]``, so each port owns 32 consecutive queues.

=========  ==========  ===========  =======================================================
``BANKS``  Bank        Row          Macro
=========  ==========  ===========  =======================================================
16         ``q[3:0]``  ``q[10:4]``  one ``fakeregfile_128x64`` a bank
8          ``q[2:0]``  ``q[10:4]``  two ``fakeregfile_128x64`` a bank, selected by ``q[3]``
=========  ==========  ===========  =======================================================

For example, queue 1,234 (binary 100 1101 0010) is in bank 2 at row 77 and belongs to port 38.

The record holds depth, peak, profile, the above-high flag and even parity, laid out in *Occupancy monitor
interface*, section Queue record. Depth and peak are 20-bit cell counts. The zero record (all bits 0) has valid
parity, and it is what the initialization pass writes.

Updates
-------

One staging entry gives one update. An entry holds enqueue lengths ``e1`` to ``ek`` in arrival order (``k``
from 0 to 4) and a dequeue sum ``D``. Enqueues are applied before dequeues. With record depth ``d``, peak
``P``, profile ``f`` and flag ``A``, and marks ``H = high[f]`` and ``L = low[f]``, the update computes:

* prefix depths ``n_i = min(d + e1 + ... + ei, 2^20-1)`` for ``i`` from 1 to ``k``
* ``highest = min(d + E, 2^20-1)``, where ``E`` is the enqueue sum, with overflow status when ``d + E``
  exceeds 2^20-1
* ``final = clamp(d + E - D, 0, 2^20-1)``, with underflow status when ``d + E - D`` is negative
* ``peak = max(P, highest)``
* a high event ``(q, 1, highest)`` when ``A`` is 0 and ``highest >= H``, which sets ``A``
* then a low event ``(q, 0, final)`` when ``A`` is 1 and ``final <= L``, which clears ``A``
* the new record with depth ``final``, the new peak, profile ``f``, flag ``A`` and fresh parity
* one histogram count in ``bin(n_i)`` of port ``q[10:5]`` for each enqueue

``bin(0)`` is 0, ``bin(n)`` is ``k`` for ``2^(k-1) <= n < 2^k`` with ``k`` from 1 to 14, and ``bin(n)`` is 15
for ``n >= 2^14``. An entry with no enqueue and a dequeue sum of 0 still performs an update. It rewrites the
record with fresh parity, and it can raise an event if the marks were changed since the last update.

The floor and ceiling are applied once per update. After an underflow or an overflow the record no longer
follows the real queue, so depth and peak are bounded but not exact, and the sticky status bit says so.
Underflow only follows a core reset alone in mid-traffic, a parity error or a fault of the traffic manager.

As an example, take a record at depth 5, peak 7, flag 0, with marks ``H = 8`` and ``L = 3``, and an entry with
enqueues of 2 and 3 and a dequeue sum of 9.

==============  ========================================================
Step            Result
==============  ========================================================
prefix depths   7, 10
highest, final  10, 1
peak            10
events          high at depth 10, then low at depth 1
new record      depth 1, peak 10, flag 0
histogram       one count in bin 3 (depth 7) and one in bin 4 (depth 10)
==============  ========================================================

Merging
-------

A staging entry can absorb later groups of its queue. A new group for queue ``q`` merges into the youngest
staging entry of ``q`` that is waiting (not yet issuing) only when both of these hold:

* the entry has no dequeue lane, or the group has no enqueue lane
* the enqueue lanes of the two add up to at most 4, and so do their dequeue lanes

The group's enqueue lengths are appended after the entry's, and the dequeue sums add. Otherwise the group takes
a new entry behind. Groups are not merged in the recirculation slots, and rows are combined nowhere but in the
staging queue. The first condition keeps the depth path of an entry a rise followed by a fall, so the highest
depth, the final depth and the prefix depths are those of the deltas applied one at a time.

For example, queue 37 waits in staging with one enqueue of 2 from row ``r`` while its bank is busy with
other queues.

=======  ====================  ===================================================
Row      Group of queue 37     Staging after the grant
=======  ====================  ===================================================
``r+1``  enqueue 4             merged, enqueues 2 and 4
``r+2``  enqueue 1, dequeue 3  merged, enqueues 2, 4 and 1, dequeue sum 3
``r+3``  enqueue 2             new entry, because the waiting entry has a dequeue
``r+4``  dequeue 5             merged into the new entry, enqueue 2, dequeue sum 5
=======  ====================  ===================================================

From depth 0 the first entry gives prefix depths 2, 6 and 7 and a final depth of 4, as the deltas applied one
at a time do. Had row ``r+3`` been merged, the update would see 2, 6, 7 and 9 and end at 6. It would miss the
dip to 4, and with it a low event for a low mark of 4 or 5, and it would bin the last enqueue at 9 instead of 6.

Pipeline
--------

Cycle 0 is the cycle in which a row transfers. Each line is one register stage.

.. list-table::
   :header-rows: 1
   :widths: 8 24 68

   * - Cycle
     - Register at its end
     - Work
   * - 0
     - row buffer
     - the eight queue IDs are compared as they arrive, and each row enters the two-row skid buffer with its
       group leaders, the lanes of each group and the bank of each leader
   * - 1
     - port registers at each bank's staging queue
     - recirculated groups first, then the row's groups, up to two grants a bank in age order against credits,
       decided from bank IDs alone, while the groups are formed (lengths in lane order, dequeue sums). Ungranted
       groups go to recirculation slots, and if they do not fit the row stays in the row buffer.
   * - 2
     - staging entry
     - merge into the youngest waiting entry of the queue under the merge rule, or a new entry
   * - 3
     - macro read address
     - oldest staging entry or an operation selected, prefix sums computed
   * - 4
     - stage 5 register
     - read data or forwarding, adds, clamps, peak, bins, and the marks of the record's profile looked up
   * - 5
     - stage 6 register, macro write, event FIFO, histogram request register
     - compares against the registered marks, flag, events, parity
   * - 6
     - row event register
     - round-robin pick among the event FIFOs of each row of eight banks
   * - 7
     - event output register
     - round-robin pick between the two row registers
   * - 8
     -
     - ``event_valid`` high

Without contention an event leaves 8 cycles after its row transfers, which is the bound. No stage can be
added on this path.

When the recirculation slots cannot hold a row's overflow, only the slots are served that cycle and the row
waits in the row buffer. ``delta_ready`` is the registered not-full of the two-row buffer, so a row presented
while it is high is always taken.

The write of cycle 5 is captured by the macro at the edge that ends cycle 5. The next update of the bank reads
one edge before that write and the one after it reads at the same edge, so neither can use the macro data of
that row. They take it from the stage 5 and stage 6 registers of the bank instead, and a read that meets a write
of the same row is never used.

Each bank's pipeline slot is taken in this order of priority:

1. initialization write (rows 0 to 127, one a cycle for 128 cycles after a core reset)
2. record operation (read record, set profile)
3. sweep peak read-clear
4. oldest staging entry

A bank issues a staging entry only while its event FIFO has two free entries for each update in flight, this
one included, and its histogram request FIFO has one free entry for each. Nothing then stalls after the read.
A sweep or record operation handed to a bank in cycle ``c`` returns its result word in cycle ``c + 3``.

Parity is checked on each macro read whose data is used. A read replaced by forwarding is not checked. On bad
parity the record is taken as depth 0, peak 0, flag 0 with the profile as read, the operation goes on from
there, and the error is reported in ``STATUS`` and ``PARITY_QUEUE``. Every slot operation writes its record
back, so the operation that finds a parity error also repairs it. ``PARITY_INJECT`` inverts the parity bit of
the next write-back of one queue to test this path.

Throughput and queue sizing
---------------------------

The spread workload offers a delta on all eight lanes in each cycle, with queue IDs drawn independently and
uniformly over the 2,048 queues. Each of the 16 banks is then offered half a delta a cycle, and the block must
take eight deltas a cycle (six at 8 banks). A single hot queue on all eight lanes forms one group a row and one
update a cycle, so it also runs at eight deltas a cycle unless events hold it back (below).

With two grants a bank, a cycle leaves on average 0.187 groups ungranted, from banks that receive three or more
lanes (the binomial tail of eight lanes over 16 banks). These groups wait in the recirculation slots and are
granted ahead of the next row. A running sweep also takes bank slots. The snapshot stream drains one word a
telemetry cycle, half a word a core cycle, so over 16 banks a sweep takes one slot in 32 from each bank.

The staging depth and the slot count come from a Python simulation of the grant stage
(``scripts/staging_queue_model.py``): 1,000,000 cycles, 16 banks, uniform independent queue IDs on all eight
lanes in each cycle, a sweep taking one bank slot in 32 and credits returned two cycles late. The target is a
refused row in fewer than 10^-5 of cycles.

=============  ===================  ================================
Staging depth  Recirculation slots  Rows refused, fraction of cycles
=============  ===================  ================================
5              8                    5 x 10^-5
6              6                    6 x 10^-5
6              8                    8 x 10^-6 (chosen)
8              8                    none seen
=============  ===================  ================================

At 8 banks, the size the design is built at, each bank is offered one delta a cycle and the grant stage
saturates. The same simulation with staging depth 6 and 8 slots, and a sweep taking one slot in 16 from each
bank, gives 6.56 deltas a cycle against six required (``--banks 8 --sweep-share 0.0625``). The RTL measures 6.552
in the workload run of the testbench, with no sweep running.

The event FIFO depth follows from the issue rule. An update issued in cycle ``t`` pushes its events at the end
of ``t + 2``, so three updates are in flight at each issue, and at two events each they need six free entries.
At the issue the FIFO can also still hold the events pushed at the end of the cycle before, and the pick
removes at most one of them by the end of the current cycle. One such event makes seven entries the least for
one issue a cycle. The FIFO has eight, so that a high-then-low update, whose second event waits a cycle
longer, does not stall the next issue, and the pointers are plain 3-bit counters.

The histogram request FIFO is counted by the bank from its own pushes and the returned ``hreq_pop`` pulses. A
request loaded into the bank's request register at the end of cycle ``k`` is written into the switch FIFO at
the end of ``k + 1``, served and removed in ``k + 2`` at best, and seen by the bank through ``hreq_pop`` at the
end of ``k + 3``. It is counted for three cycles, so one issue a cycle holds three counted entries and three
updates in flight, which is six.

Events leave the block at one a cycle at most. If the banks make more than that for a while, the event FIFOs
fill, the banks stop issuing, staging fills and ``delta_ready`` falls. No delta and no event is lost. A hot
queue that crosses high and low in each update makes two events a cycle, so it runs at half rate while it does.

Histograms
----------

Eight ``fakeregfile_64x64`` macros hold 64 ports x 16 bins of 32-bit counters, two counters a word. Bin ``b``
of port ``p`` lives in histogram bank ``p[2:0] ^ b[3:1]``, word ``{p[5:3], b[3:1]}``, in the low half
(``[31:0]``) for even ``b`` and the high half for odd ``b``. The XOR spreads the bins of one port, whose
queues sit at different depths, over all eight banks. For example, bin 9 of port 38 is in bank 6 ^ 4 = 2, word
36, high half.

Counters saturate at 2^32-1 and set the sticky ``histogram_saturated`` bit. Each queue bank pushes one
request for each update with at least one enqueue, carrying the port, up to four bins and a mask. The switch
holds one request FIFO for each queue bank. In each cycle each histogram bank picks one FIFO head by round
robin and also serves the other heads of the same port that needs that histogram bank, adding their counts
into one read-modify-write. A head leaves its FIFO when all its bins are served. Histogram banks forward like
the queue banks. Their slot priority is initialization, then sweep, then the switch.

A hot port spread over many queue banks does not serialize on one word, because requests of one port to one
histogram bank always address the same word and are served together.

Sweeps and the snapshot stream
------------------------------

A sweep starts on a write of 1 to ``SWEEP_CONTROL[0]`` or when the interval timer expires. It sends a header
word, then reads and clears the peaks of queues 0 to 2,047 in order, then reads and clears the 512 histogram
words (port 0 to 63, pair 0 to 7 within a port). A peak read-clear returns the record and writes back the peak
set to the current depth. A histogram read-clear returns both counters and writes zero. All peak words are
returned before the first histogram operation is issued.

An operation is issued only while the snapshot FIFO has room for its result and all results in flight. The
stream moves one word a telemetry cycle, so a sweep of 2,561 words takes at least 6.4 us (5,122 core cycles).
A sweep counts as running until its last result is in the snapshot FIFO, so at an interval of 20 most expiries
start a sweep right behind the previous one, and an expiry that finds a sweep still running is refused.
Intervals of 21 and above leave room when the receiver does not stall.

The 16-entry FIFO covers the loop from issue to the freed entry being seen again at the core side. That loop
is about 13 core cycles (the three-cycle operation, the FIFO write, two synchronizer stages each way and the
output register), in which the reader takes about seven words.

A start while a sweep runs, during initialization or while the telemetry side is in reset is ignored and sets
``sweep_refused``. A reset of either domain empties the FIFO and ends the sweep in progress. A telemetry reset
counts in ``DROPPED_RESULTS`` the results that have not reached the snapshot FIFO. The words in the FIFO are
lost uncounted. The receiver knows a broken sweep because the next one begins with ``snapshot_first``.

Configuration ring
------------------

The block is one node on the 32-bit management ring. A word that arrives on ``config_in`` leaves on
``config_out`` two cycles later unless this node consumes it. Words come in pairs, a header and a data word. A
write request addressed to ``config_node_id`` is consumed, and a read request is turned into a response in
place. The registers hold the 16 threshold profiles, sweep control, status, parity test controls and the
record operation. Record operations go through the bank slot like the sweep. Read record returns the record
and writes it back unchanged. Set profile writes the new profile and clears the flag, keeping depth and peak.
The packet format and register map are in *Occupancy monitor interface*, section Configuration ring.

Clocks, resets and test
-----------------------

=================  ========  =========  =================
Clock              ``func``  ``shift``  Setup uncertainty
=================  ========  =========  =================
``core_clk``       1.25 ns   10 ns      38 ps
``telemetry_clk``  2.5 ns    10 ns      75 ps
=================  ========  =========  =================

Hold uncertainty is 10 ps on both clocks. The clocks are asynchronous. The only crossing is the snapshot FIFO
(Gray pointers and hold flags through two-stage ``synchronizer`` cells), and each reset is also carried into the
other domain.

Both resets are active low with asynchronous assertion. Each domain releases its reset through a two-stage
``reset_synchronizer`` on DFFASRHQNx1 cells, which are not scanned. Every other flop has a synchronous reset or
none, because the kit's scan flops have no asynchronous reset.

No logic takes the other domain's reset asynchronously, because its registers would take it on different
sides of one edge. The core domain takes ``telemetry_rst_n`` as data through the two-stage
``telemetry_in_core_sync`` on the same unscanned cells, so the reset reaches the sweep engine and the FIFO's
write side two core edges after the pin falls or rises, three when the pin moves close to an edge. Each side
of the snapshot FIFO raises a hold flag while its own domain is in reset or sees the other's reset, and the
other side takes the flag through a two-stage ``synchronizer``. The telemetry side sees a core reset this way,
two or three telemetry edges after the core side's flag rises. Each side resets its pointer two edges after
its flag rises and reports no room, or no word, while either flag is high, so neither side reads a pointer
while it jumps to zero.

A core reset alone loses all core state. The initialization pass then writes zero records and zero histogram
words in 128 cycles, ``delta_ready`` stays low, and record operations and sweep starts are refused until
``init_done``. The telemetry side empties the FIFO, so a word already offered on ``snapshot_*`` can be
withdrawn. The ring node drops all words while it is in reset.

A telemetry reset alone keeps the queue records, histograms and registers. The core side sees the FIFO as full
while either side is in reset, ends the sweep and counts the dropped results. Delta traffic and events carry on.

Each reset must be held low for at least 10 ns, with both clocks running. That is 8 core cycles and 4
telemetry cycles. The other domain samples a reset as data, so the pulse must span one of its edges with room
for the unknown phase between the clocks. The telemetry side is the slower one. It takes a core reset from the
core side's hold flag, which is high at least as long as the pin is low, and needs one telemetry cycle and the
setup of its first synchronizer stage. The 10 ns give it three or four edges inside the pulse and the core
side seven or eight, so each side's hold flag is still high when its pointer is reset. Both resets together,
or overlapping, are the union of the two cases.

Clock gates are instantiated behind ``clock_gate`` on ICGx1_ASAP7_75t_L with the test enable driven by
``scan_enable | test_mode``. Full scan uses the mux-D scan flops in 24 chains of at most 1,000 flops each,
chains 0 to 22 on ``core_clk`` and chain 23 on ``telemetry_clk``. In ``shift`` both clocks run at 10 ns and
``scan_enable`` and ``test_mode`` are held high. In ``func`` both are 0. Flops and clock buffers use LVT, and
SLVT is limited to 28% of cells.

Floorplan
---------

The outline is derived by the floorplan script from the synthesized area. It sets 52% utilization over the
core less the keep-out, with the width 1.5 times the height. With height ``h`` the keep-out is ``(h/5)^2``, so
the usable area is ``1.5 h^2 - 0.04 h^2 = 1.46 h^2``. The plan's first estimate of about 8,000 um2 of standard
cells and 6,367 um2 of macros gives ``h`` of about 138 um, so a core of about 207 um x 138 um with a 28 um
keep-out. This is an estimate only, and it is low (see Sizes and margins), so the regions below scale with the
outline that the first synthesis gives.

.. list-table::
   :header-rows: 1
   :widths: 18 30 52

   * - Region
     - Place in the first estimate (um)
     - Contents
   * - west zone
     - x 0 to 28
     - row buffer, lane merge, grant and recirculation slots, in lane order beside their pins
   * - north row
     - y 104 to 138, x 28 to 165
     - banks 0 to 7 as four macro pairs
   * - south row
     - y 0 to 34, x 28 to 165
     - banks 8 to 15 as four macro pairs
   * - spine
     - y 34 to 104, x 28 to 141
     - lane bus, staging queues, stage 6 logic and FIFOs at the channel mouths, the two profile tables at
       mid-row, sweep engine, configuration toward the southwest
   * - histogram block
     - y 38 to 100, x 141 to 207
     - the eight 64x64 macros as four facing pairs in two columns, with the histogram switch
   * - southeast zone
     - y 0 to 34, x 165 to 207
     - event output register, snapshot FIFO and telemetry logic beside the east pins
   * - keep-out
     - y 110 to 138, x 179 to 207
     - no cells, no routing on M1 to M5

The macros are 8.36 um x 33.6 um (``fakeregfile_128x64``) and 8.36 um x 28.0 um (``fakeregfile_64x64``), with
all pins on one long edge on M4. They are placed in pairs whose pin edges face a shared channel at least 14 um
wide (16 um in the first estimate), because rows in a narrower channel get no well taps. A channel holds only
the read loop of its two banks (stage 4 and 5 registers, forwarding, adders and compares) and the hold buffers
on the macro inputs. Stage 6, both FIFOs and the profile select sit at the channel mouth in the spine. Macros
keep a 2 um halo and lie on the placement grid.

The keep-out is a square in the northeast corner, a fifth of the block height on a side, for the pipe's thermal
and process monitor. It is a hard placement blockage with a routing blockage on M1 to M5.

Pins are on these sides:

* west: delta lanes, lane 0 to lane 7 from north to south, and ``delta_ready``, on M4 and M6
* east: events, snapshot stream, ``telemetry_clk`` and ``telemetry_rst_n``, on M4 and M6, beside the southeast
  zone and between the histogram block and the keep-out
* south: configuration ring, test ports, ``core_clk`` and ``core_rst_n``, on M5 and M7
* north: none

Each row of banks has its own profile table at mid-row with a read port for each bank (a 4-bit index out and
40 bits of marks back in the same cycle), so at most about 180 profile wires cross a macro pair. In the first
estimate the spine carries about 1,100 horizontal wires, under half the M4 and M6 tracks over its 70 um band.
Global routing judges the spine first.

Power
-----

Rails are on M1 and M2, straps on M5 and M6, M7 straps for the via stack and a dense mesh on M8 and M9, which
carry nothing else. Macro grids join each macro's M4 pins from M5. Each SRAM macro is assumed to draw 1.2 mW,
28.8 mW for the 24. The plan's first estimate for the logic is about 20 mW at TT, about 1.7 W/mm2 over the
first-estimate core. Static IR drop must stay within 3% on each rail, with feed points on M9 at an assumed bump
grid of 40 um for each rail. The bump grid is an assumption of this block, stated to pipe assembly.

Sizes and margins
-----------------

The update loop is the tightest path. In cycle 4 the read data leaves the macro 218 ps after the edge and must
pass the forward select, a 20-bit add, the clamps and the peak compare into the stage 5 register. At the slow
corner with 5% late derate on the whole path, the logic and wire after the macro have
``(1,250 - 38) / 1.05 - 218 = 936`` ps, setup of the stage 5 flops included. Clock-path derate outside the
common path comes out of the same figure, which is why the loop stays in the channel beside its macros. At 8
banks the bank mux on the read data also comes out of it.

.. table:: Cycle budgets at the slow corner

   =======================================  =============================  ===============
   Path                                     Budget                         After 5% derate
   =======================================  =============================  ===============
   macro output to stage 5 (cycle 4)        1,250 - 38 - 218 = 994 ps      936 ps
   clock to macro inputs (cycles 3 and 5)   1,250 - 38 - 50 = 1,162 ps     1,107 ps
   delta lane pins to row buffer            1,250 - 560 - 38 = 652 ps      621 ps
   clock to event and ``delta_ready`` pins  1,250 - 625 - 38 = 587 ps      559 ps
   configuration, each way                  1,250 - 500 - 38 = 712 ps      678 ps
   snapshot stream, each way                2,500 - 1,000 - 75 = 1,425 ps  1,357 ps
   =======================================  =============================  ===============

Macro inputs need 50 ps of hold at all corners plus the 10 ps hold uncertainty, which is why hold buffers sit
on the macro inputs in the channel.

The delta lane cycle is the deepest of the port cycles. Within its 652 ps the queue IDs are compared across the
row, and each lane's rank in its group is registered in ``grant.row_rank`` together with the leaders and
banks. On the routed layout this is 15 cell levels after the port buffer. The budget of that cycle at the slow
corner is set out below. It leaves no room for hold delay on the lane inputs, so hold on the short paths from
the lane pins is fixed at the registers that need it, and the port registers are clocked close to the mean
arrival that the 560 ps counts from.

.. table:: Delta lane cycle at the slow corner

   ============================================  =======
   Item                                          ps
   ============================================  =======
   core period                                   1,250
   input delay from the traffic manager          -560
   setup uncertainty                             -38
   5% late derate on the remaining path          -31
   setup time of the scan flop                   -18
   port buffer                                   -35
   left for 15 levels of compare and rank logic  568
   ============================================  =======

At about 31 ps a level, as measured on the routed layout, the logic needs about 470 ps, so the cycle closes with
about 100 ps to spare when no hold delay lies on it and the capturing register is clocked at the mean.

The event stage is split over cycles 6 and 7 so that no cycle crosses the block more than once. Cycle 6 carries
the 8-way pick and one row of about 140 um to the row register, and cycle 7 a 2-way pick and the wire to the
output register in the southeast zone.

The storage that the parameters fix comes to about 18,300 flops before pipeline registers, counters and
control:

=======================  =======================================================  =====
Storage                  Count x bits                                             Flops
=======================  =======================================================  =====
row buffer               2 x 208                                                  416
staging entries          96 x 86 (row, four lengths, counts, dequeue sum, valid)  8,256
recirculation slots      8 x 90                                                   720
event FIFOs              128 x 32                                                 4,096
histogram request FIFOs  96 x 26                                                  2,496
profile tables           2 x 16 x 40                                              1,280
snapshot FIFO            16 x 66                                                  1,056
=======================  =======================================================  =====

This is above the plan's first estimate of 13,000 flops for the whole block, so the first synthesis will give a
larger area, and with it a larger outline, than 207 um x 138 um. The 23 core chains hold at most 23,000 flops,
so the chain count is checked against the flop count of the first synthesis.

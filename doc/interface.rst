Occupancy monitor interface
===========================

This is what ``occupancy_monitor`` shows at its ports and registers, for the testbench and for software. The
design behind it is in *Occupancy monitor specification*. Every output is driven from a flop, and no path runs
through the block from an input to an output without a register.

Ports
-----

====================  ===  =====  =========  =========================================================================
Port                  Dir  Width  Clock      Use
====================  ===  =====  =========  =========================================================================
``core_clk``          in   1                 800 MHz
``core_rst_n``        in   1                 active low, asserted asynchronously, released through a synchronizer
``telemetry_clk``     in   1                 400 MHz, asynchronous to ``core_clk``
``telemetry_rst_n``   in   1                 active low, as ``core_rst_n``
``delta_valid``       in   8      core       bit ``i`` marks a delta on lane ``i``
``delta_queue``       in   88     core       lane ``i`` at ``[11*i+10:11*i]``
``delta_length``      in   112    core       lane ``i`` at ``[14*i+13:14*i]``, in 64-byte cells
``delta_ready``       out  1      core       a row presented while it is high is taken
``event_valid``       out  1      core       one event in each cycle in which it is high, no back-pressure
``event_queue``       out  11     core       queue of the event
``event_high``        out  1      core       1 for a high-mark crossing, 0 for a low-mark crossing
``event_depth``       out  20     core       highest depth of the update for a high event, final depth for a low event
``snapshot_valid``    out  1      telemetry  a word is offered
``snapshot_first``    out  1      telemetry  set on the header word of a sweep and on no other word
``snapshot_last``     out  1      telemetry  set on the final word of a complete sweep
``snapshot_data``     out  64     telemetry  snapshot word
``snapshot_ready``    in   1      telemetry  the receiver takes the word
``config_in_valid``   in   1      core       ring word arriving
``config_in_data``    in   32     core
``config_node_id``    in   4      core       static strap, this node's number on the ring
``config_out_valid``  out  1      core       ring word leaving
``config_out_data``   out  32     core
``scan_enable``       in   1      both       0 in functional operation
``test_mode``         in   1      both       0 in functional operation
``scan_in``           in   24     both       chains 0 to 22 on ``core_clk``, chain 23 on ``telemetry_clk``
``scan_out``          out  24     both       as ``scan_in``
====================  ===  =====  =========  =========================================================================

Delta lanes
-----------

Lanes 0 to 3 carry enqueues and lanes 4 to 7 dequeues. A row transfers in a cycle in which ``delta_ready`` is
high, and each lane whose ``delta_valid`` bit is high in that cycle carries one delta. The queue and length of a
lane whose valid bit is low are ignored. A delta of length 0 is a delta like any other, so an enqueue of 0
cells still counts in the histogram. ``delta_ready`` is low in core reset and during the 128-cycle
initialization pass after it. The block sets ``init_done`` at the 130th core edge after ``core_rst_n`` rises
and raises ``delta_ready`` at the 131st, each one edge later when the rise falls close to an edge.
``delta_ready`` can also fall under load (staging full, or events arriving faster than one a cycle). No delta
is lost.

Events
------

An event is one cycle with ``event_valid`` high. The receiver must take an event in each cycle in which one is offered. Without
contention the event of a row that transfers in cycle 0 is presented in cycle 8 at the latest, and the low
event of an update that raises both follows in cycle 9. Events of one queue leave in the order of its updates,
and an update that raises both events sends the high event first. ``event_valid`` is low in core reset, from
the first core edge after ``core_rst_n`` falls (the second when the fall is close to an edge), and an event
offered until then is valid.

Snapshot stream
---------------

A word transfers in a telemetry cycle in which ``snapshot_valid`` and ``snapshot_ready`` are both high. An
offered word stays on the port until it is taken, with the exception of the resets below. A sweep sends 2,561
words, one header, 2,048 peak words and 512 histogram words.

.. table:: Header word (``snapshot_first`` = 1)

   ===========  ===========================================================
   Bits         Content
   ===========  ===========================================================
   ``[15:0]``   sweep sequence number (the new value of ``SWEEP_SEQUENCE``)
   ``[31:16]``  2048, the number of peak words
   ``[47:32]``  512, the number of histogram words
   ``[63:48]``  0
   ===========  ===========================================================

.. table:: Peak word, one for each queue from 0 to 2,047 in order

   ===========  =======================
   Bits         Content
   ===========  =======================
   ``[19:0]``   depth at the read-clear
   ``[39:20]``  peak before the clear
   ``[43:40]``  profile
   ``[44]``     above-high flag
   ``[55:45]``  queue
   ``[63:56]``  0
   ===========  =======================

.. table:: Histogram word, for port ``p`` from 0 to 63 and pair ``j`` from 0 to 7 within it

   ===========  ======================================
   Bits         Content
   ===========  ======================================
   ``[31:0]``   count of bin ``2j`` before the clear
   ``[63:32]``  count of bin ``2j+1`` before the clear
   ===========  ======================================

Word ``8p + j`` of the histogram part holds pair ``j`` of port ``p``. The last histogram word has
``snapshot_last`` set. A sweep ended by a reset has no word with ``snapshot_last``, and the receiver discards
what it holds of a sweep when the next ``snapshot_first`` arrives.

Queue record
------------

The record is returned by the read-record operation in ``RECORD_DATA_HIGH`` and ``RECORD_DATA_LOW``.

===========  ===============  ======================================================================
Bits         Field            Notes
===========  ===============  ======================================================================
``[19:0]``   depth            cells, saturating at 0 and 2^20-1
``[39:20]``  peak             highest depth since the last sweep read-clear of the queue
``[43:40]``  profile          index of one of the 16 threshold profiles
``[44]``     above-high flag  set by a high event, cleared by a low event or a set-profile operation
``[62:45]``  zero
``[63]``     parity           even parity over ``[62:0]``, so the XOR of all 64 bits is 0
===========  ===============  ======================================================================

Configuration ring
------------------

Each word with ``config_in_valid`` high leaves on ``config_out`` two cycles later, with its valid bit, unless
this node consumes it. Words with the valid bit low do not count. Valid words come in pairs, a header followed
by a data word, and after a core reset the first valid word is a header. The node still drops the words at
the first three core edges after ``core_rst_n`` rises, so no word may reach it before the fourth.

.. table:: Header word

   ===========  =====================
   Bits         Content
   ===========  =====================
   ``[31:28]``  node
   ``[27]``     1 read, 0 write
   ``[26]``     0 request, 1 response
   ``[25:24]``  status of a response
   ``[23:16]``  0
   ``[15:0]``   register address
   ===========  =====================

A request (bit 26 at 0) whose node equals ``config_node_id`` is taken by this node. A write is consumed, so both
of its words leave with ``config_out_valid`` low, and it takes effect at the register. A read is answered in
place. Its header leaves with bit 26 set and the status in ``[25:24]``, and its data word is replaced by the
register value. The other fields of the header are unchanged. Responses and requests for other nodes pass
unchanged. Writes to read-only or unmapped addresses are consumed and do nothing.

A read returns the register as it stands after all earlier words on the ring have taken effect. For example, a
read of ``RECORD_DATA_LOW`` right behind a write of ``RECORD_CONTROL`` reports the operation as pending.

.. table:: Response status

   ======  ========================================================================================================================================
   Status  Meaning
   ======  ========================================================================================================================================
   0       ok
   1       record operation pending (reads of ``RECORD_DATA_*`` only), data word not defined
   2       unmapped address, data word 0
   3       the last ``RECORD_CONTROL`` write was refused (reads of ``RECORD_DATA_*`` only), data word unchanged from the last completed read record
   ======  ========================================================================================================================================

Status 1 is given while an operation is pending. Otherwise status 3 is given when the latest ``RECORD_CONTROL``
write was refused, until the next one is accepted.

Registers
---------

Bits that the table does not define are ignored on writes and read as 0. ``RECORD_DATA_*`` have no reset and
are not defined until the first read record completes.

===========  ====================  =====================================  ==========  ============================================================================================
Address      Name                  Access                                 Reset       Bits
===========  ====================  =====================================  ==========  ============================================================================================
0x0000       ``ID``                read only                              0x4F434D31  the text "OCM1"
0x0001       ``STATUS``            read, write 1 to clear sticky bits     0           see below
0x0002       ``SWEEP_CONTROL``     read and write                         0           ``[0]`` start (write 1, reads 0), ``[31:8]`` interval in units of 256 core cycles, 0 for off
0x0003       ``SWEEP_SEQUENCE``    read only                              0           ``[15:0]`` number of the latest sweep, so the first is 1
0x0004       ``DROPPED_RESULTS``   read, any write clears                 0           ``[15:0]`` sweep results dropped by a reset, saturating
0x0005       ``PARITY_QUEUE``      read only, cleared with ``STATUS[6]``  0           ``[10:0]`` first queue found with bad parity, ``[31]`` valid
0x0006       ``PARITY_INJECT``     read and write                         0           ``[10:0]`` queue, ``[31]`` armed, cleared by the hardware when taken
0x0007       ``RECORD_CONTROL``    write (reads 0)                        0           ``[10:0]`` queue, ``[13:12]`` op (1 read record, 2 set profile), ``[19:16]`` profile
0x0008       ``RECORD_DATA_LOW``   read only                              none        record ``[31:0]`` of the last read record
0x0009       ``RECORD_DATA_HIGH``  read only                              none        record ``[63:32]`` of the last read record
0x0010 + 2f  ``PROFILE_HIGH`` f    read and write                         0xFFFFF     ``[19:0]`` high mark of profile f (0 to 15)
0x0011 + 2f  ``PROFILE_LOW`` f     read and write                         0           ``[19:0]`` low mark of profile f
===========  ====================  =====================================  ==========  ============================================================================================

Every other address is unmapped.

.. table:: STATUS bits (* sticky, cleared by writing 1)

   ===  =========================  ========================================================================
   Bit  Name                       Set when
   ===  =========================  ========================================================================
   0    ``init_done``              the initialization pass has ended (stays high until the next core reset)
   1    ``sweep_busy``             from an accepted start until the sweep's last result is in the snapshot FIFO, or until a reset ends the sweep
   2    ``record_busy``            a record operation is pending
   3    ``record_refused`` *       a ``RECORD_CONTROL`` write was refused
   4    ``depth_underflow`` *      an update's final depth fell below 0 and was floored
   5    ``depth_overflow`` *       an update's highest depth passed 2^20-1 and was saturated
   6    ``parity_error`` *         a used macro read had bad parity
   7    ``histogram_saturated`` *  a histogram counter reached 2^32-1
   8    ``sweep_refused`` *        a sweep start was ignored
   ===  =========================  ========================================================================

A ``RECORD_CONTROL`` write is refused, with nothing done, before ``init_done``, while an operation is pending,
or with op 0 or 3. An accepted operation is pending until its result is back. An accepted operation completes
in the fifth cycle after the data word of its write. Read record loads
``RECORD_DATA_*``. Set profile writes the new profile and clears the above-high flag, and leaves depth, peak
and ``RECORD_DATA_*`` as they were.

While the interval is nonzero the timer expires every ``SWEEP_CONTROL[31:8]`` x 256 core cycles, and each
expiry is a sweep start. A start written to ``SWEEP_CONTROL`` does not restart the timer. After the interval is
changed, the first expiry comes within the new interval. An interval of 0 stops the timer and clears its
count.

The profiles are not checked, so a low mark at or above the high mark is used as written.

``PARITY_INJECT`` is taken by the next slot operation of its queue (update, sweep read-clear or record
operation) that writes the record back. That write has its parity bit inverted. The initialization pass does not
take it. The error is found by the next operation of the queue that reads the macro rather than a forwarded
value, which is one issued at least three cycles after the operation that made the injected write.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - Case
     - Outcome
   * - Deltas to one queue in one row
     - One update. Enqueues apply in lane order, then the dequeues.
   * - Deltas to one queue in successive rows
     - Applied in row order. Which rows share an update depends on staging occupancy and is free. Depth, peak,
       histogram counts and the kind and order of events do not depend on it while no update overflows, no parity
       error is found, the marks are not rewritten and each low mark is below its high mark. The
       ``event_depth`` of a high event is the highest depth of its update, and that of a low event the final
       depth, so these values can differ with the merging.
   * - Deltas to different queues of one bank in one row
     - Separate updates in an order that is free.
   * - Events of two queues in one cycle
     - Both are sent, one a cycle, in an order that is free.
   * - Sweep read-clear and an update of one queue
     - The sweep takes the slot first. Its peak word includes all updates issued before it, and the record is
       written back with the peak set to the depth. Which deltas those updates hold is free.
   * - Record operation and an update of one queue
     - The operation takes the slot first. A read returns the record after the updates issued before it. After
       a set profile, later updates use the new profile with the flag cleared. The place of the operation among
       deltas not yet issued is free.
   * - Record operation and a sweep operation in one bank
     - The record operation goes first and the sweep waits for that bank.
   * - Record operation during initialization, or while one is pending
     - Refused, ``record_refused`` is set and the pending operation completes.
   * - Ring read of ``RECORD_DATA_*`` while an operation is pending
     - Status 1, data word not defined.
   * - Profile write and an update that reads the marks
     - The first update that reads the marks after the write takes effect uses the new value. Its place among
       updates in flight is free. High and low marks are separate writes, so one update can see a new high mark
       with the old low mark.
   * - Sweep start while a sweep runs, during initialization or while the telemetry side is in reset
     - Ignored, ``sweep_refused`` is set and ``SWEEP_SEQUENCE`` is unchanged.
   * - Start write and timer expiry in one cycle
     - One sweep starts. Whether ``sweep_refused`` is set is free.
   * - Two queue banks requesting one histogram word
     - Requests to one word are always of one port. They are served in one read-modify-write and their counts
       add, with saturation after the sum.
   * - Requests of two ports to one histogram bank
     - Served in turn by round robin, in an order that is free.
   * - Histogram read-clear and a request to that word
     - The read-clear goes first. Counts served before it are in the word, later counts start from zero. Which
       updates' counts fall before it is free, and it is not tied to the peak words of the same sweep.
   * - A sticky bit set in the cycle a write clears it
     - The bit stays set.
   * - Parity errors in two banks in one cycle
     - ``parity_error`` is set. Which queue ``PARITY_QUEUE`` captures is free.
   * - ``PARITY_INJECT`` write in the cycle the hardware takes the armed value
     - Free, so software writes it only while it is not armed.
   * - A result counted in ``DROPPED_RESULTS`` in the cycle a write clears it
     - Free.

Resets at the ports
-------------------

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - Port
     - Core reset alone
     - Telemetry reset alone
   * - ``delta_ready``
     - low in reset and for the initialization pass
     - unaffected
   * - ``event_*``
     - ``event_valid`` low, pending events lost
     - unaffected
   * - ``config_*``
     - all words dropped, ``config_out_valid`` low
     - unaffected
   * - ``snapshot_*``
     - FIFO emptied, so an offered word can be withdrawn without a transfer
     - ``snapshot_valid`` low, FIFO emptied
   * - registers
     - all return to their reset values, records and histograms zeroed by the pass
     - kept, except that the sweep ends and ``sweep_busy`` falls. ``DROPPED_RESULTS`` counts the results that
       have not reached the snapshot FIFO. The words in the FIFO are lost uncounted.

The reset asserts asynchronously, but the output registers take it at a clock edge. ``event_valid``,
``delta_ready`` and ``config_out_valid`` are low from the first core edge after ``core_rst_n`` falls (the second
when the fall is close to an edge), and an event offered until then is valid.

Software must not use the ring while any node on it is in reset, because a node in reset drops the words of all
nodes.

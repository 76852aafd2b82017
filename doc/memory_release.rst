Memory release note
===================

The current memory release withdrew the 256x64 1R1W shape on which the plan first kept the queue records. The
queue state now sits in sixteen ``fakeregfile_128x64`` macros at the same pipeline latency, and the histograms
stay on eight ``fakeregfile_64x64`` macros. The memory set-up script offers only these two shapes and stops
synthesis and floorplanning on any other, the withdrawn one first. Every macro is reached through its wrapper,
``queue_memory`` or ``histogram_memory``.

Old map
-------

This map is withdrawn and is kept here only for reference.

===================  =====  ==================  ============  ===========  =========================
Contents             Count  Shape               Bank          Row or word  State
===================  =====  ==================  ============  ===========  =========================
queue records        8      256x64 1R1W         ``q[2:0]``    ``q[10:3]``  withdrawn
histogram counters   8      64x64 1R1W          as new map    as new map   unchanged
===================  =====  ==================  ============  ===========  =========================

New map
-------

=========================  =====  ======================  ==========================  ====================
Contents                   Count  Shape                   Bank                        Row or word
=========================  =====  ======================  ==========================  ====================
queue records, 16 banks    16     ``fakeregfile_128x64``  ``q[3:0]``                  ``q[10:4]``
queue records, 8 banks     16     ``fakeregfile_128x64``  ``q[2:0]``, macro ``q[3]``  ``q[10:4]``
histogram counters         8      ``fakeregfile_64x64``   ``p[2:0] ^ b[3:1]``         ``{p[5:3], b[3:1]}``
=========================  =====  ======================  ==========================  ====================

Here ``q`` is the queue, ``p`` the port and ``b`` the histogram bin. Both maps hold the 2,048 records (8 x 256
or 16 x 128 rows) and the 1,024 histogram counters (8 x 64 words of two counters). The bank count is 16 unless
the first synthesis sets it to 8, and in that case each bank pairs two macros behind a mux on the read data.

Withdrawn shape refused
-----------------------

``flow/memories.tcl`` offers only the two current shapes. ``make test-memories`` (``tests/memories/run.tcl``,
part of CI) shows it refusing the withdrawn 256x64 shape in RTL, in a netlist, in a list of names and as a view,
and refusing another macro of the kit, while it accepts the current shapes and their views.

Instances, placement and read-path slack
----------------------------------------

The tables below are generated from the final layout by ``make memory-tables``, from the macro map that
``make views`` writes and from the report of ``scripts/bank_read_slack.tcl``. They name the run they come from.
Each queue bank pairs two ``fakeregfile_128x64`` macros that face each other across a 16 um channel, with
their pins toward it (``MY`` on the west macro, ``R0`` on the east one). The histogram macros sit in two
columns of facing pairs against the east edge. Rows and words are those of the new map above.

The read path of a queue bank runs from the macro's read clock through ``rdata_out``, the forward select and the
update logic into the stage 5 register. The macros have a typical view only, so each slack rests on that view
with twice the cell derate and is an estimate.

.. include:: macro_map.rst

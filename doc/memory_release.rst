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

Instances
---------

The instance names below are placeholders. They are to be filled from the netlist of the first synthesis.

.. table::

   ================  ==================  ====================================
   Bank              Macro               Instance (placeholder)
   ================  ==================  ====================================
   queue bank 0      fakeregfile_128x64  ``queue_bank0/queue_memory``
   queue bank 1      fakeregfile_128x64  ``queue_bank1/queue_memory``
   queue bank 2      fakeregfile_128x64  ``queue_bank2/queue_memory``
   queue bank 3      fakeregfile_128x64  ``queue_bank3/queue_memory``
   queue bank 4      fakeregfile_128x64  ``queue_bank4/queue_memory``
   queue bank 5      fakeregfile_128x64  ``queue_bank5/queue_memory``
   queue bank 6      fakeregfile_128x64  ``queue_bank6/queue_memory``
   queue bank 7      fakeregfile_128x64  ``queue_bank7/queue_memory``
   queue bank 8      fakeregfile_128x64  ``queue_bank8/queue_memory``
   queue bank 9      fakeregfile_128x64  ``queue_bank9/queue_memory``
   queue bank 10     fakeregfile_128x64  ``queue_bank10/queue_memory``
   queue bank 11     fakeregfile_128x64  ``queue_bank11/queue_memory``
   queue bank 12     fakeregfile_128x64  ``queue_bank12/queue_memory``
   queue bank 13     fakeregfile_128x64  ``queue_bank13/queue_memory``
   queue bank 14     fakeregfile_128x64  ``queue_bank14/queue_memory``
   queue bank 15     fakeregfile_128x64  ``queue_bank15/queue_memory``
   histogram bank 0  fakeregfile_64x64   ``histogram_bank0/histogram_memory``
   histogram bank 1  fakeregfile_64x64   ``histogram_bank1/histogram_memory``
   histogram bank 2  fakeregfile_64x64   ``histogram_bank2/histogram_memory``
   histogram bank 3  fakeregfile_64x64   ``histogram_bank3/histogram_memory``
   histogram bank 4  fakeregfile_64x64   ``histogram_bank4/histogram_memory``
   histogram bank 5  fakeregfile_64x64   ``histogram_bank5/histogram_memory``
   histogram bank 6  fakeregfile_64x64   ``histogram_bank6/histogram_memory``
   histogram bank 7  fakeregfile_64x64   ``histogram_bank7/histogram_memory``
   ================  ==================  ====================================

Read-path slack
---------------

The read path of a bank runs from the macro's read clock through ``rdata_out``, the forward select and the
update logic into the stage 5 register. Its slack is taken from the signed-off run and filled in by the flow.
Nothing has been measured yet.

.. table::

   ================  ====================================  =========================
   Bank              Instance (placeholder)                Read-path setup slack, SS
   ================  ====================================  =========================
   queue bank 0      ``queue_bank0/queue_memory``          not yet measured
   queue bank 1      ``queue_bank1/queue_memory``          not yet measured
   queue bank 2      ``queue_bank2/queue_memory``          not yet measured
   queue bank 3      ``queue_bank3/queue_memory``          not yet measured
   queue bank 4      ``queue_bank4/queue_memory``          not yet measured
   queue bank 5      ``queue_bank5/queue_memory``          not yet measured
   queue bank 6      ``queue_bank6/queue_memory``          not yet measured
   queue bank 7      ``queue_bank7/queue_memory``          not yet measured
   queue bank 8      ``queue_bank8/queue_memory``          not yet measured
   queue bank 9      ``queue_bank9/queue_memory``          not yet measured
   queue bank 10     ``queue_bank10/queue_memory``         not yet measured
   queue bank 11     ``queue_bank11/queue_memory``         not yet measured
   queue bank 12     ``queue_bank12/queue_memory``         not yet measured
   queue bank 13     ``queue_bank13/queue_memory``         not yet measured
   queue bank 14     ``queue_bank14/queue_memory``         not yet measured
   queue bank 15     ``queue_bank15/queue_memory``         not yet measured
   histogram bank 0  ``histogram_bank0/histogram_memory``  not yet measured
   histogram bank 1  ``histogram_bank1/histogram_memory``  not yet measured
   histogram bank 2  ``histogram_bank2/histogram_memory``  not yet measured
   histogram bank 3  ``histogram_bank3/histogram_memory``  not yet measured
   histogram bank 4  ``histogram_bank4/histogram_memory``  not yet measured
   histogram bank 5  ``histogram_bank5/histogram_memory``  not yet measured
   histogram bank 6  ``histogram_bank6/histogram_memory``  not yet measured
   histogram bank 7  ``histogram_bank7/histogram_memory``  not yet measured
   ================  ====================================  =========================

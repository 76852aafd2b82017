Crossings of the placed netlist
===============================

``signoff run signoff/occupancy_monitor.toml --only crossings -D stage=3_3_place`` was run on the placed design
of the first synthesis, with the Gray pointers listed as ``snapshot_buffer.write_gray`` and
``snapshot_buffer.read_gray``. It found two crossings that no entry covered::

   fail unlisted/func: 2 crossings with no [[crossing]] entry: snapshot_buffer.read_binary[4] (telemetry_clk)
   to snapshot_buffer.read_pointer_sync.first_stage[4] (core_clk), snapshot_buffer.write_binary[4] (core_clk)
   to snapshot_buffer.write_pointer_sync.first_stage[4] (telemetry_clk).

The top bit of a Gray count equals the top bit of its binary count, and synthesis merged the two registers, so
the synchronizer's fifth bit is fed from the binary register. The crossing list now names those two bits. The
pointer bounds in ``constraints/crossings.sdc`` were changed to take the paths by their endpoints (the first
synchronizer stages) from the other clock, since the register names at the start no longer cover every bit.
The same run showed that the entries of the snapshot FIFO are named ``snapshot_buffer.entries`` in the netlist,
and the bound on the FIFO words was corrected to that name.

Before the fix 5 of 6 items passed; with it, run again on the same layout, all 6 passed.

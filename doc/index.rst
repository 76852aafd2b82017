Occupancy monitor
=================

The per-pipe buffer occupancy monitor keeps the depth, peak and threshold state of the 2,048 queues of one
3.2 Tb/s pipe, counts depth histograms for its 64 ports, and streams snapshots to the telemetry system.

.. toctree::
   :maxdepth: 1

   specification
   interface
   integration
   design_review
   memory_release

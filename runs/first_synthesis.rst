First synthesis at 16 and 8 banks
=================================

The whole RTL was synthesized at the slow corner (SS Liberty, LVT logic, flops on DFFHQNx1 so that each has a
scan twin) with ``make synth`` and with ``make synth BANKS=8 BUILD=build/occupancy_monitor_banks8``. The two runs
were made about ten minutes apart while the RTL was still being edited, so the figures compare the bank counts
only roughly.

Results
-------

=======================  =============  =============
figure                   BANKS=16       BANKS=8
=======================  =============  =============
cells                    209,334        117,283
of which ABC buffers     23,172         11,781
flops (DFFHQNx1)         27,212         16,716
reset flops (DFFASRHQN)  8              8
clock gates (ICGx1)      424            264
cell and macro area      33,688 um2     21,837 um2
macro area               6,367 um2      6,367 um2
Yosys run time           about 10 min   about 5 min
=======================  =============  =============

Lines from ``build/occupancy_monitor/synth_stat.txt`` at 16 banks::

   209334 3.37E+04 cells
    27212 7.94E+03   DFFHQNx1_ASAP7_75t_L
   Chip area for module '\occupancy_monitor': 33688.313700

Diagnosis
---------

Both counts are far above the plan's estimate (about 13,000 flops and 55,000 to 70,000 instances). The scan
stage removes the ABC buffers, which leaves 187,296 instances at 16 banks, still above the specification's
ceiling of 100,000 cells. The flop count decides scan: 27,126 flops on core_clk over 23 chains need 1,180 flops
a chain, over the limit of 1,000, so ``scripts/check_floorplan.tcl`` fails at 16 banks. Eight banks keep every
chain under 730 flops.

Not checked
-----------

Neither netlist was simulated, and the SLVT share and timing of the 8-bank netlist were not looked at.

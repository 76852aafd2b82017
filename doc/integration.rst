Occupancy monitor integration notes
===================================

The chip carries 16 occupancy monitors, one for each pipe. Each is the same hard block, ``occupancy_monitor``,
and each needs a ``config_node_id`` strap that no other node on its management ring shares. These
notes give what pipe assembly must provide and what it gets back. The port behaviour is in *Occupancy monitor
interface* and the design in *Occupancy monitor specification*.

Clocks and resets
-----------------

============================  =====  =========  =========  =============  ======================================
Port                          Side   ``func``   ``shift``  Setup / hold   Notes
============================  =====  =========  =========  =============  ======================================
``core_clk``                  south  800 MHz    100 MHz    38 ps / 10 ps  the pipe's packet clock
``telemetry_clk``             east   400 MHz    100 MHz    75 ps / 10 ps  asynchronous to ``core_clk``
``core_rst_n``                south                                       active low, asynchronous assertion
``telemetry_rst_n``           east                                        active low, asynchronous assertion
============================  =====  =========  =========  =============  ======================================

Setup and hold are the clock uncertainties that sign-off uses. Each reset must be held low for at least 10 ns with both clocks running, which is 8 core cycles and 4 telemetry cycles. The two resets can be
asserted alone, together or overlapping, in any order. After ``core_rst_n`` rises the block spends 128 core
cycles on its initialization pass. It sets ``init_done`` at the 130th core edge after the rise and raises
``delta_ready`` at the 131st, each one edge later when the rise falls close to an edge. Ring traffic must not
pass any node that is in core reset, because that node drops all words, and must not reach a node before the
fourth core edge after its ``core_rst_n`` rises, because the node still drops the words at the first three.

During scan shift both resets must be held high, because the reset synchronizers are not on a chain.

The clocks reach the registers through the block's own trees. The table gives the mean insertion delay at the
registers, from the clock pin, and how far the registers on port paths lie from that mean, each arrival taken
midway between early and late. It was measured by ``scripts/port_clocks.tcl`` on the extracted ``7_eco``
layout of the head's build (``make signoff`` of ``7e3c2bf`` from a clean checkout, its last two ECO rounds run
with ``f45a460``), one corner a session. The port budgets count from the mean, so a top level that balances its
clock to the block's pin needs to allow for the insertion delay.

=================  =======  ==============  ==============================  ===============================
Clock              Corner   Mean insertion  Input port registers from mean  Output port registers from mean
=================  =======  ==============  ==============================  ===============================
``core_clk``       slow     356.6 ps        -33.7 to +47.0 ps (641)         -22.9 to +47.0 ps (67)
``core_clk``       typical  270.0 ps        -24.9 to +39.2 ps (641)         -15.6 to +39.3 ps (67)
``core_clk``       fast     221.0 ps        -19.9 to +34.8 ps (641)         -12.5 to +34.8 ps (67)
``telemetry_clk``  slow     69.5 ps         -2.2 to +2.5 ps (9)             -5.6 to +3.1 ps (67)
``telemetry_clk``  typical  51.0 ps         -1.5 to +1.3 ps (9)             -4.6 to +2.0 ps (67)
``telemetry_clk``  fast     40.2 ps         -1.2 to +1.2 ps (9)             -4.0 to +1.6 ps (67)
=================  =======  ==============  ==============================  ===============================

Sign-off's ``clocks`` check judges the same spread on its own count of 736 ``core_clk`` and 76 ``telemetry_clk``
port registers, against 708 and 76 here. On this layout it read 47.0 ps for ``core_clk`` at the slow corner
(``config_out_data[30]``, later than the mean) and 5.6 ps for ``telemetry_clk``, against its limits of 62.5 ps
and 125 ps.

Port budgets
------------

The budgets are the specification's. They are the delays outside the block, measured from the mean arrival of
the clock at the block's port registers rather than from the clock pin. Sign-off assumes a BUFx4_ASAP7_75t_L
driving each input and 5 fF on each output.

========================================  ======  =========  =========  =========
Interface                                 Side    Clock      Input      Output
========================================  ======  =========  =========  =========
delta lanes and ``delta_ready``           west    core       560 ps     625 ps
events                                    east    core                  625 ps
configuration ring                        south   core       500 ps     500 ps
snapshot stream                           east    telemetry  1,000 ps   1,000 ps
every port in ``shift``                           both       2.5 ns     2.5 ns
========================================  ======  =========  =========  =========

No budget was given for ``delta_ready``, so it is held to the events' 625 ps and driven straight from a flop.
Each input goes to a register and each output leaves one, so no combinational path crosses the block.

Pins and keep-out
-----------------

The west edge carries the delta lanes in lane order, lane 0 to the north, and ``delta_ready`` between lanes 3
and 4. The east edge carries the events beside the southeast zone and the snapshot stream with
``telemetry_clk`` and ``telemetry_rst_n`` between the histogram macros and the keep-out. The south edge carries
the configuration ring toward the west, the clock, reset and test enables mid-edge, and the scan ports by chain.
The north edge has no pins. Pins on each edge alternate between its two layers. The table below is generated
from the abstract of the final layout and lists the pins in order along each edge, from north to south on the
west and east edges and from west to east on the south edge.

.. include:: pin_map.rst

The keep-out is a square of 38.34 um in the northeast corner, a fifth of the block height, for the pipe's
thermal and process monitor. It holds no cell of the block and no block wiring on M1 to M5, and the abstract
leaves it open on those layers, so that the monitor and its wiring can be placed there on M1 to M5. The block's
M6 and M7 signal wiring and its power straps on M6 to M9 may cross it, and the abstract obstructs it on those
layers. Block signals stay on M1 to M7, and M8 and M9 carry power only.

Power
-----

The block has rails on M1 and M2, straps on M5, M6 and M7, and a dense mesh on M8 and M9 (straps of 1.5 um, one
of each rail every 5 um). The chip feeds it on M9. Static IR drop is judged with feed points on an assumed bump
grid of 40 um for each rail on M9, the two rails offset by half a pitch in each direction. The points are listed
in the sign-off configuration and written by the power grid stage. If the chip's bumps or its grid above the
block differ, the IR drop must be rerun with the chip's feed points.

The block's limit is 3% on each rail, measured from its M9 feed points. Drops add through the hierarchy, so the
3% is the block's share only, and the bumps, the package and any chip grid above M9 must fit in the chip's own
part of its budget. Each SRAM macro is assumed to draw 1.2 mW (24 macros, 28.8 mW). The kit's Liberty for the
macros carries placeholder power of its own (an energy of 1.345 on every edge of each of the two clock pins,
4.3 mW a macro at 800 MHz, plus 129 uW of leakage), and the sign-off power adds the assumed 1.2 mW to whatever
Liberty states. Sign-off therefore reads a copy of the kit's view without its power groups, written at build time
by ``make macro-views``, so that each macro draws the assumed 1.2 mW. Its timing is the kit's. With the kit's
view as it is, the macros alone would draw 135 mW.

=======================================  ===========================================
Figure                                   ``7_eco`` of the head's build
=======================================  ===========================================
total power, typical corner, workload    50.5 mW
of which the 24 macros                   28.8 mW
clock network                            6.5 mW
leakage                                  0.29 mW
worst static drop, VDD                   1.42% (10.0 mV)
worst static drop, VSS                   1.10% (7.7 mV)
=======================================  ===========================================

The figures are those of sign-off's ``power`` and ``ir`` checks in the run of the head's build (``make
signoff-run`` at ``148d53f``). The drop is the block's own, measured from its M9 feed
points, and the chip's grid and bumps come on top of it.

Scan
----

There are 24 chains of at most 1,000 flops each. Chains 0 to 22 are clocked by ``core_clk`` and chain 23 by
``telemetry_clk``. ``scan_in[i]`` and ``scan_out[i]`` belong to chain ``i`` and sit on the south side. In
``shift`` both clocks run at 10 ns and ``scan_enable`` and ``test_mode`` are held high. In functional operation
both are 0. The test enable of each clock gate is ``scan_enable | test_mode``, so the gates pass the clock
during shift.

Hand-off views
--------------

``make views`` writes every view from the final layout (``7_eco``) into ``build/occupancy_monitor/views``.
The abstract and the six timing models, a late and an early one for each corner, are committed in ``views/``,
and sign-off compares the committed copies with the ones that its run built. The committed views and the pin and
macro tables below come from the head's build (``make signoff`` of ``7e3c2bf`` from a clean checkout, its last
two ECO rounds run with ``f45a460``). Release 1.0.1's views are those whose checksums ``runs/release.rst``
gives.

==========  =================================================================================================
View        Content
==========  =================================================================================================
GDS         the routed block with its macros (built, not committed)
LEF         abstract with signal pins on their edges and layers, VDD and VSS on the M8 and M9 mesh,
            obstructions on M1 to M7 outside the keep-out and on M6 and M7 over it
Liberty     two models for each corner (slow SS, typical TT, fast FF) in the ``func`` mode, a late one for
            setup and an early one (``_early``) for hold, with both clocks and an arc for every timed port, each
            corner written in a session of its own and without the SDC's drivers and loads
netlist     the final Verilog netlist with scan (built, not committed)
SPEF        parasitics of the final routing, one file for each corner from the kit's one set of extraction rules
            (built, not committed)
SDC         the ``func`` and ``shift`` constraints as timed at the slow corner, one file a mode
macro map   instance, macro, bank, rows or words, place and orientation of each macro (below)
==========  =================================================================================================

Two of the project's own checks run on the views with ``make check-views``. ``scripts/check_abstract.tcl`` reads the
abstract and checks that the keep-out is open on M1 to M5, that each signal pin lies on its edge and layer, and
that VDD and VSS have shapes on M8 and M9. ``scripts/model_agreement.tcl`` times every port of the port groups
through each corner's models and through the flat layout at the same corner, setup through the late model and
hold through the early one, and requires each slack to agree within 3 ps. Hold is compared on the early
clock-to-output at the outputs and on the models' hold checks at the inputs. ``make test-views`` shows both checks
refusing bad inputs, among them a late model offered as the early one.

OpenROAD's ``write_timing_model`` writes the late clock-to-output only, so output hold read through a late model
is better than in the flat layout. Each corner's session therefore also writes an early model, such as
``occupancy_monitor_SS_early.lib``. It is a copy of the late model in which each clock-to-output arc and output
transition is moved to the flat layout's early arrival and slew at that output. The input setup and hold checks
are the same in both models, since ``write_timing_model`` already takes the largest hold margin. The top level
reads the late model for setup and the early one for hold, with ``-corner`` added when it loads several corners.

.. code-block:: tcl

   read_liberty -max occupancy_monitor_SS.lib
   read_liberty -min occupancy_monitor_SS_early.lib

The table gives the hold slack through the models less that of the flat layout, on the views of the release
build's ``7_eco`` layout (release 1.0). The first column reads the late model for hold, as the models were read
before the early ones were written, and the second the early model written from the same views. Setup agreed
within 0.7 ps at every corner.

=======  =========================================  ==============================
Corner   Output hold, late model read for hold      Hold, early model, all ports
=======  =========================================  ==============================
slow     up to +38.2 ps (``delta_ready``)           -0.7 to 0.0 ps
typical  up to +26.9 ps (``delta_ready``)           -0.6 to 0.0 ps
fast     up to +20.1 ps (``delta_ready``)           -0.7 to 0.0 ps
=======  =========================================  ==============================

On the head's views, ``make check-views`` after its ``make signoff-run`` at ``148d53f`` found every one of the
380 ports within 0.8 ps of the flat layout at each corner, setup through the late models and hold through the early ones.

.. include:: macro_map.rst

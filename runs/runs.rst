Runs
====

Every run of the flow that decided something, newest last. The placement runs 1 to 3 are at 16 banks. Timing
is at the SS corner with 5% derates and ideal clocks. The area is that of the standard cells and macros. A dash
marks a figure that the stage does not give.

==========================  =============  ==========  ===========  =========  ========  =====  ===========
run                         stage reached  WNS (ps)    TNS (ns)     hold (ps)  overflow  DRC    area (um2)
==========================  =============  ==========  ===========  =========  ========  =====  ===========
first_synthesis, 16 banks   synthesis      \-          \-           \-         \-        \-     33,688
first_synthesis, 8 banks    synthesis      \-          \-           \-         \-        \-     21,837
placement run 1             placement      -1,542      -10,104      9.5        \-        \-     \-
placement run 2             placement      -1,542      -10,106      9.5        \-        \-     38,433
placement run 3             placement      -1,542      -10,106      9.5        \-        \-     38,515
placement at 8 banks        placement      -849        -1,148       7.9        \-        \-     25,382
place_final, 8 banks        placement      -8          -0.035       6.0        \-        \-     29,142
first pass, 6_final         GDS            -15.4       -0.207       -44.7      0         0      30,636
second pass, 6_final        GDS            -37.8       -0.304       -22.0      0         0      30,946
clean run, 7_eco            sign-off       -50.4       -0.403       -8.7       0         0      31,136
fixed RTL, 6_final          GDS            -19.5       -0.244       -28.5      0         0      31,310
fixed RTL, 7_eco            sign-off       -7.0        -0.010       -20.7      0         0      31,630
reset crossings, 7_2_eco    ECO round 2    +7.1        0.000        +4.8       0         0      \-
reset crossings, 7_eco      sign-off       +6.6        0.000        +1.0       0         0      30,483
==========================  =============  ==========  ===========  =========  ========  =====  ===========

Records:

- ``first_synthesis.rst``: cell and flop counts at both bank counts
- ``placement.rst``: the three placement runs, their repairs and the worst paths
- ``timing_closure.rst``: the 8-bank runs that took placed timing from -1,134 ps to -8 ps
- ``crossings.rst``: the crossing check on the placed netlist
- ``reset_crossings.rst``: the reset crossing mend, its tests before and after, and its layout run
- ``placement_8_banks.rst``: the CI flow at the RTL's default of 8 banks, and the build of the revised RTL
- ``timing_closure.rst``: the RTL changes that took the 8-bank placement to its present timing
- ``timing_correlation.rst``: why the flow read setup 11.5 ps better than sign-off, and the fix
- ``backend_fixed_rtl.rst``: the first layout of the fixed RTL, its clock tree and its ECO
- ``cells_by_unit.rst``: cells and area by unit, generated
- ``release_build.rst``: the release build from a clean checkout, its hold miss after the third ECO round and the fourth round
- ``eco_hold_margin.rst``: why the ECO rounds ended under their hold margin (the endpoint delay cells' units), and the fix

- ``backend_first_pass.rst``: clock trees, routing, GDS and the whole sign-off run of the 8-bank design
- ``backend_second_pass.rst``: power grid, macro power views, tree and repair margins, and the IR drop they gave
- ``backend_clean_run.rst``: the first ``make signoff`` from a clean checkout, through the ECO stage and sign-off

``layout.png`` is the GDS of the routed design after the ECO stage (written by ``flow/eco_route.tcl`` with ``flow/layout_image.py``),
``congestion.png`` the global-route congestion map (written by ``flow/congestion_map.py``). ``placed.png`` is the placed design of the revised RTL with its placement density.

Second pass to GDS
==================

The first pass (``backend_first_pass.rst``) missed static IR drop by a factor of four, hold by 45 ps, the slow
corner's slew limit on 1,364 pins and the project's own clock slew limit on tree buffer inputs, and its ECO stage never
finished. This pass changed the power grid, the macros' power views, the clock tree and the repair margins, and
ran the back end again from the power grid stage in the development build (``make eco`` on commit ``7c0bf7a``,
8 threads; synthesis, scan swap and floorplan were unchanged and not rerun).

Causes and fixes
----------------

**Macro power.** The first run's power was 157.6 mW, of which 135 mW were the 24 macros at 5.64 mW each. The
kit's fake macro views carry a placeholder energy of 1.345 on each edge of both clock pins (4.3 mW at 800 MHz)
and 129 uW of leakage, and sign-off adds ``power.macro_mw`` (1.2 mW) to whatever Liberty states. The
specification assumes 1.2 mW a macro in all, so sign-off now reads a copy of the kit's view without its power
groups (``flow/macro_power_view.py``, built by ``make macro-views``), and its timing is unchanged. On the
first-pass layout, sign-off's ``ir`` check alone with these views gave (``--only ir`` on ``6_final``)::

    fail drop/VDD: 3.5183 % (at most 3), 24.6 mV at g_hist_bank[7].hist_bank.memory.macro (279.526, 76.56)
    Total power      : 5.11e-02 W

and 3.05% on VSS. The drop still grew from 8 mV at the west edge to 25 mV at the east histogram macros, where
the power density is about three times the west's. Each east bump carried three times the current of a west one,
so the current spreads sideways on the top layers.

**Grid.** M8 and M9 carry nothing but power, so their straps went from 1.6 um every 20 um a rail to 1.5 um every
5 um a rail, the most the deck allows (2 um at most, 1 um between wide edges). The feed points in the sign-off
configuration follow the new straps (``reports/2_3_pdn_sources.toml``).

**Clock tree.** Trunk nets of 80 to 157 um with one BUFx12f each gave up to 98.5 ps at leaf buffer inputs. The tree
is now built with buffers every 40 um at most along the trunk and at branch ends farther than that. The registers'
mean arrival of ``core_clk`` rose from 332 to 366 ps at the slow corner.

**Slew and capacitance.** ``repair_design`` in the tree and global-route stages now keeps a 15% margin on slew and
capacitance, because detailed routing adds to the estimates.

**Hold.** After the resizer's hold repair in the tree stage, ``repair_hold_at_pins`` puts a delay cell at each
endpoint still within 10 ps (1,047 and then 50 of them, most of them scan inputs).

**ECO routing.** The ECO stage removes the wires of every net of a changed cell and of every cell within 2 um of
one, so that no pin beside a new cell is left without an access point, and routes those nets again. Should the
router still stop, every signal wire goes and all nets route again from the guides.

Stages
------

Flow reports, functional mode, 8 threads.

==========================  ==============  ===========  ===========  ===========  =========  ===========
stage                       slow WNS (ps)   slow TNS     slow hold    fast hold    cells      area (um2)
==========================  ==============  ===========  ===========  ===========  =========  ===========
4_cts, tree only            -192.1          -29,057      -80.6        -67.8        159,148    23,126
4_cts, after repair         1.2             0.0          8.5          0.0          176,200    24,492
5_1_grt, before repair      -141.0          -13,863      -12.8        -14.9        176,200    24,492
5_1_grt, after repair       3.5             0.0          -15.0        -17.6        176,817    24,579
6_final, extracted          -37.8           -303.6       -11.7        -22.0        176,817    24,579
==========================  ==============  ===========  ===========  ===========  =========  ===========

Against the first pass, hold after routing went from -44.7 and -39.0 ps to -11.7 and -22.0 ps, and setup from
-15.4 to -37.8 ps. The tree stage's hold repair inserted 6,965 buffers (51 in the first pass), since its 15 ps
margin now applies to a tree whose leaves are no longer starved of buffers.

Global routing passed at the first layer adjustments with no overflow (M2 61.1%, M3 53.4%, M4 46.2%, M5 27.0%,
M6 30.1%, M7 5.3%). Detailed routing took 54 minutes 50 seconds and ended with no violations (63,703, 11,926 and
9,833 in its first iterations), at a peak of 29 GB.

ECO
---

On the extracted ``6_final`` the ECO stage's repair reached, by its own estimate, +1.0 ps of setup and +5.0 ps
of hold margin::

    [INFO RSZ-0034] Found 24 slew violations.
    [INFO RSZ-0046] Found 777 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 614 hold buffers.
    eco: 930 cells added or resized
    eco: 61838 nets to reroute, those of 930 changed cells and 90694 cells near them

The wider reroute did not prevent the fault of the first pass. Detailed routing of the 61,838 nets started with
65,646 violations and reported two pins without an access point in its second iteration, this time the data
inputs of two flops::

    [ERROR DRT-1231] Pin g_bank\[2\].queue_bank.staging.entry_dequeue_sum\[12\]$_DFF_P_/D does not have access point
    [ERROR DRT-1231] Pin hist_switch.g_fifo\[5\].entries\[51\]$_DFF_P_/D does not have access point
    eco: incremental detailed route stopped: DRT-1231
    eco: wires of 118574 nets removed, routing all of them again

The stage then took its fallback and routed every signal net again from the guides. The incremental attempt cost
45 minutes, as long as most of a full route, so the fallback should come first for an ECO of this size.

IR drop
-------

Sign-off's ``ir`` check alone on the second pass's ``6_final`` (``--only ir -D stage=6_final``, 18 minutes on three
threads), at 51.4 mW::

    pass drop/VSS: 1.0136 % (at most 3), 7.09 mV at clkbuf_macro_16 (225.126, 120.42)
    pass drop/VDD: 1.2394 % (at most 3), 8.68 mV at clkbuf_macro_16 (225.126, 120.69)

==============================  ==========  ==========  =========  =========
grid and macro power            power (mW)  VDD drop    VSS drop   layout
==============================  ==========  ==========  =========  =========
first pass, kit's macro views   157.6       12.51%      10.08%     first pass
first pass, 1.2 mW a macro      51.1        3.52%       3.05%      first pass
dense M8/M9, 1.2 mW a macro     51.4        1.24%       1.01%      second pass
==============================  ==========  ==========  =========  =========

The average drop on VDD fell from 11.9 mV to 2.4 mV. The ECO stage does not change the grid, and the whole run
below repeats the check on the ECO layout.

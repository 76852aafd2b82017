Reset crossings and the late sweep refusal
==========================================

Two faults in the RTL and one false reason in the constraints, mended in one change (``7e3c2bf``), whose
layout was started as one ``make signoff`` of that commit from a clean checkout.

The faults
----------

Each domain took the other domain's reset from a ``reset_synchronizer``, which asserts at once. The sweep
engine and the write side of the snapshot FIFO used ``telemetry_in_reset`` as data while the core kept running,
and the read side of the FIFO and the snapshot output register used ``core_in_reset`` the same way. When the
pin fell within a cycle, the registers behind it could take the rise on different sides of the next edge. In
the sweep engine a result arriving at that edge was then discarded by ``out_valid`` and counted in
``DROPPED_RESULTS`` but kept in ``in_flight``. ``in_flight`` stayed at 1, ``dropping`` and ``sweep_busy`` stayed
high, and every later start was refused until a core reset. On the telemetry side the output flags could load
the next FIFO word while ``snapshot_data`` kept the previous one, so a mixed word was offered.

A refused sweep start set ``sweep_refused`` through two registers, one in the sweep engine and one in the
register block. A STATUS read whose header followed the start's data word on the ring read the bit clear.

The reason of the snapshot FIFO word bound in ``constraints/crossings.sdc`` said that a word is written one core
edge before its pointer moves. Both change at the same core edge.

The mend
--------

- The core takes ``telemetry_rst_n`` as data through ``telemetry_in_core_sync`` (``rtl/reset_crossing.sv``), two
  unscanned DFFASRHQNx1 stages, so its logic sees the reset change at one core edge.
- Each side of the snapshot FIFO raises a hold flag while its domain is in reset or sees the other's reset.
  The other side takes the flag through a two-flop ``synchronizer``, and the telemetry side's view of the core
  reset is that flag. Each side resets its pointer two edges after its flag rises and gives no room, or no
  word, while either flag is high, so neither side reads a pointer while it jumps to zero.
- The sweep engine counts a result that the FIFO has no room for as dropped, which covers the cycle in which the
  FIFO is held before the engine sees the reset.
- ``sweep_refused_pulse`` is combinational, so STATUS bit 8 is set at the edge at which an accepted start sets
  ``sweep_busy`` and ``SWEEP_SEQUENCE``.
- The constraints bound the two flag crossings to one core period and give true reasons for the reset pins and
  the FIFO words. The sign-off configuration lists the flags as synchroniser crossings.

Tests
-----

Zero-delay simulation does not show the split, and the sign-off bench may not reach inside the design, so the
tests come in two parts. The bench's ``telemetry_reset``, ``core_reset`` and ``both_resets`` runs drop each reset at
several phases around an edge of the other clock in mid-sweep (9, 7 and 5 cases) and check that ``sweep_busy``
falls, that the next start is accepted and that its sweep is whole. The wrapper ``tests/reset_crossing_tb.sv``,
run by ``scripts/reset_crossing.sh`` (``make test-crossings``, in CI and in ``make checks``), puts the bench
around the design and watches the other domain's reset as each domain's logic sees it (``telemetry_in_reset``
and ``core_in_reset``). A change between edges of the domain's own clock is an error, and the wrapper then makes
the split at the next edge itself: ``in_flight`` of the sweep engine, or the flags of the snapshot output
register, take that edge as if the reset had not arrived. It lines each reset up with a result arriving or a
word loading, checks ``DROPPED_RESULTS`` against the results that did not reach the FIFO, and checks that every
word taken on the snapshot port is one whole FIFO word. The ``config`` run follows each register write with a
read right behind it on the ring, 27 pairs.

The tests of ``a048351`` were run against the RTL before the mend (``84fb205``) and after it (``7e3c2bf``), on
Verilator 5.046.

==================================  =========================================  ==========================
Test                                ``84fb205``                                ``7e3c2bf``
==================================  =========================================  ==========================
``scripts/reset_crossing.sh``       fail, 61 errors, 31 splits made            pass, no split made
bench, ``config``                   BENCH FAIL, 2 errors                       BENCH PASS
==================================  =========================================  ==========================

::

   ERROR ... telemetry_in_reset changed to 1 at 19101.874 ns, between core edges
   ERROR ... STATUS 00000003 after 10 reads following a telemetry reset 0.001 ns ahead of a core edge
   ERROR ... start refused after a telemetry reset 0.001 ns ahead of a core edge: SWEEP_SEQUENCE 20 before the start and 20 after it
   ERROR ... core_in_reset changed to 1 at 26261.619 ns, between telemetry edges
   ERROR ... snapshot word taken with first 0 last 0 data 0005200000a0000a is no FIFO word after the last one taken
   ERROR ... refused start in mid-sweep: read of 0001 right behind a write of 00000001 to 0002 gave 00000003, expected 00000103
   ERROR ... start refused during initialization: ... gave 00000000, expected 00000100

Run alone, without the wrapper, the bench's ``telemetry_reset``, ``core_reset`` and ``both_resets`` runs pass on
``84fb205`` too, as a zero-delay simulation would.

At ``7e3c2bf`` all 12 runs of the bench pass, and so does the four-state reset output check. The crossings check of
sign-off, run alone on the placed design of the layout run (``--only crossings -D stage=3_3_place``), passed 7
of 7 items, with the hold flags as 2 synchroniser crossings, and the early run passed its sdc, constrained and
exceptions checks. Sign-off does not judge reset-domain crossings, and the bench's split is made at one register
of each side, not at every register that took the reset before the mend.

The fault 3 reason has no test of its own. A word is loaded at the telemetry edge after its pointer is seen, at
least two telemetry periods after it was written, so the bound of one telemetry period keeps its margin.

Layout
------

One ``make signoff`` of ``7e3c2bf`` from a clean checkout, 12 threads a stage and 10 for routing, started at
00:17 UTC. Global route had no overflow, and detailed route ended with 0 violations. The figures are the flow's
own reports (slow and fast corner, setup and hold, 5% OCV).

==============  ====================  ==================  ========  =======
Stage           Setup slow (ps)       Hold slow / fast    Cells     Ended
==============  ====================  ==================  ========  =======
placement       -11.6 (TNS -44.4)     +5.4 / \-           \-        00:29
tree            -7.6 (TNS -26.5)      +12.3 / +4.7        168,575   00:58
global route    +4.6                  +15.1 / +5.9        170,293   01:18
finish          -45.8 (TNS -155.5)    +2.6 / -4.0         170,293   02:15
ECO round 1     -8.1 (TNS -8.1)       +13.6 / +1.6        170,748   03:25
ECO round 2     +7.1                  +13.8 / +4.8        170,800   04:41
ECO round 3     +6.6                  +11.5 / +1.0        170,805   \-
==============  ====================  ==================  ========  =======

Each ECO round's routing stopped on pins without an access point (DRT-1231) and routed on the retry: round 1 on
its second attempt, round 2 on its third, round 3 on its second. The first attempt of rounds 1, 2 and 3 stopped
on the same pin, ``g_hist_bank[4].hist_bank.second_data[55]$_DFF_P_/SE``, because each round's repair starts
with an empty list of stopped pins; a list carried from round to round would save one attempt, 15 to 20
minutes, a round. That is not done.

Round 2 routed within the rounds' setup and hold triggers but left one clock slew miss: the root buffer of grant
slot 3's gated subtree (``clknet_0_grant.g_slot[3].slot_clk``, 4 loads), already a ``BUFx24`` after round 2,
read 61.5 ps at its far loads against the 60 ps limit. Rounds 2 to 4 could only make a driver stronger, so the
run was stopped in round 3, and ``f45a460`` gives round 3 the second driver that round 1 gives a tree net over its
slew setting (57 ps). Round 3 was then run again from round 2's database in a clone at ``f45a460``, on the same
build: it repaired to +13.1 ps setup and +13.8 / +5.0 ps hold, split the one tree net, and routed to +6.6 ps setup
and +11.5 / +1.0 ps hold (slow / fast) with 170,805 cells. Round 4 found the triggers met and copied the stage.
The run reached its views in a session after the one that started it, so it has no table of stage times.

``scripts/clock_slew.tcl`` first stopped on this layout: the tree stage leaves 12 ``core_clk`` leaf and delay
buffers with no load, whose nets have no wire and no parasitics. ``148d53f`` counts and names such drivers
instead of failing on them. Why the tree stage left them unloaded was not traced; they are likely the leaves of
the 68 clock gates that the stage moves.

Sign-off
--------

``make signoff-run`` at ``148d53f``, in a clone whose build folder is the build above, gave SIGNOFF PASS with 29
checks passed (frozen, antenna, levels, faults and record not applicable) and rebuilt 7 of 7 items equal, in
8,144 s. The project's checks after it passed: macro count, SLVT share (636 of 172,640 cells, 0.4%), keep-out,
bank read slack (worst +20.1 ps out of bank 1 macro 0), scan chains, reset outputs, clock slew (worst 55.0 ps
at a tree pin and 56.1 ps at a register clock pin, slow corner), the abstract check, and model agreement (380
ports within 0.8 ps of the flat layout at each corner).

==========================  =========================================
Figure                      Sign-off of ``148d53f`` on this layout
==========================  =========================================
setup slack                 +6.6 slow, +189.9 typical, +282.5 fast ps
hold slack                  +11.5 slow, +10.1 typical, +1.0 fast ps
power, typical, workload    50.49 mW (macros 28.8, clock 6.48)
static IR drop              1.42% VDD, 1.10% VSS
logic cells                 145,191
``core_clk`` port skew      47.0 ps slow (limit 62.5)
==========================  =========================================

Rounds 1 and 2 were routed with the flow of ``7e3c2bf``, rounds 3 and 4 with that of ``f45a460``; the flows differ
only in round 3's slew setting. A whole ``make signoff`` of the head from an empty build folder was not run, so
its time is not measured.

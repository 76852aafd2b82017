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
==============  ====================  ==================  ========  =======

Each ECO round's routing stopped on pins without an access point (DRT-1231) and routed on the retry: round 1 on
its second attempt, round 2 on its third. Round 2 routed within the rounds' setup and hold
triggers but left one slew miss, so round 3 ran: one buffer for the slew miss, one pin swap for setup (+7.1 to
+13.1 ps) and one hold buffer. The run was stopped during round 3's second routing attempt, 4 h 53 min after it started, so it reached
neither the views nor sign-off, and the mend is not signed off.

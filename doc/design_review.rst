Occupancy monitor design review
===============================

The plan was reviewed before design work by reviewers who had no part in it and who worked concrete cases
through it. The first review found R1 to R11 and a second review of the fixed plan found S1 to S6. Each fix
below is part of *Occupancy monitor specification*. Runs written ``+test=NAME`` are runs of the top-level
testbench. A cell marked planned names a run or check that does not exist yet, so the case is not covered
until it does.

.. list-table::
   :header-rows: 1
   :widths: 5 37 8 32 18

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - An update issued in cycle ``t`` pushes its events at the end of ``t + 2``, so three updates are in flight
       at each issue. A two-entry event FIFO let a bank issue two cycles in three. At 16 banks a run of seven
       deltas to one bank used up its staging and ``delta_ready`` fell, and at 8 banks the ceiling was 5.3
       deltas a cycle.
     - high
     - A bank issues only with two free event entries and one free histogram request entry for each update in
       flight. The depths are set in S3.
     - ``+test=workload`` (``spread_deltas_per_cycle``), ``+test=hot_queue`` (one delta to one bank every
       cycle)
   * - R2
     - Queues 5, 21 and 37 (all bank 5) arrive in one cycle and lane 3 is held. Lane 3 then takes an enqueue of
       2 to empty queue 100 while lane 7 takes its dequeue of 2. The dequeue is applied first and floors, and the
       queue stays at 2.
     - high
     - One ``delta_ready`` for the whole row. Groups that miss a grant wait in recirculation slots and are
       granted ahead of the next row.
     - ``+test=ordering``
   * - R3
     - The spread workload was read as eight different banks a cycle. With independent uniform queue IDs and two
       grants a bank, 0.187 groups a cycle miss their grant, and a stalled lane is never made up, which limits
       the block to 7.81 deltas a cycle.
     - high
     - The spread workload draws independent uniform IDs on all lanes. Ungranted groups recirculate. Staging
       depth 6 and 8 slots come from a simulation of the grant stage (8 x 10^-6 of cycles refused at 16 banks).
     - ``+test=workload``
   * - R4
     - A hot queue at depth 0 with high mark 6 and low mark 2 gets four enqueues of 2 and four dequeues of 2
       each cycle. The real depths 2, 4, 6 and 8 were all binned at the final depth (bin 0), no event was
       raised, and the peak became 8.
     - medium
     - The high mark is tested at the update's highest depth and the low mark at its final depth, so one update
       can raise both. Binning is fixed in S4.
     - ``+test=merge_rules``
   * - R5
     - After a core reset alone queue 100 is at 0. A dequeue of 10 and then an enqueue of 10 end at 10 when
       applied one at a time but at 0 when merged, so the mid-traffic reset test had no single outcome.
     - high
     - With the merge rule of S1 these two rows no longer merge. The floor and ceiling are applied once per
       update, and after an underflow or overflow depth and peak are bounded, not exact, with the sticky bit
       set. Exact tracking would cost about 2,700 flops for a state that only a fault or a monitor-only reset
       reaches.
     - ``+test=core_reset``
   * - R6
     - A write for another node passes a node in core reset and is lost. Ten cycles after a reset, a set
       profile of queue 2,047 is overwritten when the initialization pass reaches row 127.
     - high
     - A node in reset drops ring words, and the ring must not be used then. Record operations are refused
       before ``init_done``, which tells software when to start.
     - ``+test=config``, ``+test=core_reset``
   * - R7
     - A sweep waits on a full snapshot FIFO. A 20-cycle telemetry reset lets the core side see 16 free
       entries, about 36 records are read-cleared and lost, and the receiver gets a fragment with no start mark.
     - medium
     - The FIFO counts as full while either side is in reset, a reset of either domain ends the sweep, dropped
       results are counted in ``DROPPED_RESULTS``, and each sweep opens with a header word.
     - ``+test=telemetry_reset``, ``+test=core_reset``
   * - R8
     - Queues 160 to 163 (port 5, banks 0 to 3) at depths from 128 to 511 all map to histogram bank 1, word 4.
       Four enqueues a cycle meet a bank that serves one, and enqueues fall to about one a cycle.
     - medium
     - Each histogram bank serves all request heads of the picked port in one read-modify-write and adds
       their counts.
     - ``+test=hot_port`` (prints its throughput)
   * - R9
     - About 280 flops a bank with their logic need 347 um2 of a channel's 403 um2 of rows, and the profile
       select and the hold buffers on the macro inputs bring it to about 117%.
     - high
     - Only the read loop and the macro hold buffers stay in the channel. Stage 6, both FIFOs and the profile
       select sit at the channel mouth. Channels are at least 14 um wide.
     - channel density of the placed design in ``scripts/check_floorplan.tcl`` (CI); read-path slack of each bank (*Memory release note*):
       every macro positive on the release build, the worst 9.0 ps (bank 7, macro 0) at the slow corner, an
       estimate on the macros' typical-only view
   * - R10
     - Over a macro only M6 runs along a row, 525 tracks less about 18% for straps, against 640 profile wires
       and 100 chain wires.
     - medium
     - Each row of banks has its own profile table at mid-row with a read port for each bank (4-bit index out,
       40 bits back), so at most about 180 profile wires cross a macro pair.
     - closed: the spine routes without overflow at the first layer adjustments in global routing and with 0
       violations in detailed routing, in the first pass to GDS (M6 at most 71% of a 5 um tile) and again on the
       layout of the fixed RTL (*First layout of the fixed RTL*)
   * - R11
     - Request, 16-way pick, grant and an eight-bank chain from bank 0 to the southeast zone in one cycle add
       up to about 1,340 ps with OCV and uncertainty, against 1,250 ps.
     - medium
     - The event path takes two cycles, an 8-way pick within each row into a row register in cycle 6 and a
       2-way pick into the output register in cycle 7. The latency becomes 8 cycles, at the bound.
     - closed on the ``7_eco`` of the fixed RTL after the third ECO round, whose slack items all pass in
       sign-off's run of commit ``d0343c6`` (the run failed only on stale pending rows): at the slow corner the
       row pick registers keep +261.0 ps of setup, the output registers +381.4 ps and the event outputs
       +444.5 ps, read in a session by hand with sign-off's order of reading; ``+test=latency``
       (``event_latency_cycles`` 8 on the RTL and both netlists). The slack items pass again in the record
       run of the release build (commit ``ecd566f``); the figures by group above were not read again there.
   * - S1
     - A queue at 10 with its flag set and low mark 4 gets a dequeue of 8 in one row and an enqueue of 8 in
       the next. Merged into one net update it goes from 10 to 10, so the low event at depth 2 is lost and the
       flag stays set.
     - high
     - A group with enqueues merges only into an entry without dequeues, so the depth path of each update
       rises and then falls, and its highest and final depths are those of the single deltas.
     - ``+test=ordering``
   * - S2
     - A dequeue of 6 to a queue at 6 waits in a recirculation slot, and an enqueue of 6 in the next row is
       added to it there. The combined group applies its enqueue first and reports a peak of 12, which the queue
       never reached.
     - high
     - Groups are not merged in the recirculation slots, and rows are combined only by the staging merge rule.
     - ``+test=ordering``
   * - S3
     - A hot queue that crosses high and low in successive updates pushes two events an update. With three
       updates in flight at two events each, plus the entry the pick has not yet taken, a bank needs seven free
       entries at each issue, so a four-entry event FIFO cannot sustain one issue a cycle.
     - high
     - ``EVENT_FIFO_DEPTH`` is 8 (seven needed, eight built) and ``HIST_FIFO_DEPTH`` 6 from the same count.
     - ``+test=hot_queue``
   * - S4
     - All enqueues of a merged update were binned at its highest depth. From depth 0, four merged enqueues of 2
       gave four counts in bin 4 instead of one in bin 2, two in bin 3 and one in bin 4.
     - medium
     - Staging entries keep each enqueue length in order (up to four), and each enqueue is binned at its own
       prefix depth.
     - ``+test=merge_rules``
   * - S5
     - After a telemetry reset in mid-sweep the receiver cannot find the next sweep, because a header is a
       valid peak word. The header of sweep 5 reads as queue 0 at depth 5, peak 128, profile 2.
     - medium
     - ``snapshot_first`` marks the header word and no other, and the receiver drops a fragment when it sees it.
     - ``+test=telemetry_reset``, ``+test=sweep``
   * - S6
     - Parity was written into each record but not checked, so a flipped bit in a macro was carried into
       later updates and sweeps without a sign.
     - medium
     - Each macro read whose data is used is checked. A bad record is taken as zero with its profile, written
       back with fresh parity, and reported in ``STATUS`` and ``PARITY_QUEUE``. ``PARITY_INJECT`` tests the
       path.
     - ``+test=parity``

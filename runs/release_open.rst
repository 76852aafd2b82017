Open items at release 1.0.1
===========================

Release 1.0.1 is commit ``df63287``, signed off with the release bars on the build of one ``make signoff`` from a
clean checkout of ``f420cbd`` (``release.rst``, ``stage_times.rst``). The items below were open when it was made.
Each gives its figure and the run that the figure comes from. None of them is a failed check of sign-off or of
the project's own checks. Release 1.0's list is in commit ``3b34e52``.

.. table::

   ==========================================  ================================================================  ==========================================
   item                                        figure                                                            source
   ==========================================  ================================================================  ==========================================
   time of one ``make signoff``                5 h 53 min from an empty build folder to the end of the           ``stage_times.rst``, ``build_time.rst``
                                               project's checks on 12 threads a stage; the 5-hour target
                                               is not met
   size against the planned 50,000 instances   190,509 cells without taps and fillers (190,485 standard          ``cells_by_unit.rst``, sign-off ``size``
                                               cells, 24 macros); 145,144 logic cells by sign-off's count,
                                               under the lock's 150,000
   macro paths on the typical-only view        worst bank read path +18.1 ps (bank 3 macro 1), every             ``bank_read_slack.tcl``, sign-off ``slack``
                                               macro path's slack an estimate; worst setup +14.0 ps on a
                                               path without a macro
   first ECO round's loss in routing           repaired to +10.1 ps setup and +10.0 ps fast hold, routed         stage logs of the build
                                               to -3.5 and -7.1 ps, so a second routed round follows
   ECO routing stops (DRT-1231)                one stop in each of the two routed rounds, 20 minutes             ``stage_times.rst``, ``build_time.rst``
                                               each, routed on the retry
   hold buffers and delay cells                14,111 and 3,835 after the tree; 23,851 in the final layout       ``hold_buffers_cts.rst``, ``cells_by_unit.rst``
   port register spread, ``core_clk``          sign-off port skew 34.5 ps against 62.5 ps at the slow            sign-off ``clocks``, ``port_clocks.tcl``
                                               corner; -31.3 to -0.3 ps of the mean on the 641 input
                                               port registers
   surviving mutants                           1 of 30 (all) and 2 of 20 (control) not caught by the             sign-off ``mutants``, ``formal-mutants``
                                               bench: two proved equivalent, one equal at the functional
                                               ports by a hand composition of two proofs; a scan unload
                                               still shows the word
   staging-merge proof                         unbounded only as 13 split k-induction tasks taken                ``formal/README.rst``
                                               together; records below 112, 1-bit lengths, two tracked
                                               queues
   bank proof, bounded check                   full depth 16 in 575 s, only with a raised time-out; the          ``formal/README.rst``
                                               task keeps 600 s
   comment in ``flow/eco.tcl``                 gives the other loads' shift on a changed extracted net as        ``build_time.rst``
                                               1 to 8 ps; measured 3 to 9 ps
   ==========================================  ================================================================  ==========================================

Open items at release 1.0
=========================

Release 1.0 is commit ``3b34e52``, signed off with the release bars on the release build (``release.rst``). The
items below were open when it was made. Each gives its figure and the run that the figure comes from. None of
them is a failed check of sign-off or of the project's own checks.

.. table::

   ==========================================  ================================================================  ==========================================
   item                                        figure                                                            source
   ==========================================  ================================================================  ==========================================
   how the release was built                   a clean checkout of ``6c41ee0``, with a fourth ECO round          ``release_build.rst``
                                               added at ``c2ac8c8`` during the build and the third
                                               round's files renamed; record run at ``ecd566f``, release
                                               run at ``3b34e52``; not one ``make signoff`` of the release
                                               commit
   size against the planned 50,000 instances   187,013 cells without taps and fillers (186,989 standard          ``cells_by_unit.rst``, sign-off ``size``
                                               cells, 24 macros); 145,144 logic cells by sign-off's count,
                                               under the lock's 150,000
   setup on the typical-only macro view        +9.0 ps, bank 7 macro 0 read path; every macro read path          sign-off ``slack``, ``bank_read_slack.tcl``
                                               an estimate
   hold margin left by the ECO rounds          repair ended at 1.3, 0.8 and 0.0 ps slow hold in rounds 1         ``eco_hold_margin.rst``
                                               to 3; signed-off hold +6.5 / +10.8 / +6.4 ps at the slow,
                                               typical and fast corners
   ECO routing stops (DRT-1231)                at least one stop in every round, 7 to 30 minutes each,           ``release_build.rst``
                                               through by the third attempt
   hold buffers and delay cells                14,111 and 1,309 after the tree; 4,901 and 24 more in the         stage logs of the release build
                                               four ECO rounds
   port register spread, ``core_clk``          -32.3 to +1.1 ps of the mean at the slow corner (sign-off         ``port_clocks.tcl``, sign-off ``clocks``
                                               port skew 32.6 ps against 62.5 ps)
   surviving mutants                           1 of 30 (all) and 2 of 20 (control) not caught by the             sign-off ``mutants``, ``formal-mutants``
                                               bench: two proved equivalent, one equal at the functional
                                               ports by a hand composition of two proofs; a scan unload
                                               still shows the word
   staging-merge proof                         unbounded only as 13 split k-induction tasks taken                ``formal/README.rst``
                                               together; records below 112, 1-bit lengths, two tracked
                                               queues
   bank proof, bounded check                   full depth 16 in 575 s, only with a raised time-out; the          ``formal/README.rst``
                                               task keeps 600 s
   output hold through the timing models       6 to 38 ps better than the flat layout, since the models          ``model_agreement.tcl``
                                               give the late clock-to-output only
   ==========================================  ================================================================  ==========================================

Runs
====

Each row is one run of the flow. Timing is at SS for setup and at FF for hold, in ps, from
the flow's own reports (ideal clocks before the clock tree). Area is standard-cell area.
Figures at macro pins rest on the typical-only macro views and are estimates.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS
     - TNS
     - Hold WNS
     - Overflow
     - DRC
     - Cells
     - Area (µm²)
   * - ``01_first_synthesis`` (depth 16)
     - ``d7582f6``
     - synthesis
     - not timed
     - not timed
     - not timed
     - not routed
     - not routed
     - 49,318
     - 6,065
   * - ``01_first_synthesis`` (depth 24)
     - ``d7582f6``
     - synthesis
     - not timed
     - not timed
     - not timed
     - not routed
     - not routed
     - 56,874
     - 7,052
   * - ``02_first_placement``
     - ``d7582f6``
     - placement
     - -28.3
     - -1,273.5
     - +10.0
     - not routed
     - not routed
     - 53,996
     - 6,796
   * - ``03_placement``
     - ``f23dfb3``
     - placement
     - +2.6
     - 0.0
     - +9.8
     - not routed
     - not routed
     - 53,784
     - 6,795
   * - ``04_first_layout`` (clock tree)
     - RTL ``d7582f6``
     - clock tree
     - +1.3
     - 0.0
     - +5.4
     - not routed
     - not routed
     - 54,907
     - 7,354
   * - ``04_first_layout`` (global route)
     - RTL ``d7582f6``
     - global route
     - -41.3
     - -483.3
     - -6.5
     - 0
     - 23,378 after the first detailed pass, unfinished
     - not counted
     - not counted
   * - ``05_layout`` ``L1`` (global route)
     - ``14005a6``
     - global route
     - -67.4
     - -1,969.8
     - -0.7
     - 0
     - 20,908 after the first detailed pass, unfinished
     - not counted
     - not counted
   * - ``05_layout`` ``L2`` (global route)
     - ``5bd0535``
     - global route
     - -19.5
     - -115.7
     - +0.7
     - 0
     - not routed
     - not counted
     - not counted
   * - ``05_layout`` ``L2`` (sign-off)
     - ``5bd0535``, finished at ``603c9bc``
     - GDS, detailed route stopped after pass 3
     - -66.6
     - -3,875
     - -0.1
     - 0
     - 141
     - 58,357
     - 7,462
   * - ``06_layout`` (global route)
     - ``56469b5``
     - global route
     - -48.5
     - -1,722.5
     - -1.0
     - 0
     - not routed
     - not counted
     - not counted
   * - ``06_layout`` (sign-off)
     - ``56469b5``
     - GDS, detailed route to the end
     - -62.1
     - -2,221
     - +2.2
     - 0
     - 0
     - 58,231
     - 7,464
   * - ``07_closure`` ``L1`` (placement)
     - ``48c1e13`` floorplan, RTL ``rtl-freeze``
     - placement
     - +42.4
     - 0.0
     - +9.7
     - not routed
     - not routed
     - 53,503
     - 6,781
   * - ``07_closure`` ``L1`` (clock tree)
     - as above, tree of ``01abeeb``
     - clock tree
     - +39.1
     - 0.0
     - +4.5
     - not routed
     - not routed
     - not counted
     - not counted
   * - ``07_closure`` ``L1`` (global route, one round)
     - as above
     - global route
     - -84.5
     - -20,876.2
     - +0.3
     - 0
     - not routed
     - 57,677 instances
     - not counted
   * - ``07_closure`` ``L1b`` (global route, two rounds)
     - as above, route of ``01abeeb``
     - global route
     - +7.5
     - 0.0
     - +8.7
     - 0
     - not routed
     - 57,880 instances
     - not counted
   * - ``07_closure`` ``L2`` (placement)
     - RTL ``4a0f572``
     - placement
     - +42.2
     - 0.0
     - +9.8
     - not routed
     - not routed
     - 54,138
     - 6,826
   * - ``07_closure`` ``L2`` (clock tree)
     - as above
     - clock tree
     - +43.5
     - 0.0
     - +6.5
     - not routed
     - not routed
     - not counted
     - not counted
   * - ``07_closure`` ``L2`` (global route, one round)
     - as above
     - global route, first detailed pass
     - -39.7
     - -778.9
     - -5.6
     - 0
     - 22,434 after the first detailed pass (56 min, 8 threads)
     - 58,467 instances
     - not counted
   * - ``07_closure`` ``L3`` (global route, two rounds)
     - ``01abeeb``
     - global route
     - +20.1
     - 0.0
     - +9.3
     - 0
     - see ``P0`` in the record
     - 58,738 instances
     - not counted
   * - ``07_closure`` ``P`` (padding trial)
     - ``01abeeb``, one site of padding in detailed placement
     - first detailed pass
     - -30.8
     - -242.1
     - -19.4
     - 0
     - 22,404 after the first detailed pass (68 min, 8 threads, shared)
     - not counted
     - not counted
   * - ``07_closure`` ``L4`` (level-one region at 45%)
     - ``8ca725e`` with the region sized for 45% density
     - placement
     - +40.1
     - 0.0
     - +9.8
     - not routed
     - not routed
     - 53,907
     - 6,810
   * - ``08_signoff`` (placement)
     - ``c297260``, one ``make signoff THREADS=12``
     - placement
     - +40.1
     - 0.0
     - +9.8
     - not routed
     - not routed
     - 53,907
     - 6,810
   * - ``08_signoff`` (clock tree)
     - as above
     - clock tree
     - +42.0
     - 0.0
     - +4.5
     - not routed
     - not routed
     - not counted
     - not counted
   * - ``08_signoff`` (global and detailed route)
     - as above
     - detailed route; eco stage unfinished
     - -22.9
     - -95.5
     - +8.0
     - 0
     - 0 after 12 passes (3 h 52 min on 12 threads)
     - 59,249 instances
     - not counted
   * - ``09_b0_eco`` (B0 ECO on ``L3`` at global route)
     - ``a74829e``
     - ECO, global route
     - -22.3
     - -273.6
     - +9.3
     - 0
     - not routed
     - 248 added or resized
     - not counted
   * - ``09_b0_eco`` (taps moved)
     - ``bfe8f25``
     - ECO, global route
     - -9.0
     - -9.0
     - +9.3
     - 0
     - not routed
     - 250 added or resized
     - not counted
   * - ``10_post_route`` (``eco`` round 1 on the routed database of ``08_signoff``)
     - ``318e895``
     - post-route repair, final
     - -77.2
     - -2,893.8
     - +4.0
     - 0
     - 0 router markers after three marker repairs; sign-off: 474 routing violations, LVS 2 shorts before their repair
     - 55,961 standard cells and 3,316 taps
     - 7,599.7
   * - ``10_post_route`` (``eco`` round 2, as the stage runs)
     - ``75ceb02``
     - post-route repair, final, sign-off
     - -75.4
     - -2,076.8
     - +4.3
     - 0
     - 0 router markers; sign-off: 572 routing violations, 132 DRC markers in 38 of 190 windows, LVS clean
     - 55,988 standard cells and 3,316 taps
     - 7,604.7
   * - ``10_post_route`` (trial: tree without non-default rules, repair on calibrated RC)
     - ``49c9a5c``
     - global route
     - -29.8
     - -89.6
     - +9.4
     - 0
     - not routed
     - 60,130 instances
     - not counted
   * - ``10_post_route`` (B0 ECO on the round-2 A0)
     - ``45666ba``
     - ECO, stopped after its global route
     - -664.2 (estimate)
     - -12,763.7 (estimate)
     - -19.5 (estimate)
     - congested after 5 passes
     - not routed
     - not counted
     - not counted
   * - ``11_clean_run`` (placement)
     - ``78dac01``, clean clone, ``make gds THREADS=12``
     - placement
     - +42.1
     - 0.0
     - +10.2
     - not routed
     - not routed
     - 53,997
     - not counted
   * - ``11_clean_run`` (clock tree)
     - as above
     - clock tree
     - +40.7
     - 0.0
     - +7.0
     - not routed
     - not routed
     - not counted
     - not counted
   * - ``11_clean_run`` (global and detailed route)
     - as above
     - detailed route
     - +4.6 (calibrated estimates)
     - 0.0
     - +7.2
     - 0
     - 0 after 7 passes (29 min 45 s on 12 threads)
     - 61,435 instances
     - not counted
   * - ``11_clean_run`` (``eco`` and final)
     - as above, then ``make signoff`` in the same build
     - post-route repair, final, sign-off
     - +47.3
     - 0.0
     - +4.7
     - 0
     - 0 router markers; sign-off: 0 routing violations, 0 DRC markers in 38 of 190 windows, LVS clean
     - 58,105 standard cells and 3,316 taps
     - 7,858.8
   * - ``12_b0_repair`` (global and detailed route)
     - ``605693a``, clean clone, ``make gds THREADS=12``
     - detailed route
     - +1.5 (calibrated estimates)
     - 0.0
     - +9.0
     - 0
     - 0 after 6 passes (29 min 56 s on 12 threads)
     - 60,482 instances
     - not counted
   * - ``12_b0_repair`` (``eco`` and final)
     - as above, then ``make signoff`` at ``34e98d2`` in the same build
     - post-route repair, final, sign-off
     - +50.6
     - 0.0
     - +6.4
     - 0
     - 0 router markers; sign-off: 0 routing violations, 0 DRC markers in 38 of 190 windows, LVS clean; clock slew 60.591 ps at TT on 2 pins (fails)
     - 57,147 standard cells and 3,316 taps
     - 7,789.0
   * - ``12_b0_repair`` (B0 ECO and repair)
     - ``34e98d2``; repair again at ``281c574``
     - B0 ECO, repair, final
     - -402.8 before repair, -312.2 after
     - -32,716.1 before, -32,039.4 after
     - +2.9
     - 0
     - 0 router markers
     - 238 added and 12 resized
     - not counted
   * - ``13_clock_slew`` (A0 ``eco`` and final)
     - run 12's build, ``make gds`` at ``f2a48cd``
     - post-route repair with the clock slew step, final, sign-off
     - +50.6
     - 0.0
     - +6.4
     - 0
     - 0 router markers; sign-off: SIGNOFF PASS, clock slew 57.655 ps at TT
     - 57,147 standard cells and 3,316 taps
     - 7,789.0
   * - ``13_clock_slew`` (B0 ECO and repair)
     - ECO at ``6e37d30``, repair at ``3f4fc4b``, in run 12's build
     - B0 ECO, repair, final, sign-off
     - -513.7 before repair, -447.0 after
     - -21,912.7 before, -17,106.0 after
     - +4.0
     - 0
     - 0 router markers; sign-off: clock slew and capacitance pass, setup and slew fail
     - 238 added and 12 resized
     - not counted
   * - ``14_route_around_wires`` (A0, clean build)
     - ``a30992c``; from the post-route repair on, ``73c201e``
     - post-route repair, final (not signed off)
     - +40.5
     - 0.0
     - +4.62
     - 0
     - 0 router markers; the first post-route detailed route stopped on DRT-1231
     - not counted
     - not counted
   * - ``14_route_around_wires`` (B0 trial on run 13's A0)
     - ``73c201e``, in a build of its own
     - B0 ECO, repair, final (not signed off)
     - -180.8 before repair, -130.1 after
     - -1,920 before, -1,620 after
     - +6.17
     - 0
     - 0 router markers
     - 238 added and 12 resized
     - not counted
   * - ``15_clean_signoff`` (A0)
     - ``a84db3c``, clean clone, one ``make signoff``
     - GDS, sign-off: SIGNOFF PASS
     - +29.3
     - 0.0
     - +5.2
     - 0
     - 0 router markers, 0 DRC markers in 38 of 190 windows
     - 56,800 standard cells and 3,316 taps
     - 7,774.0
   * - ``15_clean_signoff`` (B0)
     - the same ``make signoff``
     - B0 ECO, repair, GDS, sign-off: SIGNOFF OPEN after the pending rows and figures of ``aac3cd0``
     - -199.5 before repair, -160.8 after
     - -3,485.2 before, -3,307.3 after
     - +5.6
     - 0
     - 0 router markers, 0 DRC markers in 38 of 190 windows
     - 240 added and 10 resized
     - 7,802.5
   * - ``15_clean_signoff``, run 16 (A0)
     - ``aac3cd0``, clean clone, one ``make signoff`` (exit 0)
     - GDS, sign-off: SIGNOFF PASS
     - +51.6
     - 0.0
     - +4.2
     - 0
     - 0 router markers, 0 DRC markers in 38 of 190 windows
     - 57,955 standard cells and 3,316 taps
     - not counted
   * - ``15_clean_signoff``, run 16 (B0)
     - the same ``make signoff``
     - B0 ECO, repair, GDS, sign-off: SIGNOFF OPEN
     - -158.3 after repair
     - -969.6 after repair
     - +4.4
     - 0
     - 0 router markers
     - 238 added and 12 resized
     - not counted
   * - ``17_tap_trials`` t3 (B0 on run 16's A0)
     - ``53caea2``, ``B0_TAP_RULE=arrival``
     - B0 ECO, repair, final stage; no sign-off
     - -104.1 after repair
     - -3,584.9 after repair
     - +4.3
     - 0
     - 0 router markers
     - 238 added and 12 resized
     - not counted
   * - ``17_tap_trials`` t4 (B0 on run 16's A0)
     - ``53caea2``, ``B0_TAP_RULE=arrival B0_TAP_MIN_DRIVE=4``
     - B0 ECO, repair, final stage; no sign-off
     - -235.4 after repair
     - -10,087.9 after repair
     - +4.4
     - 0
     - 0 router markers
     - 238 added and 12 resized
     - not counted
   * - ``18_clean_signoff`` (A0)
     - ``bcad0f8``, clean clone, ``make signoff``
     - GDS, own scripts
     - +55.7
     - 0.0
     - +5.8
     - 0
     - 0 router markers
     - 56,838 standard cells and 3,316 taps
     - 7,767.1
   * - ``18_clean_signoff`` (B0)
     - ``bcad0f8`` to the ECO, ``9d81e5b`` from the repair
     - B0 ECO, repair, GDS
     - -134.3 after repair
     - -8,290.4 after repair
     - +5.7
     - 0
     - 0 router markers
     - 238 added and 12 resized
     - 7,795.3
   * - ``19_port_drivers`` t19b (B0 on run 18's A0)
     - ``86215ff`` less the NOR and the repair's wider choice (working tree)
     - B0 ECO, repair, final stage; no sign-off
     - -73.5 after repair
     - -2,304.0 after repair
     - +5.8
     - 0
     - 0 router markers
     - 240 added, 10 tie cells removed, 10 resized
     - not counted
   * - ``19_port_drivers`` run 19 (B0 on run 18's A0)
     - ``86215ff``, run 18's clone, ``make signoff``
     - B0 ECO, repair, GDS, sign-off (FAIL: ``port_buffers``, ``rtl``)
     - -66.3 after repair
     - -1,564.7 after repair
     - +5.9
     - 0
     - 0 router markers
     - 238 added, 10 tie cells removed, 12 resized
     - 7,795.3
   * - ``19_port_drivers`` run 20 (B0 on run 18's A0)
     - ``386f2fb``, run 18's clone, B0 targets and ``signoff --record``
     - B0 ECO, repair, GDS, sign-off (OPEN)
     - -135.7 after repair
     - -8,361.2 after repair
     - +5.7
     - 0
     - 0 router markers
     - 238 added and 12 resized
     - 7,698.6 (sign-off)
   * - ``21_kept_guides`` (A0)
     - ``34b9531``, clean clone, ``make signoff``
     - GDS, own scripts, sign-off
     - +54.5
     - 0.0
     - +2.1
     - 0
     - 0 router markers
     - 60,410 with taps
     - 7,757.1
   * - ``21_kept_guides`` (B0)
     - ``34b9531``, clean clone, ``make signoff``
     - B0 ECO, repair, GDS, sign-off
     - -44.0 after repair
     - -275.0 after repair
     - +2.2
     - 0
     - 0 router markers
     - 238 added and 12 resized
     - 7,785.2
   * - ``21_kept_guides`` t21a (B0 on run 21's A0)
     - ``1dc8ac4`` (working tree committed unchanged)
     - B0 ECO, repair, GDS, sign-off
     - -60.0 after repair
     - -170.8 after repair
     - +1.8
     - 0
     - 0 router markers
     - 238 added and 12 resized
     - 7,785.4
   * - ``22_slew_at_tt`` first A0
     - ``836fe0f``, clean clone, ``make gds THREADS=12``
     - post-route stage, stopped on clock slew at TT
     - +49.7
     - 0.0
     - +4.4
     - 0
     - 0 router markers
     - 60,312 with taps
     - not read
   * - ``22_slew_at_tt`` t22a (B0 on the first A0)
     - ``836fe0f``, B0 targets
     - B0 ECO, repair, GDS
     - -76.8 after repair
     - -93.7 after repair
     - +4.4
     - 0
     - 0 router markers
     - 239 added and 11 resized
     - 7,792.1
   * - ``22_slew_at_tt`` t22d (B0 on the first A0)
     - ``5c67d7e``, B0 repair from t22a's change
     - B0 repair, GDS, sign-off
     - -95.2 after repair
     - -149.8 after repair
     - +4.4
     - 0
     - 0 router markers
     - 239 added and 11 resized
     - 7,792.2
   * - ``22_slew_at_tt`` second A0
     - ``836fe0f``, clean clone, ``make gds THREADS=8``
     - GDS
     - +54.9
     - 0.0
     - +0.7
     - 0
     - 0 router markers
     - 60,410 with taps
     - 7,757.1
   * - ``22_slew_at_tt`` (B0 on the second A0)
     - ``5c67d7e``, the second A0's clone, ``make signoff``
     - B0 ECO, repair, GDS, sign-off
     - -34.5 after repair
     - -262.5 after repair
     - +0.4
     - 0
     - 0 router markers
     - 238 added and 12 resized
     - 7,785.6
   * - ``22_slew_at_tt`` t22e (B0 on the second A0)
     - ``5dc3c57``, B0 targets
     - B0 ECO, repair, GDS, sign-off
     - -28.1 after repair
     - -230.9 after repair
     - +0.3
     - 0
     - 7 router markers after the ECO, 0 after their repair
     - 238 added and 12 resized
     - 7,785.6
   * - ``23_repeatable_build`` new tree on run 22's first A0
     - ``ca2e837`` tree stage on run 22's stitched database, 4 threads
     - post-route stage
     - +34.7
     - 0.0
     - +3.65
     - 0
     - 0 router markers
     - 60,350 with taps
     - not read
   * - ``23_repeatable_build`` A0, both folders
     - ``ca2e837``, two clean clones at different paths, ``make signoff THREADS=7``
     - GDS, sign-off
     - +30.2
     - 0.0
     - +5.2
     - 0
     - 0 router markers
     - 61,827 with taps
     - 7,900.2
   * - ``23_repeatable_build`` B0, both folders
     - ``ca2e837``, the same clones
     - B0 ECO, repair, GDS, sign-off
     - -109.7 after repair
     - -3,139.2 after repair
     - +4.5
     - 0
     - 0 router markers
     - 240 added and 10 resized
     - 7,929.1

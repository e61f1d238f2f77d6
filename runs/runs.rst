Runs
====

Each row is one run of the flow at full size. Setup figures are at the slow
corner, hold at the fast one. They rest on the SRAM's typical-only Liberty
(derated by 10%), so every SRAM path in them is an estimate.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Banks
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Cell area (um2)
   * - r03_place_8_banks
     - 43ec24d
     - 8
     - detailed placement
     - +4.9
     - 0
     - not run
     - 0
     - not run
     - 6,186
   * - r04_place_10_banks
     - 6b23bda
     - 10
     - detailed placement
     - +2.5
     - 0
     - -13.8 (before the tree)
     - 0
     - not run
     - 6,928
   * - r05_first_clock_tree (run C)
     - c9c11c7
     - 10
     - clock tree, 300 setup repairs
     - -17.4
     - -215
     - -91.4 (not repaired)
     - 0
     - not run
     - 7,626
   * - r05_first_clock_tree (run C), global route
     - c9c11c7
     - 10
     - global route, 300 setup repairs
     - -39.3
     - -1,571
     - -103.2 (not repaired)
     - 0
     - not run
     - 7,631
   * - r06_first_full_pass
     - 8b21798 (RTL), ad5343f (route, final, GDS)
     - 10
     - GDS and a whole sign-off run (FAIL, 24 of 29 checks pass)
     - -198 (extracted)
     - -21,726
     - -215 (extracted)
     - 0
     - 0
     - 7,647
   * - r08_repaired_route
     - c9c11c7 (RTL), ddfa786 (flow)
     - 10
     - GDS; sign-off subsets (slack, clocks, electrical fail)
     - -8.4 (extracted)
     - -22.3
     - -5.0 (extracted)
     - 0
     - 0
     - 8,712
   * - r09_clean_rebuild
     - c9c11c7 (RTL), 605f7bc to 3a18426 (flow)
     - 10
     - GDS and a whole sign-off run (FAIL on stale pending rows; open: clock slew, rtl)
     - +6.0 (extracted; sign-off +6.0)
     - 0
     - +3.6 (extracted; sign-off +3.6)
     - 0
     - 0
     - 8,197
   * - r10_clock_slew_eco (not adopted)
     - c9c11c7 (RTL), b1de328 (flow; ECO on r09's route)
     - 10
     - GDS; sign-off clocks and slack only (clock slew met, hold -9.5 ps)
     - +5.5 (extracted; sign-off +5.5)
     - 0
     - -9.5 (extracted; sign-off -9.5, 4 endpoints)
     - 0
     - 0
     - 8,198
   * - r11_eco_clock_first (trial, not adopted)
     - b0ef614 with b0a3f0e's ECO (on r09's route)
     - 10
     - GDS; the sign-off run was lost with the machine
     - +5.0 (the ECO's own timing, before its route)
     - 0
     - +4.0 (the ECO's own timing, before its route)
     - 0
     - 0 (the router's count)
     - not read
   * - r12_register_keeping_rebuild
     - 8a2c9d2 (to the route), 15005dd (ECO onward)
     - 10
     - GDS and a whole sign-off run (FAIL: setup, port skew, signal slew, rtl, a stale row)
     - -0.7 (extracted; sign-off -0.7, 1 endpoint)
     - -0.7
     - +0.4 (extracted); sign-off +1.5
     - 0
     - 0
     - 8,825
   * - r13_vt_swap
     - 239e5a0 (Vt swap onward, on r12's ECO route)
     - 10
     - GDS and a whole sign-off run with ``--record`` (OPEN: port skew, signal slew, rtl)
     - +4.0 (extracted; sign-off +4.0)
     - 0
     - +0.4 (extracted); sign-off +1.5
     - 0
     - 0
     - 8,825
   * - r14_closure_rebuild
     - 31fa341
     - 10
     - clock trees; the global route stage stopped with a segmentation fault after its repairs
     - +2.5 after the tree; about -0.7 at the end of global route repair (-8.7 against its 8 ps margin)
     - 0 after the tree
     - -2.4 after the tree (four scan inputs)
     - 0
     - not run
     - 8,599 after the tree
   * - r15_flow_end_to_end
     - 298bc1b (to the route), 34e106c (ECO onward; the ECO route by hand, the Vt swap onward by ``make signoff`` at 73b2e5c, same stage inputs), on r14's tree database (same SHA-256 as a clean rebuild)
     - 10
     - sign-off: ``SIGNOFF FAIL``, 24 checks pass; hold -1.05 ps at FF on one scan path, 24 slew pins over at SS (one scan enable net), and the rows of the port skew and RTL comparison items, which now pass, had to go
     - +5.0 final, after the Vt swap (sign-off: +5.0 func SS); -13.5 after the ECO's whole route
     - 0 final
     - -1.0 final (sign-off: -1.05 at FF, +6.6 at TT, +17.8 at SS)
     - 0 (detailed route)
     - 0 beyond a stock block's markers (61,432 in 14 rules)
     - 8,673 final
   * - r16_eco_margins
     - d1353da (ECO onward), on r15's routed database (same stage inputs)
     - 10
     - sign-off: ``SIGNOFF PASS``, 28 checks pass (run at 6508c29 with the pending list empty); the own checks pass
     - +2.2 final, after the Vt swap of 66 cells (sign-off: +2.2 func SS); -27.4 after the ECO's whole route
     - 0 final
     - +0.2 final (sign-off: +0.2 at FF, +7.4 at TT, +19.0 at SS)
     - 0 (detailed route)
     - 0 beyond a stock block's markers (61,543 in 14 rules)
     - 8,715 final
   * - r17_clean_signoff (release 1.0)
     - a0d565f (release 1.0): one ``make signoff`` from a fresh clone with an empty ``build/``
     - 10
     - sign-off: ``SIGNOFF PASS``, 28 checks pass; ``--release`` on the same database: ``SIGNOFF PASS``, 29 checks pass (record compared); the own checks pass
     - +2.2 final, after the Vt swap of 66 cells (sign-off: +2.2 func SS); -27.4 after the ECO's whole route
     - 0 final
     - +0.2 final (sign-off: +0.2 at FF, +7.4 at TT, +19.0 at SS)
     - 0 (detailed route)
     - 0 beyond a stock block's markers (61,543 lines in the deck's marker list, as r16)
     - 8,715 final
   * - r18_trial_870
     - 159c730 (release 1.0's RTL and flow) with the flow constraints at 870 ps
     - 10
     - global route (planned stop)
     - -41.3 at global route (TNS -6,551.6); -23.0 after the tree
     - -6,551.6
     - +5.0
     - 0
     - not run
     - 8,760
   * - r19_wire_calibration
     - 993a8a1 and 2e889e5, on r17's databases (nothing built)
     - 10
     - placement estimate against r17's extraction
     - r17's route: +8.6 stock estimate, -8.4 calibrated, -2.0 extracted
     - -50.4 calibrated
     - not timed
     - not run
     - not run
     - not built
   * - r20_eco_clock_parasitics
     - ce97617, the ECO's timing on r17's route (nothing routed)
     - 10
     - ECO repairs on r17's detailed route, no route after them
     - not judged
     - not judged
     - the scan path to ``exponent[6]`` read -0.2 after the move and +33.2 after repair (r17 final +0.2)
     - not run
     - not run
     - not built
   * - r21_tree_clusters
     - 714df61, tree trials on r17's placement and an 870 ps placement (no repair)
     - 10
     - clock tree before repair
     - -193.7 at 870 ps with gates as leaves (not kept)
     - not judged
     - not judged
     - not run
     - not run
     - not built
   * - r22_next_class
     - cd64a37 (aged grants in registers, taken out again), trial on 869cb6b's flow at 870 ps
     - 10
     - clock tree
     - -33.2 before placement repair (-94.9 without the change); -1.8 after the tree (-12.9 without)
     - -0.57 ns before placement repair
     - +2.5 after the tree
     - not run
     - not run
     - not built
   * - r25_tree_balance
     - 0507556 to 9b131b6 (grant skew step, taken out again), trials on the 870 ps placement of r23's first start
     - 10
     - clock tree; one global route
     - +1.4 after the tree with the step (-12.9 without); +7.6 at global route
     - 0 after the tree with the step
     - -21.1 after the tree with the step (-10.5 without); +3.5 at global route
     - 0
     - not run
     - not built
   * - r23_grade_1150
     - 3be870a: ``make signoff GRADE=1150`` from a fresh clone with an empty ``build/``
     - 10
     - Vt swap, stopped (``scan_enable`` hold cell, design review F10)
     - +19.1 after the detailed route (extracted); -122.2 after the ECO's route
     - -1,566.1 after the ECO's route
     - +7.2 after the ECO's route
     - 0
     - 0 routing violations; sign-off not run
     - 8,871 after the ECO
   * - r24_grade_1060
     - 3be870a: ``make signoff`` from a fresh clone with an empty ``build/``
     - 10
     - ECO route, stopped after 9 minutes (F10's fix changed both grades' constraints)
     - +3.5 after the detailed route (extracted)
     - 0
     - -53.2 after the detailed route (moved registers, for the ECO)
     - 0
     - 0 routing violations; sign-off not run
     - 8,657 at global route
   * - r23_grade_1150, fix check
     - 6c3166d's constraints: ECO, whole ECO route and Vt swap on r23's detailed route database
     - 10
     - Vt swap (no final stage, no sign-off)
     - +18.2 after the ECO's route (flow extraction), no Vt swap needed
     - 0
     - +6.9
     - 0
     - 0 routing violations; sign-off not run
     - 8,870
   * - r26_grade_1150
     - 0a9dca7: ``make signoff GRADE=1150`` from a fresh clone with an empty ``build/``
     - 10
     - sign-off: ``SIGNOFF PASS``, 28 checks pass; ``--release`` on the same database: ``SIGNOFF PASS``, 29 checks pass (record compared with the run's own rows); the own checks pass; not a release (r27 from the same commit failed)
     - +18.2 final, no Vt swap needed (sign-off: +18.2 func SS)
     - 0 final
     - +6.9 final (sign-off: +6.9 at FF, +12.4 at TT, +20.5 at SS)
     - 0 (detailed route)
     - 0 beyond a stock block's markers (60,832)
     - 8,870 final
   * - r27_grade_1060
     - 0a9dca7: ``make signoff`` from a fresh clone with an empty ``build/``
     - 10
     - sign-off: ``SIGNOFF FAIL``, 27 checks pass, clocks fails (clock pin slew 85.0 ps at TT on four drain path registers, design review F11); own check ``make clock_report`` fails (port register 30.2 ps from the mean, bound 30)
     - +15.0 final, no Vt swap needed (sign-off: +15.0 func SS)
     - 0 final
     - +3.1 final (sign-off: +3.6 at FF, +3.1 at TT, +0.05 at SS)
     - 0 (detailed route)
     - 0 beyond a stock block's markers (61,398)
     - 8,686 final
   * - r29_grade_1060 (release 1.1)
     - feed2ff: ``make signoff`` from a fresh clone with an empty ``build/``
     - 10
     - sign-off: ``SIGNOFF PASS``, 28 checks pass; ``--release`` on the same database: ``SIGNOFF PASS``, 29 checks pass (record compared with the run's own rows, now committed); own check ``make clock_report`` fails (port register ``last_sent`` 31.2 ps from the mean at SS, the project's bound 30; sign-off's limit 47.15 passed); every other own check passes
     - +12.0 final, after the Vt swap of 22 cells (-0.9 after the ECO's route; sign-off: +12.0 func SS)
     - 0 final
     - +6.5 final (sign-off: +6.5 at FF, +11.4 at TT, +21.0 at SS)
     - 0 (detailed route)
     - 0 beyond a stock block's markers (61,255)
     - 8,686 final
   * - r28_grade_1150 (release 1.1)
     - feed2ff: ``make signoff GRADE=1150`` from a fresh clone with an empty ``build/``
     - 10
     - sign-off: ``SIGNOFF PASS``, 28 checks pass; ``--release`` on the same database: ``SIGNOFF PASS``, 29 checks pass (record compared with the run's own rows, now committed); every own check passes
     - +8.6 final, no Vt swap needed (sign-off: +8.6 func SS)
     - 0 final
     - +6.9 final (sign-off: +6.9 at FF, +12.9 at TT, +22.5 at SS)
     - 0 (detailed route)
     - 0 beyond a stock block's markers (60,539)
     - 8,870 final
   * - r30_grade_1060 (release 1.2)
     - 21b35b7: ``make signoff`` from a fresh clone with an empty ``build/``
     - 10
     - sign-off: ``SIGNOFF PASS``, 28 checks pass; ``--release`` on the same database: ``SIGNOFF PASS``, 29 checks pass (record compared with the run's own rows, now committed); every own check passes (``make clock_report``: worst port register 17.4 ps from the mean at SS, bound 30)
     - +4.9 final, after the Vt swap of 15 cells (-2.1 after the ECO's route; sign-off: +4.9 func SS)
     - 0 final
     - +6.7 final (sign-off: +6.7 at FF, +13.1 at TT, +19.8 at SS)
     - 0 (detailed route)
     - 0 beyond a stock block's markers (61,304)
     - 8,687 final
   * - r31_grade_1150
     - 21b35b7: ``make signoff GRADE=1150`` from a fresh clone with an empty ``build/``, run three times in the same clone (the ECO route killed for memory beside run r30's sign-off; a machine stop during the hand-off views), each time resuming at the first stage whose output was missing
     - 10
     - sign-off: ``SIGNOFF PASS``, 28 checks pass; ``--release`` on the same database: ``SIGNOFF PASS``, 29 checks pass (record compared with the run's own rows, now committed); every own check passes (``make clock_report``: worst port register 27.0 ps from the mean at SS, bound 30)
     - +18.2 final, no Vt swap needed (sign-off: +18.2 func SS)
     - 0 final
     - +6.9 final (sign-off: +6.9 at FF, +12.4 at TT, +20.5 at SS)
     - 0 (detailed route and ECO route)
     - 0 beyond a stock block's markers (60,832)
     - 8,870 final
   * - r32_grade_1150 (release 1.2)
     - 21b35b7: ``make signoff GRADE=1150`` from a fresh clone with an empty ``build/``, one uninterrupted run
     - 10
     - sign-off: ``SIGNOFF PASS``, 28 checks pass; ``--release`` on the same database: ``SIGNOFF PASS``, 29 checks pass; every own check passes (``make clock_report``: worst port register 22.4 ps from the mean at SS, bound 30); every stage report and sign-off figure equals run r28's
     - +8.6 final, no Vt swap needed (sign-off: +8.6 func SS)
     - 0 final
     - +6.9 final (sign-off: +6.9 at FF, +12.9 at TT, +22.5 at SS)
     - 0 (detailed route and ECO route)
     - 0 beyond a stock block's markers (60,539)
     - 8,870 final
   * - r33_grade_1060 (release 1.3)
     - f4a730b: ``make gds`` from a fresh clone with an empty ``build/``; hand-off, own checks and sign-off by hand at 5d9b9d6, whose flow inputs are the same
     - 10
     - sign-off: ``SIGNOFF PASS``, 28 checks pass; ``--release`` on the same database: ``SIGNOFF PASS``, 29 checks pass (record compared with the run's own rows, now committed); every own check passes (``make clock_report``: worst port register 25.0 ps from the mean at SS, bound 30)
     - +8.0 final, after the Vt swap of 17 cells (-11.9 after the ECO's route; sign-off: +8.0 func SS)
     - 0 final
     - +6.5 final (sign-off: +6.5 at FF, +13.4 at TT, +23.0 at SS)
     - 0 (detailed route and ECO route)
     - 0 beyond a stock block's markers (61,697)
     - 8,795 final
   * - r34_grade_1150 (release 1.3)
     - f4a730b: ``make gds GRADE=1150`` from a fresh clone with an empty ``build/``; hand-off, own checks and sign-off by hand at 5d9b9d6
     - 10
     - sign-off: ``SIGNOFF PASS``, 28 checks pass; ``--release`` on the same database: ``SIGNOFF PASS``, 29 checks pass (record compared with the run's own rows, now committed); every own check passes (``make clock_report``: worst port register 25.8 ps from the mean at SS, bound 30)
     - +8.9 final, no Vt swap needed (sign-off: +8.9 func SS)
     - 0 final
     - +6.0 final in the flow's extraction (sign-off: +5.0 at FF, +12.5 at TT, +18.8 at SS)
     - 0 (detailed route and ECO route)
     - 0 beyond a stock block's markers (61,542)
     - 8,901 final
   * - r35_grade_1060 (release 1.4)
     - a980d7e: ``make gds`` from a fresh clone with an empty ``build/``; hand-off, own checks and sign-off by hand at 71691df, whose flow inputs are the same
     - 10
     - sign-off: ``SIGNOFF PASS``, 28 checks pass; ``--release`` on the same database: ``SIGNOFF PASS``, 29 checks pass (record compared with the run's own rows, now committed); every own check passes but ``make clock_report`` (worst port register 38.3 ps from the mean at SS, bound 30; sign-off's limit of 47.15 ps passes)
     - +11.1 final, no Vt swap needed (sign-off: +11.1 func SS)
     - 0 final
     - +5.9 final (sign-off: +5.9 at FF, +13.1 at TT, +16.6 at SS)
     - 0 (detailed route and ECO route)
     - 0 beyond a stock block's markers (61,171)
     - 8,705 final
   * - r36_grade_1150 (release 1.4)
     - a980d7e: ``make gds GRADE=1150`` from a fresh clone with an empty ``build/``; hand-off, own checks and sign-off by hand at 71691df
     - 10
     - sign-off: ``SIGNOFF PASS``, 28 checks pass; ``--release`` on the same database: ``SIGNOFF PASS``, 29 checks pass (record compared with the run's rows, now committed); every own check passes but ``make clock_report`` (worst port register 32.1 ps from the mean at SS, bound 30; sign-off's limit of 43.5 ps passes)
     - +6.4 final, after the Vt swap of 17 cells (+1.0 after the ECO's route; sign-off: +6.4 func SS)
     - 0 final
     - +4.5 final in the flow's extraction (sign-off: +6.3 at FF, +13.3 at TT, +16.8 at SS)
     - 0 (detailed route and ECO route)
     - 0 beyond a stock block's markers (61,344)
     - 8,844 final

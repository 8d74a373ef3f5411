Runs
====

Each row is one run of the flow on the full design. Slack is at ss_100C_1v60 for setup and ff_n40C_1v95 for hold,
in mode ``func``, as the flow reports it at the stage reached: the placement estimate up to the clock tree, global
route parasitics after global routing, and extracted parasitics after detailed routing. Sign-off's own figures are
in the records. Overflow is the number of congested global-route cells, in the congestion estimate at the end of
placement or in the global route itself. DRC is the detailed router's count. Area is the design area that OpenROAD
reports (cells and macros) with the utilization of the core.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL, flow
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Area
     - Record
   * - ci-1
     - 97e1688, d7751dc
     - global placement (CI, not timed)
     -
     -
     -
     -
     -
     - core 2784.8 x 1738.1 um, 45.05% starting utilization
     - ci_checks.rst
   * - place-1
     - ed707c4, d7751dc with flop sizes held
     - placement, stopped in the supply check
     - -2.196
     - -2028.9
     - 0.108
     - not reached
     -
     -
     - place_flop_sizing.rst, place_probe_cells.rst
   * - place-2
     - ed707c4, fe6461e
     - placement
     - -1.694
     - -1354.6
     - 0.152
     - not kept
     -
     -
     - place_rtl_cuts.rst
   * - place-3
     - 4c5aaff, fe6461e
     - placement
     - -0.075
     - -1.003
     - 0.147
     - 212 (vertical)
     -
     - 2,372,232 um2, 49%
     - place_rtl_cuts.rst
   * - place-4
     - 4c5aaff, a790fe2
     - placement
     - 0.004
     - 0.000
     - 0.149
     - 212 (vertical)
     -
     - 2,371,373 um2, 49%
     - place_test_inputs.rst
   * - place-5
     - 4c5aaff, d8b005d
     - placement
     - -0.160
     - -0.160
     - 0.150
     - 5 (vertical)
     -
     - 2,370,816 um2, 49%
     - place_macro_halo.rst
   * - place-6
     - 0292d71, a911213 (scan chains stitched)
     - placement
     - 0.038
     - 0.000
     - 0.150
     - 4 (2 horizontal, 2 vertical)
     -
     - 2,378,899 um2, 49%
     - scan_chains.rst
   * - cts-1 to cts-3
     - b1517ad, bef2344 / d32f6f1 / 42435e5
     - clock tree (placement estimate)
     - -0.127 / -0.294 / -0.008
     - -0.338 / -1.724 / -0.008
     - 0.013 / 0.011 / 0.016
     -
     -
     - 2,424,484 um2, 50% (cts-1)
     - cts_tree.rst
   * - route-trial
     - ed707c4, 2f5abe7 with the tree builder's own tree (stand-in)
     - GDS, sign-off layout, timing and decks
     - -0.122 (sign-off -0.297)
     - -0.400 (sign-off -3.647)
     - -0.000 (sign-off +0.025)
     - 0
     - 0
     - 50.1% after fill
     - route_trial.rst
   * - release-1
     - 0292d71, 42435e5
     - global route, stopped in antenna repair (GRT-0183)
     - -1.819 before repair
     -
     - -0.009 before repair
     - 0
     -
     -
     - route_antenna_ndr.rst
   * - release-2
     - 0292d71, 8baa892
     - global route, stopped by the stage's overflow count on a stale congestion report
     - -1.819 before repair
     -
     - -0.009 before repair
     - 0
     -
     -
     - route_antenna_ndr.rst
   * - release-3
     - 0292d71, 45e4554
     - GDS and the full sign-off run
     - -1.175 (sign-off -1.247)
     - -7.937 (sign-off -20.85)
     - -0.039 (sign-off -0.035)
     - 0
     - 0 (sign-off DRC clean)
     - 2,428,166 um2, 50.0% after fill
     - release_signoff.rst
   * - eco-1
     - 0292d71, 028f58c (on release-3's routed database)
     - timing ECO after detailed routing
     - -0.079
     - -0.079
     - 0.003
     -
     - 0
     - 2,429,640 um2, 50%
     - eco_trial.rst
   * - gr-trial
     - 0292d71, 1878c45 groute stage (on release-3's tree database)
     - global route with repair before antennas
     - -0.344 (-0.141 before antennas)
     - -2.030
     - +0.021 (ss, tt, ff)
     - 0
     -
     - 7,824 diodes
     - closure_timing.rst
   * - eco-2
     - 0292d71, 3f33732 and 7295953 (on release-3's routed database)
     - ECO rounds on extraction at ss, tt and ff
     - -0.251 after one round; the second stopped with DRT-0206
     - -0.494
     - +0.019
     -
     - 0 after round 1
     -
     - closure_timing.rst
   * - release-4 ECO
     - ff21dc8, 4f3764b (ECO round on release-4's routed database, not kept)
     - ECO round, then the full sign-off run
     - -0.399 (sign-off -0.399)
     - -2.307
     - -0.012
     -
     - 0 (sign-off: 47 clock nets open)
     -
     - closure_timing.rst
   * - release-4
     - 0292d71, 50314bd (release 1.0)
     - GDS and the full sign-off run
     - -0.023 final stage, -0.376 ECO extraction (sign-off -0.376)
     - -0.023 final stage, -3.605 ECO extraction (sign-off -3.578)
     - -0.008 final stage, +0.009 ECO extraction (sign-off +0.009)
     - 0
     - 0 (sign-off DRC clean)
     - 2,419,448 um2, 49.8% after fill
     - release_1_0.rst, closure_timing.rst, closure_rtl.rst, closure_trunk.rst
   * - gr-5
     - 0292d71, b64eb92 tree and global-route stages (on release-4's placement)
     - global route, three repair passes, antenna repair
     - -0.194 (-0.012 after the third pass)
     - -0.260
     - -0.001 (ss, tt, ff)
     - 0
     -
     - 4,841 diodes
     - closure_timing.rst
   * - eco-5
     - 0292d71, e809404 ECO round (on release-4's routed database, not kept)
     - ECO round with every wire routed again from the guides
     - stopped: one antenna violation after three antenna rounds
     -
     -
     -
     - 0 router violations
     -
     - closure_timing.rst
   * - touch-1
     - 0292d71, e2e5015 touch-up round (on release-5's ECO database, not kept)
     - touch-up round, incremental route of 742 nets
     - fell back: 41 trunk nets in pieces (route-opens)
     -
     -
     -
     - 0 router violations
     -
     - closure_timing.rst, route_opens.rst
   * - release-5
     - 0292d71, b64eb92 to route, e809404 ECO, 642e1de touch-up and final
     - GDS and the full sign-off run
     - -0.300 route, -0.110 ECO, -0.032 touch-up (sign-off -0.032)
     - -3.041 route, -0.216 ECO, -0.032 touch-up
     - -0.020 route, -0.001 ECO, +0.050 touch-up (sign-off +0.052 at ff)
     - 0
     - 0 (sign-off DRC clean, no net in pieces)
     - 2,438,978 um2, 50% before fill
     - release_5.rst, closure_timing.rst, closure_trunk.rst, route_opens.rst
   * - touch-2
     - 0292d71, bf5f0a3 touch-up rounds (a second round on release-5's touch-up database, in a copy of its build folder)
     - second touch-up round, final, GDS and the full sign-off run
     - +0.145 (sign-off +0.145)
     - 0
     - +0.051 (sign-off +0.052 at ff)
     - 0
     - 0 (sign-off DRC clean, no net in pieces)
     - 2,439,003 um2, 50% before fill
     - release_6.rst, closure_timing.rst
   * - trunk-1 to trunk-3
     - 0292d71, trials/trunk_trial.tcl (on touch-2's and release-5's touch-up databases, not kept)
     - the 68 trunk nets routed again: single spacing; new guides; a full global route
     - 98 and 93 trunk pieces with single spacing (131 and 134 before); new guides not taken; full global route stopped
     -
     -
     -
     - 0 router violations (single spacing)
     -
     - closure_trunk.rst
   * - trunk-4
     - 0292d71, flow/route.tcl after antenna repair in a session of its own and single spacing (scratch, not kept)
     - detailed route with its antenna rounds
     - not timed
     -
     -
     -
     - 0 router violations, 0 antennas; 114 trunk pieces up to 33.0 um, no guide run
     -
     - closure_trunk.rst
   * - release-6
     - 0292d71, bf5f0a3 (empty build folder)
     - GDS and the full sign-off run
     - -0.300 route, -0.110 ECO, -0.032 and +0.145 touch-up (sign-off +0.145)
     - -3.041 route, -0.216 ECO, 0 touch-up
     - -0.020 route, -0.001 ECO, +0.051 touch-up (sign-off +0.052 at ff)
     - 0
     - 0 (sign-off DRC clean, no net in pieces)
     - 2,439,003 um2, 50% before fill
     - release_6.rst, closure_timing.rst, closure_trunk.rst
   * - release-7
     - 0292d71, 5a63e41 (empty build folder): single-spacing trunk rule, trunk-net cells clear of straps, antenna
       repair in its own session
     - GDS and the full sign-off run; the touch-up round failed on one antenna violation
     - -0.217 route, -0.093 ECO (final)
     - -0.827 route, -0.150 ECO
     - +0.037 route, +0.049 ECO
     - 0
     - 0; 48 trunk pieces up to 20.7 um on the final database (release-6: 131 up to 56.3 um)
     - 2,439,113 um2, 50% before fill
     - release_7.rst, closure_trunk.rst
   * - release-8
     - 0292d71, 44c2eac (release-7's build folder, touch-up stage onward): a diode on each side of a pin that post-route
       repair leaves broken
     - GDS and the full sign-off run
     - -0.093 ECO, +0.136 touch-up (sign-off +0.136)
     - -0.150 ECO, 0 touch-up
     - +0.049 ECO, +0.052 touch-up (sign-off +0.023 at ff)
     - 0
     - 0 (sign-off DRC clean, no net in pieces); 59 trunk pieces up to 14.6 um on 20 nets
     - 2,439,210 um2, 50% before fill
     - release_8.rst, closure_trunk.rst
   * - trunk-6
     - 0292d71, 44c2eac with met3 kept off the rail lines along the trunk (trials/trunk_tracks.tcl) and the trunk
       buffers 15 um from the root, a trial beside release-9
     - detailed route; stopped there on one antenna violation
     - +0.120 global route (after three repair passes)
     - 0 global route
     - +0.042 global route
     - 0
     - 0 router violations, 1 antenna violation; 70 trunk pieces up to 34.1 um on 26 nets (release-9 at the same
       stage: 46 up to 23.4 um on 21)
     - 2,431,078 um2, 50%
     - closure_trunk.rst
   * - release-9
     - 0292d71, 1f1fad3 (empty build folder): release-8's flow
     - GDS and the full sign-off run, ``make signoff``
     - -0.217 route, -0.093 ECO, +0.136 touch-up (sign-off +0.136)
     - -0.827 route, -0.150 ECO, 0 touch-up
     - +0.037 route, +0.049 ECO, +0.052 touch-up (sign-off +0.023 at ff)
     - 0
     - 0 (sign-off DRC clean, no net in pieces); 59 trunk pieces up to 14.6 um on 20 nets
     - 2,439,210 um2, 50% before fill
     - release_9.rst, closure_trunk.rst
   * - release-10
     - 0292d71, a04e88e (release 1.1, fresh clone, empty build folder): release-9's flow
     - GDS, the views and the full sign-off run in modes func, shift and capture, ``make signoff``
     - -0.217 route, -0.093 ECO, +0.136 touch-up (sign-off +0.136)
     - -0.827 route, -0.150 ECO, 0 touch-up
     - +0.037 route, +0.049 ECO, +0.052 touch-up (sign-off +0.023 at ff)
     - 0
     - 0 (sign-off DRC clean, no net in pieces); 59 trunk pieces up to 14.6 um on 20 nets
     - 2,439,210 um2, 50% before fill
     - release_1_1.rst, closure_trunk.rst
   * - build-12
     - 0292d71, d5de785 to the detailed route, bdfa26d's ECO round (separate checkout, empty build folder): the
       trunk stage, the trunk held in every later routing session, the SDC after the SPEFs
     - views and ``signoff run --record``: SIGNOFF PASS, 29 passed (touch-up rounds 2 and 3 run by touch.sh's
       commands from round 1's database after a stop)
     - +0.046 global route (after three repair passes), -0.246 route, -0.268 ECO, +0.072 touch-up (sign-off
       +0.0717)
     - 0 global route, -3.182 route, -1.695 ECO, 0 touch-up
     - +0.056 global route, +0.001 route, +0.035 ECO, +0.051 touch-up (worst of ss, tt and ff; SDC after the
       SPEFs; sign-off +0.0532 at ff)
     - 0
     - 0 router violations, 0 antenna violations, no net in pieces; 0 trunk pieces, root net with 12.9 um of met3;
       4 slew violations after the ECO round, 0 after the touch-up rounds; trunk-layers 0 failures on the final
       database
     - 2,438,344 um2, 50% after the ECO round
     - closure_trunk.rst
   * - release-11
     - 0292d71, ba57965 (release 1.2, fresh clone, empty build folder, empty home folder): build-12's flow
     - GDS, the views, the full sign-off run and every own check, ``make signoff``: SIGNOFF PASS, 30 passed, own
       checks 9 of 9; release bars pass
     - +0.046 global route (after three repair passes), -0.246 route, -0.268 ECO, +0.072 touch-up (sign-off
       +0.0717)
     - 0 global route, -3.182 route, -1.695 ECO, 0 touch-up
     - +0.056 global route, +0.001 route, +0.035 ECO, +0.051 touch-up (worst of ss, tt and ff; sign-off +0.0532 at
       ff)
     - 0
     - 0 router violations, 0 antenna violations, no net in pieces; trunk-layers 0 failures on the trunk,
       detailed-route, ECO, touch-up and final databases, root net with 12.9 um of met3
     - 2,438,816 um2, 50% before fill
     - release_1_2.rst
   * - eco1-1
     - 0292d71 with eco/rtl.patch, 8275b40 (ECO 1 on release-11's final database, SHA-256 2305e1e6...4b84, in the
       project's own build folder)
     - the ECO's final database and GDS; sign-off's frozen check only (FAIL), no full sign-off run
     - -19.718 after the ECO route, then +0.044, +0.048 and -0.027 after three repair rounds; the database of
       round 2 was kept (+0.048)
     - 0 after round 2
     - +0.052 after the ECO route, +0.051 after round 2 (worst of ss, tt and ff)
     - not judged
     - 0 router violations, 0 antenna violations after the ECO route; 7 slew violations up to 1.200 ns on the
       database kept
     - 2,439,722 um2 of cells, taps and macros, 50.2% before fill
     - eco1.rst
   * - eco1-2
     - 0292d71 with eco/rtl.patch, the ECO stage between ca939a3 and ec18406, with a first slew repair on
       extracted parasitics
     - round 1 of repair, then stopped
     - +0.027 after round 1
     - 0
     - not recorded
     - not judged
     - 18 pins over the slew limit, up to 1.348 ns
     - not recorded
     - eco1.rst
   * - eco1-3
     - 0292d71 with eco/rtl.patch, ec18406
     - the ECO's final database, GDS and views; a whole sign-off run on it later: 30 passed, goals and record failed
     - +0.050 after two repair rounds (sign-off +0.0504)
     - 0
     - +0.0525 at ff (sign-off)
     - not judged
     - 0 router violations, 0 antenna violations, no net in pieces, trunk-layers 0 failures
     - 585,943 um2 of cells (sign-off)
     - eco1.rst
   * - eco1-4
     - 0292d71 with eco/rtl.patch, a first sizing step (not committed)
     - detailed route and repair rounds, then dropped
     - -3.811 after the route
     - -12.652 after the route
     - +0.053 after the route
     - not judged
     - 52 pins over the slew limit after the route, up to 4.918 ns
     - not recorded
     - eco1.rst
   * - eco1-5
     - 0292d71 with eco/rtl.patch, f6e5c32's stage without its sorted sums and trunk hold
     - the ECO's final database, GDS and views, the whole sign-off run: SIGNOFF FAIL on goals alone (73 cells added)
     - +0.023 after the route, no repair round (sign-off +0.0229)
     - 0
     - +0.053 after the route (sign-off +0.0529 at ff)
     - not judged
     - 0 router violations, 0 antenna violations, no slew or capacitance miss
     - 585,981 um2 of cells (sign-off)
     - eco1.rst
   * - eco1-6
     - 0292d71 with eco/rtl.patch, f6e5c32 (ECO 1 on release-11's final database, in the project's own build folder)
     - the ECO's final database, GDS and views, the whole sign-off run and every own check: SIGNOFF OPEN, 30
       passed, goals open on cells_added, own checks 7 of 7
     - +0.024 after the route, no repair round (sign-off +0.0245)
     - 0
     - +0.051 after the route (sign-off +0.05175 at ff)
     - not judged
     - 0 router violations, 0 antenna violations, no net in pieces, no slew or capacitance miss, trunk-layers 0
       failures
     - 586,021 um2 of cells (sign-off), 50.2% before fill
     - eco1.rst
   * - eco1-7
     - 0292d71 with eco/rtl.patch, dcb994a (ECO 1 on release-11's final database, the new logic as kit cells in
       flow/eco1_logic.v, in the project's own build folder)
     - the ECO's final database, GDS and views; sign-off's equivalence check on the sized database before the
       route (PASS, 6 of 6); the whole sign-off run and own checks were cut off by a machine replacement, results
       lost
     - +0.040 after the route, no repair round
     - 0
     - +0.051 after the route
     - not judged
     - 0 router violations, 0 antenna violations, 0 of 61,404 nets open, no slew or capacitance miss (worst 0.900
       ns), trunk-layers 0 failures
     - 44 cells added
     - eco1.rst
   * - release-12
     - 0292d71 with eco/rtl.patch, 208c319 (release 1.3, fresh clone, empty build folder, empty home folder):
       release 1.2's flow, then ECO 1 on its final database
     - release 1.2's final database again (SHA-256 2305e1e6...4b84, as run release-11), its GDS, views and
       sign-off, then ECO 1's final database, GDS, views and sign-off, ``make signoff``: SIGNOFF PASS on both
       configurations (31 and 32 passed), own checks 17 of 17; the ECO's release bars pass
     - release 1.2 as run release-11; ECO 1 +0.040 after its route, no repair round (sign-off +0.04011)
     - 0
     - release 1.2 as run release-11; ECO 1 +0.051 after its route (sign-off +0.051143 at ff)
     - not judged
     - 0 router violations, 0 antenna violations, no net in pieces, trunk-layers 0 failures on both databases
     - 585,667 um2 of cells (sign-off), 44 cells added
     - release_1_3.rst, eco1.rst
   * - build-14
     - 0292d71 with eco/rtl.patch, e4bd595 (the project's own build folder, emptied first): release 1.2's flow, then
       ECO 1 on its final database
     - release 1.2's and release 1.3's final databases, GDS and views (``make gds views eco1-gds eco1-views``), the
       start of run eco2-1; no sign-off run
     - as run release-11 at every stage (route +0.046 after pass 3, ECO -0.268, touch-up -0.146 / -0.002 / +0.072);
       ECO 1 as run release-12
     - as run release-11
     - as run release-11
     - not judged
     - final databases and GDS with run release-11's and run release-12's SHA-256; every view byte for byte the
       committed one
     - as run release-12
     - eco2.rst
   * - eco2-1
     - 0292d71 with eco/rtl.patch and eco/eco2/rtl.patch, 6e10582 (ECO 2 on build-14's release 1.3 database, in the
       project's own build folder)
     - the ECO's final database, GDS, views and sign-off: SIGNOFF PASS, 31 passed; own checks 7 of 7
     - +0.041 after the route, no repair round (sign-off +0.040798)
     - 0
     - +0.051 after the route (sign-off +0.051314 at ff)
     - not judged
     - 0 router violations, 0 antenna violations, 0 of 61,400 nets open, no slew or capacitance miss, trunk-layers 0
       failures
     - 585,620 um2 of cells (sign-off), 2 cells added and 6 removed
     - eco2.rst
   * - release-13
     - 0292d71 with eco/rtl.patch and eco/eco2/rtl.patch, e7bb5c7 (release 1.4, fresh clone, empty build folder,
       empty home folder): release 1.2's flow, then ECO 1 on its final database and ECO 2 on ECO 1's
     - release 1.2's and release 1.3's final databases again (SHA-256 as runs release-11 and release-12), then ECO
       2's final database, GDS and views (as run eco2-1), each with its sign-off, ``make signoff``: SIGNOFF PASS on
       all three configurations (31, 32 and 32 passed), own checks 22 of 22; ECO 2's release bars pass
     - release 1.2 as run release-11, ECO 1 as run release-12; ECO 2 +0.041 after its route, no repair round
       (sign-off +0.040798)
     - 0
     - as runs release-11 and release-12; ECO 2 +0.051 after its route (sign-off +0.051314 at ff)
     - not judged
     - 0 router violations, 0 antenna violations, no net in pieces, trunk-layers 0 failures on all three databases
     - 585,620 um2 of cells (sign-off), 2 cells added and 6 removed
     - release_1_4.rst, eco2.rst

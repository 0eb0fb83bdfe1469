Runs
====

One row per run that decided something. Slack is at the slow corner in
``func`` unless stated; hold at the fast corner. Figures rest on the SRAMs'
own Liberty views.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold WNS (ns)
     - overflow
     - DRC
     - cell area (mm2)
     - record
   * - 01
     - ``7f0db69``
     - detailed placement, FFE_TAPS = 8
     - -14.86
     - -35,794
     - -0.44 (before repair)
     - 0 (trial global route)
     - not run
     - 1.095
     - ``01_first_placement.rst``
   * - 02
     - ``50d773a``
     - detailed placement, FFE_TAPS = 6
     - -7.79 (func SDC), -7.44 (flow SDC)
     - -4,212 (func SDC)
     - -0.55 (before repair)
     - not run
     - not run
     - 1.128
     - ``02_pipelined_placement.rst``
   * - trial
     - ``523a236`` scripts on the run-01 placement
     - GDS and views, timing not judged
     - not judged
     - not judged
     - hold repaired
     - 0
     - 0 router markers; 36 antenna nets
     - 1.095
     - ``03_route_trial.rst``
   * - 04
     - ``f99fc50`` RTL, ``c267f9a`` flow
     - global route with repair, FFE_TAPS = 6
     - -2.97 after the tree (func SDC); -1.63 after global route (flow SDC)
     - -4,376 after the tree (func SDC)
     - -0.005
     - 0
     - not run
     - 1.218 (placed)
     - ``04_global_route.rst``
   * - 05
     - ``7997498``
     - global route failed (05a stopped, 05b 44 overflows)
     - -4.18 (05a), -3.37 (05b) after the tree (func SDC)
     - -2,321 (05a), -533 (05b) after the tree (func SDC)
     - not judged
     - 44 (05b)
     - not run
     - 1.262 (05b, placed)
     - ``05_global_route_overflow.rst``
   * - 06
     - ``7997498`` RTL, ``2a6365f`` flow
     - global route, 0 overflow; repair stopped
     - -3.26 after the tree (func SDC)
     - -537 after the tree (func SDC)
     - not judged
     - 0
     - not run
     - 1.262 (placed)
     - ``06_slow_route_repair.rst``
   * - 07
     - ``ad0e1e6`` RTL, ``f67e81b`` flow
     - GDS and the whole sign-off (``make signoff``)
     - -9.15 (slow), -2.24 (typical), met at fast; -2.43 after the tree
     - -1,544 (slow)
     - -0.072 (fast), -0.055 (slow)
     - 0
     - 0 router markers, 0 antenna nets, DRC deck clean
     - 1.414
     - ``07_first_full_pass.rst``
   * - 08
     - ``ad0e1e6`` RTL, ``db3ea8d`` flow
     - tree and global route (08a to 08c), no detailed route
     - -1.35 after the tree (08c, func SDC)
     - -393 after the tree (08c, func SDC)
     - +0.100 after the tree's repair (flow)
     - 114 at Metal3 0.35, 47 at 0.25 (08c)
     - not run
     - 1.751 with the SRAMs (08c, after the tree)
     - ``08_repair_constraints.rst``
   * - 09
     - ``1ca48d8`` RTL, ``a58e1cc`` flow
     - GDS and the whole sign-off (``make signoff``)
     - -0.314 (slow); -0.35 after the tree
     - -6.74 (slow)
     - -0.027 (fast)
     - 0
     - 0 router markers, 0 antenna nets, DRC deck clean
     - 1.407
     - ``09_functional_repair.rst``
   * - 10
     - ``1ca48d8`` RTL, ``484a6b1`` flow
     - GDS and the whole sign-off
     - -0.516 (slow); -0.84 after the tree
     - -17.98 (slow)
     - +0.015 (fast)
     - 0
     - 0 router markers, 0 antenna nets, DRC deck clean
     - 1.439
     - ``10_margins.rst``
   * - 11
     - ``1ca48d8`` RTL, flow between ``236e245`` and ``7d8daf7`` (two ECO rounds)
     - GDS; sign-off stopped after slack and routing
     - -0.311 (slow); -0.742 after the tree (corner wires), -0.53 nominal
     - -14.98 (slow)
     - +0.012 (fast)
     - 0
     - 19,435 routing markers at sign-off (min-area patches lost); DRC deck not run
     - 1.423
     - ``11_corner_wires.rst``
   * - 12
     - ``1ca48d8`` RTL, ``1518d70`` flow
     - GDS and the whole sign-off
     - -0.200 (slow, 4 SRAM read endpoints); -0.349 after the tree (corner wires), -0.15 nominal
     - -0.34 (slow)
     - +0.007 (fast)
     - 0
     - 0 router markers, 0 antenna nets, DRC deck clean (run on its own after the GDS)
     - 1.423
     - ``12_buffer_piles.rst``
   * - 13
     - ``1ca48d8`` RTL, ``2898590`` flow
     - GDS and the whole sign-off: SIGNOFF PASS
     - +0.020 (slow); -0.245 after the tree (corner wires), -0.04 nominal
     - 0
     - +0.021 (fast)
     - 0
     - 0 router markers, 0 antenna nets, DRC deck clean
     - 1.414
     - ``13_sram_clock_advance.rst``
   * - 14
     - ``1994706`` (clean checkout, ``make signoff``)
     - GDS and the whole sign-off: FAIL on slack
     - -0.026 (slow, 3 loop endpoints); -0.803 after the tree (corner wires)
     - -0.04 (slow)
     - -0.038 (fast, 2 scan hops)
     - 0
     - 0 router markers, 0 antenna nets, DRC deck clean
     - 1.417
     - ``14_clean_baseline.rst``
   * - 15
     - ``c264e28`` (clean checkout, ``make signoff``)
     - GDS and the whole sign-off: FAIL on hold
     - +0.096 (slow); -0.273 after the tree (corner wires)
     - 0
     - -0.050 (fast, 2 scan hops)
     - 0
     - 0 router markers, DRC deck clean
     - 1.415
     - ``15_guides_and_reset_tree.rst``
   * - 16
     - ``636ea20`` (clean checkout, ``make signoff``)
     - GDS; sign-off stopped before DRC (memory), every group that ended passed
     - +0.045 (slow)
     - 0
     - +0.015 (fast)
     - 0
     - not run
     - \-
     - ``17_clean_pass.rst``
   * - 17
     - ``636ea20`` (clean checkout, ``make signoff``)
     - GDS and the whole sign-off: SIGNOFF PASS
     - +0.049 (slow); -0.310 after the tree (corner wires)
     - 0
     - +0.040 (fast)
     - 0
     - 0 router markers, 0 antenna nets; DRC deck clean
     - 1.413
     - ``17_clean_pass.rst``
   * - 18
     - ``34d7d97`` (clean checkout, ``make signoff``)
     - GDS, the whole sign-off and the own checks in one command: SIGNOFF PASS
     - +0.017 (slow); -0.206 after the tree (corner wires)
     - 0
     - +0.031 (fast)
     - 0
     - 0 router markers, 0 antenna nets; DRC deck clean
     - 1.416
     - ``18_clean_signoff.rst``
   * - 19
     - ``34d7d97`` (clean checkout, ``make signoff``)
     - GDS; sign-off FAIL on slack (hold), stopped during DRC
     - +0.054 (slow)
     - 0
     - -0.006 (fast, ``scan_in[1]``)
     - 0
     - not finished
     - \-
     - ``18_clean_signoff.rst``
   * - 20
     - ``21bbeed`` (``make eco`` on run 19's routed database)
     - GDS; sign-off groups but DRC and the RTL-only ones, all passing but goals (bench not run)
     - +0.055 (slow)
     - 0
     - +0.036 (fast)
     - 0
     - 0 antenna nets; DRC deck not run
     - 1.417
     - ``20_eco_signoff_hold.rst``
   * - 21
     - ``9685997`` (clean checkout, ``make signoff``)
     - GDS, own checks; sign-off rerun on the kept database: SIGNOFF PASS
     - +0.121 (slow)
     - 0
     - +0.033 (fast)
     - 0
     - 0 router markers, 0 antenna nets; DRC deck clean
     - 1.419
     - ``20_eco_signoff_hold.rst``
   * - 22
     - ``9685997`` (``make eco`` on run 18's routed database)
     - GDS, the whole sign-off and the own checks: SIGNOFF PASS; release 1.2
     - +0.114 (slow)
     - 0
     - +0.031 (fast)
     - 0
     - 0 router markers, 0 antenna nets; DRC deck clean
     - 1.416
     - ``20_eco_signoff_hold.rst``
   * - 23
     - ``45ca171`` (two clean checkouts, ``make cts``)
     - clock tree; both databases identical at every stage
     - -0.299 (after the tree, placement wires)
     - -8.49
     - -0.071 (after the tree, placement wires)
     - \-
     - not run
     - \-
     - ``23_repeatable_placement.rst``
   * - 24
     - ``fb07a0d`` (RTL ``6a47173``, release 2.0 outline)
     - clock tree; ``make check-placed-timing`` fails
     - -0.510 (after the tree, placement wires)
     - -161.43
     - +0.046 (after the tree, placement wires)
     - \-
     - not run
     - 1.149
     - ``24_area_placement.rst``
   * - 25
     - RTL ``9047534`` (FFE withdrawn, carrier flag), run 24's guides
     - clock tree; ``make check-placed-timing`` fails
     - -0.553 (after the tree, placement wires)
     - -131.08
     - +0.026 (after the tree, placement wires)
     - \-
     - not run
     - 1.164
     - ``25_placement_guides.rst``
   * - 26
     - RTL ``9047534``, entry box and ``far_`` rows in the loop square
     - global route; ``make check-placed-timing`` fails
     - -0.414 (after the tree, placement wires); -0.161 (flow, after global route)
     - -58.75
     - -0.062 (after the tree, placement wires); +0.075 (flow, after global route)
     - 0
     - not run
     - 1.182
     - ``25_placement_guides.rst``
   * - 27
     - ``9505267`` (run 26's placement, clock-tree stage again)
     - detailed route and ECO; ``make check-placed-timing`` passes
     - -0.235 (after the tree, placement wires); +0.212 (ECO on the routed layout)
     - -40.67; 0 (ECO)
     - +0.018 (after the tree, placement wires); +0.034, +0.055 after the ECO
     - 0
     - 0 router markers; 15 antenna diodes
     - \-
     - ``25_placement_guides.rst``
   * - 28
     - ``c724cd9`` (release 2.0), clean ``make signoff``
     - sign-off, views and release run
     - +0.212 (sign-off); -0.235 (after the tree, placement wires)
     - 0 (sign-off); -40.67 (after the tree)
     - +0.055 (sign-off)
     - 0
     - 0 router markers; DRC and LVS pass
     - 1.229
     - ``28_clean_signoff.rst``, ``release_2.0.rst``
   * - 29
     - ``c724cd9``, clean ``make final`` beside run 28
     - GDS
     - equal to run 28 (same databases)
     - \-
     - \-
     - 0
     - not run
     - \-
     - ``28_clean_signoff.rst``
   * - 30
     - ``9193d8e``, ``make final`` (kit's 0.1.4 Liberty)
     - global route, stopped
     - -0.584 (tree repair); -0.594 (after the tree, placement wires)
     - -117.22 (after the tree)
     - \-
     - \-
     - not run
     - \-
     - ``30_kit_library.rst``
   * - 31
     - ``22b8604``, ``make final``
     - global route, stopped
     - -0.813 (after the tree, placement wires); -0.322 (global route repair, stopped)
     - -66.40 (after the tree)
     - \-
     - 0
     - not run
     - \-
     - ``30_kit_library.rst``
   * - 32
     - run 31's RTL, abc ``&nf`` at 3.6 ns
     - detailed placement
     - -1.36 (flow report)
     - -465.5
     - \-
     - \-
     - not run
     - \-
     - ``30_kit_library.rst``
   * - 33
     - run 31's placement, fourth entry clock buffer, resistance-aware global route
     - clock tree, stopped
     - -0.813 (after the tree, placement wires)
     - -64.33
     - \-
     - \-
     - not run
     - \-
     - ``30_kit_library.rst``
   * - 34
     - run 31's placement, ``main``'s flow of this record (entry buffers, resistance-aware global route, tree hold to 0.05 ns)
     - GDS, sign-off without DRC
     - -0.184 (sign-off); -0.449 (after the tree, placement wires)
     - -0.76 (sign-off); -49.32 (after the tree)
     - +0.027 (sign-off)
     - 0
     - 0 router violations; DRC not run; LVS passes
     - 1.259
     - ``30_kit_library.rst``
   * - 35
     - run 34's flow, tap-two product guide
     - detailed placement, stopped
     - -1.67 (flow report)
     - -150.8
     - \-
     - \-
     - not run
     - \-
     - ``30_kit_library.rst``
   * - 36
     - ``c16141c``, ``make signoff`` from a fresh clone (32-bit one-hot decision register, three entry buffers)
     - detailed placement, stopped
     - -0.74 (flow report)
     - -161.37
     - \-
     - \-
     - not run
     - \-
     - ``36_tap_two_select.rst``
   * - 37
     - ``ba0fbbd``, ``make signoff`` from a fresh clone (two one-hot codes)
     - detailed routing, stopped
     - -0.317 (global route repair); -0.322 (after the tree, placement wires)
     - -23.9 (global route repair); -17.76 (after the tree)
     - \-
     - 0
     - not run
     - \-
     - ``36_tap_two_select.rst``
   * - 38
     - ``3c54748`` (SDC comments ``6905dc3``), ``make final`` from a fresh clone (two-cycle update paths, four entry buffers)
     - GDS, sign-off without DRC
     - -0.567 (sign-off); -0.472 (after the ECO); -0.520 (global route repair); -0.400 (after the tree, placement wires)
     - -14.35 (sign-off, 50 endpoints); -6.34 (after the tree)
     - +0.034 (sign-off)
     - 0
     - 0 router violations; DRC not run; LVS passes; electrical fails at 3 SRAM pins
     - 1.254
     - ``36_tap_two_select.rst``
   * - 39
     - ``ce602a9``, run 38's synthesis, from the floorplan (select registers in the loop square)
     - detailed routing, stopped
     - -0.048 (global route repair); -0.247 (after the tree, placement wires)
     - -13.4 (global route repair); -3.27 (after the tree)
     - \-
     - 0
     - not run
     - \-
     - ``36_tap_two_select.rst``
   * - 40
     - ``cf7ba23``, ``make signoff`` from a fresh clone (FRAME, slicer rings, shift SDC)
     - GDS, sign-off
     - -0.039 (sign-off, 3 endpoints); +0.050 (ECO's own reading); -0.315 (global route repair); -0.381 (after the tree, placement wires)
     - -0.09 (sign-off)
     - +0.008 (sign-off)
     - 0
     - DRC passes; antenna fails on 2 nets; electrical fails at 2 SRAM pins
     - 1.260
     - ``40_frame_slicer_shift.rst``
   * - 41
     - ``ca384e1``, ``make signoff`` from a fresh clone (multicycle objects after the scan swap, SRAM pin buffers)
     - GDS, sign-off
     - -0.241 (sign-off, 12 endpoints); +0.044 (ECO's own reading); -0.473 (global route repair); -0.453 (after the tree, placement wires)
     - -0.63 (sign-off)
     - +0.026 (sign-off)
     - 0
     - DRC, LVS, antenna and electrical pass
     - 1.260
     - ``40_frame_slicer_shift.rst``
   * - 42
     - ``763516f``, ``make eco`` on run 41's routed database (two extracted rounds)
     - GDS
     - -0.108 (after round 2, extracted); -0.285 (after round 1, extracted)
     - -0.12 (after round 2)
     - +0.032 (after round 2, extracted)
     - 0
     - not run
     - \-
     - ``40_frame_slicer_shift.rst``
   * - 43
     - ``1241c54``, ``make eco`` on run 41's routed database (four extracted rounds); sign-off at ``031a3de``
     - GDS, sign-off, views
     - +0.005 (sign-off); +0.018 (after round 4, extracted)
     - 0 (sign-off)
     - +0.035 (sign-off)
     - 0
     - SIGNOFF PASS: DRC, LVS, antenna and electrical pass
     - 1.261
     - ``40_frame_slicer_shift.rst``
   * - 44
     - ``feb7785``, ``make signoff`` from a fresh clone (the ECO in a session of its own)
     - GDS, sign-off
     - +0.005 (sign-off); +0.018 (after round 4, ECO session)
     - 0 (sign-off)
     - +0.035 (sign-off)
     - 0
     - SIGNOFF PASS: DRC, LVS, antenna and electrical pass
     - 1.261
     - ``44_eco_session.rst``
   * - 45
     - ``6e98a98``, ``make final`` from a fresh clone (the ECO in the routing session)
     - GDS
     - -0.0118 (after round 4, sessions reading as sign-off); +0.050 (ECO session)
     - -0.01 (after round 4)
     - +0.035 (after round 4, sessions reading as sign-off)
     - 0
     - not run
     - \-
     - ``44_eco_session.rst``

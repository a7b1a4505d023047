Hogfish-TDEC runs
=================

Every run that decided something has a record beside this table. Slacks are in ps. Setup is at SS in
``func`` mode, hold at FF, both with scan flops, clock gates, 5% OCV and 30 ps / 8 ps uncertainty. Before
the clock tree the clock is ideal. Area is standard-cell area without taps, and cells count every placed
standard cell but taps.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS
     - TNS
     - hold WNS
     - overflow
     - DRC
     - cells
     - area (um2)
     - record
   * - p1-delay-map
     - d589088
     - placement
     - +309.3
     - 0
     - +7.2
     - n/a
     - n/a
     - 60,950
     - 9,125.7
     - mapping-and-size
   * - p1-stock-map
     - d589088
     - placement
     - +50.0
     - 0
     - +8.1
     - n/a
     - n/a
     - 50,083
     - 8,037.5
     - mapping-and-size
   * - p1 (chosen)
     - 885c22d
     - placement
     - +272.6
     - 0
     - +10.6
     - n/a
     - n/a
     - 54,466
     - 8,650.3
     - mapping-and-size
   * - p2
     - 885c22d
     - placement
     - +267.9
     - 0
     - +6.7
     - n/a
     - n/a
     - 89,402
     - 13,941.8
     - mapping-and-size
   * - p1-delay-map back end
     - a3adaf9
     - detailed route, iteration 1 (stopped)
     - -118.2 (global route)
     - -16,892.7
     - -60.9
     - 0
     - 19,043 after iteration 0
     - 72,430
     - n/a
     - first-clock-tree-and-route
   * - p1 clock tree
     - 5f0bcc1
     - clock tree
     - +15.7
     - n/a
     - -38.7
     - n/a
     - n/a
     - n/a
     - n/a
     - first-clock-tree-and-route
   * - p1 spread placement
     - cd84f15
     - placement
     - +289.8
     - 0
     - +5.3
     - n/a
     - n/a
     - 54,834
     - 8,682.8
     - spread-placement-and-clock-order
   * - p1 SRAM chains and scan order
     - cd84f15
     - clock tree
     - -8.8 (flow SDC)
     - -8.8
     - -0.5
     - n/a
     - n/a
     - n/a
     - n/a
     - spread-placement-and-clock-order
   * - p1 stronger tree buffers (trial)
     - cd84f15 with the tree change
     - clock tree
     - +27.8
     - 0
     - +2.8
     - n/a
     - n/a
     - n/a
     - n/a
     - spread-placement-and-clock-order
   * - p1 route, first sign-off (patches lost)
     - e2d200f
     - sign-off run
     - +151.2
     - 0
     - -0.6
     - 0
     - router 0; sign-off routing over 30,700, kit deck 14,915 in 72 of 360 windows
     - 57,837
     - 9,094.1
     - first-routed-block
   * - p1 route, rebuilt from the route stage
     - e959e53
     - sign-off run
     - +151.2
     - 0
     - -0.6
     - 0
     - 0 (router, sign-off routing, kit deck in 72 of 360 windows, LVS)
     - 57,837
     - 9,094.1
     - first-routed-block
   * - p1 RTL comparison probes (synthesis only)
     - 0d13d4e and the commit before it
     - synthesis
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 55,561 and 55,630
     - n/a
     - rtl-comparison
   * - p1 clock tree, all tree buffers removed (stopped)
     - 940a8a7
     - clock tree
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - clock-slew
   * - p1 clock tree, constraints dropped (stopped)
     - bd0dc87
     - clock tree
     - INF
     - n/a
     - INF
     - n/a
     - n/a
     - n/a
     - n/a
     - clock-slew
   * - p1 route, EST-0104 in repair_design (three, stopped)
     - 6be0c0f, b0c67dd, f1a7a90
     - global route
     - -109.3 and -58.5 before repair
     - n/a
     - -21.4 before repair
     - 0
     - n/a
     - n/a
     - n/a
     - clock-slew
   * - p1 clock-tree trials for clock slew (six)
     - 2354b5f to 6be0c0f
     - clock tree
     - +1.9 to +15.7
     - 0
     - +0.5 to +0.6
     - n/a
     - n/a
     - n/a
     - n/a
     - clock-slew
   * - p1 closing
     - 09879de (RTL 0d13d4e)
     - sign-off run
     - +75.1
     - 0
     - +2.3
     - 0
     - 0 (router, sign-off routing, kit deck in 72 of 360 windows, LVS)
     - 59,516
     - 9,264.0
     - closing-run, rtl-comparison, clock-slew, hold-margin-and-eco, detailed-route-time
   * - p1 closing, ECO trials with a 10 ps margin on a copy
     - 09879de, and a trial rule for neighbouring nets
     - ECO
     - +75.1
     - 0
     - +5.2 (own extraction, before the ECO)
     - n/a
     - stopped, DRT-1231
     - n/a
     - n/a
     - hold-margin-and-eco
   * - p1 clock-tree trial, clusters of 20 within 40 um
     - 5dbb4b8 with that change
     - clock tree
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - clock-slew (insertion 356.5 ps at SS on placement parasitics, over the limit)
   * - p1 closing, clock ECO trial on a copy
     - c3be562 before the fresh-session rerun
     - ECO
     - +70.2 (before routing)
     - 0
     - +5.0 (before routing)
     - n/a
     - stopped at 1,265 markers in the second iteration, after DRT-1231
     - n/a
     - n/a
     - hold-margin-and-eco
   * - p1 final, ECO routing the changed nets only
     - route of 5dbb4b8, ECO of c52aa1b
     - ECO
     - +71.2 (before routing)
     - 0
     - +5.1 (before routing)
     - 0 at global route
     - stopped at 729 markers after two iterations
     - n/a
     - n/a
     - hold-margin-and-eco
   * - p1 final
     - 7059da5 (route of 5dbb4b8, RTL 0d13d4e)
     - sign-off run
     - +92.3
     - 0
     - -1.4
     - 0
     - 0 (router, sign-off routing, kit deck in 72 of 360 windows, LVS)
     - 59,677
     - 9,284.2
     - final-run, clock-slew, hold-margin-and-eco
   * - p1 release
     - deca53c (route of 5dbb4b8, RTL 0d13d4e)
     - sign-off run, release 1.0
     - +75.0
     - 0
     - +1.4
     - 0
     - 0 (router, sign-off routing, kit deck in 72 of 360 windows, LVS)
     - 60,986
     - 9,417.8
     - release-1.0, hold-margin-and-eco
   * - p1 rebuild to routing (empty build folder)
     - 5211e50
     - detailed route; routed database byte-identical to the one p1 release started from
     - +51.5 (global route)
     - 0
     - +14.9 (global route)
     - 0
     - 0 (router)
     - n/a
     - n/a
     - release-1.0
   * - p1 release again (kept database)
     - e8ffab0
     - release 1.0 sign-off run, view checks and own scripts (``make signoff-release``)
     - +75.0
     - 0
     - +1.4
     - 0
     - 0 (sign-off routing, DRC, LVS)
     - 60,986
     - 9,417.8
     - release-1.1
   * - p1 eco attempt 1 (changed nets only)
     - working tree after 452e377
     - ECO detailed route stopped by hand, 1,498 markers in iteration 1
     - +265.7 (placement of the patch)
     - 0
     - -71.1 before repair
     - n/a
     - 1,498
     - n/a
     - n/a
     - release-1.1
   * - p1 eco attempt 2 (and nets crossing new cells)
     - working tree before defeaa1
     - ECO detailed route, DRT-1231 in iteration 2 at 654 markers
     - +265.6 (placement of the patch)
     - 0
     - -37.9 before repair
     - n/a
     - 654
     - n/a
     - n/a
     - release-1.1
   * - p1 eco full
     - defeaa1 (on p1 release)
     - ECO with every net routed again; sign-off with the ECO configuration on it, not signed off
     - +80.5
     - 0
     - -24.3
     - 0
     - 0 (router, sign-off routing, DRC, LVS)
     - 61,274
     - 9,453.0
     - release-1.1
   * - p1 eco same leaf
     - 2d142e1 (on p1 release)
     - ECO detailed route stopped in iteration 1 to land (18,424 markers after iteration 0)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - release-1.1
   * - p1 eco leaf
     - 76cc02c (on p1 release)
     - ECO routed (0 markers); repair's incremental route stopped by hand at 596 markers
     - +73.6 (own extraction)
     - 0
     - -4.8 (own extraction, new flops without parasitics)
     - n/a
     - 0 (router, edit)
     - n/a
     - n/a
     - release-1.1
   * - p1 eco
     - 30ddfd9 and 7aea266 (on p1 release)
     - ECO with every net routed again, input hold swaps; ``make signoff`` at 7aea266, ``--record`` at
       29e242e, SIGNOFF OPEN on the ``nets_rerouted`` goal only
     - +71.5
     - 0
     - +5.0
     - 0
     - 0 (router, sign-off routing, DRC, LVS)
     - 61,333
     - 9,460.0
     - release-1.1
   * - p1 eco attempt 3 (kept nets without guides)
     - b1d4969 (on the placed patch of p1 eco)
     - ECO detailed route, DRT-1231 in iteration 2 at 746 markers (second session)
     - n/a
     - n/a
     - n/a
     - n/a
     - 746
     - n/a
     - n/a
     - release-1.1
   * - p1 release 1.2
     - ec434fb (RTL 182cdb4), sign-off at 7b3833d
     - new layout with the one-cycle reset fix and the frame status, empty build folder; ``--record``:
       SIGNOFF FAIL on slack (hold at FF), clocks (slew at TT) and electrical (slew at SS)
     - +77.0
     - 0
     - -4.7
     - 0
     - 0 (router, sign-off routing, kit deck in 72 of 360 windows, LVS)
     - 60,826
     - 9,424.1
     - release-1.2
   * - p1 release 1.2b
     - 53917e6 (flow 2ac7057, RTL 182cdb4), sign-off at e121680
     - the same layout rebuilt from an empty build folder with the sign-off view ECO stage; ``--record``
       and ``--release``: SIGNOFF PASS
     - +56.9
     - 0
     - +1.1
     - 0
     - 0 (router, sign-off routing, DRC, LVS)
     - 60,908
     - 9,431.8
     - release-1.2

====
Runs
====

This folder keeps one table of the flow runs and a short record of each run
that decided something. Slack is the worst setup slack at the slow corner
(SS, 0.63 V, 100 C) with 5% derates, 30 ps of setup uncertainty and ideal
clocks until a clock tree is built. Hold is the worst hold slack, at the same
corner before the tree and at the fast corner after it. Area is the
standard-cell area without macros. ``signoff.csv`` holds the figures that
the latest whole ``signoff run --record`` of each level and revision wrote,
which their record checks compare against.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Cell area (um2)
     - Record
   * - bank-1
     - bank
     - global route
     - -67.0 placed, -106.1 routed
     - -1,195 placed, -5,133 routed
     - -7
     - 0
     - not run
     - 2,764
     - `bank_trial.rst <bank_trial.rst>`_
   * - bank-2
     - bank
     - global route
     - +42.3 placed, -55.6 routed
     - 0 placed, -209 routed
     - -7.1
     - 0
     - not run
     - 2,698
     - `bank_trial.rst <bank_trial.rst>`_
   * - bank-3
     - bank
     - global route
     - -40.3 placed, -62.1 routed
     - -1,872 placed, -3,290 routed
     - not read
     - 0
     - not run
     - not read
     - `bank_control_timing.rst <bank_control_timing.rst>`_
   * - bank-4
     - bank
     - global route
     - -4.7 placed, -22.2 routed
     - -12.3 placed, -684 routed
     - not read
     - 0
     - not run
     - 2,754
     - `bank_control_timing.rst <bank_control_timing.rst>`_
   * - bank-5
     - bank
     - global route
     - -85.3 placed, -123.1 routed
     - -2,640 placed, -3,624 routed
     - -7.1
     - 0
     - not run
     - not read
     - `bank_control_timing.rst <bank_control_timing.rst>`_
   * - cluster-synth-1
     - cluster
     - synthesis
     - not timed
     - not timed
     - not timed
     - none
     - not run
     - 9,292 at 16 entries
     - `cluster_synthesis.rst <cluster_synthesis.rst>`_
   * - cluster-synth-2
     - cluster
     - synthesis
     - not timed
     - not timed
     - not timed
     - none
     - not run
     - 8,043 at 8 entries
     - `cluster_synthesis.rst <cluster_synthesis.rst>`_
   * - cluster-place-1
     - cluster
     - global route
     - -3,076 placed, -2,804 routed
     - -1,333,608 placed, -2,699,936 routed
     - not read
     - 14,774
     - not run
     - 13,993
     - `cluster_place.rst <cluster_place.rst>`_
   * - cluster-place-2
     - cluster
     - global route
     - -854.2 placed, -1,173.7 routed
     - -837,826 placed, -2,696,276 routed
     - not read
     - 17,076
     - not run
     - 12,355
     - `cluster_place.rst <cluster_place.rst>`_
   * - bank-2r
     - bank
     - global route
     - +26.3 placed, -54.1 routed
     - 0 placed, -327 routed
     - not read
     - 0
     - not run
     - 3,137
     - `bank_timing_closure.rst <bank_timing_closure.rst>`_
   * - bank-6
     - bank
     - global route
     - -32.2 placed, -97.8 routed
     - -167 placed, -556 routed
     - not read
     - 0
     - not run
     - 3,124
     - `bank_timing_closure.rst <bank_timing_closure.rst>`_
   * - bank-7
     - bank
     - placement
     - -27.5 placed
     - -99 placed
     - not read
     - not run
     - not run
     - 3,108
     - `bank_timing_closure.rst <bank_timing_closure.rst>`_
   * - bank-9
     - bank
     - global route
     - +75.1 placed, +56.6 routed
     - 0 placed, 0 routed
     - not read
     - 0
     - not run
     - 3,176
     - `bank_timing_closure.rst <bank_timing_closure.rst>`_
   * - bank-10
     - bank
     - global route
     - +66.7 placed, +35.3 routed
     - 0 placed, 0 routed
     - not read
     - 0
     - not run
     - 3,174
     - `bank_timing_closure.rst <bank_timing_closure.rst>`_
   * - bank-11
     - bank
     - global route
     - +59.6 placed, +45.4 routed
     - 0 placed, 0 routed
     - not read
     - 0
     - not run
     - 3,169
     - `bank_timing_closure.rst <bank_timing_closure.rst>`_
   * - bank-12
     - bank
     - global route
     - +79.8 placed, +61.1 routed
     - 0 placed, 0 routed
     - -2.0
     - 0
     - not run
     - 3,163
     - `bank_timing_closure.rst <bank_timing_closure.rst>`_
   * - cluster-place-3
     - cluster
     - placement and a repair step
     - -485.7 placed, -349.2 repaired
     - -357,688 placed, -38,276 repaired
     - -7.2
     - not run
     - not run
     - 12,183
     - `cluster_place.rst <cluster_place.rst>`_
   * - cluster-route-1
     - cluster
     - global route
     - -856.2 placed, -1,784.1 routed
     - -853,209 placed, -2,246,836 routed
     - not read
     - 3,859
     - not run
     - not read
     - `cluster_route.rst <cluster_route.rst>`_
   * - cluster-route-2
     - cluster
     - global route
     - -359.3 placed, -884.5 routed
     - -502,642 placed, -2,586,324 routed
     - not read
     - 3,224
     - not run
     - not read
     - `cluster_route.rst <cluster_route.rst>`_
   * - cluster-route-3
     - cluster
     - global route
     - -485.7 placed, -1,024.5 routed
     - -366,915 placed, -2,128,028 routed
     - not read
     - 442
     - not run
     - not read
     - `cluster_route.rst <cluster_route.rst>`_
   * - cluster-route-4
     - cluster
     - global route
     - -471.6 placed, -1,052.3 routed
     - -305,059 placed, -2,270,745 routed
     - not read
     - 0
     - not run
     - not read
     - `cluster_route.rst <cluster_route.rst>`_
   * - bank-final
     - bank
     - GDS and views
     - +79.8 placed, -48.5 after the tree, -40.5 extracted
     - 0 placed, -40.5 extracted
     - -11.6 extracted
     - 0
     - 3 router violations
     - 3,163 placed
     - `bank_backend.rst <bank_backend.rst>`_
   * - cluster-place-4
     - cluster
     - global route
     - -322.6 placed, -958.6 routed
     - -80,953 placed, -1,822,145 routed
     - not read
     - 0
     - not run
     - 12,502
     - `cluster_route.rst <cluster_route.rst>`_
   * - cluster-place-5
     - cluster
     - placement with scan
     - -51.3 placed
     - -14,582 placed
     - -1.6 placed
     - not run
     - not run
     - 13,758
     - `cluster_scan.rst <cluster_scan.rst>`_
   * - bank-signoff-1
     - bank
     - whole sign-off run
     - -40.9 extracted
     - -40.9 extracted
     - -11.6 extracted
     - 0
     - signoff drc passes, 3 router violations
     - 3,668 final
     - `bank_signoff.rst <bank_signoff.rst>`_
   * - cluster-cts-1
     - cluster
     - clock tree, provisional way views
     - -309.7 placed, -368.4 after the tree
     - -49,520 placed, -115,347 after the tree
     - -140.7 after the tree
     - not run
     - not run
     - 13,026
     - `cluster_backend.rst <cluster_backend.rst>`_
   * - cluster-cts-3
     - cluster
     - clock tree, final way views
     - -429.2 after the tree
     - -790,714 after the tree
     - -140.7 after the tree
     - 1 at the trial global route
     - not run
     - 13,025
     - `cluster_backend.rst <cluster_backend.rst>`_
   * - cluster-place-6
     - cluster
     - global route, worst-slack nets first
     - -309.7 placed, -974.1 routed
     - -49,520 placed, -1,752,422 routed
     - -6.9 placed
     - 1
     - not run
     - 12,493
     - `cluster_route.rst <cluster_route.rst>`_
   * - cluster-link-base
     - cluster
     - global route of cluster-place-6
     - link -647.3 east, -509.1 west; -792.6 all
     - -1,753,992
     - not read
     - 0
     - not run
     - 12,493
     - `cluster_link.rst <cluster_link.rst>`_
   * - cluster-link-fix
     - cluster
     - global route of cluster-place-6, M5 blocked by the top
     - link +397.3 east, +397.6 west; -686.3 all
     - -1,538,579
     - not read
     - 0
     - not run
     - 12,493
     - `cluster_link.rst <cluster_link.rst>`_
   * - cluster-place-7
     - cluster
     - placement with scan and ECC_INJECT
     - -23.9 placed
     - -326 placed
     - -1.7 placed
     - not run
     - not run
     - 13,981
     - `cluster_place_final.rst <cluster_place_final.rst>`_
   * - cluster-place-8
     - cluster
     - global route, M5 blocked by the top
     - -23.9 placed, -587.9 routed
     - -361 placed, -1,255,128 routed
     - -1.7 placed, -1.5 routed
     - 0
     - not run
     - 13,975
     - `cluster_place_final.rst <cluster_place_final.rst>`_
   * - bank-13
     - bank
     - GDS and views, old RTL
     - +25.8 placed, +12.8 routed, +16.1 signed
     - 0
     - +1.9 signed
     - 0
     - 2 router violations
     - 3,848 routed
     - `bank_signoff_second.rst <bank_signoff_second.rst>`_
   * - bank-14
     - bank
     - GDS, views and whole sign-off run
     - +42.6 placed, +10.0 routed, -0.9 signed before the ECO, +12.7 signed after
     - 0
     - +1.5 signed
     - 0
     - 0
     - 4,047 routed
     - `bank_signoff_second.rst <bank_signoff_second.rst>`_
   * - grt-study
     - cluster
     - global route variants of cluster-place-8 and -9
     - -339.6 to -626.8 routed
     - not read
     - not read
     - 0, or 117,204 with CUGR
     - not run
     - 13,975
     - `cluster_spine_layers.rst <cluster_spine_layers.rst>`_
   * - cluster-place-9
     - cluster
     - placement with the routed bank's views
     - -94.5 placed
     - -50,286 placed
     - -49.4 placed
     - not run
     - not run
     - 13,987
     - `cluster_clock_tree.rst <cluster_clock_tree.rst>`_
   * - cts-4
     - cluster
     - clock tree and repair, failed in legalization
     - -486.6 after setup repair (the reset bound)
     - -188,120 after setup repair
     - -69.2 after 17,153 hold buffers
     - not run
     - not run
     - 14,526 before hold repair
     - `cluster_clock_tree.rst <cluster_clock_tree.rst>`_
   * - cluster-place-10
     - cluster
     - placement, source decode and 24 um memif column
     - -24.1 placed
     - -393 placed
     - -49.8 placed
     - not run
     - not run
     - 13,876
     - `cluster_clock_tree.rst <cluster_clock_tree.rst>`_
   * - cts-5
     - cluster
     - clock tree with setup and hold repair
     - -131.8 built, -35.8 repaired
     - -1,860 repaired
     - -91.0 repaired
     - not run
     - not run
     - 15,680
     - `cluster_clock_tree.rst <cluster_clock_tree.rst>`_
   * - route-1
     - cluster
     - global route; repair stopped after 62 minutes
     - -484.9 routed
     - -1,014,129 routed
     - -71.6 routed
     - 0
     - not run
     - 15,680
     - `cluster_clock_tree.rst <cluster_clock_tree.rst>`_
   * - clock-routed
     - cluster
     - study: cts-5 timed with placement and global-route wires
     - -484.9 routed
     - -1,014,129 routed
     - -71.6 routed
     - 0
     - not run
     - 15,680
     - `cluster_first_route.rst <cluster_first_route.rst>`_
   * - long-net-100
     - cluster
     - study: global route, 11,661 nets of 100 um or more held to M4 to M7
     - -562.1 routed
     - -1,278,949 routed
     - -254.2 routed
     - 0
     - not run
     - 15,680
     - `cluster_first_route.rst <cluster_first_route.rst>`_
   * - long-net-40
     - cluster
     - study: global route, 20,374 nets of 40 um or more held to M4 to M7
     - -696.4 routed
     - -1,286,031 routed
     - -251.1 routed
     - 0
     - not run
     - 15,680
     - `cluster_first_route.rst <cluster_first_route.rst>`_
   * - route-2
     - cluster
     - global and detailed route, fill, extraction, Vt ECO, GDS
     - -484.9 routed, -284.9 extracted after ECO
     - -673,635 extracted
     - -91.6 extracted
     - 0
     - 0 router violations
     - 15,680
     - `cluster_first_route.rst <cluster_first_route.rst>`_
   * - route-eco
     - cluster
     - study: repair with new cells on the routed database of route-2, stopped at legalization
     - -420.1 extracted, -405.2 after repair (estimate)
     - -733,791 after repair (estimate)
     - -78.3 extracted, +5.0 after repair (estimate)
     - not run
     - not run
     - 16,813 after repair
     - `cluster_route_eco.rst <cluster_route_eco.rst>`_
   * - signoff-top
     - cluster
     - whole sign-off run on the final database of route-2: SIGNOFF FAIL, 20 checks passed
     - -298.0 at sign-off
     - -728,700 at sign-off
     - -90.0 at SS, -85.1 at FF
     - 0
     - 688 M6.W.2 and 70 V7.M7.EN.1 markers in a fifth of the die
     - 15,233
     - `cluster_signoff.rst <cluster_signoff.rst>`_
   * - bank-signoff-3
     - bank
     - whole sign-off run on the final database of bank-14 under the corrected limits: SIGNOFF PASS, 28 checks
     - +12.7 signed
     - 0
     - +1.5 signed
     - 0
     - passed
     - 3,997
     - `bank_signoff_second.rst <bank_signoff_second.rst>`_
   * - bank-eco-1
     - bank
     - speed-grade ECO round 1 at 0.952 ns: 10 Vt swaps on the routed database of bank-14
     - -7.1 before, +5.3 after (round's timing), +5.3 signed (timing only)
     - -23.0 before, 0 after
     - +0.9 (round's timing), +1.5 signed
     - not run
     - not run
     - 3,997
     - `bank_eco_round1.rst <bank_eco_round1.rst>`_
   * - ir-study
     - cluster
     - study: IR drop of route-2 with the ways' current spread, and four grid rebuilds
     - not timed
     - not timed
     - not timed
     - not run
     - not run
     - not read
     - `cluster_ir.rst <cluster_ir.rst>`_
   * - route-3
     - cluster
     - floorplan to global route, then detailed route started
     - -28.3 after the tree, -423.2 routed
     - -910,108 routed
     - -96.4 after the tree, -55.5 routed
     - 0
     - not run
     - 16,356
     - `cluster_route3.rst <cluster_route3.rst>`_
   * - cluster-eco-1
     - cluster
     - speed-grade ECO round 1 at 0.952 ns: 2,000 Vt swaps on the final database of route-2
     - -332.9 before and after
     - -995,531 before, -894,865 after
     - -85.1 at FF, unchanged
     - not run
     - not run
     - 15,233
     - `cluster_eco_round1.rst <cluster_eco_round1.rst>`_
   * - bank-15
     - bank
     - rebuild of bank-14's flow from an empty build folder, to GDS and views
     - +12.1 routed (final stage)
     - 0
     - +0.9 (final stage)
     - 0
     - 0 router violations
     - 4,047
     - `bank_rebuild.rst <bank_rebuild.rst>`_
   * - bank-signoff-4
     - bank
     - whole sign-off run on the final database of bank-15: SIGNOFF PASS, 29 checks
     - +12.7 signed
     - 0
     - +1.5 signed
     - 0
     - passed
     - 3,997
     - `bank_rebuild.rst <bank_rebuild.rst>`_
   * - bank-eco-2
     - bank
     - speed-grade ECO round 1 at 0.952 ns repeated on bank-15: the same 10 Vt swaps
     - -7.1 before, +5.3 after (round's timing)
     - -23.0 before, 0 after
     - +0.9 (round's timing)
     - not run
     - see the sign-off row
     - not read
     - `bank_rebuild.rst <bank_rebuild.rst>`_
   * - bank-eco-signoff-1
     - bank
     - whole sign-off run of the ECO revision (``signoff/bank_eco.toml``, ``--record``) on bank-eco-2: SIGNOFF PASS, 29 checks at 0.952 ns
     - +5.3 signed at 0.952 ns
     - 0
     - +1.5 signed
     - 0
     - passed
     - 3,997
     - `bank_rebuild.rst <bank_rebuild.rst>`_
   * - bank-16
     - bank
     - bank-15's flow repeated from an empty build folder on a new machine, to GDS and views
     - +12.1 routed (final stage)
     - 0
     - +0.9 (final stage)
     - 0
     - 0 router violations
     - 4,047
     - `bank_rebuild.rst <bank_rebuild.rst>`_
   * - bank-signoff-5
     - bank
     - whole sign-off run on the final database of bank-16: SIGNOFF PASS, 29 checks
     - +12.7 signed
     - 0
     - +1.5 signed
     - 0
     - passed
     - 3,997
     - `bank_rebuild.rst <bank_rebuild.rst>`_
   * - bank-eco-3
     - bank
     - speed-grade ECO round 1 at 0.952 ns on bank-16: the same 10 Vt swaps
     - -7.1 before, +5.3 after (round's timing)
     - -23.0 before, 0 after
     - +0.9 (round's timing)
     - not run
     - see the sign-off row
     - not read
     - `bank_rebuild.rst <bank_rebuild.rst>`_
   * - bank-eco-signoff-2
     - bank
     - whole sign-off run of the ECO revision on bank-eco-3: SIGNOFF PASS, 30 checks at 0.952 ns
     - +5.3 signed at 0.952 ns
     - 0
     - +1.5 signed
     - 0
     - passed
     - 3,997
     - `bank_rebuild.rst <bank_rebuild.rst>`_
   * - bank-17
     - bank
     - the RTL that frees an output line register at beat 0, to GDS and views
     - +37.2 placed, +21.7 after the tree, +10.1 final
     - 0
     - +7.8 after the tree, +1.3 final
     - 0
     - 0 router violations
     - 4,107
     - `bank_throughput.rst <bank_throughput.rst>`_
   * - bank-signoff-6
     - bank
     - whole sign-off run with ``--record`` on bank-17: 27 passed, die area goal failed (31,700.1 um2)
     - +10.6 signed
     - 0
     - +1.3 signed
     - 0
     - passed
     - 4,057
     - `bank_throughput.rst <bank_throughput.rst>`_
   * - bank-18
     - bank
     - the die rounded to the nearest row, to GDS; hold missed on a scan input
     - +80.9 placed, +21.6 after the tree, +46.9 final
     - 0
     - -9.1 final at SS
     - 0
     - 0 router violations
     - 4,067
     - `bank_throughput.rst <bank_throughput.rst>`_
   * - bank-19
     - bank
     - 25 ps more hold at the scan inputs in the route's repair, and RVT hold swaps in the final stage, to GDS and views
     - +80.9 placed, +21.6 after the tree, +54.6 final
     - 0
     - -3.5 final before the swap, +3.1 after
     - 0
     - 0 router violations
     - 4,068
     - `bank_throughput.rst <bank_throughput.rst>`_
   * - bank-signoff-7
     - bank
     - whole sign-off run with ``--record`` on bank-19: SIGNOFF PASS, 28 checks
     - +54.6 signed
     - 0
     - +3.0 signed
     - 0
     - passed
     - 4,017
     - `bank_throughput.rst <bank_throughput.rst>`_
   * - bank-eco-5
     - bank
     - speed-grade ECO round 1 at 0.952 ns on bank-19: no failing path and no swap
     - +7.6 (round's timing)
     - 0
     - +3.1 (round's timing)
     - not run
     - see the sign-off row
     - not read
     - `bank_throughput.rst <bank_throughput.rst>`_
   * - bank-eco-signoff-3
     - bank
     - whole sign-off run of the ECO revision with ``--record`` on bank-eco-5: every check passed but ``frozen``, which stopped on a layout equal to the base's
     - +7.6 signed at 0.952 ns
     - 0
     - +3.0 signed
     - 0
     - passed
     - 4,017
     - `bank_throughput.rst <bank_throughput.rst>`_
   * - route-4
     - cluster
     - synthesis to global route, with hold mended at the pins and the ways' grid halo at 0.81 um
     - -60.6 after the tree, -418.0 routed
     - -955,198 routed
     - -2.1 after the tree, -14.1 routed
     - 0
     - not run
     - 16,413
     - `cluster_route4.rst <cluster_route4.rst>`_
   * - clock-study
     - cluster
     - study: the clock stage on route-4's placement with the ways fed from the node or from the taps' feed buffers
     - not timed
     - not timed
     - not timed
     - not run
     - not run
     - not read
     - `cluster_route4.rst <cluster_route4.rst>`_
   * - route-4-final
     - cluster
     - route-4 continued to detailed route, final stage with the clock taps balanced by Vt on the extracted wires, and GDS
     - -363.1 before the balance, -346.0 final
     - -668,461 final
     - -7.8 final
     - 0
     - 0 router violations
     - 16,413
     - `cluster_route4_final.rst <cluster_route4_final.rst>`_
   * - cluster-eco-2
     - cluster
     - ECO round 1 at 952 ps on route-4-final, 2,000 Vt swaps
     - -394.0 base, -394.2 ECO (at 952 ps)
     - -964,470 base, -827,904 ECO
     - -7.8 at FF
     - 0
     - not run
     - 16,413
     - `cluster_eco_route4.rst <cluster_eco_route4.rst>`_
   * - spine-placement
     - cluster
     - study: route-4's scan database with the spine's stage registers at the middle channel and its decode, tap and merge cells in their levels' columns, placement to global route
     - -7.1 placed, -108.2 after the tree, -288.9 routed
     - -542,963 routed
     - -1.5 after the tree, -22.6 routed
     - 0
     - not run
     - 16,700
     - `cluster_spine_placement.rst <cluster_spine_placement.rst>`_
   * - route-5
     - cluster
     - synthesis to global route with the spine regions at placement (branch ``spine-flow``), detailed route stopped in its tenth pass with 1,646 violations
     - -7.1 placed, -108.2 after the tree, -273.5 routed
     - -531,440 routed
     - -1.5 after the tree, -27.1 routed
     - 0
     - 1,646 router violations, stopped
     - 16,700
     - `cluster_route5.rst <cluster_route5.rst>`_
   * - route-6
     - cluster
     - synthesis to GDS with the spine regions spread at their edges, the scan exceptions and the clock balance's setup guard; sign-off of slack, clocks, electrical, IR and DRC
     - +1.2 placed, -100.8 after the tree, -257.6 routed, -223.6 final and sign-off
     - -532,995 routed, -216,548 final
     - -2.4 after the tree, -24.1 routed, -7.8 final, -7.9 sign-off
     - 0
     - 0 router violations, no judged DRC marker
     - 16,674
     - `cluster_route6.rst <cluster_route6.rst>`_
   * - route-7
     - cluster
     - synthesis to GDS with the reset exceptions and the clock balance guard over both modes, TNS, 0.952 ns and the link; sign-off of slack and electrical
     - -12.9 placed, -107.8 after the tree, -278.1 routed, -145.7 final, -151.2 sign-off
     - -482,927 routed, -158,075 final
     - -28.2 after the tree, -9.3 routed, -48.7 final and sign-off
     - 0
     - 0 router violations, DRC not read
     - 16,240
     - `cluster_route7.rst <cluster_route7.rst>`_
   * - route-9
     - cluster
     - synthesis to GDS with grid L, final stage and sign-off of slack and electrical on the routed database; the repair ECO on the route ran to a clean route, its final stage stopped on DPL-0050, and a final stage by hand on it signed off hold (+8.4 ps), setup -162.4 ps and 311 transition misses; IR check 6.36% lumped, 1.84% spread
     - -16.8 placed, -73.7 after the tree, -266.8 routed, -278.3 extracted, -149.2 final, -162.5 sign-off
     - -457,764 routed, -242,563 final
     - -0.7 after the tree, -3.0 routed, -7.2 final and sign-off, +8.1 after the repair on estimates
     - 0
     - 1 router violation after the detailed route, 0 after the repair; DRC not run
     - 16,676
     - `cluster_route9.rst <cluster_route9.rst>`_
   * - route-10
     - cluster
     - synthesis to GDS with the hold loop in ps, link repeaters at both outer ways and the final stage on the repaired route; sign-off of slack and electrical
     - -16.8 placed, -90.8 after the tree, -250.1 routed, -164.9 final, -177.7 sign-off
     - -604,390 routed, -231,727 final
     - -36.4 after the tree, -13.8 routed, -16.8 final, -19.0 sign-off
     - 0
     - 0 router violations, 0 after the repair; DRC not run
     - 17,295
     - `cluster_route10.rst <cluster_route10.rst>`_
   * - route-11
     - cluster
     - synthesis to the repair's detailed route on a new machine, with the link's far-end repeater dropped and hold cells on branches; stopped when the repair's route did not converge
     - -16.8 placed, -81.6 after the tree, -269.8 routed globally, -290.7 extracted
     - -525,239 routed globally, -637,522 extracted
     - -36.2 after the tree, -39.0 routed globally, -59.8 extracted, -37.2 after the hold cells
     - 0
     - 0 router violations; the repair's route stopped once on DRT-1231, and its second call stayed at 6,999 violations
     - 17,142
     - `cluster_route11.rst <cluster_route11.rst>`_
   * - route-12
     - cluster
     - the RTL with the four port defects mended, against bank-19: synthesis to GDS, restarted at the detailed route; sign-off of every check but gate simulation and the project checks, by group
     - -17.7 placed, -95.5 after the tree, -338.0 routed globally, -324.7 extracted, -212.0 final, -224.9 sign-off
     - -21.7 placed, -35,839 after the tree, -790,899 routed globally, -765,167 extracted, -338,163 final
     - -33.0 placed, -34.1 after the tree, -43.4 routed globally, -42.8 extracted, -7.4 final, -7.5 sign-off
     - 0
     - 0 router violations, 0 after the repair; DRC no judged marker in 687 windows
     - 17,208
     - `cluster_route12.rst <cluster_route12.rst>`_
   * - route-13
     - cluster
     - the register port's reset gate, against bank-19: synthesis to GDS, then a whole sign-off run
     - -17.2 placed, -113.6 after the tree, -290.3 routed globally, -269.5 extracted, -143.7 final, -156.5 sign-off
     - -65.4 placed, -42,608 after the tree, -647,780 routed globally, -780,558 extracted, -240,327 final
     - -34.1 placed, -43.8 after the tree, -26.6 routed globally, -13.2 extracted, -5.1 final, -3.8 sign-off
     - 0
     - 0 router violations, 0 after the repair; the DRC check passes
     - 17,210
     - `cluster_route13.rst <cluster_route13.rst>`_
   * - cluster-eco-4
     - cluster
     - ECO round 1 at 952 ps on route-13's final database, 2,000 Vt swaps
     - -191.7 base, -191.8 ECO (at 952 ps)
     - -542,980 base, -439,817 ECO
     - -5.1 base, -4.9 ECO at FF
     - 0
     - not run
     - not read
     - `cluster_eco_route13.rst <cluster_eco_route13.rst>`_
   * - bank-signoff-8
     - bank
     - whole sign-off run with ``--record`` on bank-19 and the RTL of ``d0e2afa``, whose register port the bank's design description lists: SIGNOFF PASS, 28 checks
     - +54.6 signed
     - 0
     - +3.0 signed
     - 0
     - passed
     - 4,017
     - `cluster_route13.rst <cluster_route13.rst>`_
   * - bank-eco-signoff-4
     - bank
     - whole sign-off run of the ECO revision with ``--record`` on bank-eco-5 and the RTL of ``d0e2afa``: every check passed but ``frozen``, which stopped on a layout equal to the base's
     - +7.6 signed at 0.952 ns
     - 0
     - +3.0 signed
     - 0
     - passed
     - 4,017
     - `cluster_route13.rst <cluster_route13.rst>`_
   * - route-13-signoff
     - cluster
     - whole sign-off run with ``--record`` on route-13 and the RTL of ``d0e2afa``: SIGNOFF FAIL, 23 checks pass, setup, hold, transitions, clocks, IR drop and mutants miss, and ``levels`` passes but fails on a stale pending row
     - -156.5 sign-off
     - 277.8 ns in all
     - -3.8 sign-off
     - 0
     - DRC and LVS pass
     - 16,763
     - `cluster_route13.rst <cluster_route13.rst>`_
   * - cluster-eco-4-signoff
     - cluster
     - whole sign-off run of the ECO revision with ``--record`` on cluster-eco-4 and the RTL of ``d0e2afa``: SIGNOFF FAIL, 24 checks pass, and setup, hold, transitions, clocks, IR drop and mutants miss, with ``levels`` open
     - -191.8 sign-off at 0.952 ns
     - 432 ns in all
     - -3.6 sign-off
     - 0
     - DRC and LVS pass
     - 16,763
     - `cluster_eco_route13.rst <cluster_eco_route13.rst>`_
   * - ir-grid-study
     - cluster
     - study: nine grids rebuilt on route-4's final database and analysed for IR drop with the ways' current spread and lumped; grid K, 1.19% on VDD and 1.56% on VSS at the ways spread, goes into the flow unrun
     - not timed
     - not timed
     - not timed
     - not run
     - not run
     - not read
     - `cluster_ir_grid.rst <cluster_ir_grid.rst>`_
   * - cluster-eco-3
     - cluster
     - ECO round 1 at 952 ps on route-6's final database, 2,000 Vt swaps
     - -271.6 base and ECO (at 952 ps)
     - -475,369 base, -410,073 ECO
     - -7.8 at FF
     - 0
     - not run
     - 16,674
     - `cluster_route6.rst <cluster_route6.rst>`_
   * - grid3
     - cluster
     - synthesis to global route with grid L (one row of stacks on the spine's centre line, pins clear of the stacks' M6 pads) and route-7's flow
     - -16.8 placed, -73.7 after the tree, -266.8 routed
     - -457,764 routed
     - -0.7 after the tree, -3.0 routed
     - 0
     - not run
     - 16,676
     - `cluster_ir_grid.rst <cluster_ir_grid.rst>`_

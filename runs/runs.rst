Runs
====

Each row is one run that decided something. Slack is setup at the slow
corner (SS 0.63 V, 100 C) with 5% derates and placement-estimated wires, at
960 MHz. Hold, overflow and DRC stay open until the clock tree and routing
exist. A commit marked with * is the nearest commit to a netlist that was
synthesized from the working tree while the RTL was being edited. Area is the
die area where the run's record gives it, and otherwise the outline or area
that the record gives.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ns)
     - Hold
     - Overflow
     - DRC
     - Standard cells
     - Area
     - Record
   * - r01
     - fae74d4
     - synthesis
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 174,124
     - cells 20,854.4 um2 at synthesis (no floorplan)
     - r01_first_synthesis.rst
   * - r02
     - 0e5a882*
     - placement
     - -172.1
     - -83.8
     - open
     - open
     - open
     - 129,223
     - core 544.32 x 136.08 um
     - r02_first_placement.rst
   * - r03
     - b520c18
     - placement
     - 23.5
     - 0.0
     - open
     - open
     - open
     - 100,206
     - die 548.64 x 140.40 um (core 74,071.1 um2)
     - r03_placement.rst
   * - r04
     - 7b31216
     - placement (CI)
     - 24.4
     - 0.0
     - open
     - open
     - open
     - 98,653
     - core 76,441.2 um2 (552.96 x 138.24 um)
     - r04_ci_placement.rst
   * - r05
     - 606724d
     - placement (CI)
     - -100.1
     - -0.1
     - open
     - open
     - open
     - 98,844
     - core 552.96 x 138.24 um
     - r05_margin_fixes.rst
   * - r06
     - 557e111
     - placement (CI)
     - 20.3
     - 0.0
     - open
     - open
     - open
     - 99,240
     - die 557.28 x 142.56 um (79,446 um2)
     - r06_placement.rst
   * - r07
     - 76cd35c
     - placement
     - 20.6
     - 0.0
     - open
     - open
     - open
     - 99,273
     - core 76,441.2 um2
     - r07_placement.rst
   * - r08
     - b6ba99e
     - clock tree and its repair; global route
     - -303.7
     - -24.7
     - +7.0 ps (7,589 hold buffers)
     - cleared once, back after repair (open)
     - not run
     - 112,899
     - not recorded (floorplan of run r07 repeated)
     - r08_clock_tree.rst
   * - r09
     - 2731048
     - clock tree, global route, detailed route (iterations 0 to 2), GDS
     - -127.4 (tree, placement wires); -418.9 (global route)
     - -16.7; -267.5
     - +9.9 ps (3,924 hold cells); -186.9 ps at global route
     - 184 (allowed)
     - 5,951 router violations
     - 109,013
     - die 79,446 um2 (sign-off figures)
     - r09_first_route.rst
   * - r10
     - 62e9c64
     - clock tree with port-register feeds, global route, detailed route
     - -144.0 (tree, placement wires); -239.8 (global route)
     - -20.2; -181.8
     - -14.2 ps (placement wires); -98.4 ps at global route
     - 0
     - see record
     - 108,291
     - die 79,446 um2 (sign-off figures)
     - r10_second_route.rst
   * - r11
     - 8f75953 to scan; 3dc2296 to 53908e0 for the five trees
     - clock tree and its repair, global route with two repair rounds (fifth tree); no detailed route
     - -80.5 (tree, placement wires); -142.6 (global route, after repair)
     - -5.2; -12.3
     - -9.8 ps (placement wires); -72.9 ps at global route
     - 0
     - not run
     - 108,289 (after the tree's repair)
     - not recorded (flow of run r10 to scan stitching)
     - r11_global_route_repair.rst
   * - r12
     - e30fc07 to scan; 644f39e for tree r12d; fd6256a for r12e
     - clock tree (designed distribution) and its repair, global route with two repair rounds (r12d); no detailed route
     - +21.2 (placement); -37.2 (tree, placement wires); -175.5 (global route, after repair)
     - -1.09; -71.9
     - +7.6 ps (placement wires); -5.6 ps at global route
     - 0
     - not run
     - 104,747 (after the tree's repair)
     - die 557.28 x 142.56 um (79,446 um2), the floorplan of run r10
     - r12_clock_distribution.rst
   * - r13
     - 26ff109 (RTL of 861e2e0)
     - the r12d flow rebuilt from synthesis, detailed route, one ECO round, GDS, whole sign-off run
     - -175.5 (global route); -195.3 (extracted, before the ECO); -175.2 (after the ECO; sign-off -175.2)
     - -71.9; -83.2; -71.2
     - -1.7 ps after the ECO; sign-off -4.0 ps at FF (one endpoint)
     - 0
     - router clean after 4 iterations (ECO: 6); sign-off drc passes
     - 99,302 (sign-off's count)
     - die 557.28 x 142.56 um (79,446 um2)
     - r13_first_eco_round.rst
   * - r14
     - 5dd985a (RTL merge; scripts of 26ff109)
     - placement, clock tree and its repair, global route with two repair rounds; no detailed route
     - -2.75 (placement); -28.1 (tree, placement wires); -161.7 (global route, after repair; -113.1 timed in a fresh session)
     - -0.26; -17.5
     - +5.3 ps (placement wires, 24 hold buffers); -3.5 ps at global route
     - 1 (M6)
     - not run
     - 104,016 (after the tree's repair)
     - die 557.28 x 142.56 um (79,446 um2)
     - r14_registered_enables.rst
   * - r15
     - ef50c7e, ECO routing of 150f946 (RTL of 5dd985a)
     - tree with the tap drivers held, global route, detailed route, one ECO round (third routing try: whole block routed again on its guides), final layout, GDS, whole sign-off run: SIGNOFF OPEN (rtl, slack, clocks, electrical)
     - -2.75 (placement); -8.51 (tree, placement wires); -92.75 (global route, after repair); -126.38 (extracted, routed); -93.67 (after the ECO; sign-off -93.67)
     - -0.01; -5.5; -17.5; -13.0 (sign-off -11.2)
     - +2.2 ps (placement wires, 37 hold buffers); -9.4 ps at global route; -18.4 ps extracted; -5.2 ps after the ECO; sign-off -8.6 ps at TT (m_lat_ready to the egress queue)
     - 5 in the first global route
     - router clean after 8 iterations (ECO: clean after 6); sign-off drc passes
     - 105,815 placed (sign-off's count)
     - die 557.28 x 142.56 um (79,446 um2)
     - r15_tap_drivers.rst
   * - r16
     - 4d0f8c4, 7ea2840, d1a3cfd (RTL of 5dd985a; ECO_FIXES=1 at c40769c)
     - ECO stage on run r15's detailed route with clock and wire fixes; stopped in the incremental global route (GRT-0183 after about two hours); no layout
     - -126.38 (extracted, before repair); -83.11 (after the fixes); -83.42 (after setup repair, estimates)
     - -17.5; -9.9; -4.2
     - +1.5 ps after hold repair (estimates; margin 10 ps not reached)
     - not reached
     - not reached
     - 1,367 cells new or resized in the round
     - die 557.28 x 142.56 um (79,446 um2)
     - r16_eco_fixes.rst
   * - r17
     - cb588c1 (RTL of 5dd985a)
     - ECO stage with SLVT Vt-swap passes, upsized slow-net drivers and the clock fixes, routed (whole block on its guides), final, GDS; sign-off run stopped after 13 minutes
     - -126.38 (extracted, before repair); -0.81 after six Vt passes (extracted); -464.68 after routing (the stage's extraction)
     - -17.5; 0.0; -20.2
     - -8.99 ps (estimate, RSZ-0064); -5.99 ps after routing (extracted)
     - not reported
     - router clean after 8 iterations
     - 1,596 cells new or resized, 3,548 nets given new guides; SLVT 0.59%
     - die 557.28 x 142.56 um (79,446 um2)
     - r17_slvt_swaps.rst
   * - r18
     - 4357da5 (RTL of 5dd985a)
     - ECO stage with the swaps before the incremental global route, routed (whole block on its guides), final, GDS, whole sign-off run with --record: SIGNOFF OPEN (rtl, slack on hold, clocks on port skew, electrical); setup passes
     - -126.38 (extracted, before repair); +20.30 after four Vt passes (extracted); -4.26 after routing (the stage's extraction); sign-off +6.12
     - -17.5; 0.0; -0.008; sign-off 0.0
     - -9.22 ps (estimate, RSZ-0064); -5.69 ps after routing (extracted); sign-off -27.1 ps at SS (scan_in[10] to a delayed chain end)
     - not reported
     - router clean after 9 iterations; sign-off drc passes
     - 1,628 cells new or resized (1,076 Vt swaps in place), 1,063 nets given new guides
     - die 557.28 x 142.56 um (79,446 um2)
     - r18_swaps_before_route.rst
   * - r19
     - cbc3c8f, 6b37739, 3301ffb (RTL of 5dd985a)
     - ECO stage with every port register and reference pins chosen on the extraction, three tries, each stopped before its detailed route ended; no layout
     - -126.38 (extracted, before repair); +20.30 after four Vt passes; +1.29 after the clock fixes; +20.30 after sizing (try c); +10.45 after hold repair (estimates)
     - -17.5; 0.0
     - -5.83 ps after hold repair (estimate, RSZ-0064)
     - n/a
     - n/a
     - 1,587 cells new or resized (1,066 Vt swaps in place), 995 nets given new guides (try c)
     - die 557.28 x 142.56 um (79,446 um2)
     - r19_port_registers.rst
   * - r20
     - e302982 (RTL of 5dd985a)
     - ECO stage with every early port register delayed, reference pins chosen on the extraction and hold mended away from the endpoints, routed (whole block on its guides), final, GDS, whole sign-off run with --record: SIGNOFF FAIL (clocks only for its stale pending row; rtl, slack on hold at FF, electrical open); setup passes, port skew passes
     - -126.38 (extracted, before repair); +20.30 after Vt passes and sizing; +10.45 after hold repair; -0.07 after routing (the stage's extraction); sign-off +1.85
     - -17.5; 0.0; -0.00007; sign-off 0.0
     - +4.62 ps (estimate); -3.98 ps after routing (extracted); sign-off -6.9 ps at FF (7 endpoints, accumulators), SS and TT pass
     - not reported
     - router clean after 5 iterations; sign-off drc passes
     - 1,588 cells new or resized (1,066 Vt swaps in place), 997 nets given new guides
     - die 557.28 x 142.56 um (79,446 um2)
     - r20_hold_upstream.rst
   * - r21
     - ccdc5cd (RTL of ff9155f)
     - the first-edge fabric reset RTL from synthesis to a clean detailed route, the ECO stage as a dry run and then in full (routed, whole block on its guides), final, GDS, whole sign-off run with --record: SIGNOFF FAIL (slack and electrical only for their stale pending rows; clocks on clock-pin slew at TT; rtl open)
     - +20.12 (placement); +0.35 (tree); -140.64 (global route after repair); -147.49 (extracted); +16.81 after the ECO stage's repairs (estimate); +3.70 after its route (the stage's extraction); sign-off +8.52
     - -17.7 (global route); -21.1 (extracted); 0.0 after the repairs; sign-off 0.0
     - +9.60 ps (tree); -20.69 ps (extracted); +10.00 ps after 232 hold buffers (estimate); +4.53 ps after the route; sign-off passes at every corner, +4.5 ps at FF
     - none in the global route
     - router clean after 4 iterations (1 h 44 min), the ECO stage's route clean after 4 (1 h 49 min, peak 46.6 GB); sign-off drc passes
     - 1,943 cells new or resized (1,527 Vt swaps in place), 752 nets given new guides; SLVT 1.46%
     - die 557.28 x 142.56 um (79,446 um2)
     - r21_first_edge_reset.rst
   * - r22
     - 29c231c
     - the RTL whose fabric-reset flush follows one synchronizing register, from synthesis to a clean detailed route, the ECO stage as a dry run and then in full (routed, whole block on its guides), final, GDS, whole sign-off run with --record: SIGNOFF FAIL (clocks only for its stale pending row; rtl and electrical open), and on the layout rebuilt from synthesis with the same figures SIGNOFF OPEN (rtl and electrical open); setup and hold pass at every corner
     - -0.55 (placement); -18.08 (tree); -68.49 (global route after repair); -109.96 (extracted); +12.89 after the ECO stage's repairs (estimate); +10.36 after its route (the stage's extraction); sign-off +10.36
     - -2.4 (global route after repair); sign-off 0.0
     - +9.94 ps (tree); +7.81 ps (global route after repair); -17.77 ps (extracted); +10.02 ps after 174 hold buffers (estimate); +5.67 ps after the route; sign-off passes at every corner, +5.7 ps at FF
     - none in the global route
     - router clean after 6 iterations (1 h 31 min, peak 40.8 GB), the ECO stage's route clean after 9 (1 h 43 min, peak 47.0 GB); sign-off drc passes
     - 98,729 at synthesis; 889 cells new or resized in the ECO stage (607 Vt swaps in place), 540 nets given new guides; SLVT 0.58%
     - die 557.28 x 142.56 um (79,446 um2)
     - r22_flush_second_stage.rst
   * - B0 round 1
     - 6bc2258 (on run r15's final layout)
     - ECO round at 1.0 GHz, routed (whole block on its guides), GDS, SLVT and touched checks, sign-off run without --record: SIGNOFF FAIL (frozen clock_tree, rtl, slack, clocks, electrical, record)
     - -93.81 (estimate before routing); sign-off -68.96 at 1.0 GHz
     - -5.2 (estimate); sign-off -3.64
     - +5.0 ps (estimate, 104 hold buffers); sign-off -0.2 ps at SS (one endpoint)
     - not reported
     - router clean after 6 iterations; sign-off drc passes
     - 905 instances touched (133 added, 759 resized, 13 moved); SLVT 0.525%
     - die 557.28 x 142.56 um (79,446 um2)
     - b0_round1.rst
   * - B0 round 1, clock tree held
     - 4a0c5e8 (on run r15's final layout)
     - ECO round at 1.0 GHz with the clock tree held, routed, GDS, SLVT and touched checks, whole sign-off run with --record (from the checkout of 4b59e4b): SIGNOFF OPEN (rtl, slack, clocks, electrical; frozen passes)
     - +4.01 (estimate before routing); sign-off +4.73 at 1.0 GHz
     - 0.0 (estimate); sign-off 0.0
     - +5.0 ps (estimate, 41 hold buffers); sign-off -15.0 ps at SS (9 endpoints, m_lat_ready to the egress queue)
     - not reported
     - router clean after 8 iterations; sign-off drc passes
     - 542 instances touched (52 added, 490 resized); SLVT 0.458%
     - die 557.28 x 142.56 um (79,446 um2)
     - b0_round1.rst

Runs
====

One row per run that reached a stage. Slack is setup at the SS corner with 5% OCV and the specification's uncertainties, ideal clocks before the clock tree. Hold is not judged before the clock tree. Overflow counts overflowing global-route edges. Area is the outline. Runs P5 to P8 were made on the RTL and flow that commit 287d2dc holds. From E2 on, hold is judged at the FF corner after the clock tree, and DRC counts the router's markers.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Source
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold
     - Overflow
     - DRC
     - Area (um)
   * - S1
     - rpe_engine
     - working tree before 1fa496e
     - synthesis, 18,108 cells
     - +10.3 (synthesis estimate)
     - 0
     - not run
     - not run
     - not run
     - 
   * - S1
     - rpe_top
     - working tree before 1fa496e
     - synthesis, 24,997 cells
     - +5.3 (synthesis estimate)
     - 0
     - not run
     - not run
     - not run
     - 
   * - P1
     - rpe_top
     - working tree before 1fa496e, west header tables R90
     - trial global route
     - 
     - 
     - not run
     - 508 edges
     - not run
     - 427.79 x 214.38
   * - P2
     - rpe_top
     - as P1, west header tables MXR90, pass-through unfenced
     - detailed placement, trial global route
     - -331
     - 
     - not run
     - 0
     - not run
     - 427.79 x 214.38
   * - P3
     - rpe_top
     - as P2, pass-through stages held at the spine ends
     - detailed placement, trial global route
     - -85
     - 
     - not run
     - 47 edges
     - not run
     - 427.79 x 214.38
   * - P4
     - rpe_engine
     - 1fa496e
     - detailed placement
     - +110.0 (global placement -69.2)
     - 0 (global placement -295)
     - not run
     - not run
     - not run
     - 203.85 x 79.11
   * - P4
     - rpe_top
     - 1fa496e
     - detailed placement, trial global route
     - -108.3 (global placement -70.3)
     - -234.5 (global placement -78.4)
     - not run
     - 39 edges
     - not run
     - 427.79 x 214.38

   * - P5
     - rpe_top
     - working tree after 8c110d9, pipelined read-back
     - detailed placement, trial global route
     - -5.7 (global placement -33.7, trial route -254.5)
     - -11.1 (global placement -89.3, trial route -10,854)
     - not run
     - 40 edges
     - not run
     - 427.79 x 214.38
   * - P6
     - rpe_top
     - as P5, port cones in the pass-through regions, crossing on M6 to M7
     - detailed placement, trial global route
     - +15.9 (global placement -46.1, trial route -246.3)
     - 0 (global placement -125.3, trial route -7,913)
     - not run
     - 0
     - not run
     - 427.79 x 214.38
   * - P7
     - rpe_engine
     - working tree after 8c110d9
     - detailed placement
     - +110.0 (global placement -69.2)
     - 0 (global placement -295)
     - not run
     - not run
     - not run
     - 203.85 x 79.11
   * - P7
     - rpe_top
     - as P6, setup repair on a trial global route
     - detailed placement, trial global route
     - +175.0 (global placement -46.1, trial route +60.9)
     - 0 (global placement -125.3, trial route 0)
     - not judged, 31 buffers added by the repair
     - 0
     - not run
     - 427.79 x 214.38

   * - P8
     - rpe_top
     - as P7, the stage's report on a fresh route
     - detailed placement, trial global route
     - +175.0 (global placement -46.1, trial route +60.9)
     - 0 (global placement -125.3, trial route 0)
     - not judged, 31 buffers added by the repair
     - 0
     - not run
     - 427.79 x 214.38

   * - S2
     - rpe_engine
     - 028e8f5
     - synthesis, 17,592 cells
     - +2.2 (synthesis estimate)
     - 0
     - not run
     - not run
     - not run
     - 
   * - S2
     - rpe_top
     - RTL of 028e8f5 with the constraints that d6425ee holds (see ``tools/README.rst``)
     - synthesis, 26,581 cells
     - +2.4 (synthesis estimate)
     - 0
     - not run
     - not run
     - not run
     - 
   * - E1
     - rpe_engine
     - working tree after 0949efe, upright macros, 18,108 cells
     - detailed placement
     - +51.8 (global placement +50.4)
     - 0
     - not judged
     - not run
     - not run
     - 255.312 x 85.320
   * - E2
     - rpe_engine
     - as E1, chains stitched, density 0.45, pins placed with the floorplan
     - detailed route, stopped at fill
     - +121.3 (global route)
     - 0
     - +11.0 (global route, FF)
     - 0
     - 18 router markers
     - 255.312 x 85.320
   * - E3
     - rpe_engine
     - as E2, pins placed after the grid
     - final
     - +178.5 (extracted)
     - 0
     - +8.3 (FF)
     - 0
     - 0; sign-off failed only port buffers
     - 255.312 x 85.320
   * - E4
     - rpe_engine
     - working tree after 028e8f5, 17,592 cells, port buffers
     - final
     - +125.1 (extracted; global route +78.0)
     - 0
     - +11.0 (FF)
     - 0
     - 16 shorts
     - 255.312 x 85.320
   * - E5
     - rpe_engine
     - as E4, 3 um halo below the macro row (committed c75f7be)
     - final, views, hand-off
     - +146.6 (sign-off)
     - 0
     - +10.2 (sign-off, FF)
     - 0
     - 0
     - 255.312 x 85.320
   * - R1
     - rpe_top
     - working tree after 0949efe, pass-through stages at the spine ends
     - detailed route
     - +77.7 (global route estimate)
     - 0
     - +5.3 (FF estimate)
     - 0 reported, no capacity in hand
     - 89,618 router violations
     - 530.928 x 238.14
   * - R5
     - rpe_top
     - working tree after 0949efe, tables at the die's ends, partition abstract clipped (committed d6425ee)
     - detailed route
     - +39.0 (sign-off extraction)
     - 0
     - -3.9 (sign-off, FF)
     - 0 edges short of tracks (265 over three quarters)
     - 120 router violations
     - 530.928 x 238.14
   * - R6
     - rpe_top
     - as R5, pass-through pins at two-track spacing
     - global route, detailed route stopped
     - +7.7 (estimate)
     - 0
     - +4.9 (FF estimate)
     - 0 edges short of tracks (1,514 over three quarters)
     - 29 to 47, not converging
     - 530.928 x 238.14
   * - R7
     - rpe_top
     - working tree after d6425ee, spine 71.28 um, no crosstalk cures, port buffers
     - detailed route, stopped after two iterations
     - +62.0 (global route estimate)
     - 0
     - +2.2 (FF estimate)
     - 0 edges short of tracks (152 over three quarters)
     - not finished
     - 530.928 x 241.92
   * - R8
     - rpe_top
     - as R7
     - detailed route
     - +89.2 (estimate)
     - 0
     - +1.4 (FF estimate)
     - 0 short (41 over three quarters)
     - 19, pins against the straps
     - 530.928 x 241.92
   * - R9
     - rpe_top
     - as R8
     - detailed route, stopped
     - +74.5 (estimate)
     - 0
     - -1.1 (FF estimate)
     - 0 short (42 over three quarters)
     - not finished
     - 530.928 x 241.92
   * - R10
     - rpe_top
     - as R9, pins kept clear of the straps
     - final and hand-off
     - +66.4 (extracted)
     - 0
     - -0.4 (FF, extracted)
     - 0 short (40 over three quarters)
     - 0
     - 530.928 x 241.92
   * - R11
     - rpe_top
     - as R10, a trial change
     - global route
     - -23.7 (estimate)
     - -28.1
     - +5.2 (FF estimate)
     - 0 short (195 over three quarters)
     - not run
     - 530.928 x 241.92
   * - R12
     - rpe_top
     - working tree after d6425ee (committed 6f14dd5)
     - final, views, GDS, hand-off
     - +90.3 on pt_clk, +146.2 on clk (extracted)
     - 0
     - -0.6 (FF, sign-off, two pt_in ports)
     - 0 short (42 over three quarters)
     - 0
     - 530.928 x 241.92
   * - E6
     - rpe_engine
     - 97b4892, built again from an empty folder
     - final, views, hand-off, whole sign-off (SIGNOFF PASS)
     - +146.6 (sign-off)
     - 0
     - +10.2 (sign-off, FF)
     - 0
     - 0
     - 255.312 x 85.320
   * - R13
     - rpe_top
     - working tree after 97b4892, partitions aimed at their registers' mean, scan_mode tree, ECO stage
     - final
     - +29.1 (extracted)
     - 0
     - +8.5 (extracted, FF)
     - 0 short
     - 0
     - 530.928 x 241.92
   * - R14
     - rpe_top
     - as R13, crossing repeaters planned after global placement
     - stopped in detailed placement
     - 
     - 
     - not run
     - not run
     - not run
     - 530.928 x 241.92
   * - R15
     - rpe_top
     - as R13, repeaters planned before global placement, clocks aimed again on the route
     - final
     - -2.2 (sign-off, one crossing bit)
     - -2.2
     - +10.0 (sign-off, FF)
     - 0 short
     - 0
     - 530.928 x 241.92
   * - R16
     - rpe_top
     - as R15, no buffer taken out by setup repair, clocks trimmed in the ECO stage (committed fa7d5ca)
     - final
     - +153.3 (extracted)
     - 0
     - +10.1 (extracted, FF)
     - 0 short
     - 0
     - 530.928 x 241.92
   * - R17
     - rpe_top
     - as R16, 2 um M8 and M9 straps in groups (committed 65f3d6b)
     - final, own checks (all pass)
     - +152.9 (extracted)
     - 0
     - +10.1 (extracted, FF)
     - 0 short
     - 0
     - 530.928 x 241.92
   * - V1
     - both
     - e075cc9, clean checkout, empty build folder
     - whole sign-off of both levels, own checks, hand-off
     - +146.6 engine, +155.4 top (sign-off)
     - 0
     - +10.2 engine, +9.9 top (sign-off, FF)
     - 0 short
     - 0
     - 530.928 x 241.92
   * - R18
     - rpe_top
     - V1's top from its clock tree stage, with d9d7ca0 and 54bfea6
     - final, own checks flat timing and levels (pass)
     - +149.7 (extracted)
     - 0
     - +10.3 (extracted, FF)
     - 0 short
     - 0
     - 530.928 x 241.92
   * - R19
     - both
     - 205ab69 with the partition's M6 straps 0.544 um wide and 2.7 um apart (committed 7a0181d), both levels rebuilt from the partition's grid stage
     - whole sign-off of the partition (PASS); the top's ir, grid, routing and drc by --only (pass)
     - +146.2 engine (sign-off), +155.3 top (extracted)
     - 0
     - +10.3 engine (sign-off, FF), +10.3 top (extracted, FF)
     - 0 short
     - 0
     - 530.928 x 241.92
   * - V2
     - both
     - 64ecd2b, clean checkout, empty build folder
     - whole sign-off of both levels (SIGNOFF PASS at both), own checks (all pass), hand-off
     - +146.2 engine, +170.1 top (sign-off)
     - 0
     - +10.3 engine, +7.7 top (sign-off, FF)
     - 0 short
     - 0
     - 530.928 x 241.92
   * - X1
     - rpe_top_eco1
     - ECO on release 1.1's final top (V2's database), patch reusing nets matched against the synthesized start
     - final; sign-off logic group (rtl failed on 39 registers)
     - +80.0 (extracted)
     - 0
     - +10.3 (extracted, FF)
     - 15 edges over the adjusted capacity, with free tracks (incremental)
     - 0
     - 530.928 x 241.92
   * - X2
     - rpe_top_eco1
     - ECO with reuse judged against the database (f8b8157)
     - final; sign-off logic group (rtl and frozen pass, equiv against the resynthesized netlist failed on register pairing)
     - +87.2 (extracted)
     - 0
     - +9.3 (extracted, FF, shift)
     - 35 edges over the adjusted capacity, with free tracks (incremental)
     - 0
     - 530.928 x 241.92
   * - X3
     - rpe_top_eco1
     - database of X2, equivalence against the patched synthesized start, bench of cc2b1e2
     - whole sign-off of the ECO (SIGNOFF PASS), recorded
     - +128.8 (sign-off)
     - 0
     - +7.6 (sign-off, FF)
     - as X2
     - 0
     - 530.928 x 241.92
   * - V3
     - all three
     - 5331d24, clean checkout, empty build folder
     - whole sign-off of rpe_engine, rpe_top and rpe_top_eco1 (SIGNOFF PASS at all three), own checks on the shipped top (all pass), hand-off
     - +146.2 engine, +170.1 release 1.1's top, +128.8 ECO top (sign-off)
     - 0
     - +10.3 engine, +7.7 and +7.6 top (sign-off, FF)
     - 0 short
     - 0
     - 530.928 x 241.92
   * - G1
     - rpe_engine_900
     - working tree of 94a17c6, density 0.45
     - global routing, stopped at 135% in the loop channel of groups 2 and 3
     - +25.5 (timing repair, estimate)
     - 0
     - +10.0 (estimate, FF)
     - 7% of the die over the routable capacity
     - not run
     - 255.312 x 85.32
   * - G2
     - rpe_engine_900
     - G1 at density 0.40
     - global routing
     - +74.3 (route estimate)
     - 0
     - +12.1 (route estimate, FF)
     - none short, tightest 121%
     - not run
     - 255.312 x 85.32
   * - G3
     - rpe_engine_900
     - G1 at density 0.52
     - global routing
     - +84.6 (route estimate)
     - 0
     - +11.5 (route estimate, FF)
     - none short, tightest 119%
     - not run
     - 255.312 x 85.32
   * - G4
     - rpe_engine_900
     - 94a17c6, density 0.52
     - whole sign-off (SIGNOFF FAIL on slew of a scan-enable net only)
     - +130.6 (sign-off)
     - 0
     - +11.0 (sign-off, FF)
     - as G3
     - 0
     - 255.312 x 85.32
   * - G5
     - rpe_top_900
     - 94a17c6 on G4's views
     - final
     - +91.7 (extracted)
     - 0
     - +11.1 (extracted, FF)
     - 0 short
     - 0
     - 530.928 x 241.92
   * - G6
     - rpe_engine_900
     - 9fb1591, ECO stage after route repair
     - whole sign-off (SIGNOFF PASS, recorded), ``--release`` (SIGNOFF PASS)
     - +130.6 (sign-off)
     - 0
     - +11.6 (sign-off, FF)
     - as G3
     - 0
     - 255.312 x 85.32
   * - G7
     - rpe_top_900
     - 9fb1591 on G6's views
     - ECO stage; final stage stopped on a port without a buffer
     - not recorded (G8 built over it)
     - not recorded
     - not recorded
     - 0 short
     - 0
     - 530.928 x 241.92
   * - G8
     - rpe_top_900
     - 04b4a0e on G6's views
     - whole sign-off (SIGNOFF PASS, recorded), own checks pass, ``--release``
     - +56.9 (sign-off)
     - 0
     - +7.7 (sign-off, FF)
     - 0 short
     - 0
     - 530.928 x 241.92
   * - G9
     - rpe_engine, rpe_top_eco1
     - 9e1963f, on the build of G8 with release 1.1's levels built again from the changed shared scripts
     - whole sign-offs (SIGNOFF PASS at both)
     - +146.2 engine, +128.8 ECO top (sign-off)
     - 0
     - +10.3 engine, +7.6 ECO top (sign-off, FF)
     - as V3
     - 0
     - 530.928 x 241.92
   * - V4
     - all five
     - cf5766f, clean checkout, empty build folder
     - whole sign-off of rpe_engine, rpe_top, rpe_top_eco1, rpe_engine_900 and rpe_top_900 (SIGNOFF PASS at all five), own checks on both shipped tops (all pass), hand-off of both grades, the ECO's equivalence proved in two steps, then --release on the grade's two levels (SIGNOFF PASS at both)
     - +146.2, +170.1, +128.8 (800 MHz); +130.6 engine, +56.9 top (900 MHz) (sign-off)
     - 0
     - +10.3, +7.7, +7.6; +11.6, +7.7 (sign-off, FF)
     - 0 short
     - 0
     - 530.928 x 241.92
   * - M1
     - rpe_top
     - RTL of c956267 (release 1.4), empty build folder, partitions rebuilt as in V4
     - final; whole sign-off on the bench of da25beb (SIGNOFF PASS, 30), function checks again on the bench of 29fd3c5, own checks pass
     - +124.0 (sign-off)
     - 0
     - +5.1 (sign-off, FF)
     - 0 short
     - 0
     - 530.928 x 241.92
   * - M2
     - rpe_top_900
     - RTL of c956267 (release 1.4), empty build folder
     - final; whole sign-off on the bench of 29fd3c5 (SIGNOFF PASS, 29), own checks pass
     - +62.5 (sign-off)
     - 0
     - +8.7 (sign-off, FF)
     - 0 short
     - 0
     - 530.928 x 241.92
   * - M3
     - rpe_top
     - RTL of c9b4cbb (release 1.5, no ingress skid register), empty build folder, partitions rebuilt as in V4
     - final; whole sign-off with --record (SIGNOFF PASS, 30), own checks pass
     - +111.1 (sign-off)
     - 0
     - +10.2 (sign-off, FF)
     - 0 short
     - 0
     - 530.928 x 241.92
   * - M4
     - rpe_top_900
     - RTL of c9b4cbb (release 1.5), empty build folder
     - final; whole sign-off with --record (SIGNOFF PASS, 29), own checks pass
     - +86.9 (sign-off)
     - 0
     - +9.4 (sign-off, FF)
     - 0 short
     - 0
     - 530.928 x 241.92
   * - V5
     - all four
     - 45e811a (release 1.5), clean checkout beside the locked limits, empty build folder
     - make signoff: whole sign-off of rpe_engine, rpe_top, rpe_engine_900 and rpe_top_900 (SIGNOFF PASS at all four), own checks on both tops (all pass), then hand-off of both grades
     - +146.2, +111.1 (800 MHz); +130.6, +86.9 (900 MHz) (sign-off)
     - 0
     - +10.3, +10.2; +11.6, +9.4 (sign-off, FF)
     - 0 short
     - 0
     - 530.928 x 241.92
   * - M5
     - rpe_top
     - release 1.5's RTL and the partition's abstract with its supply shapes past the outline (release 1.6), partitions as in V4
     - final; whole sign-off with --record (SIGNOFF PASS, 30), own checks pass, spacing check clean
     - +108.5 (sign-off)
     - 0
     - +10.2 (sign-off, FF)
     - 0 short
     - 0
     - 530.928 x 241.92
   * - M6
     - rpe_top_900
     - as M5, at 900 MHz
     - final; whole sign-off with --record (SIGNOFF PASS, 29), own checks pass, spacing check clean
     - +103.2 (sign-off)
     - 0
     - +9.4 (sign-off, FF)
     - 0 short
     - 0
     - 530.928 x 241.92

Records
-------

.. toctree::

   synthesis_first
   top_spine
   placement_first
   placement_readback
   spine_east_congestion
   passthrough_crossing
   engine_upright_macros
   engine_routing
   top_routed
   top_closure
   checks_first
   signoff_engine
   signoff_top
   eco1
   release_1_2
   release_1_3
   checks_final
   top_eco_closure
   release_1_0
   release_1_1
   grade_900
   release_1_4
   release_1_5
   release_1_6

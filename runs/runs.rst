Runs
====

One row per run that reached a stage. Slack is setup at the SS corner with 5% OCV and the specification's uncertainties, ideal clocks before the clock tree. Hold is not judged before the clock tree. Overflow counts overflowing global-route edges. Area is the outline. Runs P5 to P8 were made on the RTL and flow that commit 287d2dc holds.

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

Records
-------

.. toctree::

   synthesis_first
   top_spine
   placement_first
   placement_readback
   spine_east_congestion
   passthrough_crossing

Header tables and pass-through in the spine
===========================================

Runs P1 to P3 tried the top's spine with a trial global route after detailed placement.

In P1 all four header tables were placed R90. Their read data and rule checks then sat in the columns where the two western partitions' 458 pins enter the spine (x = 90 to 110 um), and 508 global-route edges overflowed there. The router called the die unlikely to close.

In P2 the western pair was mirrored (MXR90), so the read data of both pairs lies at the outer ends of the spine, away from the partitions' pin columns. Overflow fell to zero, but the timing-driven placer pulled both pass-through stages toward the middle of the spine to share one crossing, and the first stage moved away from its ``pt_in`` pins (-152 ps on that path, -331 ps worst).

In P3 the 544 flops of each pass-through stage were held in a 15 um region at their end of the spine. The worst slack came back to -85 ps, and 47 edges overflowed at the east end, where the second stage, its 544 output drivers and the eastern tables' read data meet.

.. list-table::
   :header-rows: 1

   * - Run
     - Western pair
     - Pass-through regions
     - Overflowing edges
     - Worst slack (ps)
   * - P1
     - R90
     - none
     - 508
     - 
   * - P2
     - MXR90
     - none
     - 0
     - -331
   * - P3
     - MXR90
     - 15 um at each end
     - 47
     - -85

P3's arrangement is the floorplan. The congestion map over the spine after P4 is ``pictures/rpe_top_spine_congestion.png``. The strips beside the header tables carry the pass-through and are the most used. The 39 edges that still overflow are left for the routing stage, which has M7 for the crossing.

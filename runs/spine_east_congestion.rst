Congestion at the east end of the spine
=======================================

From P3 to P5 the trial global route of the top left 39 to 47 gcell edges short of tracks, all in one column at x = 412.1 to 412.7 um, the last gcells over the eastern header table before the second pass-through region. In P5 the router's congestion report named 32 such edges, for example::

    violation type: Horizontal congestion
        srcs: net:_00221_ ... net:pt_out[293] net:pt_out[297] net:pt_out[302] ...
        comment: capacity:26 usage:29 congestion:3
        bbox = (412.1100, 123.6900) - (412.6800, 124.2600) on Layer -

Nearly every edge listed ``pt_out`` nets, which should never leave the region at the east edge. A query of the placed P5 database showed why. The region held only the 544 second-stage flops. Their output inverters and the port buffers that global placement added were kept out of it, and all 544 drivers of ``pt_out`` stood west of the region, at x = 390.5 to 412.6 um. Each bit thus crossed the region's west edge three times (crossing wire in, flop output out to the inverter, port wire back in), and the crossings piled up in the one column beside the table, where only M6 runs horizontally.

Run P6 puts the whole port cone of each stage in its region: the first stage with everything between ``pt_in`` and its flops, and the second stage with everything between its flops and ``pt_out``. The floorplan adds 544 cells to the western region and 1,088 to the eastern one, and detailed placement adds again any buffer that repair has put on those nets.

.. list-table::
   :header-rows: 1

   * - Run
     - Eastern region holds
     - Overflowing gcell edges
     - Hottest gcell
   * - P5
     - 544 flops
     - 40
     - 138% at (411.5, 124.3) um
   * - P6
     - 544 flops, 544 inverters, their port buffers
     - 0
     -
   * - P7, P8
     - as P6
     - 0
     -

The congestion map after P8 is ``pictures/rpe_top_spine_congestion.png``, and the placed top after P8 is ``pictures/rpe_top_placed.png``. It is drawn from the viewer's own trial route of the placed DEF, which found no overflow either. The strips above and below the header tables remain the most used part of the spine, the north strip more than the south one. No region shape, halo or blockage was needed beyond the membership, and none was tried.

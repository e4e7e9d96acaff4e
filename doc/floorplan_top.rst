Top floorplan
=============

Spine and centre channel
------------------------

The header tables (``fakeram7_64x256``) are turned a quarter (46.8 um wide, 33.25 um tall) and sit in the middle of the spine's height. This leaves a strip of 11.45 um above and below each table free of macro blockage on M2, M4 and M6, 22.9 um in all, and M6 also crosses the tables. The spine is therefore 33.25 + 2 x 11.45 = 56.16 um tall (208 rows). In the column of a table the free horizontal tracks are about 985 on M2 and M4 in the two strips and 770 on M6 after its straps, so the 544 pass-through wires take about 31% of them, against the limit of 70%.

Each pair of tables sits 15 um in from its end of the spine, beside the pass-through stage of that end, with the pin edges facing south where the rule checks are placed. A turned table has its read data at one end of its pin edge. The western pair is mirrored (MXR90) and the eastern pair upright (R90), so that the read data of both pairs lies at their outer ends, away from the columns where the partitions' pins enter the spine (x = 85 to 119 um in the west, 309 to 343 um in the east). Each pass-through stage is held in a region 15 um wide at its end of the spine, next to its pins. The western region holds the 544 first-stage flops with everything between ``pt_in`` and them, and the eastern region the 544 second-stage flops with their output inverters and the port buffers on ``pt_out``. The timing-driven placer otherwise pulls both stages toward the middle to share the crossing, and the port paths then miss their 450 ps. Detailed placement adds to the regions any buffer that repair has put on the port nets since the floorplan.

The trial global routes below were run on the placed top, each from the floorplan stage on, the first three on a netlist of 30,672 cells and the last on the netlist of 25,734 cells with the pipelined read-back.

.. list-table::
   :header-rows: 1

   * - Western tables
     - Pass-through regions
     - Overflowing gcell edges
     - Where
     - Worst setup slack after detailed placement (ps)
   * - R90
     - none
     - 508
     - x = 90 to 110 um, the whole spine
     - -96
   * - MXR90
     - none
     - 0
     -
     - -331
   * - MXR90
     - 15 um at each end
     - 47
     - x = 410 um, east end
     - -85
   * - MXR90
     - 15 um at each end, with the port cones
     - 0
     -
     - +175 (+61 on the trial route)

With both tables of the western pair upright, their read data and rule checks landed in the column where the western partitions' 458 pins enter the spine. Mirroring the pair cleared that column, but the rule checks then crowded the first pass-through stage away from its pins (-152 ps on ``pt_in``) and lengthened the configuration read of the tables (-331 ps). The regions bring the pass-through back to its ends. With only the flops in the eastern region, the placer kept the output inverters and port buffers out of it and placed them just west of it, so every bit crossed the region's edge three times, in the last gcell column over the eastern header table, where only M6 runs horizontally. That column overflowed (39 edges on the netlist of 24,997 cells, 40 on that of 25,734 cells). With the port cones inside the regions, the trial route of the last row, on the netlist of 25,734 cells, has no overflow.

Pass-through crossing
---------------------

The crossing from the first stage to the second is about 413 um long and has one 1.0 ns ``pt_clk`` cycle. Its nets, from the first stage's outputs through every repeater to the second stage's inputs, are given the layer range M6 to M7 before global placement, detailed placement and every trial route, so that the placer, the repairs and the placement estimate price them on those layers. M6 has about 770 free tracks across the spine in a column of a header table, of which the 544 bits take 71%. The router treats the range as a preference and takes part of the crossing onto M2 and M4 in the north strip, so the placement stage ends with a trial global route, a setup repair on the parasitics of that route, legalization and a fresh route on which the stage reports. The crossing is judged on the trial route, which the placement estimate overstates by about 185 ps.

The centre channel holds the port registers. It is as wide as the south edge's pins need on M5 and M7 at two-track spacing.

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Pins
     - Slots
   * - north, centre channel (18.1 um of edge)
     - ingress
     - 164
     - 329 (M5 and M7)
   * - south, centre channel (18.1 um of edge)
     - alerts, AXI4-Lite, clocks, resets, scan
     - 237
     - 329 (M5 and M7)
   * - west, spine (54.2 um of edge)
     - ``pt_in``
     - 544
     - 987 (M4 and M6)
   * - east, spine (54.2 um of edge)
     - ``pt_out``
     - 544
     - 987 (M4 and M6)

A channel of 20.088 um (372 sites) keeps 1 um free of pins at each side and gives 188 slots on M5 and 141 on M7.

Die
---

The die is 2 x 203.85 + 20.088 = 427.79 um wide and 2 x 79.11 + 56.16 = 214.38 um tall, an aspect of 2.00. The partitions abut the die's edges and the spine, so there is no plain channel at the top.

Power grid
----------

The spine and the centre channel carry the same rails and M5 and M6 straps as the partition. M7 straps (0.544 um, 10.8 um apart) cover the whole die and join the partitions' M6 strap pins. M8 straps and M9 straps (1.6 um) of each net stand 50 um apart, with the two nets staggered by 25 um. The M9 straps are the block's supply pins, and points 50 um apart on them are the feed points for the IR-drop analysis. The M6 to M7 vias use a cut pitch of 0.078 um and the M8 to M9 vias 0.114 um, because the default pitch breaks the via spacing rules there. The header tables are joined like the partition's turned macros, from M6.

Floorplan
=========

The block is a die of about 2:1 with the four scan-engine partitions placed 2x2 about a horizontal spine. The northern partitions are upright (R0) and the southern ones mirrored (MX), so the pins of every partition face the spine. A vertical centre channel joins the spine to the north edge for ingress and to the south edge for alerts, AXI4-Lite, clocks, resets and scan. The spine holds the pass-through stages at its ends, a pair of header tables on each side and the parser, steering, configuration and alert merge about the centre.

Outlines, channels and the spine are whole multiples of the ASAP7 placement site (0.054 um by 0.270 um). The figures come from the floorplan stage run on the synthesized netlists of 18,108 cells (partition) and 24,997 cells (top) unless a table says otherwise.

Scan-engine partition
---------------------

Macro row
~~~~~~~~~

The eight transition banks, the accept table and the byte-class map form a row along the partition's north edge, away from its pins. Every fakeram has its signal pins on its west edge on M4. The row is built of five pairs, and in each pair the western macro is mirrored (MY) and the eastern one upright, so that both pin edges meet across a logic channel and the backs of neighbouring pairs abut. Groups 0 to 3 fill the two western pairs and groups 4 to 7 the two eastern ones. The byte-class map and the accept table form the middle pair, so that the class bits and the accepts run at most half the row.

.. list-table::
   :header-rows: 1

   * - Item
     - Width (um)
   * - eight transition banks and the accept table, ``fakeram_256x64``
     - 9 x 16.72 = 150.48
   * - byte-class map, ``fakeram7_256x32``
     - 8.36
   * - five logic channels
     - 5 x 9.00 = 45.00
   * - row, and partition width (3,775 sites)
     - 203.85

A logic channel holds the two groups' transition loops and about 113 nets between the two pin edges. The loops need 7 um of rows. Each pin edge keeps a halo of 1.08 um (20 sites) free of cells, so the channel is 7 + 2 x 1.08, rounded up to 9.00 um.

Band
~~~~

The flow context and the rule table (``fakeram_256x128``) are turned a quarter (R270, 84.00 x 16.72 um) and placed in the south-west and south-east corners, with their pin edges facing north into the band. The band between them and the macro row holds the feed FIFO, the class stage, the accept queue, the combiner and the configuration. The partition's pins lie in the 33.7 um of the south edge between the two turned macros, next to the logic they serve. A turned macro's M4 supply pins run north to south, parallel to the M5 straps, and are joined from the M6 straps through stacked vias. The grid stage built 327 such via stacks on VDD and 330 on VSS for each turned macro, so the fallback of a row of all twelve macros is not needed.

Outline
~~~~~~~

The partition's height follows from the standard-cell area of the scan-inserted netlist, taps excluded, at 53% of the rows that remain outside the macros and their halos.

.. list-table::
   :header-rows: 1

   * - Item
     - Area (um2)
   * - macro row with its halo toward the band, 158.84 x 43.08
     - 6,843
   * - halos at the ten pin edges in the channels, 10 x 1.08 x 42.00
     - 454
   * - turned macros with halos, 2 x 85.08 x 17.80
     - 3,029
   * - blocked in all
     - 10,325
   * - standard cells after the scan swap
     - 3,064
   * - rows at 53%
     - 5,781

The height is (10,325 + 5,781) / 203.85 = 79.0 um, which is 293 rows or 79.11 um. The floorplan check measured 53.2% on the rows that the tap insertion left. The floorplan script repeats this computation on every netlist, so the outline follows synthesis until the die is frozen.

Pins and layers
~~~~~~~~~~~~~~~

The partition has 229 signal pins, all on M5 on its south edge. The 33.7 um between the turned macros give 351 slots on M5 at two-track spacing. Signals route on M2 to M5, the clock on M4 and M5. Because the macros block M1 to M4, no horizontal signal crosses a macro inside the partition, and the band's wires to the channels turn into the channels below the row.

Power grid
~~~~~~~~~~

The rails are on M1 and M2 along the rows. M5 straps (0.12 um) and M6 straps (0.288 um) of each net stand 5.4 um apart and cover the partition, and the M6 straps are the partition's supply pins. The upright and mirrored macros are joined from the M5 straps to their M4 pins, the turned ones from the M6 straps. Taps (``TAPCELL_ASAP7_75t_R``) are inserted at a distance of 25 um and at every row end. The early sign-off run on the globally placed partition judged the tap rule of 30 um and passed it.

Top
---

Spine and centre channel
~~~~~~~~~~~~~~~~~~~~~~~~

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
~~~~~~~~~~~~~~~~~~~~~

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
~~~

The die is 2 x 203.85 + 20.088 = 427.79 um wide and 2 x 79.11 + 56.16 = 214.38 um tall, an aspect of 2.00. The partitions abut the die's edges and the spine, so there is no plain channel at the top.

Power grid
~~~~~~~~~~

The spine and the centre channel carry the same rails and M5 and M6 straps as the partition. M7 straps (0.544 um, 10.8 um apart) cover the whole die and join the partitions' M6 strap pins. M8 straps and M9 straps (1.6 um) of each net stand 50 um apart, with the two nets staggered by 25 um. The M9 straps are the block's supply pins, and points 50 um apart on them are the feed points for the IR-drop analysis. The M6 to M7 vias use a cut pitch of 0.078 um and the M8 to M9 vias 0.114 um, because the default pitch breaks the via spacing rules there. The header tables are joined like the partition's turned macros, from M6.

Scan
----

After the netlist is read, every flop is replaced by its scan twin (``DFFHQNx1`` to ``x3`` by ``SDFHx1`` to ``x3``), which has the same QN polarity. ``DFFHQx4`` has no twin and must not reach the layout. The reset synchronizers' flops have an asynchronous reset, which no ASAP7 scan flop has, and stay plain. Until the chains are stitched, SE and SI of every scan flop are tied to ``scan_en``, which the functional constraints hold at 0.

The chain plan is written after detailed placement. The scan flops of each clock are split into columns of equal length by x and snake through their rows.

.. list-table::
   :header-rows: 1

   * - Level
     - Chains
     - Clock
   * - partition
     - ``scan_in[3:0]``
     - ``clk``
   * - top
     - ``scan_in[16]``, ``scan_in[17]``
     - ``clk``
   * - top
     - ``scan_in[18]``
     - ``lite_clk``
   * - top
     - ``scan_in[19]``, ``scan_in[20]``
     - ``pt_clk``

No chain holds a synchronizer's flop, since those stay plain.

Stages and checks
-----------------

Each level is built in four stages, floorplan, power grid, global placement and detailed placement, and each stage saves a database and a DEF under ``build/rpe_engine`` or ``build/rpe_top``. The top's detailed placement ends with the repair on a trial global route described above and reports timing on both the placement estimate and that route. A further trial route of the saved top, kept as no stage, reports its overflow, the layers that the crossing nets took and the timing on its routes, and draws the congestion map of the spine. A stage reads the previous stage's database, so a run restarts from the stage whose inputs changed. Global placement is timing driven and stops before placing when a constraint matches nothing, an endpoint is unconstrained, a macro is placed illegally or a supply pin is not on its net. The top excuses ``scan_out[15:0]``, which the partitions drive low until their chains are stitched, and the reset pins, which are bounded by ``set_max_delay``.

The floorplan check holds the floorplan and the placed design to the targets above and prints each figure: utilization at the start, macro legality and halos, channel widths, macro orientation by role, pin edges and layers, the routing layers of the flow, the share of scan flops and the chain plan. It fails on any miss, and its own test runs it on a copy of the placed partition with one transition bank turned the wrong way, which it must refuse.

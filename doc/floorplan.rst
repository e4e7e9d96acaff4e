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

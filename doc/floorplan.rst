Floorplan
=========

The block is a die of about 2:1 with the four scan-engine partitions placed 2x2 about a horizontal spine. The northern partitions are upright (R0) and the southern ones mirrored (MX), so the pins of every partition face the spine. A vertical centre channel joins the spine to the north edge for ingress and to the south edge for alerts, AXI4-Lite, clocks, resets and scan. The spine holds the pass-through stages at its ends, a pair of header tables on each side and the parser, steering, configuration and alert merge about the centre.

Outlines, channels and the spine are whole multiples of the ASAP7 placement site (0.054 um by 0.270 um). The partition's figures come from the floorplan stage run on its synthesized netlist of 17,592 cells, and the top's from its netlist of 24,997 cells, unless a table says otherwise.

Scan-engine partition
---------------------

Macros are placed R0, MY, MX or R180 only. ASAP7 is a FinFET process whose fins and gates run one way, so a real SRAM cannot be turned by 90 degrees, and the partition is therefore sized from one row of all twelve macros.

Macro row
~~~~~~~~~

The eight transition banks, the accept table and the byte-class map form a row along the partition's north edge, away from its pins. Every fakeram has its signal pins on its west edge on M4. The row is built of five pairs, and in each pair the western macro is mirrored (MY) and the eastern one upright, so that both pin edges meet across a logic channel and the backs of neighbouring pairs abut. Groups 0 to 3 fill the two western pairs and groups 4 to 7 the two eastern ones. The byte-class map and the accept table form the middle pair, so that the class bits and the accepts run at most half the row.

A logic channel holds the two groups' transition loops and about 113 nets between the two pin edges. The loops need 7 um of rows. Each pin edge keeps a halo of 1.08 um (20 sites) free of cells, so the channel is 7 + 2 x 1.08, rounded up to 9.00 um. Toward the band every macro keeps 3.00 um free of rows, so that the wires entering a channel have room at its mouth. With 1.08 um there, the router ran out of tracks at the lowest pins of group 4's bank.

Flow context and rule table
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The flow context and the rule table (``fakeram_256x128``, 16.72 um wide and 84.00 um tall) stand upright at the two ends of the row, full height against the north edge. The flow context at the west end is mirrored (MY) and the rule table at the east end is upright (R0), so both pin edges face inward. Each pin edge faces the back of the row's end macro across a logic channel of 9.00 um, sized like the channels of the row. The upper half of each tall macro's pins is reached through that channel from the band below the row, and the lower half directly from the band.

The band between the row and the south edge holds the feed FIFO, the class stage, the accept queue, the combiner and the configuration.

Outline
~~~~~~~

The outline follows from the macros alone. Its width is the row with the two tall macros and their channels, and its height is the tall macros with a side halo of 1.08 um toward the south edge, each rounded up to whole sites.

.. list-table::
   :header-rows: 1

   * - Item
     - Size (um)
   * - eight transition banks and the accept table, ``fakeram_256x64``
     - 9 x 16.72 = 150.48 wide
   * - byte-class map, ``fakeram7_256x32``
     - 8.36 wide
   * - flow context and rule table, ``fakeram_256x128``
     - 2 x 16.72 = 33.44 wide
   * - seven logic channels
     - 7 x 9.00 = 63.00 wide
   * - width, 4,728 sites
     - 255.28 rounded up to 255.312
   * - height, 84.00 + 1.08, 316 rows
     - 85.08 rounded up to 85.320

The floorplan script spreads the rounding over the seven channels, which come out at 9.005 um.

Utilization is the standard-cell area of the scan-inserted netlist, taps excluded, over the rows that remain outside the macros and their halos.

.. list-table::
   :header-rows: 1

   * - Item
     - Area (um2)
   * - outline, 255.312 x 85.320
     - 21,783
   * - macro row with its halo toward the band, 158.84 x 45.00
     - 7,148
   * - halos at the ten pin edges in the row's channels, 10 x 1.08 x 42.00
     - 454
   * - tall macros with halos, full height, 2 x 17.80 x 85.32
     - 3,037
   * - rows outside the macros
     - 11,144
   * - standard cells after the scan swap
     - 3,055
   * - utilization
     - 27.4%

The partition therefore starts at 27.4% and misses the target of 53%, because the upright tall macros set both the height and the width. The outline is not padded or shrunk to reach the target, since any smaller outline cannot hold the macros. The floorplan check measured 27.8% on the rows that the tap insertion left, since the halos below the macros also reach 1.08 um beyond their sides, and holds the floorplan to 27.4 +- 2 points.

Stacking the short macros in two rows of five would make the partition about 162 um wide (83.60 um of short macros in the wider row, the two tall macros and five channels). Its height would then follow from 53% of the free rows and come out near 101 um. With the spine of 56 um and the centre channel of 20 um, that gives a die of about 344 x 258 um, 1.3:1, against the 2:1 outline of the requirements. The single row gives a partition of 255.312 x 85.320 um and a die of about 531 x 227 um with the same spine and channel, 2.3:1, so the top's spine must grow to about 70 um for the die to come within 2.2:1.

Pins and layers
~~~~~~~~~~~~~~~

The partition has 229 signal pins, all on M5 on its south edge. They take the 34.08 um of the south edge below the middle pair, where the feed, alert and configuration logic lies, which gives 355 slots on M5 at two-track spacing. The top's spine reaches them straight down. Signals route on M2 to M5, the clock on M4 and M5. Because the macros block M1 to M4, no horizontal signal crosses a macro inside the partition, and the band's wires to the channels turn into the channels below the row.

Power grid
~~~~~~~~~~

The rails are on M1 and M2 along the rows. M5 straps (0.12 um) of each net stand 5.4 um apart, and M6 straps (0.544 um, the widest in M6's width table) 2.7 um apart, and both cover the partition. The M6 straps are the partition's supply pins. M6 carries no signal inside the partition, so its straps can be that wide and dense. The first grid had M6 straps of 0.288 um at 5.4 um, and at the top most of the drop between the top's M7 straps and a partition lay along those thin pins (integration notes, Power). Every macro's M4 supply pins run east to west and are joined from the M5 straps that cross them. Taps (``TAPCELL_ASAP7_75t_R``) are inserted at a distance of 25 um and at every row end. The early sign-off run on the globally placed partition judged the tap rule of 30 um and passed it.

Scan
----

After the netlist is read, every flop is replaced by its scan twin (``DFFHQNx1`` to ``x3`` by ``SDFHx1`` to ``x3``), which has the same QN polarity. ``DFFHQx4`` has no twin and must not reach the layout. The reset synchronizers' flops have an asynchronous reset, which no ASAP7 scan flop has, and stay plain. Until the chains are stitched, SE and SI of every scan flop are tied to ``scan_en``, which the functional constraints hold at 0.

The chains are stitched by location after global placement. SE and SI are taken off ``scan_en`` before the placer runs, so that its repair does not buffer one net of some 9,500 pins. The scan flops of each clock are then cut by x into columns of equal count, one a chain, and each chain snakes row by row from the south edge, where its scan ports are, to the north. A flop that samples an input port directly, such as the reset register, is never the last of a chain. Each ``scan_out`` keeps the buffer that drove it from a tie cell in the netlist, now fed by its chain's last QN. The chains invert at every stage, since the scan flops have QN only.

``scan_en`` reaches the SE pins through a tree of three levels: a root buffer (``BUFx16f``) at the port, trunk buffers (``BUFx12f``) for groups of 12 leaves, and leaf buffers (``BUFx4``) for tiles of 6 um, each leaf driving at most 24 SE pins. The functional constraints hold ``scan_en`` and ``scan_mode`` at 0. The library times the SI pins in that mode as well, so the hold repair of the layout also covers the shift paths.

.. list-table::
   :header-rows: 1

   * - Level
     - Chains
     - Clock
   * - partition
     - ``scan_in[3:0]`` to ``scan_out[3:0]``, 1,185 or 1,186 flops each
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

No chain holds a synchronizer's flop, since those stay plain. The chain list (``scan_chains.tsv`` of the global placement stage) has a header line and one line a flop, in chain order.

.. list-table::
   :header-rows: 1

   * - Column
     - Content
   * - ``chain``
     - the chain's scan input port
   * - ``clock``
     - the clock of every flop in the chain
   * - ``position``
     - 0 for the flop at the scan input, counting toward the scan output
   * - ``instance``
     - the flop's instance name
   * - ``scan_out``
     - the chain's scan output port

Stages and checks
-----------------

Each stage saves a database and a DEF under ``build/rpe_engine`` or ``build/rpe_top`` and reads the previous stage's database, so a run restarts from the stage whose inputs changed. Both levels have the stages floorplan, power grid, global placement and detailed placement. Global placement is timing driven and stops before placing when a constraint matches nothing, an endpoint is unconstrained, a macro is placed illegally or a supply pin is not on its net. The top's detailed placement ends with the repair on a trial global route described above and reports timing on both the placement estimate and that route. A further trial route of the saved top, kept as no stage, reports its overflow, the layers that the crossing nets took and the timing on its routes, and draws the congestion map of the spine. The top excuses ``scan_out[15:0]`` before its partitions' views carry their arcs, and the reset pins, which are bounded by ``set_max_delay``.

In the partition, detailed placement puts a buffer (``BUFx4``) at every port, and one behind ``scan_mode``, which the port buffering passes by because the constraints hold it by case analysis. The partition then goes on to GDS and its views in the following stages. From the clock tree on, the slow and fast corners are loaded together, so that setup is repaired at SS and hold at FF, and every stage after the tree reads the constraints with the tree built, so that the port budgets count from the mean clock arrival.

.. list-table::
   :header-rows: 1

   * - Stage
     - Work
   * - ``clock_tree``
     - clock tree of RVT buffers (``BUFx4``, ``BUFx6f``, ``BUFx8``, ``BUFx12f``, root ``BUFx16f``) in clusters of at most 24 sinks and 40 um, skew bounded at 30 ps, clock wires estimated on M5
   * - ``timing_repair``
     - design repair, setup repair with a margin of 20 ps and hold repair with a margin of 10 ps, legalization
   * - ``global_route``
     - global route, which fails on any overflow, repair on the routes' own parasitics, incremental route of the changed nets, route guides
   * - ``detailed_route``
     - detailed route on M2 to M5, bounded at 40 minutes, antenna check, filler cells
   * - ``route_repair``
     - the nets at the router's remaining markers lose their wires and are routed again, globally and in detail, and the markers are counted again
   * - ``final``
     - extraction and SPEF of each corner, timing reports, final netlists and DEF
   * - GDS
     - the DEF merged with the cells' layouts by KLayout
   * - views
     - abstract LEF and one Liberty model for each corner, each written in a session of its own

The SRAM clock pins are sinks of the register tree, with no tree of their own, because their row is about as far from the clock pin as the band's registers. They come out among the latest sinks, so the hold repair gives their inputs the 50 ps of hold that the SRAM views ask, and more.

The timing models are written from the functional constraints without ``set_driving_cell``, since the top's own cells drive the ports and the driver's delay would otherwise be counted into every arc. Each model states the clock pin's insertion delay as ``min_clock_tree_path`` and ``max_clock_tree_path``, which the top's tree balances against. The views check refuses a set of models whose clock pin states no insertion delay, or whose clock-to-output does not fall from the slow to the typical to the fast corner, with the fast one at most 80% of the slow one. Its own test gives it a fast model copied from the slow one, and models with the insertion delay cleared.

The floorplan check holds the floorplan and the placed design to the targets above and prints each figure: the outline against its derivation, utilization at the start, macro legality and halos, channel widths, macro orientation and place by role, pin edges and layers, the routing layers of the flow, the share of scan flops, the chain list and, once the chains are stitched, each link of every chain in the netlist. It refuses any macro turned by 90 or 270 degrees at either level. It fails on any miss, and its own test runs it on two copies of the placed partition, one with a transition bank flipped and one with the rule table turned a quarter, both of which it must refuse.

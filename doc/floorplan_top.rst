Top floorplan
=============

The four partitions sit 2x2 about a horizontal spine, with a vertical centre channel between the western and eastern pairs. The partition is 255.312 um wide and 85.32 um tall (its abstract), since it is built from one row of all twelve macros. No SRAM is turned at either level, so every macro is placed R0, R180, MX or MY.

Spine and header tables
-----------------------

The header tables (``fakeram7_64x256``) stand upright, 33.25 um wide and 46.8 um tall, and sit in the middle of the spine's height. The spine keeps 24.48 um of its height beside them free of macro blockage on M2, M4 and M6, as a strip of 12.26 um below and 12.22 um above each table. The spine is therefore 46.8 + 24.48 = 71.28 um tall, which is 264 rows.

The spine was 67.5 um (250 rows) in runs R1 to R6. The 14 rows added give each horizontal layer of the spine about 3.8 um more, which is 84 free M2 tracks, 79 free M4 tracks and 47 free M6 tracks in every column.

The tables form two facing pairs, one at each end of the spine, a halo (1.08 um) in from the die's edge. A table has all its signal pins on one side edge, and its 256 read-data pins lie in the lowest 12.3 um of that edge. In each pair the western table is mirrored about y (MY), with its pins on its east edge and its read data at the bottom, and the eastern table is mirrored about x (MX), with its pins on its west edge and its read data at the top. The pin edges meet across a channel of 10.8 um that holds the pair's eight rule checks, and the two tables' 512 read bits enter that channel at opposite ends. Only the 16 result bits of each check leave the channel toward the centre. A mirrored table stands 0.024 um higher than its neighbour, so that the M4 pins of both fall on the M4 tracks.

.. list-table::
   :header-rows: 1

   * - Table
     - Orientation
     - x (um)
     - y (um)
   * - ``g_bank[0]``
     - MY
     - 1.080 to 34.330
     - 97.584 to 144.384
   * - ``g_bank[1]``
     - MX
     - 45.130 to 78.380
     - 97.608 to 144.408
   * - ``g_bank[2]``
     - MY
     - 452.574 to 485.824
     - 97.584 to 144.384
   * - ``g_bank[3]``
     - MX
     - 496.624 to 529.874
     - 97.608 to 144.408

The partitions' pins enter the spine at x = 110.7 to 144.7 um in the west and 386.3 to 420.3 um in the east, clear of both pairs and of the pass-through regions.

Pass-through
------------

The 544 bits cross the spine from west to east in two ``pt_clk`` stages. Each stage is held in a region 15 um wide just inside the header tables of its end, from x = 79.46 to 94.46 um in the west and from 436.49 to 451.49 um in the east. The western region holds the first-stage flops with everything between ``pt_in`` and them, and the eastern region the second-stage flops with their output inverters and the port buffers on ``pt_out``. Detailed placement adds to the regions any buffer that repair has put on the port nets since the floorplan.

The positions follow from the three segments of the 1.0 ns cycle. The input and output segments each keep 1000 - 450 - 30 = 520 ps after the 450 ps port budget and the 30 ps uncertainty. That covers a register, a buffer and about 80 um of M6 wire with no repeater, so each port wire crosses its pair of tables on M6 with no cell on it, and no cell of the pass-through stands in the strips beside the tables. The crossing then runs from x = 94.5 um to x = 436.5 um, about 342 um, in the whole cycle less the uncertainty and the flop's setup and clock-to-output time (about 870 ps), through the middle of the spine, where its repeaters can stand at any height.

With the stages at the die's edges and the crossing over the tables (the first arrangement on this outline, run R1), every repeater of the crossing stood in one of the two strips beside the tables, since none can stand on a table, and the timing-driven placer kept the chains straight from there to the far end. The M6 tracks of the strips were then full, and detailed routing left 89,618 violations.

The crossing's nets, from the first stage's outputs through every repeater to the second stage's inputs, are given the layer range M6 to M7 before global placement, detailed placement, the clock tree and every route, so that the placer and the repairs price them on those layers. The router takes the range as a preference, so the placement stage ends with a repair on a trial global route, and the crossing is judged on routes. Every global route keeps a quarter of each layer's capacity in hand, because a route that filled the tracks of a region to the last one did not close in detailed routing.

A bit of the crossing needs only a few repeaters. On M6 a wire has 11.9 ohm and 0.176 fF per um, so 342 um of it is 4.1 kohm and 60 fF, about 120 ps of wire delay. The repairs are run without their cures against crosstalk, which buffer a net that switching neighbours may disturb. No limit of the constraints and no check of the sign-off asks for those cures, and in runs R1 to R6 they put 15,000 to 20,000 repeaters on the crossing, about 30 to a bit, where slew and setup needed none of them. Without them, slew and setup repair left four to six cells on most bits, with gaps of up to 164 um.

The crossing's repeaters are now planned. Keeping a fifth of the 320 ps slew limit in hand, a BUFx4 can drive about 250 um of M6, but the first segment is driven by the stage's own small cell and can be only about 150 um long. The 342 um are therefore cut into three segments of 114 um, with a BUFx4 for every bit in a column at x = 208.5 um and another at x = 322.5 um, each at the height of its bit's pins and staggered over 4 um between neighbouring bits. The placement stage inserts them before global placement and holds them there through it, and the later repairs may size them but take no buffer out. The derivation and the spread of slack and slew before and after are in the record of the top's closure with an ECO stage.

The free horizontal tracks were counted on the power grid of the spine, in a column through a header table and in a column of logic.

.. list-table::
   :header-rows: 1

   * - Layer
     - Free tracks, table column
     - Free tracks, logic column
   * - M2
     - 556
     - 1,590
   * - M4
     - 508
     - 1,484
   * - M6 (over the tables too)
     - 956
     - 956
   * - all three
     - 2,020
     - 4,030

The 544 bits take 27% of the free horizontal tracks in any column of the spine, and 57% of M6 alone, against the limit of 70%. In a table column they are the port wires, elsewhere the crossing.

Centre channel and pins
-----------------------

The centre channel holds the port registers. It is as wide as the south edge's pins need on M5 and M7 at two-track spacing.

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Pins
     - Slots
   * - north, centre channel (18.3 um of edge)
     - ingress
     - 164
     - 246 (M5 and M7)
   * - south, centre channel (18.3 um of edge)
     - alerts, AXI4-Lite, clocks, resets, scan
     - 237
     - 246 (M5 and M7)
   * - west, spine (69.28 um of edge)
     - ``pt_in``
     - 544
     - 681 (M4 and M6)
   * - east, spine (69.28 um of edge)
     - ``pt_out``
     - 544
     - 681 (M4 and M6)

The channel is 20.304 um (376 sites) wide, the least width of 20 um or more that is a whole number of sites and puts the eastern partitions' M5 pins on the M5 tracks, which repeat every 0.048 um. It keeps 1 um free of pins at each side.

The pins are placed before the power grid, so the floorplan keeps them clear of the strap pairs that the grid will put over the channel: 0.1 um on each side of the M5 pairs (0.312 um wide, every 5.4 um) and of the M7 pairs (1.408 um wide, every 10.8 um). That leaves about 246 slots at two-track spacing on each edge, 141 on M5 and 105 on M7. In run R8 pins beside and between these straps left the detailed route with 19 markers, all shorts and spacing faults on M4 and M5 at the channel's north and south edges.

The pass-through pins are placed by the floorplan script, bit by bit from the bottom of the spine, with ``pt_in`` and ``pt_out`` of a bit at the same height. They take every second M6 track that is clear of the M6 straps (452 places) and every second M4 track in the strips beside the tables (229 places), since a table's M4 obstruction reaches to within a halo of the die's edge. Runs R2 to R5 placed every pin at one-track spacing, to fit 544 pins on M6 alone, and the neighbouring pins then shorted at the die's edges.

Die
---

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
   * - width, 2 x 255.312 + 20.304
     - 530.928 um
   * - height, 2 x 85.32 + 71.28
     - 241.92 um
   * - area
     - 128,442 um2
   * - aspect
     - 2.19

The partitions abut the die's edges and the spine, so there is no plain channel at the top.

Power grid
----------

The spine and the centre channel carry the same rails and M5 and M6 straps as the partition. M7 straps (0.544 um, 10.8 um apart) cover the whole die and join the partitions' M6 strap pins. M8 and M9 straps, 2 um wide (the widest that M8 allows), stand 10 um apart for each net, with VDD and VSS alternating every 5 um. The M9 straps are the block's supply pins. The chip's bumps stand over crossings of their own net's straps, 50 um apart on each rail and staggered by 25 um, and each bump's 16 um pad is modelled as three points along its M9 strap in the IR-drop analysis. The first grid had single 1.6 um straps 50 um apart, fed from one point a bump, and dropped 16.6% of VDD, most of it along M8 and M9 (runs, top closure with an ECO stage). The M6 to M7 vias use a cut pitch of 0.078 um and the M8 to M9 vias 0.114 um, because the default pitch breaks the via spacing rules there. The header tables' M4 supply pins run east to west and are joined from the M5 straps above them.

Scan
----

The top's own chains are stitched by location after global placement. The scan flops of each clock are ordered in vertical stripes 5.4 um wide, up one stripe and down the next, and the order is cut into chains of equal length. The table gives the chains of run M3.

.. list-table::
   :header-rows: 1

   * - Chain
     - Clock
     - Flops
   * - ``scan_in[16]`` to ``scan_out[16]``
     - ``clk``
     - 3,544
   * - ``scan_in[17]`` to ``scan_out[17]``
     - ``clk``
     - 3,544
   * - ``scan_in[18]`` to ``scan_out[18]``
     - ``lite_clk``
     - 96
   * - ``scan_in[19]`` to ``scan_out[19]``
     - ``pt_clk``
     - 544
   * - ``scan_in[20]`` to ``scan_out[20]``
     - ``pt_clk``
     - 544

The reset synchronizers' flops stay plain, so no chain holds or ends on one. The chain list (``scan_chains.tsv`` of the placement stages) gives for each flop its chain's scan input, clock, position and scan output. Until the stitch, SE and SI are left open, so that global placement neither buffers nor pulls on a net that the stitch replaces.

``scan_en`` drives one BUFx16f at its pin, and that root buffer alone drives the partitions' ``scan_en`` pins and the tree of the top's SE pins: a BUFx4 for each 20 um tile of the die and a BUFx12f for every 12 tiles. Both modes hold ``scan_en`` constant, and the repairs leave a constant net as it is, so the placement stage lifts that case for one repair of slew and load, which buffers the root net across the die.

Ports
-----

Every port but the three clocks has a buffer (BUFx4) at its pin, added after the stitch to each input with a load that is not a buffer and to each output whose driver is not one. The placement and final stages refuse a layout with a port that meets logic directly.

Clock trees
-----------

Each clock has its own tree, built only from buffers of the restricted list in LVT (BUFx4 to BUFx16f). The header tables and the partitions are taken off ``clk`` while its tree is built, because the tree builder would clock them on a macro tree well ahead of the registers. Each table is then joined to the leaf net of its nearest register.

Each partition gets a branch of its own from the ``clk`` port: a BUFx16f at the port, a BUFx16f where the branch leaves the centre channel for the spine, and a BUFx16f beside the partition's clock pin. Without the middle buffer the edge at the pin's buffer of a northern partition, some 290 um of wire from the port, was 328 ps at SS against the limit of 320 ps. Its clock pin must be reached at the registers' mean arrival less the partition's own insertion delay, which its timing view gives as ``max_clock_tree_path`` and which is read at an edge of 40 ps. A branch cannot arrive earlier than its wire allows, so the root of the registers' tree is delayed by BUFx12f cells until the registers' mean arrival, less the insertion delay, is no earlier than the latest branch. Delay buffers are then added ahead of each faster branch until it arrives within 5 ps of that aim.

``lite_clk`` and ``clk`` are aligned only at the ports. At the registers of the configuration crossing, the shorter tree is delayed at its root by buffers until the mean arrivals of both clocks are within 10 ps. The constraints add 20 ps of uncertainty to the paths between the two clocks.

A timing view of a placed partition has no tree, so its clock pin carries the whole clock net of the partition (about 2.2 pF) and no insertion delay. The top's flow then reads a run-time copy of that view in which the clock pin has the input capacitance of a BUFx16f (2.3 fF), the load that the partition's own tree will present. Views with a tree are read as they are.

Partition abstract
------------------

The partition's abstract blocks M1 to M6 over its whole outline. The abstract writer bloats the obstructions 0.023 um past the north and south edges, over the ends of the M5 pins, and the router could then reach no partition pin without a short (up to 2,212 violations at the pins in run R4). The partition's view step therefore cuts them back to the outline.

The partition's supply grid does reach past its outline. The rails of the first and last rows are centred on the north and south edges, and the via stacks that join them to the M5 straps stand beyond the edge by up to 9 nm on M1 and M2, 17 nm on M3, 12 nm on M4 and 23 nm on M5. The view step adds every such shape, as the part of it past the outline, to the abstract as an obstruction of its own layer (8,147 rectangles, most of them V1 cuts under the rails), so the router keeps its spacing from them while the pins between them stay open. The top's own hand-off abstract is written the same way (1,304 rectangles). The top's flow and sign-off read the partition's abstract as it is.

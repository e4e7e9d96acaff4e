Top on the twelve-macro partition, through routing
==================================================

The partition grew to 255.312 x 85.32 um when its two 256x128 macros stood upright, and every SRAM is now R0, R180, MX or MY. The top was laid out again on that outline (530.928 x 238.14 um) with upright header tables in a spine of 67.5 um, and taken through the clock trees, global and detailed routing. Runs R1 to R6 were made on the working tree after commit 0949efe, R1 and R2 on the placed abstract of the partition and on the top netlist of 01:51, R3 to R6 on the partition's routed views and on the top netlist synthesized again at 05:40.

Repeaters in the strips (R1)
----------------------------

In R1 the pass-through stages stood at the ends of the spine and the header tables just inside them, so the crossing ran over the tables. No repeater can stand on a table, and the timing-driven placer kept each chain straight from the strip where it first found room. Of the crossing's drivers between x = 150 and 400 um, 902 stood at y = 85 to 95 um and 975 at y = 140 to 150 um, the two strips beside the tables, against about 300 in the 47 um between them. Global routing reported no overflow, but detailed routing stopped after two rounds with 89,618 violations left (its report lines are kept with the tools' log excerpts, run R1).

Of these, 58,632 were shorts and 64,918 lay on M6, in two bands at y = 88 to 96 um and 140 to 150 um. The trial route had filled M6 in the strips to the last track, and every repeater there also needs a via stack to M6.

In R2 the tables moved to the ends of the spine, a halo from the die's edge, and the pass-through stages just inside them. The port wires now cross the tables on M6 with no cell on them, and the crossing runs between the tables, where its drivers stood at every height of the spine. The pass-through pins went onto M6 alone, clear of the M6 straps, since the tables' M4 obstruction reaches to within a halo of the edge. Every global route also keeps a quarter of each layer's capacity in hand.

Pins of the partition (R3, R4)
------------------------------

R3 ran on the partition's routed views. Its trial route was detailed-routed once outside the flow, and left 1,510 violations, nearly all at the partition pins, for example::

    violation type: Short
        srcs: net:net3875 inst:u_engine_2
        bbox = (101.6210, 85.2480) - (101.6990, 85.2800) on Layer M6

The router reached each M5 pin through a via up to M6 inside the partition's outline, and then through M7, rather than along M5 into the spine. The partition's abstract blocks M1 to M6 over its outline and 0.023 um past its north and south edges (``RECT 0 -0.023 255.312 85.343``), over the ends of the pins, so no way into a pin was clean. A blockage of M6 along the spine's edges in R4 only doubled the markers (2,212). From R5 the top reads a copy of the abstract with its obstructions cut back to the outline.

Clock branches of the partitions
--------------------------------

With the routed views the partition's clock pin has an insertion delay of 244 ps at a 40 ps edge, so its pin must be clocked 244 ps before the top's registers. In R3 the branches from the ``clk`` port arrived 114 to 149 ps later than that. From R4 each branch has a buffer at the port, and the root of the registers' tree is delayed until the latest branch can follow it. In R4 the registers' mean arrival rose from 389 to 436 ps, and every branch met its aim within 4 ps.

Pins at the die's edges (R5, R6)
--------------------------------

R5 left 120 violations after four rounds of detailed routing, 27 of them shorts, most at the die's edges where the pass-through pins and the centre channel's pins stood on neighbouring tracks. Extraction then refused the layout, because 18 nets, ``s_axis_tdata[26]`` among them, touched the metal of another net, and kept no parasitics (the report lines are kept with the tools' log excerpts, run R5).

A second detailed route of R5's wires with another seed, run outside the flow, went down to 59 violations and ended at 155, so it was not kept as a stage. In R6 the floorplan places the pass-through pins itself, on every second M6 track clear of the straps and every second M4 track in the strips, and every other pin at two-track spacing.

Global route check
------------------

The router reports the gcell edges over the capacity that it was given, three quarters of their tracks. R2 stopped on 157 such edges and R3 on 60. From R4 the check refuses a route only where an edge's usage passes its tracks. It was seen to refuse a report with one edge of capacity 28 and usage 40 (over 37 tracks) and to pass the same edge at usage 30.

.. list-table::
   :header-rows: 1

   * - Run
     - Arrangement
     - Edges over 3/4 of tracks
     - Edges short of tracks
     - Detailed-route violations
   * - R1
     - stages at the die's edges, no capacity in hand
     - not counted
     - 0 reported
     - 89,618
   * - R2
     - stages inside the tables
     - 157
     - not counted
     - not run
   * - R3
     - routed views, M6 held back by a tenth
     - 60
     - not counted
     - 1,510 (outside the flow)
   * - R4
     - clock branches, M6 blockage at the spine's edges
     - 76
     - 0
     - 2,212
   * - R5
     - abstract cut back to its outline
     - 265
     - 0
     - 120
   * - R6
     - pins at two-track spacing
     - 1,514
     - 0
     - not finished, 29 to 47 markers over repeated starts, stopped after 67 minutes

Figures
-------

Slack is setup at SS with the constraints sourced again after the tree, hold at FF, both on estimates (placement or the stage's own global route). The flow's own extraction of R5 was refused and R6 had not finished routing, so the only figures on extracted wires are those of the sign-off command's layout and timing groups, run on R5's routed DEF (``build/signoff/top_try``). The partition is timed by its routed views.

.. list-table::
   :header-rows: 1

   * - Stage (R6 unless named)
     - WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
   * - detailed placement, placement estimate
     - +182.0
     - 0
     - not judged
   * - detailed placement, trial route
     - +129.2
     - 0
     - not judged
   * - clock tree, placement estimate
     - +103.2
     - 0
     - +5.0
   * - global route, route estimate
     - +7.7
     - 0
     - +4.9
   * - global route, route estimate (R5)
     - +57.5
     - 0
     - -2.3

On R5's extracted wires the sign-off command read setup met at every corner in both modes (worst +39.0 ps at SS, on the crossing ``first_stage[115]`` to ``pt_out[115]``) and hold missed by 3.9 ps at FF on ``pt_in[228]`` to ``first_stage[228]``, at 2 of 18,474 endpoints. It also failed the slew limits at 2,328 pins at SS, the worst on the ``scan_en`` net from its port to the eight trunk buffers and the partitions' ``scan_en`` pins (1.378 ns against 0.32 ns), and found 58 input ports that meet logic without a buffer (``rst_n``, ``lite_rst_n``, ``s_axil_araddr`` and others). Placement, grid, macros and corners passed. Power and IR drop could not run, because the partition's own sign-off report does not exist yet.

The clock figures of R6, after the tree and its repairs, at SS and halfway between early and late arrival: the clk registers at 441.8 ps on average, the partitions' clock pins within 3 ps of their aim of 197.7 ps (244.1 ps of insertion delay inside), and at the 135 register clock pins of the configuration crossing clk at 447.8 ps and lite_clk at 456.0 ps, 8.2 ps apart. The trees as built, before the root delays, spread 227 to 248 ps (clk), 217 to 231 ps (pt_clk) and 73 to 75 ps (lite_clk). The root delays and the crossing match take 28 buffers.

The fast corner reads the partition's fast view and the SRAMs' only view. Not run or not met: timing on extracted wires, detailed routing to zero violations, the top's timing views and the hand-off folder, which wait for an extraction, and equivalence of the routed netlist.

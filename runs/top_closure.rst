Top through routing to hand-off
===============================

Runs R7 to R12 continue the top from run R6 (see the record of the top through routing) on the partition's views of 07:17, the committed top netlist of 05:40 and a spine of 71.28 um. They were made on the working tree after commit d6425ee. The partition's layout stages were not run again, only its views.

Repeaters on the crossing
-------------------------

In R6 the setup repair on the global route inserted 20,072 buffers, though it had found no setup violation (its last report lines are kept with the tools' log excerpts, run R6).

R6's global-route database held 19,993 ``load_slew`` buffers, 19,335 of them in the spine. The bit ``first_stage[115]`` to ``pt_out[115]`` passed eleven of them, each driving 40 to 60 um of wire (5 to 10 fF), and still met setup by 335 ps, so neither slew nor setup asked for them. The placement stage of R6 warned that 2,759 pins could be disturbed by switching neighbours and that a stronger driver or a buffer would cure each (the warning is kept with the tools' log excerpts).

These are the router's cures against crosstalk. The long parallel wires of the crossing were cut into short pieces so that no neighbour could disturb them. No constraint and no sign-off check asks for that. Two repairs were tried outside the flow on R6's clock-tree database, each with the global route of that stage:

.. list-table::
   :header-rows: 1

   * - Repair on the global route
     - Buffers added
     - WNS after (ps)
   * - as in R6
     - 20,072
     - +25.2
   * - without the cures against crosstalk
     - 330
     - +106.4
   * - without the repair's last step
     - 0
     - -16.0, 4,517 pins still reported as disturbed

From R7 on, the floorplan turns those cures off, and the setting is kept in the database for every later stage. No stage since has given that warning. The crossing's nets were priced on their own layers already (the global-route estimate follows the routes, and 94% of the crossing's guide length lay on M6 and M7 in R6's trial route), so their resistance and capacitance needed no change. Their repeaters are left to slew and setup repair. On R10's global route, a trace from each first-stage flop through buffers and inverters to its second-stage flop finds four to six cells on 531 of the 544 bits and fewer on the rest, with the longest gap between cells 164 um. The repeaters are not placed at planned, even spacings.

Spine
-----

The spine grew from 67.5 um to 71.28 um (264 rows), which makes the die 530.928 x 241.92 um with an aspect of 2.19. The free tracks of a logic column rose from 3,820 to 4,030 and of a table column from 1,810 to 2,020. The floorplan check now derives the outline from the partitions and the spine. Its trace of the scan chains through the repair's cells stopped after eight buffers and passed no inverter, so it refused ``scan_in[16]`` and ``scan_in[17]``, whose links pass pairs of inverters. It now follows any chain of buffers and inverter pairs. The check was seen to refuse a top whose northern partitions stand a row higher::

    spine height (um)                            71.55                    MISS (71.28, 264 rows)

Ports and scan enable
---------------------

Every port but the three clocks now gets a BUFx4 at its pin after the scan stitch, 1,391 of them in R10. In R7 the repairs of the clock-tree and global-route stages took five of them out again (``rst_n``, ``lite_rst_n``, ``scan_in[16]``, ``scan_in[19]``, ``scan_in[20]``), and from R8 on they are kept from the repairs. The placement and final stages refuse a layout with a port that meets logic directly.

``scan_en`` drives a BUFx16f at its pin, and that root buffer alone drives the partitions' ``scan_en`` pins and the trunk buffers. Both modes hold ``scan_en`` constant, and the repairs leave constant nets alone, so the placement stage lifts that case for one repair of slew and load, which found 17 slew and 3 load violations in R10 and added 36 buffers.

Global route check
------------------

The check of R4 counted an edge as short where its usage passed its capacity divided by 0.75. The router rounds three quarters of the tracks down, so that bound is too low. The first route of R8 was refused on an edge over a header table with capacity 2 and usage 3::

    violation type: Horizontal congestion
        srcs: net:net2290 net:pt_out[277] net:pt_out[310]
        comment: capacity:2 usage:3 congestion:1
        bbox = (485.0700, 130.5300) - (485.6400, 131.1000) on Layer -

That gcell has three free M6 tracks beside a strap pair (M2 and M4 are covered by the table), so the usage fitted. An edge now counts as short where its usage passes the capacity divided by 0.75 and rounded up. The check was seen to refuse an edge of capacity 2 and usage 4, and a report whose edges it could not parse.

Pins at the centre channel
--------------------------

R8's detailed route ended after seven rounds and 14 minutes with 19 markers, all within the centre channel at the north and south edges, on M4 and M5::

    violation type: Short
        srcs: net:s_axil_rdata[4] net:VSS
        bbox = (260.6880, 0.0000) - (260.7120, 0.0840) on Layer M5

The pins are placed in the floorplan, before the power grid, and several stood beside or between the M5 strap pairs (at x = 260.55, 265.95 and 271.35 um) and under the M7 pairs. The floorplan now keeps the pins 0.1 um clear of every strap pair over the channel.

Clock branches and the second repair
------------------------------------

R9's global route left hold at -1.1 ps on ``pt_in[435]`` to ``first_stage[435]`` at FF and five slew violations at SS, up to 336.8 ps against 320 ps, after the hold buffers had moved wires. One was the partition clock branch of ``u_engine_0`` (327.7 ps at its first delay buffer), whose wire from the ``clk`` port runs some 290 um. Its detailed route was stopped after five iterations. In R10 each branch has a BUFx16f where it leaves the centre channel, and the global-route stage repairs slew, load and hold a second time on a route of the repaired placement. The check of that stage is made on the route after the second repair.

Margins on the route
--------------------

R10 routed to zero violations and went through extraction, views, GDS and hand-off. On its extracted wires hold missed at FF by 0.4 ps in the mission mode and by 0.7 ps in the shift mode, both on ``pt_in[532]`` to ``first_stage[532]``, and four nets broke the slew limit at SS::

    rebuffer1003/A                        320.00  341.39  -21.39 (VIOLATED)
    rebuffer359/A                         320.00  339.25  -19.25 (VIOLATED)
    rebuffer335/A                         320.00  327.92   -7.92 (VIOLATED)
    rebuffer8176/A                        320.00  320.16   -0.16 (VIOLATED)

All four are nets of the crossing, 100 to 163 um long behind an INVx2 or a BUFx3, and the router had left them below their layer range (it reported 1,363 such nets). Hold on the route had been +7.0 ps. R11 cut every net at 80 um as well, which added 3,694 buffers and left setup at -23.7 ps on the route, so it was stopped there. R12 keeps a fifth of each slew limit and 10 ps of hold in hand in both repairs on the route.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Edges over 3/4 of tracks
     - WNS, global route (ps)
     - Hold, global route (ps)
     - Detailed-route violations
   * - R6
     - before
     - 1,514
     - +7.7
     - +4.9
     - 29 to 47, stopped
   * - R7
     - crosstalk cures off, spine 71.28 um, port buffers, scan_en root
     - 152
     - +62.0
     - +2.2
     - stopped after two iterations, five port buffers lost
   * - R8
     - port buffers kept, slew repair on the route
     - 41
     - +89.2
     - +1.4
     - 19
   * - R9
     - pins clear of the straps
     - 42
     - +74.5
     - -1.1
     - stopped after five iterations
   * - R10
     - branch repeaters, second repair on the route
     - 40
     - +118.8
     - +7.0
     - 0 after 15 minutes
   * - R11
     - nets cut at 80 um
     - 195
     - -23.7
     - +5.2
     - not run
   * - R12
     - slew margin 20%, hold margin 10 ps
     - 42
     - +105.6
     - +6.6
     - 0 after 10 minutes

R12 was taken through the final stage, the two timing views, the GDS merge, the hand-off folder and the routed picture (``rpe_top_routed.png`` in the pictures of the run records). Its figures on the flow's own extraction, one set of rules for both corners:

.. list-table::
   :header-rows: 1

   * - Figure
     - R10
     - R12
   * - setup WNS at SS, clk / lite_clk / pt_clk (ps)
     - +145.9 / +439.8 / +66.4
     - +146.2 / +440.5 / +90.3
   * - setup TNS at SS (ps)
     - 0
     - 0
   * - hold WNS at FF, clk / lite_clk / pt_clk (ps)
     - +5.6 / +5.5 / -0.4
     - +8.7 / +5.5 / -0.6
   * - hold WNS at FF in the shift mode, clk / lite_clk / pt_clk (ps)
     - +7.6 / +4.4 / -0.7
     - +8.7 / +4.4 / -0.6
   * - setup WNS at SS in the shift mode (ps)
     - +720.9
     - +723.0
   * - pins over the slew limit at SS (worst, ps)
     - 4 (341.4)
     - 1 (322.4)
   * - cells without fill and taps
     - 39,137
     - 39,020
   * - of these buffers (hold, port, clock tree)
     - 8,023 (3,276, 1,391, 592)
     - 7,906 (3,186, 1,391, 592)
   * - ``load_slew`` buffers (R6: 19,993)
     - 1,075
     - 1,046
   * - clk registers, mean arrival at SS (ps)
     - 436.5
     - 436.4
   * - partition clock pins at SS (ps, aim 166.3)
     - 180.5 to 199.1
     - 179.2 to 199.3
   * - clk and lite_clk at the 135 crossing clock pins (ps)
     - 440.8 and 446.1
     - 439.9 and 447.0

The hold misses of R12 are on ``pt_in[470]`` and two more bits from their pin through the port buffer to the first stage, 0.1 to 0.6 ps at 3 endpoints in both modes. The one slew miss is ``rebuffer887/A`` on the crossing. Both stay open. The partitions' clock pins were aimed within 6 ps on the placement estimate, and on the extracted wires they arrive 13 to 33 ps after their aim.

The feed points of the drop analysis all lie on the M9 straps of their nets in R12's final DEF, by a check outside the flow that was seen to refuse a point moved 2 um off its strap. Not run here: equivalence of the routed netlist, power and drop, the layout deck's DRC and LVS.

Sign-off of R12
---------------

The sign-off command's layout and timing groups were run once on R12 (``build/signoff/top_try2``). Placement, grid, macros, parasitics, corners and power passed, and setup was met in both modes at every corner. Hold failed at FF in both modes on the pass-through ports, as in the flow's own reading::

    fail hold/func/FF: -0.000619 ns (at least 0), pt_in[486] to u_passthrough.first_stage[486]$_DFF_P_/D; 2 of 18474 endpoints miss, by 0.001234 ns in all

The electrical check found 19 pins over the slew limit at SS, all on the ``scan_mode`` net from its port buffer to the reset synchronizers' mode inverters and the clock gates' SE pins::

    fail slew/func/SS: 19 pins over; worst u_core_reset.u_mode_inverter/A 0.5101 ns (at most 0.32), u_steer.g_engine[0].g_entry[1].u_gate.u_cell/SE 0.5091 ns (at most 0.32)

Both modes hold ``scan_mode`` constant, so the repairs left its net unbuffered, as they had left ``scan_en``. The fix is the same lifted case for ``scan_mode`` in the placement stage's repair of the scan enable, which was not made or run here. Routing, drop and the remaining timing groups had not reported when this record was written.

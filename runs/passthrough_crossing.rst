Pass-through crossing on the upper layers
=========================================

The pass-through crossing runs from the first stage at the west end of the spine to the second stage at the east end, about 413 um in one 1.0 ns ``pt_clk`` cycle. The specification fixes the two cycles and the stage positions, so the crossing is closed in the layout. Its wires are meant for M6 (horizontal) and M7, where the resistance is 11.9 and 12.5 ohm/um against 32 ohm/um for the average that the placement estimate takes, and by a hand estimate a wire of 413 um on M6 with a few repeaters needs well under half the cycle.

In P5 the crossing met on the placement estimate within 6 ps, but a trial global route put about a third of its length on M2 and M4 and detoured it, and the crossing then read -254.5 ps. The placement estimate and the route disagreed by some 250 ps on these nets.

Layer range
-----------

From P6 on, the crossing nets (the first stage's outputs and every net between them and the second stage's inputs) are given the layer range M6 to M7 in each stage before placement, repair and the trial route. The router's own command for this is named in the tools' make include, and the layout scripts pass only the range and the nets. The timing-driven placement, repair and the placement estimate then price these nets on M6 and M7, and repeaters that new buffering puts on them keep the range.

On P5's database the range alone moved the worst crossing path from -5.7 to +52.3 ps on the placement estimate. The trial route of P6 showed that the router takes the range as a preference, not a rule. The crossing read -246.3 ps on the route's own layers::

    u_passthrough.first_stage[493]$_DFF_P_/QN (SDFHx1)     73.4
    ... rebuffer15992/Y (BUFx3)                           795.0
    rebuffer15995/Y (BUFx3)       53.7 fF   slew 281.0     907.2
    rebuffer15998/Y (BUFx3)                               1123.8
    u_passthrough.pt_out[493]$_DFF_P_/D                  1174.3   required 928.0

The net behind ``rebuffer15995`` runs 200 um from x = 203 to 402 um in the north strip of the spine, and the router took it on M2 and M4. On P7's route, the horizontal guides of the crossing longer than 4 um put nearly all of its wire below M6 in the north strip (58,100 um on M2 and M4, against 7,800 um in the south strip). In a column of a header table M6 has about 770 free tracks after its straps, so the 544 bits alone fill 71% of it, just over the plan's 70%. The north strip is also the most used part of the spine on the congestion map, and the router fills M2 and M4 there once M6 is taken. Of the crossing's drivers outside the regions, 2,933 stand in the north strip and 1,833 in the south one. The south strip beside the tables holds the rule checks at the tables' pin edges, which may push the repeaters north, but this was not checked.

Repair on the trial route
-------------------------

Because the router leaves the range where M6 is full, the repeaters of P7 are sized on the routes. After detailed placement, the top's placement stage runs a trial global route, estimates parasitics from it, repairs setup in an incremental routing session, places again and updates the routes. P8 keeps the same repair but routes the repaired placement afresh before the stage reports, so that the stage reads what a later trial route of its database reads. The repair removed 192 buffers, inserted 295 and resized 4,675 cells (319 of them to another threshold voltage), in 4.5 s. It also added 31 hold buffers on ``pt_in`` to the first stage (-8.7 ps), although hold is not judged before the clock tree. The worst crossing path after P7 on that route is::

    u_passthrough.first_stage[159]$_DFF_P_/QN (SDFHx1)     81.1
    rebuffer1809/Y (BUFx3)         33.1 fF                 162.9
    ... INVx2, three repeaters of 15 fF, four rebuffer cells
    rebuffer8206/Y (BUFx3)         30.9 fF                 751.0
    u_passthrough.pt_out[159]$_DFF_P_/D                   775.7   required 900.3

.. list-table::
   :header-rows: 1

   * - Run
     - Crossing layers
     - Repair on the route
     - pt_clk WNS, placement estimate (ps)
     - pt_clk WNS, fresh trial route (ps)
     - Crossing nets with over 20 um below M6
   * - P5
     - any
     - no
     - -5.7
     - -254.5
     - not counted
   * - P6
     - M6 to M7, preferred
     - no
     - +15.9 (all clocks)
     - -246.3
     - 739 of 6,150
   * - P7
     - M6 to M7, preferred
     - yes
     - +245.4
     - +60.9
     - 765 of 6,173
   * - P8
     - M6 to M7, preferred
     - yes
     - +245.4
     - +60.9
     - 765 of 6,173

In P7 the route guides of the crossing, counting only guides longer than 2 um, measure 154,834 um on M6, 28,536 um on M7, 45,589 um on M4 and 26,817 um on M2. In P7 the placement stage read +124.6 ps on its own incrementally updated route, while the congestion stage's fresh route of the saved database read +60.9 ps, because the fresh route takes different layers for some nets. In P8 both read +60.9 ps on ``pt_clk`` and +145.7 ps on ``clk``, with no TNS. The worst crossing path of P8 still has two spans of 200 um or more, each driven by a BUFx3::

    u_passthrough.first_stage[207]$_DFF_P_/QN (SDFHx1)     73.7
    rebuffer1967/Y (BUFx3)         47.2 fF   slew 176.5    183.2
    rebuffer1968/Y (BUFx3)                                 448.1
    ... INVx1, three rebuffer cells
    rebuffer8450/Y (BUFx3)         38.3 fF   slew 215.5    613.2
    u_passthrough.pt_out[207]$_DFF_P_/D                   867.0   required 927.9

The placement estimate (+245.4 ps) still overstates the crossing by about 185 ps, so the figure to hold is the trial route's.

Open points
-----------

The range is not yet honoured in full: 765 crossing nets keep more than 20 um below M6, almost all in the north strip. The repeater chains that global placement built still hold clusters of three or four buffers within a few micrometres, next to spans of 200 um. An explicit repeater plan, or a share of the crossing assigned to the south strip, was not tried. Hold, the clock tree and detailed routing were not run, so the crossing's slack after the tree and on extracted wires is unknown.

Partition with upright macros
=============================

The earlier partition turned the flow context and the rule table a quarter (R270) and placed them in the band. A memory of a FinFET process cannot be turned, since its fins and gates must run the same way as those of the cells, so every macro is now placed R0, MY, MX or R180. Run E1 rebuilt the partition from the same synthesized netlist (18,108 cells) with the fallback of the plan, one row of all twelve macros. The flow context stands at the west end (MY) and the rule table at the east end (R0), both full height against the north edge, with a channel of 9 um at each pin edge.

.. list-table::
   :header-rows: 1

   * - Figure
     - P7 (turned macros)
     - E1 (upright macros)
   * - outline (um)
     - 203.85 x 79.11
     - 255.312 x 85.320
   * - utilization at the floorplan
     - 53.2%
     - 27.1%
   * - WNS after global placement (ps)
     - -69.2
     - +50.4
   * - WNS after detailed placement (ps)
     - +110.0
     - +51.8
   * - TNS after detailed placement (ps)
     - 0
     - 0

Both runs are at SS with ideal clocks, on placement's wire estimate. The utilization misses the target of 53%, as the floorplan chapter derives. The worst path after detailed placement is still the accept queue's read pointer into the accept table's address::

    u_combine.u_accept_queue.read_pointer[2]$_SDFF_PP0_/QN (SDFHx4)    56.1
    ... OR3x1, rebuffer (29 loads), OA332x1, OA331x1, eleven more gates
    rebuffer1755/Y (BUFx3)                                          1105.6
    u_combine.u_accept_table.u_macro/addr_in[1]                     1108.2   required 1160.0

The path has the same gates as in P7 and lost 58 ps to the longer wires of the wider band. The first floorplan check of the new DEF reported both tall macros outside the core, because a DEF read back gives a core only as wide as its rows, and no row starts at the west or east edge beside the tall macros. The macro check now holds macros to the die, which the floorplan sets equal to the core.

In run E3 the chains were stitched after global placement and the placement density was lowered from 0.60 to 0.45, to spread the band's cells away from the mouths of the channels. The pins moved to the grid stage and take 52.08 um of the south edge at four-track spacing, for the reason that the routing record gives. Detailed placement then gave +67.7 ps and global placement +19.4 ps. The worst path after detailed placement runs from the row buffer into the flow context's record bitmap.

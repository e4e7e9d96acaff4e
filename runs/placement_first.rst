First placement of both levels
==============================

Run P4 placed both levels from commit 1fa496e with scan flops swapped in, clock gates, 5% OCV and the specification's uncertainties, with ideal clocks.

.. list-table::
   :header-rows: 1

   * - Level
     - Global placement WNS / TNS (ps)
     - Detailed placement WNS / TNS (ps)
     - Utilization
   * - rpe_engine
     - -69.2 / -295
     - +110.0 / 0
     - 53.2% at floorplan, 55.9% placed
   * - rpe_top
     - -70.3 / -78.4
     - -108.3 / -234.5
     - 

In the partition the worst path after global placement was group 7's transition loop (bank read, entry select, bank address), slow only because its nets were not yet repaired (20 to 28 fF, slews of 180 to 340 ps). After repair and legalization the loops have +215 ps, and the worst path is the accept-queue pointer into the accept-table address (+110 ps).

At the top two paths miss. The configuration read-back misses by 108 ps::

    u_config.state[0]/QN (SDFHx1)          71.1
    ... AND4x1, AO332x1, five repeaters  979.4
    _29198_/Y (OR5x1)                   1104.3
    u_config.core_rdata[29]/D           1278.4   required 1250.0 less setup

The read select at ``u_config.state`` chooses among sources at both ends of the spine and brings the word back in one cycle, through 14 logic levels and about 300 um of wire. This is logic depth and distance together, and the RTL is changed to register each source's word beside its source before the final select. The pass-through crossing (``first_stage[83]`` to ``pt_out[83]``, -67.7 ps) is about 413 um in one ``pt_clk`` cycle on placement's wire estimate, and the specification fixes it at two cycles, so it is left to repeaters on the upper layers after the clock tree and is not an RTL change.

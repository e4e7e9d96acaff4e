Own checks on the final layouts
===============================

Run K6 ran the project's own checks (``make checks``) on the final results of both levels: the partition of run E5 (17,592-cell netlist of 028e8f5) and the top of run R12, with each level's extracted SPEF at SS and FF and the chain lists that each level's global placement wrote.

The first scan-shift run failed on every engine chain::

    CHECK FAIL scan_shift: 4 of 4 chains do not shift: scan_in[0] (output follows the input after 1187 cycles (inverted)), ...

The check had read the partition's chain list from the detailed-placement folder, a plan of 1,185 or 1,186 flops a chain left there by the flow before the chains were stitched after global placement. The chains of the netlist are 1,187 or 1,188 flops long, as the global placement's list says. The check's default now reads that list at both levels, and the run passed.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Figures
   * - scan shift, partition and top
     - pass
     - 25 chains: 4 in the partition (1,187 or 1,188 flops), and at the top 16 engine chains, 2 of 3,616 flops on ``clk``, 96 on ``lite_clk`` and 2 of 544 on ``pt_clk``
   * - four-state reset, RTL and final netlists
     - pass
     - no control output unknown after reset
   * - banned cells
     - pass
     - none in 20,764 partition and 970,671 top leaf instances, fill included
   * - SLVT share
     - pass
     - 0.37% partition (77 of 20,752), 1.97% top (767 of 39,024)
   * - flat timing, both modes, SS and FF
     - fail
     - setup met everywhere (``clk`` +146.8 ps, ``pt_clk`` +90.2 ps at SS); hold at FF -4.5 ps on ``clk`` (13 endpoints, -23.2 ps in all) and -0.2 ps on ``pt_clk`` (1 endpoint)
   * - levels: utilization, insertion and skew
     - fail
     - utilization 30.7% partition, 18.0% top; ``clk`` at the partitions' registers 25 to 45 ps before the top's at SS (bar 30 ps), skew over both levels 96.9 ps; ``clk`` and ``lite_clk`` where they meet 2.3 ps apart at SS and 8.5 ps at FF (bar 10 ps)

The partition's registers stand 45.0, 39.9, 25.5 and 32.8 ps before the top's registers at SS. The top's tree aimed the partitions' clock pins at the insertion delay that the partition's slow view states (244 ps at a 40 ps edge). Why the final layout puts the partitions' registers earlier than that aim has not been traced. The hold misses of the flat timing lie on paths into the partitions, which the partition alone passed with +10.2 ps. Both are open items.

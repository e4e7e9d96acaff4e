First runs of the project checks
================================

Run K1 ran the six project checks described in the project checks document on the detailed-placement results of both levels, because neither level has a final netlist, DEF or SPEF yet. The inputs were copies of the netlists, DEFs and chain lists in ``build/rpe_engine/place_detail`` and ``build/rpe_top/place_detail`` and of the partition's abstract, taken after the layout had stitched the chains (engine netlist sha256 ``566cc621...``, top netlist ``91131715...``). The copies were placed, with no clock tree, no routing and no parasitics. With their default inputs, every check fails at once on the missing final results::

    CHECK FAIL scan_shift: missing input build/rpe_engine/final/rpe_engine.v
    CHECK FAIL flat_timing: missing input build/rpe_top/final/rpe_top_slow.spef
    CHECK FAIL banned_cells: [Errno 2] No such file or directory: 'build/rpe_engine/final/rpe_engine.v'

The flat timing ran with the SPEF variables set empty, so it would print its figures. It then fails on the missing parasitics as well as on its slack.

Results
-------

.. list-table::
   :header-rows: 1

   * - Check
     - Ran on
     - Figures
     - Result
   * - scan shift, partition
     - engine netlist, 4 chains
     - 1,185, 1,185, 1,185 and 1,186 flops, 1,250 or more bits compared each, no mismatch or unknown bit
     - pass
   * - scan shift, top
     - top and engine netlists, 21 chains
     - 16 engine chains as above, top chains of 3,475, 3,475 (``clk``), 96 (``lite_clk``), 544 and 544 (``pt_clk``) flops, no mismatch or unknown bit
     - pass
   * - four-state reset, RTL
     - RTL of commit e6bb6bc
     - each bit of ``s_axis_engine_ready`` unknown in 163 of 249 checked cycles, from cycle 58, the write of ``CTRL.enable``
     - fail
   * - four-state reset, netlists
     - top and engine netlists
     - no control output unknown in 249 checked cycles
     - pass
   * - flat timing
     - top and engine netlists, both modes, SS and FF, no SPEF
     - worst ``clk`` setup -23,822.5 ps (``func``, SS), see below
     - fail
   * - utilization
     - engine and top DEFs
     - 28.6% (partition), 21.0% (top), bar 70%
     - pass
   * - insertion delay and skew
     - ``func`` reports of the flat timing
     - ``clk`` at the engines 440.2 ps earlier than at the top (SS), ``lite_clk`` 18,606.4 ps earlier than ``clk`` where they meet
     - fail
   * - banned cells
     - engine and top netlists
     - 23,181 and 46,329 leaf instances, none banned or outside the kit
     - pass
   * - SLVT share
     - engine and top netlists
     - 0.29% of 19,985 cells (partition), 6.47% of 41,250 cells (top)
     - pass

The chains pass at both levels. Each odd-length chain repeats its input inverted, because every link runs from a QN output to an SI input.

The RTL of e6bb6bc fails the reset check on the known fault in ingress, which the open items list as ``fourstate-engine-ready``. The bits stay unknown through the later core reset alone, and ``STATUS`` reads ``0x000000xf`` in the same run where the netlists read ``0x000000ff``. The netlists pass, but that does not clear the RTL, because synthesis may resolve an unknown differently. Commit 028e8f5 then changed ingress so that unknown data no longer reaches its control, and widened ``s_axis_tuser`` to 14 bits with the packet-start bit. With the testbench widened to match, the check passes on that RTL:

.. list-table::
   :header-rows: 1

   * - RTL
     - ``s_axis_engine_ready`` unknown (cycles of 249)
     - ``STATUS`` after ``CTRL.enable``
     - Result
   * - e6bb6bc
     - 163 per bit, from cycle 58
     - ``0x000000xf``
     - fail
   * - 028e8f5
     - 0
     - ``0x000000ff``
     - pass

The netlists of K1 to K3 were synthesized before 028e8f5, so they have the 13-bit ``s_axis_tuser`` and the widened testbench no longer builds against them. Run K4 ran the reset check on netlists of 028e8f5, the top after its clock tree (sha256 ``67d5593c...``) with the partition's synthesized netlist (``ba18a105...``), and it passed with no control output unknown.

The flat timing read the whole hierarchy, with four engine instances, and found 56,123 failing ``clk`` setup endpoints at SS in the ``func`` mode. It read the constraints before the check set the flag for a built tree, so its port paths counted from the clock edge rather than the mean arrival. The placed netlists have no clock tree, so the ``clk`` port drives every register's clock pin through unbuffered nets, with arrivals of 18.7 to 22.1 ns at SS. These slack and insertion figures therefore say nothing about the design. They show only that the checks read both levels, every clock and both modes end to end. Each ``func`` session took about 4.5 minutes, most of it spent counting failing endpoints::

    func   SS     clk         -23822.5 -504516707.9  56123   -23761.3 -376063327.7  56053
    func   SS     pt_clk        -828.7    -425619.2    546    -1108.3    -940933.8   2162
    shift  FF     pt_clk        5390.1          0.0      0     -474.8    -359626.6   1861

Clock trees
-----------

Run K2 ran the checks again once the layout had gone further: the partition's detailed-route netlist and DEF (sha256 ``96a64ff8...``), which hold its clock tree, hold repair and fill, and the top's netlist and DEF after its clock tree (``d9687953...``), before its own hold repair and routing. The partition's chain list was that of K1 and the top's was the one written with its latest placement. No SPEF existed for either level. The scan shift at both levels, the reset check on the netlists, the banned cells (296,139 and 49,620 leaf instances, fill included) and the SLVT share (0.85% of 21,292 cells and 1.00% of 44,541) all passed. The partition's utilization rose from 28.6% to 30.2% with the tree and the repairs.

The flat timing now gives figures that mean something, although without parasitics. Setup is met in every mode and corner, and hold is not::

    mode   corner clock      setup WNS    setup TNS  fails   hold WNS     hold TNS  fails   (ps)
    func   SS     clk             93.0          0.0      0      -57.8       -918.3     46
    func   SS     lite_clk       750.0          0.0      0     -100.1      -2711.9     45
    func   FF     clk            379.7          0.0      0      -43.0      -9467.7   1366
    func   FF     lite_clk       978.2          0.0      0      -87.5      -3095.2     60

Both misses come from insertion delays that the levels check reports:

.. list-table::
   :header-rows: 1

   * - Corner
     - ``clk`` at the top (mean, ps)
     - ``clk`` at the engines (mean, ps)
     - ``clk`` where it meets ``lite_clk`` (ps)
     - ``lite_clk`` where it meets ``clk`` (ps)
   * - SS
     - 162.8
     - 287.4 to 314.8
     - 154.3
     - 382.1
   * - FF
     - 93.8
     - 158.5 to 174.2
     - 88.9
     - 221.7

The engines' registers get ``clk`` 125 to 152 ps after the top's at SS, against the bar of 30 ps. The worst ``clk`` hold path runs from the top's ``u_header_match.hdr_valid[1]`` to ``u_engine_1/u_header_queue.slice_valid``, launched at 122.9 ps and captured at 312.1 ps. ``lite_clk`` reaches the AXI4-Lite front end 228 ps after ``clk`` reaches the registers that it meets, against the 10 ps of the integration notes (Clocks). The worst ``lite_clk`` hold path runs from ``u_config.core_busy`` (``clk`` at 128.4 ps) to ``u_lite_slave.s_axil_awready`` (``lite_clk`` at 383.3 ps). The top's tree therefore balances neither the partitions' clock pins against their insertion delay nor ``lite_clk`` against ``clk``. The top's hold repair may cover these paths, but the insertion bars of the levels check will still fail until the tree is balanced.

Final partition
---------------

Run K3 took the partition's final netlist, DEF and SPEF (netlist sha256 ``395e34d6...``, slow SPEF ``42b6bf4a...``, the same extraction for every corner) with the top of K2. The partition's scan shift, banned cells (21,304 leaf instances, fill removed) and SLVT share (0.85%) passed on the final netlist, and so did the top-level scan shift and the reset check on the pair. The flat timing read the partition's SPEF under each engine instance but none for the top, so it still fails on the missing parasitics. With the partition's wires, ``clk`` reaches its registers later and the worst hold miss grows:

.. list-table::
   :header-rows: 1

   * - Run
     - ``clk`` setup WNS, SS (ps)
     - ``clk`` hold WNS, SS (ps)
     - ``clk`` hold WNS, FF (ps)
     - ``clk`` at the engines less at the top, SS (ps)
   * - K2
     - +93.0
     - -57.8
     - -43.0
     - +124.7 to +152.0
   * - K3
     - +16.1
     - -125.5
     - -81.9
     - +200.3 to +227.7

Final netlists of both levels
-----------------------------

Run K5 took the top's final netlist and DEF (netlist sha256 ``c5b39c99...``), written from the RTL of 028e8f5 by a final stage whose extraction then stopped on 18 faults of the layout and kept no parasitics, so the top has no SPEF. The partition's results were those of K3, from the RTL before 028e8f5, so the pair mixes two versions of the partition's RTL, with the same ports. The chain lists were those that each level's detailed placement had written last, the top's with a ``scan_out`` column.

.. list-table::
   :header-rows: 1

   * - Check
     - Figures
     - Result
   * - scan shift, partition
     - 4 chains of 1,185 to 1,186 flops
     - pass
   * - scan shift, top
     - 21 chains, the top's of 3,616, 3,616, 96, 544 and 544 flops
     - pass
   * - four-state reset, netlists
     - no control output unknown in 249 cycles
     - pass
   * - banned cells
     - 21,304 and 893,768 leaf instances (fill included at the top), none banned or outside the kit
     - pass
   * - SLVT share
     - 0.85% of 21,292 cells, 0.29% of 42,561 cells
     - pass
   * - utilization
     - 30.2% and 20.4%
     - pass
   * - flat timing, partition's SPEF only
     - setup met everywhere (``clk`` +191.7 ps at SS), hold -35.9 ps (``clk``, SS), -26.4 ps (``clk``, FF), -20.2 ps (``lite_clk``, FF), -9.4 ps (``pt_clk``, FF)
     - fail
   * - insertion delay and skew
     - ``clk`` at the engines 12.2 to 66.3 ps before the top's at SS, ``lite_clk`` 75.5 ps after ``clk`` where they meet at SS, 42.2 ps at FF
     - fail

The top's tree now reaches its own registers later than the engines' (361.5 ps mean at SS, against 295.3 to 349.3 ps in the engines), where after its first tree in K2 it reached them 125 to 152 ps earlier. Both the cross-level and the ``lite_clk`` figures are still outside their bars, and without the top's parasitics none of them is a sign-off figure.

Tests
-----

Each test was run from make and saw its check refuse the damaged input.

.. list-table::
   :header-rows: 1

   * - Test
     - Damaged input
     - What the check printed
   * - ``test-check-scan``
     - placed partition, scan inputs of positions 10 and 20 of chain 1 swapped
     - ``CHECK FAIL scan_shift: 1 of 4 chains do not shift: scan_in[1] (output follows the input after 1175 cycles (inverted))``
   * - ``test-check-scan``
     - the same, scan input of position 500 of chain 2 tied low
     - ``CHECK FAIL scan_shift: 1 of 4 chains do not shift: scan_in[2] (no delay fits)``
   * - ``test-check-reset``
     - RTL with the reset of ``m_axis_tvalid`` removed from the alert merge
     - ``m_axis_tvalid`` unknown in 14 cycles from cycle 9, named in the ``CHECK FAIL`` line
   * - ``test-check-flat``
     - the netlists of K2, ``clk`` period cut from 1,250 to 1,000 ps, SS only
     - worst ``clk`` setup slack -157.0 ps against +93.0 ps as constrained, and ``func SS clk setup -157.0 ps`` in the ``CHECK FAIL`` line (on the netlists of K1, -24,072.5 against -23,822.5 ps)
   * - ``test-check-levels``
     - ``lite_clk`` 15 ps late where it meets ``clk``
     - ``CHECK FAIL levels: SS lite_clk insertion +18.0 ps from clk's where they meet``
   * - ``test-check-levels``
     - one engine 40 ps late
     - ``CHECK FAIL levels: SS u_engine_2 clk insertion +43.0 ps from the top's``
   * - ``test-check-levels``
     - partition rows cut to a third
     - ``CHECK FAIL levels: rpe_engine utilization 86.1% over 70%``
   * - ``test-check-cells``
     - one buffer made ``INVxp33_ASAP7_75t_R``, ``DFFHQx4_ASAP7_75t_R`` or a cell of no kit
     - ``banned INVxp33_ASAP7_75t_R x 1``, ``banned DFFHQx4_ASAP7_75t_R x 1``, ``outside the kit BUFx2_OTHER_KIT x 1``
   * - ``test-check-slvt``
     - every third RVT cell of the partition made SLVT
     - ``CHECK FAIL slvt_share: SLVT share over 25%: rpe_engine 33.39%``

The reset check's first failure was on the RTL itself, before its test was written: the ``s_axis_engine_ready`` bits above.

Not checked
-----------

No run has read the top's SPEF, which its final stage did not write, so none of the flat timing's slack or insertion figures is a sign-off figure. The final results of the two levels that were checked together come from two versions of the partition's RTL. The checks must run again, with their default inputs, once both levels have been rebuilt from one RTL and the top's extraction has passed.

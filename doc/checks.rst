Project checks
==============

The sign-off command judges most of the block. Seven short scripts cover what it leaves to the project: the scan chains, unknown control outputs after reset, timing across the two levels, utilization and clock insertion across the levels, the restricted cell list with its SLVT bar, and the spacing of M1 to M3 at short edges, which the sign-off's DRC deck does not measure. Each script reads the final results of both levels, prints its figures and ends with one line, ``CHECK PASS name`` or ``CHECK FAIL name: reason``, and exits non-zero on a failure. A missing input, a tool that stops or times out, an incomplete report or a line that cannot be read is a failure, never a pass. Each check has a test of its own that feeds it a damaged input and must see it refused.

The scripts are Python 3 with the standard library, Tcl for the timer and the layout database, a KLayout deck for the spacing, and shell for the tests. Outputs and logs go to ``build/checks``.

Inputs
------

Every input is a make variable, so the checks run unchanged on whatever the layout names as final. By default they read the 800 MHz grade's partition and top as the layout flow builds them from ``rtl/``, and the four-state check of the RTL reads ``rtl/`` itself (``SHIPPED_TOP_RTL``).

.. list-table::
   :header-rows: 1

   * - Variable
     - Default
   * - ``FINAL_ENGINE_NETLIST``, ``FINAL_TOP_NETLIST``
     - ``build/rpe_engine/final/rpe_engine.v``, ``build/rpe_top/final/rpe_top.v``
   * - ``FINAL_ENGINE_DEF``, ``FINAL_TOP_DEF``
     - ``build/rpe_engine/final/rpe_engine.def``, ``build/rpe_top/final/rpe_top.def``
   * - ``FINAL_ENGINE_GDS``, ``FINAL_TOP_GDS``
     - ``build/rpe_engine/final/rpe_engine.gds``, ``build/rpe_top/final/rpe_top.gds``
   * - ``ENGINE_CHAINS``, ``TOP_CHAINS``
     - ``scan_chains.tsv`` of each level's global placement, ``build/rpe_engine/place_global/scan_chains.tsv`` and ``build/rpe_top/place_global/scan_chains.tsv``
   * - ``ENGINE_SPEF_SS``, ``ENGINE_SPEF_FF``, ``TOP_SPEF_SS``, ``TOP_SPEF_FF``
     - ``LEVEL_slow.spef`` and ``LEVEL_fast.spef`` in the final folder of each level
   * - ``CHECK_ENGINE_LEF``
     - the partition's abstract, for the top's layout
   * - ``FLAT_SDC_FUNC``, ``FLAT_SDC_SHIFT``
     - the 800 MHz top's constraints of each mode, ``constraints/rpe_top.func.sdc`` and ``constraints/rpe_top.shift.sdc``
   * - ``UTILIZATION_MAX``, ``LEVEL_SKEW_MAX``, ``MEETING_MAX``, ``SLVT_MAX``
     - 70%, 30 ps, 10 ps, 25%
   * - ``SPACING_THREADS``
     - 8

``make checks-900`` runs the same checks on the 900 MHz grade's top and partition: it sets these variables to the grade's final netlists, DEF, GDS, SPEF and chain lists, the grade's partition abstract and the grade's constraints, and writes to ``build/checks_900``.

A chain list has one line per scan flop with the columns ``chain`` (its ``scan_in`` port), ``clock``, ``position`` (0 at the scan input), ``instance`` and, where the layout writes it, ``scan_out``. A chain without that column leaves on the ``scan_out`` of its own index.

.. list-table:: Make targets
   :header-rows: 1

   * - Target
     - Check
     - Test
   * - ``check-scan`` (``check-scan-engine``, ``check-scan-top``)
     - scan shift
     - ``test-check-scan``
   * - ``check-reset`` (``check-reset-rtl``, ``check-reset-netlist``)
     - four-state reset
     - ``test-check-reset``
   * - ``check-flat``
     - flat timing
     - ``test-check-flat``
   * - ``check-levels``
     - utilization, insertion delay and skew
     - ``test-check-levels``
   * - ``check-cells``
     - banned cells
     - ``test-check-cells``
   * - ``check-slvt``
     - SLVT share
     - ``test-check-slvt``
   * - ``check-spacing``
     - metal spacing at short edges
     - ``test-check-spacing``

The tests damage copies of results that exist before the final ones, the placed partition's netlist and DEF and the placed top's netlist (``TEST_ENGINE_NETLIST``, ``TEST_ENGINE_DEF``, ``TEST_TOP_NETLIST``), and the flat timing test reads no parasitics unless ``TEST_TOP_SPEF`` and ``TEST_ENGINE_SPEF`` name them. ``checks`` runs all seven checks and ``test-checks`` all seven tests. ``check-levels`` reads the reports that ``check-flat`` leaves, so it runs after it.

Scan shift
----------

The check builds a testbench around the level's final netlist and runs it in the four-state simulator with ``scan_mode`` and ``scan_en`` high, both resets released, every other input low and each chain's clock running at 10 ns, as the shift mode of the specification (Clocks, resets and modes) sets them. Each chain gets its own pseudo-random bit stream on its ``scan_in`` for 2L + 64 cycles, where L is the longest chain, and the bits on its ``scan_out`` are sampled before each new bit is driven. The stream that leaves a chain of n flops must equal the stream that entered it n cycles earlier in every compared bit, with no unknown bit. The compared window is at least n + 64 bits long. Every scan flop has only an inverting output, so a chain stitched from QN to SI repeats its input inverted when n is odd. The check accepts either polarity, as long as it holds over the whole window, and prints it.

The engine level runs its 4 chains. The top runs its own 5 chains and the 16 engine chains through the engine netlist inside the top, with chain c of engine e on ``scan_in[4e+c]`` as the interface specification (Scan) gives it. The kit's Verilog cell models are read from the installed platform at run time. The kit has models for RVT cells only, so the LVT and SLVT cells get copies under their own names in the build folder, and taps, fillers and decaps get empty modules. The project's own models of the four SRAM masters and of the clock-gate cell replace the kit's.

Chain lengths come from the chain lists, so a chain that the netlist shortens, lengthens or breaks is refused, and the check reports the delay, if any, after which the output does follow the input. It does not prove which flops a chain passes through, nor the order within it, and it does not capture or test any fault.

Its test stitches the placed partition's planned chains from QN to SI in a copy of the netlist, which must pass, then swaps the scan inputs of positions 10 and 20 of chain 1, which shortens it by ten flops, and ties the scan input of position 500 of chain 2 low. The check must refuse each copy on that chain alone.

Four-state reset
----------------

A short testbench drives the top with every input known, holds both resets low for 16 ``clk`` cycles, releases them, reads ``ID`` and ``STATUS``, writes ``CTRL.enable``, then pulses the core reset alone and the AXI4-Lite reset alone, each followed by register accesses. Registers and memories start unknown. From the ninth ``clk`` cycle on, when both synchronized resets have acted as the interface specification (Resets) states, every falling ``clk`` edge checks that these outputs are 0 or 1: ``s_axis_tready``, each bit of ``s_axis_engine_ready``, ``m_axis_tvalid``, ``s_axil_awready``, ``s_axil_wready``, ``s_axil_bvalid``, ``s_axil_arready`` and ``s_axil_rvalid``. The check prints, for each output, the cycles in which it was unknown and the first of them. Any unknown cycle fails.

It runs on the RTL with the project's models from ``sim/``, and on the final netlists of both levels with the kit's cell models as above. The testbench sends no packet, because the tables are not loaded and their unknown content would rightly reach the alert path. Data outputs, ``STATUS`` bits and the behaviour under traffic are left to the top-level testbench.

Its test copies the RTL, removes the reset of ``m_axis_tvalid`` in the alert merge, and must see the check name ``m_axis_tvalid``. The same test runs the check on the RTL as it is and requires that ``m_axis_tvalid`` is never unknown there.

Flat timing
-----------

The timer (OpenSTA) reads the top's final netlist and the engine's final netlist as one hierarchy, links ``rpe_top``, reads the top's constraints for the mode, then the top's SPEF and the engine's SPEF under each of ``u_engine_0`` to ``u_engine_3``. Clocks are propagated, and the constraints are read as after the clock tree, so the port budgets count from the mean clock arrival at the port registers. It runs once for each mode (``func``, ``shift``) and corner (SS, FF), four sessions of one thread each, so no corner's clock latency mixes with another's. The standard cells take the kit's Liberty of the corner in all three threshold flavours, and the SRAMs their only, typical view. The top's constraints derate only the header-table SRAMs by 10%, so the check gives the engine's three SRAM masters the same derate that the partition's own constraints give them.

For each clock it prints the worst setup and hold slack, the total negative slack and the count of failing endpoints. Any negative slack fails, as does a clock with no timed path, a corner without parasitics, or more than 200,000 failing endpoints of one clock, which the report would not count in full. Setup at FF and hold at SS are printed and held to the same bar, which is stricter than the specification (Clocks, resets and modes) asks. Slack rests on the SRAMs' typical view and is an estimate wherever a path touches a macro.

It does not judge slew, capacitance or fanout, which the sign-off command judges at each level, and it uses the parasitics that the layout extracted for each level, so coupling across the partition edge is not seen.

Its test cuts the ``clk`` period in the functional constraints from 1,250 to 1,000 ps and runs the SS corner. The check must fail with a ``clk`` setup miss, and its worst ``clk`` setup slack must fall by at least 200 ps against the constraints as they are.

Utilization, insertion delay and skew
-------------------------------------

Utilization is the standard-cell area, taps, fillers and decaps excluded, over the placement rows less any part of them under a macro, a partition or a halo, measured by OpenROAD on each level's final DEF. The floorplan document (Scan-engine partition, Outline) derives the partition's utilization at the start from its macros, and neither floorplan document states a bar for the routed levels. The check holds both levels to 70%, the bar that the floorplan check holds a placed level to, because the clock tree and the repairs add cells after the floorplan.

From the functional runs of the flat timing, at SS and at FF, the check takes the ``clk`` arrival at every register clock pin, grouped by level (the top, and each engine copy), and prints the minimum, mean and maximum of each group and the ``clk`` skew over both levels. The mean at each engine copy may differ from the mean at the top's registers by at most 30 ps. No document gives this figure. It is the spread that the sign-off command allows around the mean at the port registers of an ASAP7 level, and the port budgets in the specification (Port budgets) count from that mean at both sides of the partition edge.

The integration notes (Clocks) require the block's trees to bring ``clk`` and ``lite_clk`` to the registers where the two domains meet with the same insertion delay within 10 ps. Those registers are the ``lite_clk`` registers that logic joins to a ``clk`` register in either direction without a register between, and those ``clk`` registers. The check compares the mean ``lite_clk`` arrival at the former with the mean ``clk`` arrival at the latter. ``pt_clk`` is printed only, because it meets no other clock.

The insertion delays are those of the flat hierarchy with the top's tree, and they are sign-off figures only with parasitics. The check fails when the flat timing read none.

Its test runs on the placed partition's DEF with a small table of clock arrivals in ``tests/scripts``. It must pass that input, and refuse ``lite_clk`` made 15 ps late where it meets ``clk``, one engine made 40 ps late, and the partition with each row cut to a third of its length.

Banned cells
------------

Every instance of every final netlist must name a cell that is in the kit's Liberty (the five cell groups in all three flavours, at every corner, and the four SRAM masters), a tap, filler or decap of the kit's cell LEF, or a module defined in the netlists themselves (the engine inside the top). No instance may name a cell of the restricted list's exclusions (``build/cells/dont_use.txt``) or any flavour of ``DFFHQx4``, which has no scan twin. Clock-tree, hold and ECO buffers are instances like any other and are checked alike.

Its test replaces one buffer of the engine netlist in turn with ``INVxp33_ASAP7_75t_R`` (excluded), ``DFFHQx4_ASAP7_75t_R`` and a cell that no kit Liberty holds, and must see each refused by name.

SLVT share
----------

The share of SLVT cells among the standard cells of each level's own netlist, by count, must be at most 25%, as the specification (Cell list) states. Taps, fillers, decaps, SRAMs and the partitions inside the top are not counted. The check prints the RVT, LVT and SLVT counts and the share for each level.

Its test makes every third RVT cell of the engine netlist SLVT, and must see the share refused.

Metal spacing at short edges
----------------------------

The kit's rules M1.S.1 to M3.S.1 allow no two edges of one metal closer than 18 nm, and M1.S.6 to M3.S.6 no two corners closer than 20 nm. The sign-off's DRC deck for ASAP7 splits these rules by the lengths of the two edges, and a short edge (36 nm or less, such as a wire end or a via pad's side) facing a longer one is measured by none of its parts. On a large die it also reads only some windows. The check runs its own deck (``scripts/metal_spacing.drc``) over the whole die of each level's final GDS, the partition's and the top's with the partitions' layouts merged in, and measures both distances at edges of every length. The deck runs in KLayout, in tiles of 60 um with a border of 0.2 um, on ``SPACING_THREADS`` threads, and takes about four minutes at the top. It does not measure the longer spacings that the kit asks for between short edges (M*.S.2 to M*.S.5), nor any other layer, which the sign-off's deck judges in its windows.

The check prints every marker with its place in microns. A marker fails, and so do a level whose GDS holds no shape on one of the three layers, a deck that stops, and a report that lacks a rule or holds an item that cannot be read.

Its test draws three small layouts: an M3 wire end 14 nm from a via pad that it overlaps by 3 nm, two M2 corners 18.4 nm apart, and the same shapes at legal distances. The check must pass the last and refuse the first two, naming M3.S.1 and M2.S.6.

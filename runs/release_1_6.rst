Release 1.6 runs
================

Release 1.6 mends a spacing fault in both grades' tops and adds two bench cases, with no change to the RTL, the partitions' layouts, the ports or the function. Run M5 is the 800 MHz top laid out again, and run M6 the 900 MHz top. Both were built on a machine that held no earlier build, with signoff 1.6d and the tool versions of ``tools/README.rst``, 8 threads a build.

The spacing fault
-----------------

Both tops of release 1.5 held an M3 wire 14 nm from an M3 via pad of a partition, where the kit's rule M3.S.1 asks 18 nm: at (212.185, 85.344) um in the 800 MHz top, beside ``u_engine_2``, and at (104.096, 156.576) um in the 900 MHz top, beside ``u_engine_0``, where the gap is also a corner gap under M3.S.6. Sign-off passed both, because its deck measures no short edge (a wire end or a via pad's side) against a longer one, and it reads a large die in windows only.

The pad belongs to a via stack of the partition's supply grid, on the rail of its edge row. Those rails are centred on the partition's north and south edges, and the stacks on them stand up to 23 nm past the outline (17 nm on M3). The partition's abstract cut every obstruction back to the outline, so that the top's router could reach the M5 pins, and the router therefore did not see these shapes. The view step now adds every supply shape of the partition past its outline to the abstract as an obstruction of its own layer (8,147 rectangles), and the top's own hand-off abstract is written the same way (1,304). Both tops were laid out again by the normal flow on the new abstract. The partitions' layouts, netlists and timing views are unchanged; only their abstracts differ.

The project's own check of M1 to M3 spacing (``make check-spacing``; Project checks, Metal spacing at short edges) measures both rules at edges of every length over the whole die of each level. A first form of its deck with the same two rules found the two places above on release 1.5's GDS and nothing else, at either level. On M5 and M6 it finds no marker at either level::

    rpe_engine: 0 markers on build/rpe_engine/final/rpe_engine.gds (M1 2614, M2 116042, M3 108313 shapes in its cells)
    rpe_top: 0 markers on build/rpe_top/final/rpe_top.gds (M1 5569, M2 283545, M3 279389 shapes in its cells)
    CHECK PASS metal_spacing
    rpe_engine: 0 markers on build/rpe_engine_900/final/rpe_engine.gds (M1 2723, M2 113765, M3 105140 shapes in its cells)
    rpe_top: 0 markers on build/rpe_top_900/final/rpe_top.gds (M1 5837, M2 284819, M3 281897 shapes in its cells)
    CHECK PASS metal_spacing

The sign-off's deck is not changed by the project, so its gap stays open as the row ``drc-short-edges`` of ``signoff/pending``, with the own check standing in.

Bench cases for two faults
--------------------------

Two one-line faults of the top's RTL passed every bench run of release 1.5. Each now has a case in the bench and a fault patch in the top's configuration, which the sign-off's faults check applies:

- ``order_cycle`` inverts the condition under which the header matcher marks a pair of engines' waiting packets as ordered (``rpe_header_match``). The order bits can then form a cycle for one cycle, and a packet taken in that cycle is lost or mixed with another. The backpressure run now ends with trials in which the headers of two engines reach the matcher on consecutive cycles while a packet of a third engine waits (tb README, Runs and Header order trials).
- ``entry_reset`` removes the core reset of the parser's output flag (``rpe_parser``), so that a beat held in the parser's output register when ``rst_n`` falls is passed on after the reset. The core reset run now ends with sixteen core resets, 0 to 15 cycles after ingress takes the first beat of a long packet of every engine.

The sign-off's faults check of M5 found all eight faults of the top's configuration caught::

    order_cycle caught by bench:run/test=backpressure: %Error: rpe_alert_stage.sv:120: Assertion failed in rpe_tb.dut.u_engine_0.u_alert_stage ...
    entry_reset caught by bench:run/test=core_reset: BENCH FAIL, after: [20338000] CASE first packet after power-up, engine 0: 2 content ...
    idle_header_queue caught by bench:run/test=flow_context: BENCH FAIL, after: [50290000] ERROR: 3 header-only alerts of engine 0 ...
    idle_merge_header_alerts caught by bench:run/test=flow_context: BENCH FAIL, after: [45630000] ERROR: 2 header-only alerts ...
    ready_unpromised caught by bench:run/test=backpressure: %Error: rpe_ingress.sv:335: Assertion failed in rpe_tb.dut.u_ingress ...
    skip_alert_engine caught by bench:run/test=count_skip: BENCH FAIL, after: [21435000] ERROR: skip 0001: SNAP_ALERTS rose by 52 ...
    idle_partial_header caught by bench:run/test=flow_context: BENCH FAIL, after: [52648000] ERROR: engine 0 paused after 1 of 6 beats ...
    skip_byte_sum caught by bench:run/test=count_skip: BENCH FAIL, after: [22438000] ERROR: skip 0010: SNAP_BYTES rose by 639 ...

The sign-off's summary quotes an early line of the run's log. In the log of ``entry_reset`` every earlier case of the core reset run passes, and the run fails in the new case, at the first reset that meets a payload beat::

    [56250000] CASE core reset 8 cycles into a stream of beats, 12 beats taken by then
    [58774000] ERROR: core reset 8 cycles into a stream of beats: beats still waiting at ingress after 2001 cycles
    BENCH FAIL

In the four-state simulator the same fault fails every run at power-up, before any case, because the flag is unknown from the start, so there only the sign-off's simulator shows the new case catching it. The twelve runs on the unchanged RTL pass in the sign-off's bench check, and the coverage and mutant checks pass.

Builds and sign-off of M5 and M6
--------------------------------

.. list-table::
   :header-rows: 1

   * - Step
     - Wall time
   * - both partitions side by side, from an empty build folder
     - 12 min, with both tops
   * - the partitions' views again, then both tops side by side (M5, M6)
     - 7 min
   * - whole sign-off of ``rpe_engine``
     - 12 min
   * - whole sign-off of ``rpe_engine_900``
     - 14 min
   * - whole sign-off of ``rpe_top_900`` (M6), with ``--record``
     - 22 min
   * - whole sign-off of ``rpe_top`` (M5), with ``--record``
     - 38 min
   * - the project's own checks on both tops, one grade after the other
     - 25 min, beside the partitions' sign-off

The partitions' final netlists are byte for byte those of release 1.5 (``f8390d6c91f9fe8c`` and ``5cd1df8bd28b4c4e``, the first 16 hex digits of their hashes). The tops' are new::

    6ddc3b95eb4033e5  rpe_top/final/rpe_top.v
    f4c73eea37447f9f  rpe_top/final/rpe_top.def
    ba06643074769fe8  rpe_top/final/rpe_top_slow.spef
    8a7ecf68d12582d5  rpe_top_900/final/rpe_top.v
    5722398d685423d7  rpe_top_900/final/rpe_top.def
    52e370f8f5a1f35c  rpe_top_900/final/rpe_top_slow.spef

Both tops met timing at the end of the flow, the 800 MHz top at +92.2 ps setup and +11.0 ps hold and the 900 MHz top at +89.4 ps and +10.7 ps, with no violation after detailed routing. No ECO was needed.

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - M3 (release 1.5)
     - M5
     - M4 (release 1.5)
     - M6
   * - setup slack
     - +111.1 ps
     - +108.5 ps (``u_header_match`` into ingress)
     - +86.9 ps
     - +103.2 ps (``m_axis_tready`` into the alert merge)
   * - hold slack at FF
     - +10.2 ps
     - +10.2 ps (a pass-through scan path)
     - +9.4 ps
     - +9.4 ps (a pass-through scan path)
   * - power on the workload
     - 231.8 mW
     - 231.8 mW
     - 258.6 mW
     - 258.6 mW
   * - static IR drop, VDD and VSS
     - 1.09%, 1.53%
     - 1.09%, 1.53%
     - 1.22%, 1.63%
     - 1.22%, 1.63%
   * - cells in the final top, SLVT share
     - 37,859, 1.61%
     - 37,857, 1.61%
     - 38,890, 2.56%
     - 38,886, 2.55%
   * - checks passed
     - 30
     - 30
     - 29
     - 29

The last lines of the sign-off runs::

    SIGNOFF PASS rpe_engine: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
    SIGNOFF PASS rpe_engine_900: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
    SIGNOFF PASS rpe_top_900: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS rpe_top: 30 passed; not applicable: frozen, antenna, rebuilt, record

The project's own checks pass on both tops with their partitions: scan shift through all 25 chains, four-state reset on the RTL and the final netlists, flat timing (``clk`` +93.5 ps at 800 MHz and +104.6 ps at 900 MHz at SS, hold +10.7 and +7.6 ps at FF), clocks across the levels, banned cells, SLVT share and metal spacing.

Not run for this release: the floorplan check (the floorplan is unchanged), ``signoff run --release``, a release run from a clean checkout, the hand-off, and the equivalence job of the top, whose synthesized netlist is unchanged. The sign-off's deck was not run with ``--seed 1`` on the tops.

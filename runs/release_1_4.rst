Release 1.4 runs
================

Release 1.4 mends four faults of the top's RTL, found at the ports against the interface specification and the integration notes, in both grades. Release 1.2's 800 MHz top had been an ECO on release 1.1's routed top, with the RTL at release 1.1 and the changes as patches, and the 900 MHz top was synthesized from the patched copy. The patches were first taken into ``rtl/``, ``tb/`` and ``model/`` (commit 15c82a5), so that the mends go into one source and both tops can be laid out afresh from it by the normal flow. A second ECO on release 1.2's routed top was not attempted: the mends touch four units and add registers, and the first ECO had needed a patch script, its own bars and a two-step equivalence proof for a smaller change.

Run M1 is the 800 MHz top laid out from the mended RTL, and run M2 the 900 MHz top. Both were built in an empty build folder on a machine that held no earlier build, with signoff 1.6d and the tool versions of ``tools/README.rst``, 8 threads a build. The RTL of both runs is that of commit c956267.

Faults and mends
----------------

``STATUS.idle`` with header-only alerts waiting. The alert merge left alerts with bit 8 set out of the busy term of its output and skid registers, and the header matcher counted only waiting headers and unreturned vector credits, which the engine returns after its combine, long before such alerts leave. The merge now counts every alert in those registers by bits 17:16, and the header matcher counts the alert it offers to the merge and each used entry of its header-only queue (a flag per entry, set on push and cleared on pop) by the entry's engine.

A beat sent against ``s_axis_engine_ready``. Ingress computed ``s_axis_tready`` from the skid register alone, so a beat that was not promised and could not be admitted waited in the port register with the skid free, and the next beat, promised, was taken behind it and waited too. ``tready`` is now also low while the port or skid register holds a beat that was not promised, from the cycle after it is taken until it moves on. A second assertion checks that no promised beat is ever held in the skid register.

``STATUS.idle`` with a partial header in the parser. The parser releases beats that hold only header bytes and keeps the partial header in its per-engine state, which no busy term covered. Ingress now keeps an engine busy while a packet of it has been started since reset (a flag per engine, set when the first beat of a packet is admitted) and the parser's ``header_done`` for it is low.

The core reset into the AXI4-Lite front end. See the next section.

The bench's cases for the first three fail on the RTL before the mends and pass after them (simulator, seed 1)::

    [45880000] ERROR: 2 header-only alerts of engine 2, none taken: STATUS 000000fb reads engine 2 idle with 2 alerts of it not taken and its packet ended
    [72598000] ERROR: tready high in the cycle after a beat of engine 2 sent against engine_ready was taken
    [52903000] ERROR: engine 0 paused after 1 of 6 beats, with a 40-byte header: STATUS 000000f0 reads engine 0 idle ...

Four faults in the top's sign-off configuration each undo one of the first three mends (the header matcher's and the merge's parts of the first separately), and the sign-off's faults check found each caught by the bench, beside the two faults of release 1.2's skip logic that moved there from the ECO's configuration.

The faults check of the top's sign-off with the final bench::

    idle_merge_header_alerts caught by bench:run/test=flow_context: BENCH FAIL, after: [45630000] ERROR: 2 header-only ...
    skip_alert_engine caught by bench:run/test=count_skip: BENCH FAIL, after: [21435000] ERROR: skip 0001: SNAP_ ...
    idle_partial_header caught by bench:run/test=flow_context: BENCH FAIL, after: [52648000] ERROR: engine 0 pause ...
    skip_byte_sum caught by bench:run/test=count_skip: BENCH FAIL, after: [22438000] ERROR: skip 0010: SNAP_ ...
    ready_unpromised caught by bench:run/test=backpressure: %Error: rpe_ingress.sv:370: Assertion failed in rpe ...
    idle_header_queue caught by bench:run/test=flow_context: BENCH FAIL, after: [50290000] ERROR: 3 header-only ...

The core reset and the AXI4-Lite front end
------------------------------------------

Before the mend the front end took ``core_reset = !(core_reset_sync && engine_reset_n && unit_reset_n)``. ``core_reset_sync`` is the output of the core reset synchronizer, whose two flops ``rst_n`` clears asynchronously, so it falls at any moment against ``lite_clk``. ``core_reset`` fed the front end's ``open``, ``response`` and ``response_error``, and through them the next state of ``state``, the three ready flops, ``request``, ``bvalid``, ``rvalid``, both responses and ``rdata``, each through a cone of its own delay. The constraints bound ``rst_n`` with a maximum delay of one ``clk`` period and a false hold path, which bounds the path but does not make it synchronous. When the fall of ``core_reset_sync`` reaches these flops across one ``lite_clk`` edge, some take the reset and some do not: ``state`` can go to RESPOND while ``bvalid`` stays 0, after which RESPOND waits for a handshake that never comes and every later access is refused until ``lite_rst_n`` is pulsed. No simulation without delays can show this, and no check of the sign-off looks for it.

After the mend the front end takes ``core_reset = !(unit_reset_n && unit_reset_held_n[0] && unit_reset_held_n[1] && unit_reset_held_n[2])``. ``engine_reset_n`` is the first ``clk`` flop to sample the synchronizer's output and may go metastable, ``unit_reset_n`` samples it a cycle later, and ``unit_reset_held_n`` are three more ``clk`` flops behind it. None of them has an asynchronous reset, so ``core_reset`` changes only just after a ``clk`` edge, and every path from these flops to the front end is an ordinary ``clk`` to ``lite_clk`` path, timed as synchronous since ``lite_clk`` is ``clk`` divided by two with aligned edges. All registers of the front end therefore see the same value of ``core_reset`` at each ``lite_clk`` edge, and the state split above cannot arise.

The three extra flops hold the reset three ``clk`` cycles past the units' own reset. A one-cycle pulse of ``rst_n`` clears the synchronizer until its second edge after the pulse, so ``unit_reset_n`` is low for at least one cycle and ``core_reset`` high for at least four, which spans two ``lite_clk`` edges. An access taken at the ``lite_clk`` edge just before the front end sees the reset spends the next edge in TAKE_WRITE or TAKE_READ, where the reset is not looked at, and must still see it at the edge after, in WAIT, to be answered with SLVERR. The control unit's ``request`` is gated with ``core_reset``, so the control unit, whose own reset ends three cycles earlier, does not perform an access that the front end answers with SLVERR. Its existing ``armed`` flag already keeps it from taking a request that was high as its reset ended.

The mend adds three flops and changes the front end's reset latency, which the interface specification now states (Resets): the front end sees a core reset from the first ``lite_clk`` edge after the top's units enter it until seven to eight ``clk`` cycles after ``rst_n`` rises, against four to five before. The sign-off's crossings check passes with the same crossing list, and in the ``func`` mode ``rst_n`` now reaches only the synchronizer's flops and ``engine_reset_n``.

The core reset run of the bench goes on to sweep the fall of ``rst_n`` over 16 points of a ``lite_clk`` cycle against an access offered and one waiting for the core side, with one-cycle and longer pulses. On the mended RTL all 64 accesses caught by a reset were answered with SLVERR and the access after each reset with OKAY. On the RTL before the mend it fails only on the new latency::

    [26039000] ERROR: AXI4-Lite ready 7 clk edges after rst_n fell and 6 after it rose

As a simulation without delays, it cannot show the fault itself, and every point within one ``clk`` cycle acts alike in it.

Builds and sign-off
-------------------

.. list-table::
   :header-rows: 1

   * - Step
     - Wall time
   * - both partitions side by side (``rpe_engine``, ``rpe_engine_900``)
     - 3.5 min
   * - both tops side by side (M1, M2)
     - 10 min
   * - whole sign-off of ``rpe_engine``
     - 12 min
   * - whole sign-off of ``rpe_engine_900``
     - 13 min
   * - whole sign-off of ``rpe_top`` (M1), with ``--record``
     - 36 min
   * - whole sign-off of ``rpe_top_900`` (M2), with ``--record``
     - 31 min
   * - the project's own checks on both tops
     - 8 min

The partitions' final netlists, DEF and slow SPEF are byte for byte those of release run V4 (first 16 hex digits of their hashes: ``f8390d6c91f9fe8c``, ``e55fb4ea92cbb3d1``, ``5c4d9a8cea860646`` at 800 MHz and ``5cd1df8bd28b4c4e``, ``e9e50c9a5806c6a1``, ``e397124daeda4098`` at 900 MHz). The tops' are new::

    dfffcdcc4ac436b0  rpe_top/final/rpe_top.v
    97664a3ab9ce061c  rpe_top/final/rpe_top.def
    30e3085dcb602bf7  rpe_top/final/rpe_top_slow.spef
    f133c456dec74855  rpe_top_900/final/rpe_top.v
    35ecf3915201b57d  rpe_top_900/final/rpe_top.def
    3ee16dabdc69ffb2  rpe_top_900/final/rpe_top_slow.spef

Both tops ran the flow unchanged and met timing at its end: the 800 MHz top at +137.5 ps setup and +7.5 ps hold, the 900 MHz top at +49.5 ps and +8.2 ps (the flow's own report of the final stage). No ECO or metal change on the routed databases was needed.

The last lines of the four whole runs::

    SIGNOFF PASS rpe_engine: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
    SIGNOFF PASS rpe_engine_900: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
    SIGNOFF PASS rpe_top: 30 passed; not applicable: frozen, antenna, rebuilt, record
    SIGNOFF PASS rpe_top_900: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The tops' runs were made with ``--record``, which leaves the record check not applicable and writes their figures into ``runs/signoff.csv``. The rows of ``rpe_top_eco1`` were taken out of that file, since the configuration is no longer built. The whole sign-off of ``rpe_top`` ran on the bench of commit da25beb. The protocols run's check of the rates at packet boundaries came after it (commit 29fd3c5), and the sign-off's design, bench, coverage, mutants, gatesim, faults and goals checks were then run again on the top with the final bench, with their own output folder. Design, bench (every run passes), coverage (98.39% of lines, 98.20% of branches), mutants (30 of 30 and 20 of 20 caught), gatesim and faults (six of six caught) passed. The goals check passed its two bench goals and failed its three outline goals, which need the layout checks that the run left out, so that run's verdict is SIGNOFF FAIL. The outline goals passed in the whole run. The whole sign-off of ``rpe_top_900`` ran on the final bench.

During the whole sign-off of ``rpe_top`` a make call with another thread count ran the top's synthesis again, which wrote the same netlist (same hash), so no later stage was redone. The sign-off's gatesim check, which reads that netlist, passed.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``rpe_top``, M1
     - release 1.2 (V4)
     - ``rpe_top_900``, M2
     - release 1.3 (V4)
   * - setup slack, worst mode and corner (ps)
     - +124.0 (``pt_clk``, pass-through stage)
     - +128.8
     - +62.5 (``s_axis_tuser[0]`` into ingress)
     - +56.9
   * - hold slack at FF (ps)
     - +5.1 (``pt_in[263]``)
     - +7.6
     - +8.7 (``pt_in[174]``)
     - +7.7
   * - static drop, VDD and VSS
     - 1.09%, 1.45%
     - 1.09%, 1.42%
     - 1.22%, 1.66%
     - 1.22%, 1.61%
   * - clock slew at the registers, TT (ps)
     - 30.8
     - 42.7
     - 32.1
     - 33.6
   * - power on the workload (mW)
     - 232.4
     - 232.4
     - 258.9
     - 258.9
   * - synthesized cells
     - 27,089
     - 26,571 (patched, release 1.1's synthesis)
     - 26,503
     - 26,945
   * - placed cells
     - 39,964
     - 38,664
     - 40,250
     - 41,311
   * - wire length (um)
     - 907,688
     - 902,787
     - 898,396
     - 910,007
   * - router violations, DRC
     - 0, 0
     - 0, 0
     - 0, 0
     - 0, 0
   * - bench, coverage, mutants
     - every run passes; 98.39% of lines, 98.20% of branches; mutants 100% and 100%
     - every run passes; 99.55% / 99.08%; 100% / 100%
     - every run passes (bench only in the grade's configuration)
     - every run passes

The project's own checks
------------------------

All passed on both tops with their partitions (``make checks``, ``make checks-900``), and the floorplan check passed on both placed tops and on M2's routed top. The synthesized 800 MHz top was proved equal to the RTL by the equivalence tool (``make eq-top``).

.. list-table::
   :header-rows: 1

   * - Check
     - 800 MHz (M1)
     - 900 MHz (M2)
   * - scan shift
     - pass, 25 chains; the top's ``clk`` chains 3,626 and 3,627 flops
     - pass, 25 chains, the same lengths
   * - four-state reset, RTL and final netlists
     - pass
     - pass
   * - flat timing, setup at SS by clock (ps)
     - ``clk`` +145.7, ``lite_clk`` +610.7, ``pt_clk`` +137.6
     - ``clk`` +64.0, ``lite_clk`` +389.3, ``pt_clk`` +107.0
   * - flat timing, hold at FF by clock (ps)
     - +10.7, +14.6, +7.5
     - +11.5, +10.1, +8.2
   * - clocks across the levels
     - partitions 4.3 to 16.6 ps before the top at SS, 3.0 to 14.6 ps at FF; ``lite_clk`` 7.3 ps before ``clk`` at SS, 7.6 ps at FF
     - partitions 2.7 to 9.7 ps before at SS, 3.6 to 11.7 ps at FF; ``lite_clk`` 2.3 ps before ``clk`` at SS, 5.2 ps at FF
   * - banned cells
     - none
     - none
   * - SLVT share of the final top
     - 3.69%
     - 2.26%

Release bars
------------

After the hand-off, ``signoff run --release`` was run on the same build at commit dcc140a, one configuration at a time, the partition before its top. The 800 MHz grade passed (13 and 35 min), with the record check now run and passed against the figures that M1 wrote::

    SIGNOFF PASS rpe_engine: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
    SIGNOFF PASS rpe_top: 31 passed; not applicable: frozen, antenna, rebuilt

The 900 MHz grade passed as well, its top's record check run and passed against the figures that M2 wrote::

    SIGNOFF PASS rpe_engine_900: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
    SIGNOFF PASS rpe_top_900: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Hand-off
--------

``make handoff THREADS=8`` at commit b8eea07 shipped both grades from the same build, each with its own manifest of 37 files, whose first lines are::

    # generated by make handoff at commit b8eea074dd48c1cf212be6ced6b1e0db3a45842a, release 1.4, the 800 MHz grade; do not edit
    # generated by make handoff at commit b8eea074dd48c1cf212be6ced6b1e0db3a45842a, release 1.4, the 900 MHz grade; do not edit

Continuous integration (``.ci/run``, which runs ``make -j4 ci``) passed on a clean clone of the same commit with an empty home folder in 11 min 46 s.

Rates at packet boundaries
--------------------------

The protocols run measures one flow at packet boundaries with ``s_axis_engine_ready`` read directly and through one register. On the mended RTL it gives the figures of the RTL before the ingress mend, which the interface specification now states (Where requests meet)::

    CASE 64-byte packets of one flow, direct engine_ready: 720 bytes and 30 packets in 840 cycles, 0.857 bytes per cycle, 28.00 cycles per packet
    CASE 200-byte payloads of one flow, each followed by an empty packet, direct engine_ready: 4000 bytes and 40 packets in 4100 cycles, 0.976 bytes per cycle, 205.00 cycles per pair, 5.00 for ...
    CASE 80-byte payloads of four flows, direct engine_ready: 6400 bytes and 80 packets in 1600 cycles, 4.000 bytes per cycle, 80.00 cycles per packet
    CASE 64-byte packets of one flow, registered engine_ready: 720 bytes and 30 packets in 720 cycles, 1.000 bytes per cycle, 24.00 cycles per packet
    CASE 200-byte payloads of one flow, each followed by an empty packet, registered engine_ready: 4000 bytes and 40 packets in 4020 cycles, 0.995 bytes per cycle, 201.00 cycles per pair, 1.00 for ...
    CASE 80-byte payloads of four flows, registered engine_ready: 6400 bytes and 80 packets in 1600 cycles, 4.000 bytes per cycle, 80.00 cycles per packet

What was not run or stays open
------------------------------

- No release run from a clean checkout was made for release 1.4. ``signoff run --release`` was run on the build of the runs above (Release bars).
- Fault 4 is shown mended by the structure above and by the constrained, crossings and slack checks of the sign-off, not by a simulation. The bench's sweep gives only two distinct cases against ``lite_clk`` for each access, and its rule that a response late in the reset must be SLVERR had nothing to judge, since every response came earlier.
- The skid register of ingress no longer takes a beat: a beat sent against its flag now stops ``tready`` while it waits in the port register, and a promised beat is always admitted at once. Its lines are the uncovered ones of ingress in the coverage report. It stays as it was, since the change was held to the mends.
- The hold slack at the 800 MHz top's pass-through inputs fell from +7.6 ps to +5.1 ps at FF, still the thinnest margin of the block.
- The ECO's configuration ``rpe_top_eco1``, release 1.1's top as its start, and ``make eq-eco1`` were not run. Their files stay in the tree and run at commit a911cac.

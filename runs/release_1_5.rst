Release 1.5 runs
================

Release 1.5 removes the skid register of ingress (``rpe_ingress``), which release 1.4's mend of ``s_axis_tready`` had left with nothing to do, in both grades. The behaviour at the ports does not change, and no function is added.

Run M3 is the 800 MHz top laid out from the changed RTL, and run M4 the 900 MHz top. Both were built in an empty build folder on a machine that held no earlier build, with signoff 1.6d and the tool versions of ``tools/README.rst``, 8 threads a build. The RTL of both runs is that of commit c9b4cbb. Release run V5 then built and signed off all four configurations from a clean checkout by one ``make signoff`` (Release run V5).

Why the skid register was dead
------------------------------

In release 1.4, ``ready_next = enable && !skid_valid_next && !unpromised_next``, and ``s_axis_tready`` is ``ready_next`` registered. The skid register loaded only when a beat was transferred while the port register was not free. The port register is not free only while it holds a beat that is neither admitted nor dropped, and the assertion on the port register allows that only for a beat that was not promised. In the cycle before, that beat was arriving or already held in the port register, and in both cases ``unpromised_next`` was 1, so ``tready`` was low. No beat was therefore transferred while the port register was not free, and ``skid_valid`` never rose. The bench agreed: in the sign-off's coverage of release 1.4 the statements that load the skid register, move a beat from it into the port register and set ``skid_promised`` were never reached, although the backpressure and random runs send beats against a low ``s_axis_engine_ready`` bit.

The change
----------

The skid register (``skid_valid``, ``skid_promised``, ``skid_data``, ``skid_keep``, ``skid_last``, ``skid_user`` and ``skid_index``, 165 scan flops), the skid input of the port register's multiplexer, and the skid terms of ``unpromised_next``, ``ready_next``, ``busy`` and the room and header counts of ``s_axis_engine_ready`` are removed (commit c9b4cbb). Ingress now takes a beat only into its port register, and ``ready_next = enable && !unpromised_next``. The assertion that a promised beat in the port register is admitted or dropped stays. The assertion that no promised beat waits in the skid register is replaced by one that no beat is taken while the port register is not free, which is the property the removal rests on; it is the first to fail when the bench fault ``ready_unpromised`` keeps ``tready`` high (Bench and faults).

The interface specification (Ingress), the integration notes (Ingress), the specification (Units of the top, Release 1.4), the bench's comments and its README describe ``tready`` and a beat sent against its engine's bit without a skid register. The bench's code is unchanged.

Bench and faults
----------------

All twelve runs of the bench pass on the changed RTL in the simulator (the random run with seeds 1 and 2, as the configuration lists them) and in the sign-off's bench check. The protocols run gives the same rates at packet boundaries as in release 1.4::

    CASE 64-byte packets of one flow, direct engine_ready: 720 bytes and 30 packets in 840 cycles, 0.857 bytes per cycle, 28.00 cycles per packet
    CASE 200-byte payloads of one flow, each followed by an empty packet, direct engine_ready: 4000 bytes and 40 packets in 4100 cycles, 0.976 bytes per cycle, 205.00 cycles per pair, 5.00 for ...
    CASE 80-byte payloads of four flows, direct engine_ready: 6400 bytes and 80 packets in 1600 cycles, 4.000 bytes per cycle, 80.00 cycles per packet
    CASE 64-byte packets of one flow, registered engine_ready: 720 bytes and 30 packets in 720 cycles, 1.000 bytes per cycle, 24.00 cycles per packet
    CASE 200-byte payloads of one flow, each followed by an empty packet, registered engine_ready: 4000 bytes and 40 packets in 4020 cycles, 0.995 bytes per cycle, 201.00 cycles per pair, 1.00 for ...
    CASE 80-byte payloads of four flows, registered engine_ready: 6400 bytes and 80 packets in 1600 cycles, 4.000 bytes per cycle, 80.00 cycles per packet

The workload run gives 4.000 bytes per cycle and a header decision every 16 cycles, as before.

The two faults of the top's configuration that patch ingress (``ready_unpromised``, ``idle_partial_header``) were rebased on the changed code, with the same change each. In the simulator both made the bench fail; in the whole sign-off of M3 the faults check found all six caught::

    idle_merge_header_alerts caught by bench:run/test=flow_context: BENCH FAIL, after: [45630000] ERROR: 2 header-only ...
    idle_header_queue caught by bench:run/test=flow_context: BENCH FAIL, after: [50290000] ERROR: 3 header-only ...
    idle_partial_header caught by bench:run/test=flow_context: BENCH FAIL, after: [52648000] ERROR: engine 0 paused ...
    skip_alert_engine caught by bench:run/test=count_skip: BENCH FAIL, after: [21435000] ERROR: skip 0001: SNAP_ ...
    ready_unpromised caught by bench:run/test=backpressure: %Error: rpe_ingress.sv:335: Assertion failed in rpe_tb.dut.u_ingress ...
    skip_byte_sum caught by bench:run/test=count_skip: BENCH FAIL, after: [22438000] ERROR: skip 0010: SNAP_ ...

Line 335 of the changed ingress is the new assertion that no beat is taken while the port register is not free.

Coverage of ingress before and after
------------------------------------

The sign-off's coverage check was run with ``--only coverage`` on a clean checkout of commit 9de2a68 (release 1.4's RTL and bench), and as part of ``--only lock,design,bench,coverage,mutants`` on the changed RTL. Its list of unreached branches held six places in ingress before the change and none after::

    rtl/top/rpe_ingress.sv:136  cond_then  assign unpromised_next = port_free ? (skid_valid ? !skid_promised : (incoming && !incoming_promised))
    rtl/top/rpe_ingress.sv:149  if         end else if (incoming) begin
    rtl/top/rpe_ingress.sv:158  if         if (skid_valid) begin
    rtl/top/rpe_ingress.sv:171  if         end else if (incoming) begin
    rtl/top/rpe_ingress.sv:349  cond_then  port_promised <= skid_valid ? skid_promised : incoming_promised;
    rtl/top/rpe_ingress.sv:351  if         end else if (incoming) begin

The per-file figures below were read from the same runs' line coverage data (the twelve runs' coverage files merged by Verilator's coverage tool into an LCOV file). They count lines and branch arms as Verilator does, which is not the sign-off's count.

.. list-table::
   :header-rows: 1

   * - Coverage
     - Release 1.4 (9de2a68)
     - Release 1.5 (c9b4cbb)
   * - ingress, lines (Verilator's count)
     - 156 of 168
     - 142 of 142
   * - ingress, branch arms (Verilator's count)
     - 74 of 80
     - 73 of 73
   * - the top's RTL, lines (sign-off)
     - 98.39%, 1,345 of 1,367
     - 99.55%, 1,335 of 1,341
   * - the top's RTL, branches (sign-off)
     - 98.20%, 545 of 555
     - 99.27%, 542 of 546

What remains unreached after the change is outside ingress and was unreached in release 1.4 too: a branch of the engine's alert stage, the default arms of case statements in the configuration unit and the AXI4-Lite front end, and one branch of the front end. The mutant check caught 30 of 30 mutants and 20 of 20 in control logic.

Equivalence
-----------

The synthesized 800 MHz top of M3 was proved equal to the changed RTL by the equivalence tool (``make eq-top``), with the partitions as black boxes: EQUIVALENT. The sign-off's equiv and rtl checks passed at both tops.

Builds and sign-off of M3 and M4
--------------------------------

.. list-table::
   :header-rows: 1

   * - Step
     - Wall time
   * - both partitions side by side (``rpe_engine``, ``rpe_engine_900``)
     - 4 min
   * - both tops side by side (M3, M4)
     - 7 min
   * - whole sign-off of ``rpe_engine``
     - 14 min
   * - whole sign-off of ``rpe_top`` (M3), with ``--record``
     - 34 min
   * - whole sign-off of ``rpe_engine_900``
     - 13 min
   * - whole sign-off of ``rpe_top_900`` (M4), with ``--record``
     - 23 min
   * - the project's own checks on both tops, and the floorplan check on both grades
     - 10 min, beside the sign-off of ``rpe_engine``

The partitions' final netlists, DEF and slow SPEF are byte for byte those of release runs V4 and M1/M2 (first 16 hex digits of their hashes: ``f8390d6c91f9fe8c``, ``e55fb4ea92cbb3d1``, ``5c4d9a8cea860646`` at 800 MHz and ``5cd1df8bd28b4c4e``, ``e9e50c9a5806c6a1``, ``e397124daeda4098`` at 900 MHz). The tops' are new::

    da6f5df1b6e39115  rpe_top/final/rpe_top.v
    6726cb61669c26bb  rpe_top/final/rpe_top.def
    e6a6ba1c1c5ba463  rpe_top/final/rpe_top_slow.spef
    508454e81595b040  rpe_top_900/final/rpe_top.v
    b3f8b39658b6d9f6  rpe_top_900/final/rpe_top.def
    c2a6459725e4b026  rpe_top_900/final/rpe_top_slow.spef

Both tops ran the flow unchanged and met timing at its end: the 800 MHz top at +95.1 ps setup and +11.0 ps hold, the 900 MHz top at +84.9 ps and +10.6 ps (the flow's own report of the final stage). No ECO or metal change on the routed databases was needed.

The last lines of the four whole runs::

    SIGNOFF PASS rpe_engine: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
    SIGNOFF PASS rpe_top: 30 passed; not applicable: frozen, antenna, rebuilt, record
    SIGNOFF PASS rpe_engine_900: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
    SIGNOFF PASS rpe_top_900: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The tops' runs were made with ``--record``, which leaves the record check not applicable and writes their figures into ``runs/signoff.csv`` (commit 904cab7). The partitions' runs passed their record checks against the figures of release 1.4.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``rpe_top``, M3
     - release 1.4 (M1)
     - ``rpe_top_900``, M4
     - release 1.4 (M2)
   * - setup slack, worst mode and corner (ps)
     - +111.1 (``u_header_match.header_waiting[0]`` to ``u_ingress.tag_count[7]``)
     - +124.0
     - +86.9 (``s_axis_tuser[0]`` into ingress)
     - +62.5
   * - hold slack at FF (ps)
     - +10.2 (``pt_out[272]`` to the scan input of ``pt_out[342]``)
     - +5.1
     - +9.4 (``pt_out[279]`` to the scan input of ``pt_out[346]``)
     - +8.7
   * - static drop, VDD and VSS
     - 1.09%, 1.53%
     - 1.09%, 1.45%
     - 1.22%, 1.63%
     - 1.22%, 1.66%
   * - clock slew at the registers, TT (ps)
     - 31.1
     - 30.8
     - 30.1
     - 32.1
   * - power on the workload (mW)
     - 231.8
     - 232.4
     - 258.6
     - 258.9
   * - synthesized cells
     - 25,951
     - 27,089
     - 25,788
     - 26,503
   * - the top's ``clk`` scan flops (scan-shift check)
     - 7,088
     - 7,253
     - 7,088
     - 7,253
   * - placed cells
     - 37,859
     - 39,964
     - 38,890
     - 40,250
   * - wire length (um)
     - 890,333
     - 907,688
     - 886,653
     - 898,396
   * - timed endpoints
     - 37,734
     - 38,394
     - 37,734
     - 38,394
   * - router violations, DRC
     - 0, 0
     - 0, 0
     - 0, 0
     - 0, 0
   * - bench, coverage, mutants
     - every run passes; 99.55% of lines, 99.27% of branches; mutants 100% and 100%
     - every run passes; 98.39% / 98.20%; 100% / 100%
     - every run passes (bench only in the grade's configuration)
     - every run passes

The project's own checks
------------------------

All passed on both tops with their partitions (``make checks``, ``make checks-900``), and the floorplan check passed on both grades (``make check-floorplan``, ``make check-floorplan-900``).

.. list-table::
   :header-rows: 1

   * - Check
     - 800 MHz (M3)
     - 900 MHz (M4)
   * - scan shift
     - pass, 25 chains; the top's ``clk`` chains 3,544 flops each
     - pass, 25 chains, the same lengths
   * - four-state reset, RTL and final netlists
     - pass
     - pass
   * - flat timing, setup at SS by clock (ps)
     - ``clk`` +96.4, ``lite_clk`` +610.9, ``pt_clk`` +193.3
     - ``clk`` +85.6, ``lite_clk`` +453.2, ``pt_clk`` +143.7
   * - flat timing, hold at FF by clock (ps)
     - +10.7, +11.4, +11.0
     - +10.4, +12.1, +10.7
   * - clocks across the levels
     - partitions 7.8 to 13.3 ps before the top at SS, 3.4 to 12.3 ps at FF; ``lite_clk`` 0.4 ps before ``clk`` at SS, 4.6 ps at FF
     - partitions 1.9 to 9.7 ps before at SS, 4.5 to 10.8 ps at FF; ``lite_clk`` 2.9 ps before ``clk`` at SS, 6.1 ps at FF
   * - banned cells
     - none
     - none
   * - SLVT share of the final top
     - 1.61%
     - 2.56%

Release run V5
--------------

Run V5 is the release run of release 1.5. It was made from a clean clone of commit 45e811a, in a folder beside the project's locked limits, with an empty build folder, with signoff 1.6d and the tool versions of ``tools/README.rst``, on the machine of M3 and M4. ``make signoff THREADS=8`` built both grades' partitions and tops, signed off all four configurations one at a time, ran the project's own checks on both tops, and exited 0 after 1 h 55 min 02 s of wall time (``/usr/bin/time``; 791% CPU, at most 11.7 GB resident). The commits after 45e811a change only this record, the README and the list of runs.

Two earlier starts were stopped. The first, on commit b457acf, was stopped during its builds to take in the correction of the integration notes that commit 45e811a makes. The second ran from a folder that was not beside the locked limits, where the sign-off's lock check had nothing to compare and was not applicable (its partition sign-off passed with 27 checks), and was stopped in the top's sign-off. V5 is the third start.

.. list-table::
   :header-rows: 1

   * - Step of ``make signoff``
     - Wall time
   * - both partitions side by side, then both tops side by side
     - 11 min
   * - whole sign-off of ``rpe_engine``
     - 16 min
   * - whole sign-off of ``rpe_top``
     - 41 min
   * - whole sign-off of ``rpe_engine_900``
     - 17 min
   * - whole sign-off of ``rpe_top_900``
     - 24 min
   * - the project's own checks on both tops
     - 7 min

The last lines of the four whole runs::

    SIGNOFF PASS rpe_engine: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
    SIGNOFF PASS rpe_top: 31 passed; not applicable: frozen, antenna, rebuilt
    SIGNOFF PASS rpe_engine_900: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
    SIGNOFF PASS rpe_top_900: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The tops' record checks ran and passed against the figures that M3 and M4 wrote. The own checks ended with ``CHECK PASS`` for scan shift (partition and top), four-state reset (RTL and final netlists), flat timing, clocks across the levels, banned cells and SLVT share, on each grade. All twelve final netlists, DEF files and slow SPEF files of V5 are byte for byte those of M3, M4 and their partitions (the hashes above), so every figure of this record holds for V5.

``make handoff THREADS=8`` followed on the same build and checkout, rebuilt nothing, and shipped both grades, each with its own manifest of 37 files, whose first lines are::

    # generated by make handoff at commit 45e811ab2d7ddc8b25b7ca8eec0ba60922fd0892, release 1.5, the 800 MHz grade; do not edit
    # generated by make handoff at commit 45e811ab2d7ddc8b25b7ca8eec0ba60922fd0892, release 1.5, the 900 MHz grade; do not edit

Release bars
------------

After the hand-off, ``signoff run --release`` was run on V5's build and checkout (commit 45e811a) on both tops, one at a time, each with an output folder of its own, with V5's partition reports. Both passed (34 and 21 min), their record checks run and passed::

    SIGNOFF PASS rpe_top: 31 passed; not applicable: frozen, antenna, rebuilt
    SIGNOFF PASS rpe_top_900: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The partitions' configurations were not run with ``--release`` for release 1.5; they are byte for byte those of release 1.4, on which ``--release`` passed.

Continuous integration (``.ci/run``, which runs ``make -j4 ci``) passed on a clean clone of commit 45e811a with an empty home folder in 10 min 51 s, after V5 had ended.

What was not run or stays open
------------------------------

- ``signoff run --release`` was run on the two tops only (Release bars), not on the partitions.
- The equivalence tool's own proof (``make eq-top``) was run on the 800 MHz top only; the 900 MHz top rests on the sign-off's equiv and rtl checks, as in release 1.4.
- Release 1.4's mend of the AXI4-Lite front end's core reset is unchanged and still rests on structure and reasoning, not on a simulation.
- The ECO's configuration ``rpe_top_eco1``, release 1.1's top as its start, and ``make eq-eco1`` were not run. Their files stay in the tree and run at commit a911cac.

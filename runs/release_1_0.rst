Release 1.0 run
===============

Run V1 is the release run of commit e075cc9. It was made from a clean checkout with an empty build folder, by ``make signoff THREADS=8`` and then ``make handoff THREADS=8``. ``make signoff`` built both levels from synthesis to GDS, the top's ECO stage included, and ran the whole sign-off of the partition and then of the top. The top's sign-off failed, and the Makefile of that commit then stopped before the project's own checks, so ``make checks`` was run on the same build right after it. The Makefile now runs the checks whatever the sign-off gives.

.. list-table::
   :header-rows: 1

   * - Level
     - Verdict
     - Passed
     - Failed or open
   * - ``rpe_engine``
     - SIGNOFF PASS
     - 28
     - none
   * - ``rpe_top``
     - SIGNOFF FAIL
     - 27
     - electrical, record; ir open ('tool:')

The partition is signed off. The top is not.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``rpe_engine``
     - ``rpe_top``
   * - setup slack, worst mode and corner (ps)
     - +146.6
     - +155.4
   * - hold slack, worst mode and corner (ps)
     - +10.2
     - +9.9
   * - power on the workload (mW)
     - 49.2
     - 232.6, with the four partitions at 49.2 each
   * - static drop, worst rail
     - 0.59%
     - 2.45% (VSS) at the partitions' centre nodes, 1.53% at the top's own cells
   * - clock latency / skew at the level's registers, SS (ps)
     - 230.6 / 21.7
     - 423.7 / 33.3
   * - synthesized / placed cells
     - 17,592 / 20,752
     - 26,421 / 38,166 (96,762 over both levels)
   * - lines / branches covered
     - 99.6% / 99.5%
     - 99.6% / 99.1%
   * - mutants caught, all / control
     - 96.7% / 100%
     - 100% / 100%
   * - DRC, router violations
     - 0, 0
     - 0, 0
   * - die (um)
     - 255.312 x 85.320
     - 530.928 x 241.92 (128,442 um2)

Misses of the top
-----------------

``electrical`` failed on slew at SS and TT in both modes::

    fail slew/func/SS: 15 pins over; worst rebuffer10/A 0.5594 ns (at most 0.32), rebuffer9/A 0.5511 ns (at most 0.32)

The 15 pins lie on one net: the output of its driver, twelve test-enable pins of the alert merge's clock gates and two repair buffers. Synthesis derives that net from the core reset synchronizer's mode inverter, which inverts ``scan_mode``, and a setup repair had put a single INVx1 on it. Both modes hold ``scan_mode`` constant, and the repairs leave a net under case analysis alone, so nothing sized it. The ``scan_mode`` tree of the placement stage reaches only the pins on the port's own net. R15 passed this check because its repairs had not formed that net, and R17 was not put to it. The ECO stage now repairs slew and load on the nets that ``scan_mode`` and ``scan_en`` hold constant, with the case analysis lifted for that repair alone. A rebuild of the release's top from its ECO stage with that change added four buffers, and the sign-off's ``electrical`` and ``slack`` checks on it are recorded in the README. The release itself keeps the miss.

``record`` failed because ``runs/signoff.csv`` still held R12's setup slack of +72.7 ps. The top's figures were recorded again from the release layout (``--only slack --record``).

``ir`` is open under its 'tool:' row. The worst drops lie at the single nodes where the analysis loads each partition's current, 1.77% to 2.18% on VDD and 1.89% to 2.45% on VSS. The top's own cells drop at most 0.92% on VDD and 1.53% on VSS in the same analysis (read from its voltage files), and 0.31% and 0.34% at the median, against 16.7% and 22.1% in R12.

The project's own checks
------------------------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Figures
   * - scan shift
     - pass
     - 25 chains: 4 in the partition (1,187 or 1,188 flops), and at the top 16 engine chains, 2 of 3,616 flops on ``clk``, 96 on ``lite_clk`` and 2 of 544 on ``pt_clk``
   * - four-state reset, RTL and final netlists
     - pass
     - no control output unknown after reset
   * - flat timing, both modes, SS and FF
     - pass
     - setup +148.4 ps (``clk``), +193.9 ps (``pt_clk``) at SS; hold +10.3 ps (``clk``), +11.1 ps (``pt_clk``) at FF
   * - levels
     - fail
     - utilization 30.7% partition, 17.9% top; partitions 6.5 to 10.4 ps before the top's registers at SS and 3.3 to 9.0 ps at FF; ``lite_clk`` 6.4 ps before ``clk`` where they meet at SS and 10.6 ps at FF, against 10 ps
   * - banned cells
     - pass
     - none
   * - SLVT share
     - pass
     - 0.37% partition, 3.45% top
   * - static drop of the top's own cells
     - pass
     - 0.99% VDD, 1.32% VSS

``make checks`` of the release commit held the first six. The levels check stopped it, so the banned cells and SLVT checks were run after it by their own targets. The drop check of the top's own cells came after the release commit and was run on the release build from commit b9be5e2.

The levels miss comes from the ECO stage's trim of ``lite_clk``, which aimed at SS alone. The stage now trims at SS and FF together.

Hand-off
--------

``make handoff`` wrote 37 files with their manifest to ``build/handoff``: for each level the GDS, DEF, LEF, Liberty views, netlists, SPEF, the self-contained constraints for each mode and corner, the chain list and the cell-list script.

After the release
-----------------

Run R18 took the release's build and made the top again from its clock tree stage with the two ECO changes (commits d9d7ca0 and 54bfea6), because the second one changes a script that the clock tree stage reads. Its trim left the partitions within 1 ps of their aim at SS and ``lite_clk`` 5.0 ps from ``clk`` at the worse of SS and FF, in the flow's own measure. The project's flat timing passes on it (hold at FF +10.3 ps on ``clk`` and +11.1 ps on ``pt_clk``), and the levels check passes: the partitions 6.1 to 10.0 ps before the top's registers at SS and 2.9 to 8.6 ps at FF, ``lite_clk`` 0.1 ps after ``clk`` at SS and 7.4 ps before it at FF where the two meet. The sign-off's ``electrical`` and ``slack`` checks pass on R18 (``--only electrical,slack``: setup +155.2 ps, hold +9.9 ps). A whole sign-off of R18, run from a checkout of e075cc9 with the two ECO scripts of 54bfea6, the pending list and the re-recorded figures of main, ended in SIGNOFF OPEN: 29 checks passed, and only ``ir`` is open, under its 'tool:' row (2.18% VDD, 2.45% VSS at the partitions' centre nodes). That run is not a release run.


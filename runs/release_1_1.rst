Release 1.1 run
===============

Run V2 is the release run of commit 64ecd2b. It was made from a clean checkout of that commit, in a folder beside the project's locked limits, with an empty build folder, by ``make signoff THREADS=8`` and then ``make handoff THREADS=8``, with signoff 1.6d. ``make signoff`` built both levels from synthesis to GDS, the top's ECO stage included, ran the whole sign-off of the partition and then of the top, and then the project's own checks. It exited 0, and so did ``make handoff``, which rebuilt nothing.

Against release 1.0 (run V1, commit e075cc9) the commit holds the two ECO changes made after that release (slew repair on the nets that the scan ports hold constant, and the trim of ``lite_clk`` at SS and FF together), and the partition's M6 supply straps at 0.544 um, 2.7 um apart (runs, top closure with an ECO stage, The drop at the partitions after the release).

.. list-table::
   :header-rows: 1

   * - Level
     - Verdict
     - Passed
     - Not applicable
   * - ``rpe_engine``
     - SIGNOFF PASS
     - 28
     - frozen, antenna, rebuilt, levels, goals, faults
   * - ``rpe_top``
     - SIGNOFF PASS
     - 30
     - frozen, antenna, rebuilt, faults

Both levels are signed off. The last lines of the two runs::

    SIGNOFF PASS rpe_engine: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
    SIGNOFF PASS rpe_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``rpe_engine``
     - ``rpe_top``
   * - setup slack, worst mode and corner (ps)
     - +146.2 (func, SS)
     - +170.1 (func, SS, ``u_passthrough.first_stage[219]`` to ``pt_out[219]``'s register)
   * - hold slack, worst mode and corner (ps)
     - +10.3 (FF)
     - +7.7 (FF, ``pt_in[290]`` to its first-stage register)
   * - power on the workload (mW)
     - 49.2
     - 232.4, with the four partitions at their own run's figure
   * - static drop, VDD / VSS
     - 0.51% / 0.58% (limit 1.0%)
     - 1.09% at ``u_engine_3`` / 1.42% at a cell of the top's own in the centre channel (limit 2.0%)
   * - clock latency / skew at the level's registers, SS (ps)
     - 232.9 / 22.5
     - 425.2 / 41.8
   * - clock slew, TT (ps)
     - 31.3
     - 32.2
   * - worst slew, SS (ns)
     - 0.286 (limit 0.32)
     - 0.280 (limit 0.32)
   * - synthesized / placed cells
     - 17,592 / 20,752
     - 26,421 / 38,507 (96,762 logic cells over both levels)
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

After V2, both levels were run again on V2's build and the same checkout with ``signoff run --release``, whose bars leave nothing open, each into a folder of its own. Both ended the same way::

    SIGNOFF PASS rpe_engine: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
    SIGNOFF PASS rpe_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Excerpts of the top's report::

    PASS  slack        42 of 42 items passed, 545 s
    PASS  ir           2 of 2 items passed, 1341 s
          drop/VDD pass 1.0881 % (at most 2), 7.62 mV at u_engine_3 (403.272, 43.47)
          drop/VSS pass 1.4204 % (at most 2), 9.94 mV at _27651_ (265.599, 3.24)
    PASS  clocks       22 of 22 items passed, 1621 s
    PASS  drc          3 of 3 items passed, 2044 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        7 of 7 items passed, 0 s

How the analysis divides each partition's current among the joins of the top's M7 straps and the partition's M6 strap pins (``make joins`` on V2's sign-off)::

    VDD  partition  joins  total_mA  largest_mA  median_mA  largest_tenth_share
         u_engine_0  744  74.51  1.327  0.0371  49.3%
         u_engine_1  713  74.73  1.363  0.0369  50.5%
         u_engine_2  744  75.18  1.465  0.0390  50.7%
         u_engine_3  713  75.40  1.255  0.0408  51.1%
    VSS  u_engine_0  744  74.96  0.993  0.0379  45.2%
         u_engine_1  713  75.28  2.945  0.0395  53.8%
         u_engine_2  744  74.55  1.273  0.0357  49.0%
         u_engine_3  713  74.72  3.946  0.0379  56.5%

The project's own checks
------------------------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Figures
   * - scan shift
     - pass
     - 25 chains: 4 in the partition (1,187 or 1,188 flops), and at the top 16 engine chains, 2 of 3,616 flops on ``clk``, 96 on ``lite_clk`` and 2 of 544 on ``pt_clk``; no mismatch, no unknown
   * - four-state reset, RTL and final netlists
     - pass
     - no control output unknown after reset
   * - flat timing, both modes, SS and FF
     - pass
     - setup at SS +145.7 ps (``clk``), +185.3 ps (``pt_clk``), +487.0 ps (``lite_clk``); hold at FF +10.7 ps (``clk``), +10.2 ps (``pt_clk``), +11.1 ps (``lite_clk``)
   * - levels
     - pass
     - utilization 30.7% partition, 18.0% top; partitions 4.4 to 11.6 ps before the top's registers at SS and 3.3 to 11.2 ps at FF (bar 30 ps); ``lite_clk`` 3.3 ps before ``clk`` where they meet at SS and 7.2 ps at FF (bar 10 ps)
   * - banned cells
     - pass
     - none in either final netlist
   * - SLVT share
     - pass
     - 0.37% partition, 3.18% top (bar 25%)
   * - static drop of the top's own cells
     - pass
     - 0.98% VDD, 1.28% VSS (bar 2.0%)

Hand-off
--------

``make handoff`` wrote 37 files with their manifest to ``build/handoff``: for each level the GDS, DEF, LEF, Liberty views, netlists, SPEF, the self-contained constraints for each mode and corner, the chain list and the cell-list script. The manifest names the commit by the output of ``git describe`` in that checkout, which ends in the short hash ``g64ecd2b``.

What stays open
---------------

Two rows of ``signoff/pending`` are the project's own and name no check of the sign-off: the partition's utilization at start (27.4% against 53%, set by the upright macros) and the engine mutant that is shown unobservable at the block's ports. The hold slack at the top's pass-through inputs is the thinnest margin, +7.7 ps at FF. Both levels' SPEF corners come from one set of RC rules, and the header tables' timing and power are typical-only estimates, as the sign-off notes.

The pictures ``runs/pictures/rpe_top_routed.png`` and ``runs/pictures/rpe_engine_routed.png`` were made from V2's final databases.

Release 1.3 run
===============

Run V4 is the release run of release 1.3. It was made from a clean checkout of commit cf5766f, in a folder beside the project's locked limits, with an empty build folder on a machine that held no earlier build, with signoff 1.6d and the tool versions of ``tools/README.rst``. ``make signoff THREADS=8`` built all five configurations and signed them off, and ran the project's own checks on both shipped tops. It exited 0 after 4 h 06 min 12 s of wall time (``/usr/bin/time``; 864% CPU, at most 14.3 GB resident). The checkout was then brought to commit 7219f20, whose two commits change only the equivalence job of the ECO and its make target, and ``make handoff THREADS=8`` and ``make eq-eco1`` followed on the same build.

Time
----

Times from the start of ``make signoff`` and the dates of the files each step wrote. From about 12:52 to 15:15 the equivalence jobs of the ECO described below ran beside the sign-off on four threads, on the 15 cores of the machine, so the sign-off times here are somewhat longer than the command alone would take.

.. list-table::
   :header-rows: 1

   * - Step
     - Wall time
   * - builds of the five configurations (``signoff-builds``: both partitions side by side, then the three tops side by side, 8 threads each)
     - 27 min
   * - whole sign-off of ``rpe_engine``
     - 19 min
   * - whole sign-off of ``rpe_top`` (release 1.1)
     - 50 min
   * - whole sign-off of ``rpe_top_eco1`` (release 1.2)
     - 65 min
   * - whole sign-off of ``rpe_engine_900``
     - 23 min
   * - whole sign-off of ``rpe_top_900``
     - 49 min
   * - the project's own checks on both shipped tops (``checks``, ``checks-900``)
     - 13 min
   * - total, ``make signoff``
     - 4 h 06 min
   * - ``make handoff`` afterwards (it built the ECO's hand-off constraints, which the sign-off does not read)
     - 99 s

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - Configuration
     - Verdict
     - Passed
     - Not applicable
   * - ``rpe_engine``
     - SIGNOFF PASS
     - 28
     - frozen, antenna, rebuilt, levels, goals, faults
   * - ``rpe_top`` (release 1.1's top)
     - SIGNOFF PASS
     - 30
     - frozen, antenna, rebuilt, faults
   * - ``rpe_top_eco1`` (release 1.2's top)
     - SIGNOFF PASS
     - 32
     - antenna, rebuilt
   * - ``rpe_engine_900`` (release 1.3's partition)
     - SIGNOFF PASS
     - 28
     - frozen, antenna, rebuilt, levels, goals, faults
   * - ``rpe_top_900`` (release 1.3's top)
     - SIGNOFF PASS
     - 30
     - frozen, antenna, rebuilt, faults

The last lines of the five runs::

    SIGNOFF PASS rpe_engine: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
    SIGNOFF PASS rpe_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS rpe_top_eco1: 32 passed; not applicable: antenna, rebuilt
    SIGNOFF PASS rpe_engine_900: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
    SIGNOFF PASS rpe_top_900: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The grade's runs G6 and G8 were made with ``--record`` and passed 27 and 29 checks, the record check being not applicable there. In V4 the record check ran and passed at both of the grade's levels, so every figure that runs G6 and G8 wrote into ``runs/signoff.csv`` was found again.

Figures
-------

Every figure below equals its value in release run V3 (800 MHz) or in runs G6 and G8 (900 MHz).

.. list-table::
   :header-rows: 1

   * - Figure
     - ``rpe_engine``
     - ``rpe_top``
     - ``rpe_top_eco1``
     - ``rpe_engine_900``
     - ``rpe_top_900``
   * - setup slack, worst mode and corner (ps)
     - +146.2
     - +170.1
     - +128.8
     - +130.6
     - +56.9
   * - hold slack at FF (ps)
     - +10.3
     - +7.7
     - +7.6
     - +11.6
     - +7.7
   * - power on the workload (mW)
     - 49.2
     - 232.4
     - 232.4
     - 55.2
     - 258.9
   * - placed cells
     - 20,752
     - 38,507
     - 38,664
     - 20,681
     - 41,311
   * - wire length (um)
     - 263,031
     - 900,026
     - 902,787
     - 248,915
     - 910,007
   * - router violations
     - 0
     - 0
     - 0
     - 0
     - 0

The 800 MHz grade built again byte for byte: the final netlists, DEF and slow SPEF of ``rpe_engine``, ``rpe_top`` and ``rpe_top_eco1`` have the hashes that were taken from V3's build before the three shared flow scripts changed for the grade (run record of the grade, first 16 hex digits)::

    f8390d6c91f9fe8c...  rpe_engine/final/rpe_engine.v
    e55fb4ea92cbb3d1...  rpe_engine/final/rpe_engine.def
    5c4d9a8cea860646...  rpe_engine/final/rpe_engine_slow.spef
    e2859cad28bea3f8...  rpe_top/final/rpe_top.v
    9dbfea5e1d6ea905...  rpe_top/final/rpe_top.def
    0fb1a7838f651a17...  rpe_top/final/rpe_top_slow.spef
    f5b86693f679dd44...  rpe_top_eco1/final/rpe_top.v
    a7002d9f0a8984e8...  rpe_top_eco1/final/rpe_top.def
    706b2e2343614187...  rpe_top_eco1/final/rpe_top_slow.spef

No hashes of the grade's files were taken in runs G6 and G8, so the grade is compared by its figures alone. Its hashes from V4, for later runs::

    5cd1df8bd28b4c4e...  rpe_engine_900/final/rpe_engine.v
    e9e50c9a5806c6a1...  rpe_engine_900/final/rpe_engine.def
    e397124daeda4098...  rpe_engine_900/final/rpe_engine_slow.spef
    8cccb15c07496be0...  rpe_top_900/final/rpe_top.v
    5755006ff52a2916...  rpe_top_900/final/rpe_top.def
    d7516ee7ce2ac2a2...  rpe_top_900/final/rpe_top_slow.spef

The project's own checks
------------------------

All passed on both shipped tops, with the figures of V3 (800 MHz, release 1.2's top) and of run G8 (900 MHz):

.. list-table::
   :header-rows: 1

   * - Check
     - Release 1.2's top and its partition
     - The 900 MHz grade
   * - scan shift
     - pass, 25 chains
     - pass, 25 chains
   * - four-state reset, patched RTL and final netlists
     - pass
     - pass
   * - flat timing, setup at SS by clock (ps)
     - ``clk`` +87.1, ``lite_clk`` +486.8, ``pt_clk`` +185.3
     - ``clk`` +57.8, ``lite_clk`` +288.0, ``pt_clk`` +165.5
   * - flat timing, hold at FF by clock (ps)
     - +10.7, +11.1, +10.2
     - +10.0, +11.9, +8.5
   * - clocks across the levels, partitions against the top's registers
     - 4.5 to 11.7 ps before at SS, 3.4 to 11.2 ps at FF; ``lite_clk`` 3.6 ps before ``clk`` at SS, 7.3 ps at FF
     - 5.7 to 7.5 ps before at SS, 0.6 to 10.9 ps at FF; ``lite_clk`` 0.2 ps after ``clk`` at SS, 5.1 ps before at FF
   * - banned cells
     - none
     - none
   * - SLVT share
     - 0.37% partition, 3.17% top
     - 0.44% partition, 3.77% top

The flat timing table of the grade, from the run's log::

    mode   corner clock      setup WNS    setup TNS  fails   hold WNS     hold TNS  fails   (ps)
    func   FF     clk            274.0          0.0      0       10.0          0.0      0
    func   FF     lite_clk       651.6          0.0      0       11.9          0.0      0
    func   FF     pt_clk         320.9          0.0      0        8.5          0.0      0
    func   SS     clk             57.8          0.0      0       24.9          0.0      0
    func   SS     lite_clk       288.0          0.0      0       44.9          0.0      0
    func   SS     pt_clk         165.5          0.0      0       32.6          0.0      0
    CHECK PASS flat_timing

Release bars of the grade
-------------------------

After the hand-off and the equivalence jobs, ``signoff run --release`` was run on V4's build at commit dfa3647, first on the grade's partition (19 min) and then on its top (43 min), which reads the partition's report. Both passed with the figures above::

    SIGNOFF PASS rpe_engine_900: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
    SIGNOFF PASS rpe_top_900: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Hand-off
--------

``make handoff`` shipped both grades, each with its own manifest of 37 files, whose first lines are::

    # generated by make handoff at commit 7219f20fc0a82e5d95619d830fca028c95e5b354, release 1.2 (top from the ECO eco1 on release 1.1's routed top); do not edit
    # generated by make handoff at commit 7219f20fc0a82e5d95619d830fca028c95e5b354, release 1.3, the 900 MHz grade; do not edit

Equivalence of the ECO's netlist
--------------------------------

The equivalence tool's own proof of release 1.2's final netlist against the patched RTL had ended without a verdict in four jobs (run record of the ECO), finding no correspondence between the registers. Its search was guided by the stages of the patched RTL's synthesis, whose gates and nets the final netlist does not hold: the final netlist is release 1.1's routed top, from release 1.1's synthesis, with the changed registers' cones copied in. On V4's build, beside the sign-off, the following jobs were run by hand in a scratch folder, with the project's job script and a job like the project's top job (no reset, ``scan_en`` and ``scan_mode`` held at 0, three clocks, the partition a black box). The tool's own lines are in the tools folder (log excerpts, run V4).

.. list-table::
   :header-rows: 1

   * - Job
     - Golden
     - Candidate
     - Guided by
     - Result
   * - 5
     - patched RTL
     - ECO's final netlist
     - both syntheses' stages
     - no verdict, no correspondence between the registers, after 10 min
   * - 6
     - patched RTL, both resets held 8 cycles
     - ECO's final netlist
     - both syntheses' stages
     - no verdict, out of its 5,400 s
   * - 7
     - release 1.1's RTL
     - release 1.1's final netlist
     - release 1.1's synthesis
     - proved equal, 40 s of CPU
   * - 8
     - patched RTL
     - ECO's final netlist
     - release 1.1's synthesis
     - no verdict, no correspondence between the registers
   * - 9
     - patched RTL
     - release 1.1's synthesized netlist with the same patch (the patch script's)
     - release 1.1's synthesis
     - proved equal
   * - 10
     - that patched netlist
     - ECO's final netlist
     - release 1.1's synthesis
     - proved equal, 84 s
   * - 11
     - that patched netlist
     - ECO's final netlist with one copied gate changed (``eco1__33051_``, AO33x2 to OA33x2, in the next state of ``u_config.skip[0]``)
     - release 1.1's synthesis
     - not proved, ``u_config.skip[0]`` found to differ; the job script fails

Jobs 9 and 10 chain into a proof of the final netlist against the patched RTL: each proves that the candidate, from any power-up state, behaves as the golden does from some power-up state, under the same held inputs, and that relation composes. ``make eq-eco1`` now runs these two steps (``flow/eco1.mk``). It was run on V4's build at commit 7219f20, and both steps proved equal, together in 127 s. The second step left out the final netlist's cells without a logic function. The final netlist has 970,383 leaf instances, 38,664 of them placed logic cells and the rest fill, decap and tap cells; the tool left out 931,715, and the four instances between that and the 931,719 that the counts leave were not identified.

The proof holds in mission mode only (``scan_en`` and ``scan_mode`` at 0), leaves glitches on clocks and resets to the sign-off's crossing check, and compares the partitions at their pins. Job 11 shows the second step failing on a netlist that differs in one gate.

Not run in V4
-------------

- The floorplan checks (``make check-floorplan``, ``make check-floorplan-900``), which are not part of ``make signoff``; they passed on the databases of runs X2 and G8.
- CI of these commits, which runs on its own machine at each stop.

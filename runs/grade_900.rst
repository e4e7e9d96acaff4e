Closure of the 900 MHz grade
============================

Runs G1 to G8 built the 900 MHz grade of release 1.3 from synthesis at 1.111 ns, the partition from ``rtl/`` and the top from release 1.2's patched RTL, with release 1.1's flow scripts on the grade's own constraints and build folders. Each layout was judged at global route and on its final stage's extracted timing before a whole sign-off was started. The partition's netlist has 17,555 cells (0.9% SLVT, synthesis estimate +0.3 ps) and the top's 26,945 (0.5% SLVT, +0.4 ps), against 17,592 and 26,932 for the same RTL at 800 MHz. The top's netlist includes the read multiplexer of release 1.2, synthesized as ordinary logic instead of the cones that the ECO copied into release 1.1's routed top.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Change
     - Result
   * - G1
     - ``rpe_engine_900``
     - release 1.1's partition flow at 1.111 ns, placement density 0.45
     - stopped in global routing: 135% of the routing capacity in the loop channel of groups 2 and 3
   * - G2
     - ``rpe_engine_900``
     - G1 at density 0.40, to global routing
     - routed globally, tightest 121%, setup +74.3 ps and hold +12.1 ps after the stage's repairs
   * - G3
     - ``rpe_engine_900``
     - G1 at density 0.52, to global routing
     - routed globally, tightest 119%, setup +84.6 ps and hold +11.5 ps after the stage's repairs
   * - G4
     - ``rpe_engine_900``
     - density 0.52, to GDS
     - whole sign-off: SIGNOFF FAIL, 26 passed, only ``electrical`` failed (slew 0.349 ns at SS against 0.32 ns on a scan-enable net)
   * - G5
     - ``rpe_top_900``
     - top on G4's views, to GDS
     - final stage setup +91.7 ps, hold +11.1 ps (flow's extracted timing); not signed off, since G4 changed
   * - G6
     - ``rpe_engine_900``
     - ECO stage on the routed partition
     - whole sign-off: SIGNOFF PASS, 27 passed, recorded; ``--release`` on the same build: SIGNOFF PASS, 28 passed
   * - G7
     - ``rpe_top_900``
     - top on G6's views
     - stopped in the final stage: ``pt_in[218]`` met a pair of inverters instead of a buffer
   * - G8
     - ``rpe_top_900``
     - a buffer put back at such a port in the global routing stage
     - whole sign-off: SIGNOFF PASS, 29 passed, recorded; ``--release``: SIGNOFF PASS, 30 passed; own checks pass
   * - G9
     - ``rpe_engine``, ``rpe_top_eco1``
     - the 800 MHz shipped configurations on the build of the changed shared scripts
     - whole sign-offs: SIGNOFF PASS, 28 and 32 passed

The partition
-------------

G1 stopped in global routing. The router put the demand at up to 135% of what detailed routing can fill near (88.9, 43.3) um, with 7% of the die over its capacity, and counted 436 nets that must cross the edge of the area from (83.8, 43.3) to (94.0, 85.3) um against 436 tracks across it, between the banks of groups 2 and 3 (the router's lines are in the tool log excerpts, run G1).

The area is the logic channel between the banks of groups 2 and 3, whose only opening is its mouth onto the band below the row. The 800 MHz partition's tightest area lies in the same channel (119%). A count of the cells placed in the channel after timing repair showed the cause. In G1 the channel held 888 cells, among them 63 of the flow context and 29 of the combiner, whose worst paths at 1.111 ns (combiner row buffer to the context's bitmap records, about +24 to +34 ps at global placement) had drawn them towards the row. The 800 MHz partition's channel held 618 cells and none of either unit. Every such cell adds nets that must leave through the mouth, which had no spare track.

G2 and G3 tried the two sides of the target density to global routing. In both, the channel held only the logic of groups 2 and 3 (652 and 672 cells). G3 (0.52) had the better timing after the stage's repairs and the lower peak, so the grade's partition is placed at 0.52 (``flow/layout_900.mk``). The density is the grade's own setting, and release 1.1's partition keeps 0.45.

G4 took the partition to GDS. Its whole sign-off failed only on slew::

    FAIL  electrical   11 of 13 items passed, 234 s
            fail slew/func/SS: 11 pins over; worst rebuffer2422/A 0.3486 ns (at most 0.32), rebuffer2423/A 0.3486 ns (at most 0.32)

The net is in the ``scan_en`` buffer tree, where a timing repair had left an INVx1 (``rebuffer2418``) driving ten inverters. ``scan_en`` is held constant by case analysis in both modes, so the layout tool's repairs and reports passed the net by (they gave 36 ps of slew at the same pin), while the sign-off judges every net. The top's ECO stage lifts the case analysis for its slew repair for the same reason (release 1.1, run R18). The partition had no ECO stage, so the grade adds one (``flow/engine/eco.tcl``) after route repair: on the extracted wires it repairs hold at FF with the 6 ps margin, lifts the case analysis on ``scan_mode`` and ``scan_en`` for a slew and capacitance repair with 10% in hand, routes the nets of every new, moved or resized cell again and fills. On G4's database it inserted 98 hold buffers and one repair buffer, resized two cells, routed 215 nets again and left no router marker. The 23 slew misses at SS (up to 356 ps in the layout tool's own extraction) were gone, and hold at FF rose from +11.3 to +12.0 ps in the layout tool's timing (from +11.0 to +11.6 ps in the sign-off's, G4 to G6).

The final stage read its start from ``route_repair``, so it now takes the stage it starts from as a setting (``FINAL_FROM``), which only the grade sets. Because the script is shared with release 1.1, the partition of release 1.1 was built again from it in the same build folder. The final stage ran again, and its database, DEF, netlists and SPEF, and the views and GDS made from them, are byte for byte those of release run V3. The hashes below were taken from V3's build before the change (the first 16 hex digits shown), and every file matched them after it::

    f8390d6c91f9fe8c...  rpe_engine/final/rpe_engine.v
    e55fb4ea92cbb3d1...  rpe_engine/final/rpe_engine.def
    5c4d9a8cea860646...  rpe_engine/final/rpe_engine_slow.spef
    e2859cad28bea3f8...  rpe_top/final/rpe_top.v
    9dbfea5e1d6ea905...  rpe_top/final/rpe_top.def
    0fb1a7838f651a17...  rpe_top/final/rpe_top_slow.spef
    f5b86693f679dd44...  rpe_top_eco1/final/rpe_top.v
    a7002d9f0a8984e8...  rpe_top_eco1/final/rpe_top.def
    706b2e2343614187...  rpe_top_eco1/final/rpe_top_slow.spef

Release 1.1's top and the ECO did not build again, because the partition's views they read by content did not change.

The worst paths of the partition at 1.111 ns, from the sign-off's own path table of G4 (``func``, SS), are listed below with release run V3's at 1.25 ns.

.. list-table::
   :header-rows: 1

   * - Path
     - V3, 1.25 ns (ps)
     - G4, 1.111 ns (ps)
   * - worst of all
     - +146.2 (the input below)
     - +130.6 (combiner row buffer pointer to its candidate credits)
   * - combiner candidate credits
     - +288.1
     - +130.6
   * - input ports, ``cfg_valid`` into the configuration decode
     - +146.2 (outside 0.70 ns)
     - +134.5 (outside 0.60 ns)
   * - output ports
     - +241.0 (``scan_out[2]``)
     - +189.4 (``cfg_rdata[1]``)
   * - transition loop, bank read through the entry select and the restore and init muxes to the bank's address
     - +304.2
     - +308.0
   * - bank address from the registered entry select
     - +251.1
     - +228.0

G6 is G4 with the ECO stage. Its whole sign-off passed with the figures recorded (``--record``), and ``signoff run --release`` on the same build and checkout passed too::

    SIGNOFF PASS rpe_engine_900: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
    SIGNOFF PASS rpe_engine_900: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

Its setup slack is +130.6 ps and its hold slack +11.6 ps (FF), against +146.2 and +10.3 ps for release 1.1's partition. The registers' insertion delay at a 40 ps edge is 227.6 ps at SS (215.2 to 238.5), 164.1 ps at TT and 126.6 ps at FF. The workload draws 55.2 mW at 1.111 ns (49.2 mW at 1.25 ns), and the static drop is 0.50% on VDD and 0.51% on VSS against the partition's 1.0%.

The top
-------

G5 took the top to GDS on G4's views and reached +91.7 ps of setup and +11.1 ps of hold in its final stage. It was not signed off, since the partition changed in G6. G7 built the top again on G6's views, and its final stage stopped on the check that every port meets a buffer::

    Error: final.tcl, 13 ports: 1 ports meet logic without a buffer, such as {pt_in[218]}

The port buffer of ``pt_in[218]`` was still a buffer after the clock tree stage. The setup repair of the global routing stage had then rebuilt the input's path and put a pair of inverters (``rebuffer10303``, INVx1) at the port. The global routing stage now gives any port left without a buffer after that repair a BUFx4 at its pin, named apart from the placement stage's port buffers (``flow/top/route_global.tcl``, ``flow/top/ports.tcl``). In G8 it buffered the one port. Release 1.1's top, built again from the changed scripts, buffered none, and its global routing database came out byte for byte as before, so its later stages and the ECO were not built again.

.. list-table::
   :header-rows: 1

   * - Stage of G8
     - Setup (ps)
     - Hold (ps)
   * - detailed placement, ideal clocks
     - +93.3
     - 
   * - clock trees, after repair
     - +58.0
     - +6.9 (FF)
   * - global routing, after repair
     - +37.2
     - -1.0 (FF, route estimate)
   * - ECO stage, extracted, before its repairs
     - +58.6
     - -0.2 (FF)
   * - final, extracted
     - +54.9
     - +8.6 (FF)

Global routing left no gcell edge short of its tracks and 93 edges over three quarters of theirs. The ECO stage trimmed the partitions' branches from 4.0 to 7.8 ps early to within 2.3 ps, and ``lite_clk`` from 8.5 to 4.7 ps after ``clk`` at the crossing, inserted 432 hold buffers, routed 909 nets again and left no router marker. The worst setup path of the final stage is a mission-mode scan path from ``u_engine_0``'s ``scan_out[2]`` across the spine to the south edge (+54.9 ps against the 450 ps budget of the scan ports).

The project's own checks passed on G8's top and G6's partition (``make checks-900``): all 25 chains shift (3,618 flops in each of the top's two ``clk`` chains, 96 on ``lite_clk``, 544 in each ``pt_clk`` chain), the four-state reset check passes on the patched RTL and on the final netlists, no banned cell is in either final netlist, and the SLVT share is 0.44% in the partition and 3.77% at the top. The floorplan check passes on the grade's placed partition and routed top with their chain lists. Flat timing over both levels, each clock apart:

.. list-table::
   :header-rows: 1

   * - Clock
     - Setup at SS (ps)
     - Hold at FF (ps)
   * - ``clk``
     - +57.8
     - +10.0
   * - ``lite_clk``
     - +288.0
     - +11.9
   * - ``pt_clk``
     - +165.5
     - +8.5

The worst flat ``clk`` path ends at the ``PACKETS`` counter (``u_config.packets[31]``). The read multiplexer that release 1.2's ECO copied into release 1.1's top is synthesized here as ordinary logic. Its worst flat path, ``u_config.address`` to ``u_config.control_word[30]``, has +149.7 ps at 1.111 ns, where the ECO's copied cones had +87.1 ps at 1.25 ns (``u_config.control_word[0]``, same flat timing on release 1.2's final netlists). The paths through the header matcher's rule checks have +146.2 ps at the worst (``u_header_match.g_bank[2].u_bank.header_only[3]``). These three path figures come from a report of the same flat timing setup, run by hand (``report_checks`` after the check's own script), and are not part of the check.

The levels check puts the partitions' registers 5.7 to 7.5 ps before the top's at SS and 0.6 to 10.9 ps before them at FF (bar 30 ps), and ``lite_clk`` 0.2 ps after ``clk`` at SS and 5.1 ps before it at FF where they meet (bar 10 ps).

G8's whole sign-off passed with the figures recorded, and ``signoff run --release`` on the same build and checkout (commit 0dd00f1) passed too, held to the recorded figures::

    SIGNOFF PASS rpe_top_900: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS rpe_top_900: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The worst paths by capturing clock, from the sign-off's own path table, beside release run V3's ECO top at 800 MHz:

.. list-table::
   :header-rows: 1

   * - Clock, check
     - V3, ``rpe_top_eco1`` (ps)
     - G8, ``rpe_top_900`` (ps)
   * - ``clk``, setup at SS
     - +128.8 (``u_config.address[9]`` to ``u_config.control_word[0]``, the ECO's read multiplexer)
     - +56.9 (``m_axis_tready`` to ``u_alert_merge.m_axis_tdata[5]``)
   * - ``lite_clk``, setup at SS
     - +502.5 (``u_config.core_done`` to ``u_lite_slave.s_axil_rdata[16]``)
     - +294.2 (``unit_reset_n`` to ``u_lite_slave.s_axil_rdata[10]``, the AXI4-Lite read path)
   * - ``pt_clk``, setup at SS
     - +170.0
     - +153.9 (the crossing, ``first_stage[2]`` to ``pt_out[2]``)
   * - ``clk``, hold at FF
     - +10.3
     - +10.3
   * - ``lite_clk``, hold at FF
     - +10.6
     - +12.4
   * - ``pt_clk``, hold at FF
     - +7.6 (``pt_in[290]``)
     - +7.7 (``pt_in[192]``)

The ``lite_clk`` domain lost 208 ps against release 1.2, close to the 209 ps that the plan's review expected from the 278 ps shorter period (Design review, S1), and its worst path is the AXI4-Lite read data. The worst ``clk`` path is now an ingress handshake into the alert merge. The workload draws 258.9 mW at 1.111 ns (232.4 mW at 1.25 ns), 236.4 mW of it in the macros at the scaled figures, and the static drop is 1.22% on VDD and 1.61% on VSS against the top's 2.0%, near the plan's estimate of 1.6%. Clock slew at the registers is 33.6 ps at TT, and DRC and the traced LVS are clean. Of the 41,311 cells of the final top, 3.77% are SLVT.

Release 1.1's partition and top built from the changed shared scripts were byte for byte V3's, and the ECO did not build again. On that build, with the configurations of commit 9e1963f, the two shipped configurations of the 800 MHz grade were signed off again one after the other (G9)::

    SIGNOFF PASS rpe_engine: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
    SIGNOFF PASS rpe_top_eco1: 32 passed; not applicable: antenna, rebuilt

The ECO's two planted faults were caught again. Release 1.1's top, which is the ECO's start and is not shipped, was not signed off again, and no ``make signoff`` over all five configurations from one clean checkout was run at that point. Release run V4 did both later, with SIGNOFF PASS at all five configurations (run record of release 1.3).

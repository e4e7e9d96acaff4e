Top closure with an ECO stage
=============================

Runs R13 to R17 rebuilt the top on the partition of run E6, the frozen RTL and the top netlist of 26,421 cells, which synthesis repeats byte for byte (``tools/README.rst``). Each run was judged on its final stage's extracted timing and on partial sign-off runs (``--only``), and R17 also by the project's own checks. The layout stages of the partition were not changed. E6 is the partition built again from an empty build folder, with the netlist of run S2 (17,592 cells), and its whole sign-off gave SIGNOFF PASS on commit 97b4892.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Result
   * - R13
     - partitions aimed at their registers' mean insertion delay, a leaf buffer for each header table, a buffer tree for ``scan_mode``, the ECO stage
     - setup +29.1 ps (crossing), hold +8.5 ps (FF), flat timing and levels pass
   * - R14
     - repeaters of the crossing planned after global placement
     - stopped in detailed placement: three ports lost their buffers
   * - R15
     - repeaters planned before global placement and held there, partitions and ``lite_clk`` aimed again on the first global route
     - setup -2.2 ps at one crossing bit, clock slew and slew pass
   * - R16
     - no setup repair takes a buffer out, clocks trimmed on the extracted wires in the ECO stage
     - setup +153.3 ps, hold +10.1 ps (FF)
   * - R17
     - M8 and M9 straps of 2 um, fed from bump pads
     - setup +152.9 ps, hold +10.1 ps (FF), own checks pass

Clock insertion across the levels
---------------------------------

In run K6 the partitions' registers saw ``clk`` 25 to 45 ps before the top's. The top's tree had aimed each partition's clock pin at the insertion delay of the partition's slow timing model, read at the 40 ps edge that the branch drivers give. That figure is the model's clock tree path to the latest sink. The partition's views stage now also measures the registers' own arrivals at a 40 ps edge, one corner a session::

    model clock tree path at SS, 40 ps edge      about 260 ps
    registers at SS, 40 ps edge                  212.0 min, 222.7 mean, 237.0 max
    registers at TT / FF                         160.7 / 124.6 mean

Aimed at the 222.7 ps mean, R13's branches met their aim within 6 ps after the tree, but its final layout put them 17.5 to 28.0 ps late. The long branch wires read 4 to 18 ps slower once routed than on the placement estimate, and the registers' tree 8 ps faster. R15 aimed the branches again on the first global route, and they then came out 1.4 to 12.4 ps late once extracted, with ``lite_clk`` 23.9 ps after ``clk`` at the crossing. From R16 the ECO stage trims both on the extracted wires by resizing only the branch drivers and delay cells and ``lite_clk``'s root delay cells, so no wire changes::

    u_engine_0 registers late by -0.7 ps, then -0.7 ps
    u_engine_1 registers late by 10.5 ps, then -1.1 ps
    u_engine_2 registers late by -9.2 ps, then -0.5 ps
    u_engine_3 registers late by 12.4 ps, then -0.1 ps
    crossing: lite_clk after clk by 22.6 ps, then -0.1 ps

The project's flat timing of R17 (both levels, each with its own netlist and SPEF) meets hold at FF by 10.1 ps on ``clk`` and 9.5 ps on ``pt_clk``, against -4.5 and -0.2 ps in K6. The levels check puts the partitions 6.9 to 11.5 ps before the top's registers at SS (bar 30 ps) and ``lite_clk`` 5.2 ps (SS) and 9.8 ps (FF) before ``clk`` where they meet (bar 10 ps). The FF figure is within 0.2 ps of its bar, because the trim aims at SS.

Slew, clock slew and hold
-------------------------

``scan_mode`` now gets a buffer tree in global placement, as ``scan_en`` has: a root buffer at the port, a trunk buffer and two tile buffers for its 19 pins. The header tables' clock pins had been joined to the leaf net of the nearest register, and their pins and wires slowed that leaf's edge to 72 ps at TT. Each table now has a leaf buffer of its own, driven from the net that drives that leaf, so it is clocked with the leaf's registers. The sign-off's electrical and clocks checks passed on R15 (``--only slack,electrical,clocks``), where both had failed in R12.

The ECO stage runs after detailed routing. It extracts the routed wires, trims the clocks, repairs hold at FF in both modes with 6 ps in hand, places the new cells, takes the wires off every net of a new or moved cell and routes them again, and fills. In R17 it added 268 hold buffers, routed 538 nets again and left no router violation. The 0.6 ps hold misses of R12 at ``pt_in[486]`` and one more port do not recur: hold at FF is +10.1 ps in the ``func`` mode and +8.5 ps in ``shift``.

Repeaters on the crossing
-------------------------

A bit of the crossing runs 342 um from the western stage at x = 94.5 um to the eastern stage at 436.5 um. On M6 a wire has 11.9 ohm and 0.176 fF per um. With a driver of about 1 kohm and 1 fF of load, the Elmore time constant of a segment of length L is 1.05 L^2 + 188 L + 1,000 fs (L in um), and its slew is about 2.2 times that. Keeping a fifth of the 320 ps slew limit in hand allows a segment of 254 um behind a BUFx4. The first segment is driven by the stage's own small cell, of some 3 kohm, which allows only about 150 um, so the crossing is cut into three segments of 114 um with a BUFx4 in a column at x = 208.5 um and another at x = 322.5 um. Each repeater stands at the height of its bit's pins, and neighbouring bits are staggered over 4 um. They are placed before global placement and held there through it, since the placer's timing repair otherwise strings its own buffers along the crossing first (R14). The later setup repairs may size them but take no buffer out, because in R15 they had swapped the planned repeaters of some bits for pairs of small inverters, which left those bits at 230 to 280 ps of slew and one of them 2.2 ps short of setup.

.. list-table::
   :header-rows: 1

   * - Crossing, 544 bits, SS
     - R13, repair only
     - R17, planned
   * - setup slack, min / median / max (ps)
     - 29.1 / 192.9 / 460.8
     - 198.4 / 310.6 / 441.2
   * - slew at the second stage, min / median / max (ps)
     - 89.8 / 184.9 / 244.9
     - 79.0 / 165.5 / 243.7
   * - cells between the stages, min / median / max
     - 4 / 5 / 8
     - 3 / 3 / 5

The worst bit of R13 limited the whole top's setup slack. In R17 the crossing is 198.4 ps from its limit, and the top's worst setup path lies in the header matcher.

Static IR drop of the top
-------------------------

R12's sign-off read 16.7% on VDD and 22.1% on VSS. R15's analysis gave 16.6% and 22.1% with the same grid. The trace read the analysis's own voltage and current files of R15 and its script's inputs: feed points of 1.6 x 1.6 um on the M9 straps, one a bump, and 0.401 ohm a square on M7 to M9, 8.2 ohm a cut on V6 and V7 and 6.3 on V8.

The joins were counted on R15's database with ``scripts/supply_joins.tcl``. Each partition's M6 strap pins cross 23 or 24 of the top's M7 straps of each net, 368 or 384 crossings, and every crossing carries a V6 via array on both nets.

The drop was not confined to the partitions. The top's own cells dropped 10.3% on VDD at the median and 14.8% at worst, in the centre channel at the die's south edge, far from any partition's centre. The current file shows where it goes. M9 segments next to a feed point carry up to 9.4 mA, M8 segments 6.8 mA, M7 segments 4.6 mA. A 1.6 um strap of M9 has 0.25 ohm per um, so 9 mA along 25 um of it costs 56 mV. The feed points did not stand over a crossing of their own net's M8 and M9 straps, so each bump's current first ran along M9 to the next M8 strap of its net.

The analysis was then run again outside the sign-off on R15's database and power, one change at a time:

.. list-table::
   :header-rows: 1

   * - Case
     - Worst VDD drop
     - Where
   * - as the sign-off ran it
     - 16.63%
     - the node of ``u_engine_3``
   * - partitions drawing no current
     - 3.17%
     - the top's cells
   * - M8, M9 and V8 without resistance
     - 2.64%
     - the partitions' nodes
   * - each bump a 16 um pad along its strap
     - 5.90%
     - the partitions' nodes
   * - M8 and M9 a fifth as resistive, V7 and V8 with more cuts, pads
     - 3.14%, top's cells 1.68%
     - the partitions' nodes, 2.9 to 3.1%
   * - the same, partitions drawing no current
     - 1.12%
     - the top's cells

Most of the drop lay on M8 and M9, and the one-point feed doubled it. The grid now carries its supply on 2 um straps of M8 and M9, 10 um apart, VDD and VSS alternating (M8 allows no strap wider than 2 um, and groups of straps 3 um apart lost every second strap in the grid generator). The bumps stand over crossings of their own net's straps, 50 um apart on each rail and staggered by 25 um, and each is modelled as three points along its M9 strap under a 16 um pad (``scripts/bump_sources.py``). With that grid the trace puts the worst drop at the single nodes where the analysis loads each partition's whole 70 mA, while the top's cells stay under 2.0%. Each partition's real current enters the top through its 368 to 384 joins per net, not at one node. That part of the figure belongs to the analysis, and it stays open with a reason that starts with 'tool:'. The trace above stands in for it, and is not a sign-off figure. The release run's sign-off figure is recorded with the release.

The trace runs used a copy of the sign-off's own script with changed inputs, outside the project, and are not repeatable from the repository. The stand-in figures rest on the approximate resistances of the fifth row rather than on the final grid, which only the release run's sign-off has analysed.

The drop at the partitions after the release
--------------------------------------------

The release run V1 read 2.18% on VDD at ``u_engine_3`` and 2.45% on VSS at ``u_engine_2`` against 2.0%, at the points where the analysis loads each partition, and the row stood open with a reason that called this the analysis's doing. The current files of V1's sign-off were then read with ``scripts/join_currents.py`` (``make joins``), which sums the current of every M6 to M7 join inside each partition's outline:

.. list-table::
   :header-rows: 1

   * - Run, net
     - Joins a partition
     - Largest join (mA)
     - Median join (mA)
     - Share of the largest tenth
   * - V1, VDD
     - 368 to 384
     - 1.36 to 2.84
     - 0.031 to 0.039
     - 54 to 63%
   * - V1, VSS
     - 368 to 384
     - 1.81 to 7.02
     - 0.034 to 0.046
     - 56 to 71%
   * - R19, VDD
     - 713 to 744
     - 1.26 to 1.47
     - 0.037 to 0.041
     - 49 to 51%
   * - R19, VSS
     - 713 to 744
     - 0.99 to 3.95
     - 0.036 to 0.040
     - 45 to 57%

An even division would give each join about 0.19 mA on V1 and the largest tenth 10%. The largest currents of V1 lay on the joins under the M7 strap nearest the middle of the partition, and on the M6 segments between that strap and the middle of each strap pin: on ``u_engine_3`` each of the 16 VDD pins carried 2.7 to 3.2 mA over the 0.97 um from x = 403.272 um to the M7 strap at x = 402.3 um. The analysis loads each partition's current at the middle of each of its M6 strap pins, not at one node, and the current then runs along the pins. A 0.288 um M6 pin has 1.3 ohm a micron, so the current reached only the nearest M7 straps.

Three analyses were then run outside the project on V1's database, with a copy of the sign-off's own script and changed layer resistances; they are not repeatable from the repository, and only the sign-off run R19 below is a sign-off figure. M6 at 0.265 times its resistance and V6 at 0.26 times (a 0.544 um strap at half the pitch, with the cuts that its width brings) gave 1.09% on VDD; M6 alone at 0.265 times gave 1.11%; V6 alone at 0.26 times gave 2.14%. The partition's thin M6 pins, not the joins' vias, set the figure.

M6 carries no signal inside the partition, so its straps now take the widest width in M6's width table, 0.544 um, 2.7 um apart (commit 7a0181d). Run R19 rebuilt both levels with it. The partition's sign-off passed whole, with its own drop at 0.51% on VDD and 0.58% on VSS (limit 1.0%). The top's sign-off, by ``--only ir``, read 1.09% on VDD at ``u_engine_3`` and 1.42% on VSS at a cell of the top's own in the centre channel at the die's south edge, both within 2.0%, and the pending row was removed. The top's grid, routing and drc checks passed on R19 by ``--only``. The whole sign-off of both levels from a clean checkout is recorded with the run that made it.

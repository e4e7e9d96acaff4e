Routing the partition
=====================

Runs E2 to E5 took the partition with upright macros through scan stitching, the clock tree, timing repair, routing and extraction to GDS and its timing views, all on the working tree after 0949efe. E2 was the first route, on the synthesized netlist of 18,108 cells, and stopped at the fill after leaving 18 markers. E3 is the flow run by make on the same netlist after the pins had moved to the grid stage. E4 ran on the netlist of 17,592 cells that synthesis gave for the RTL of 028e8f5, with a buffer at every port, and E5 on the same netlist with a halo of 3 um below the macros.

Pins against the straps
-----------------------

The first detailed route left 18 markers that did not clear in 40 minutes of repair passes, all on M5 at the south edge: six end-of-line keep-out, six spacing and six short markers, in groups of three at x = 125.68 to 125.86 um and 131.06 to 131.23 um, y = -0.02 to 0.08 um (the router's summary is kept with the tools' log excerpts, run E2).

The markers stand 5.38 um apart, at the VSS straps on M5. The pins had been placed in the floorplan stage, before the grid existed, so some pins lay on or beside a strap. The pins are now placed in the grid stage after the straps, which left 116 slots out, and at four-track spacing over the 52.08 um below the middle pair and its two channels. A scratch route with pins at two-track spacing had also left markers where the M4 access of neighbouring pins met. The next route closed with no marker.

The first fill stage stopped because it found no fillers for the LVTN rows, since rows with LVT and SLVT cells need fillers of their own flavour. The stage now fills with the fillers of all three flavours.

Congestion
----------

Global routing starts with overflow on about 19,400 gcell edges, because the macros close M2 to M4 over 45% of the partition, and clears it in its extra passes. The router names the mouths of the channels below the macro row as the tightest areas, with 8 to 9% of the die above what detailed routing can fill. A scratch run at a placement density of 0.60 ended with its last markers at such a mouth. The placement density was lowered to 0.45 to spread the band. At 0.45 the detailed route closed, though its last markers again sat at the mouth below the channel between groups 4 and 5 and took most of its time.

Port buffers
------------

The layout and timing checks of the sign-off command, run on E3, passed placement, grid, macros, parasitics, corners, slack, routing, clocks, the constraints, power and IR drop, and failed one item::

    FAIL  electrical   12 of 13 items passed, 270 s
            fail port_buffers: 44 ports meet logic with no buffer or pad between: alert_ready, cfg_addr[12], ...

Detailed placement now puts a ``BUFx4`` at every port and one behind ``scan_mode``, which the port buffering passes by because the constraints hold it by case analysis. E4 added 224 port buffers.

Last markers of E4
------------------

The detailed route of E4 did not close in its 40 minutes and left 22 markers, all at the mouth of the channel between groups 4 and 5, where the router found more nets than tracks::

    Violations left: 7 Short on M3, 5 Short on M5, 4 Lef58EolKeepOut on M2, ...
      6 at ( 169.01 42.76 ) - ( 169.47 43.33 ): more nets than tracks
      5 at ( 167.17 42.90 ) - ( 168.26 43.14 ): more nets than tracks

The route repair stage took the wires off the 29 nets at those markers and routed them again, which left 16 shorts at the lowest pins of group 4's bank (x 161.5 to 163.9 um, y 42.9 to 43.9 um). Global routing had named this mouth the tightest area, at 136% of what detailed routing can fill. Three scratch trials followed. Partial placement blockages of 30% below the five mouths of the row's pairs stopped detailed placement, because the endcaps under them are fixed. A 35% cut of global routing capacity on M2 to M5 at the seven mouths still left 66 markers after 12 minutes of detailed routing, when it was stopped. A halo of 3 um instead of 1.08 um above and below every macro, which removes the rows just below the macro row, moved the tightest area away from the mouths (119% at 92.3, 38.8 um, against 136%) and routed with no marker in 5 minutes. Run E5 is that change, made by the floorplan stage. The final stage of E4 extracted the route with its faults, so the timing figures of E4 are estimates around those 16 nets.

The sign-off command's layout and timing checks on E4 passed the port buffers and failed only the routing, on the same 16 shorts::

    FAIL  routing      3 of 7 items passed, 384 s
            fail shorts: 16 shorts: _05476_ to net1203 on M2 at 163.919 43.893 um, ...

Results
-------

.. list-table::
   :header-rows: 1

   * - Stage
     - E3, 18,108 cells
     - E4, 17,592 cells, port buffers
     - E5, as E4, halo of 3 um
   * - global placement, setup WNS SS, ideal clocks (ps)
     - +19.4
     - +27.1
     - +14.8
   * - detailed placement, setup WNS SS, ideal clocks (ps)
     - +67.7
     - +26.3
     - +91.9
   * - clock tree, latency and skew of the tree builder (ps)
     - 234.8 to 261.3, 26.5
     - 219.0 to 242.1, 23.1
     - 243.6 to 271.2, 27.6
   * - timing repair, setup SS / hold FF (ps)
     - +165.2 / +10.0
     - +168.1 / +10.0
     - +165.5 / +10.0
   * - hold buffers of the timing repair stage
     - 612
     - 470
     - 583
   * - hold buffers of the global route stage
     - log not kept
     - 313
     - 525
   * - global route, setup SS / hold FF (ps)
     - +149.0 / +10.1
     - +78.0 / +10.7
     - +108.7 / +11.9
   * - global route overflow
     - 0
     - 0
     - 0
   * - router markers after fill
     - 0
     - 16 (after route repair)
     - 0
   * - final, setup SS / hold FF, extracted (ps)
     - +178.5 / +8.3
     - +125.1 / +11.0
     - +144.6 / +10.8
   * - TNS (ps)
     - 0
     - 0
     - 0

The worst setup path of E4 after global routing runs from the row buffer's read pointer through 15 gates into the flow context's record bitmap, with 38 ps of clock skew against it. In E5 the worst extracted setup path is the ``cfg_valid`` input into ``u_config.table_id``, and the worst hold path runs between two header queue registers. The timing models of E5 give a clock-to-output of 379.6, 261.4 and 194.3 ps at the slow, typical and fast corners, and insertion delays of 189.6 to 255.9 ps at the slow corner. The byte-class map is the latest sink at SS (292.4 ps, against 199.9 ps for the earliest register, derates included), and the hold repair pays for that at the SRAM inputs. Equivalence with the RTL was proved on the placed and the routed netlists of E4 and E5 with ``scan_en`` and ``scan_mode`` held at 0. A whole sign-off was not run, and LVS and DRC of the GDS were not run.

Sign-off checks of E5
---------------------

The layout and timing checks of the sign-off command passed all 14 items on E5 (``--only layout,timing``, 11 minutes), with antennas not applicable since the kit has no antenna rules::

    figures: die_area_um2=21783 core_area_um2=18742 cell_area_um2=3372.1 wire_length_um=2.6303e+05 power_mw=33.311
             period_ns=1.25 setup_slack_ns=0.14663 hold_slack_ns=0.010239 timed_endpoints=21216
    SIGNOFF PARTIAL rpe_engine (not signed off): 14 passed; not applicable: antenna; not run: lock, design, ...

.. list-table::
   :header-rows: 1

   * - Figure
     - E5
   * - setup slack, functional mode, SS / TT / FF (ps)
     - +146.6 / +260.1 / +318.6
   * - hold slack, functional mode, SS / TT / FF (ps)
     - +34.6 / +21.2 / +10.2
   * - setup and hold slack, shift mode, SS and FF (ps)
     - +5,596.6 and +10.2
   * - clock latency, skew, slew at the registers
     - 230.6 ps, 21.7 ps, 31.3 ps
   * - skew at the port registers (ps)
     - 12.6
   * - static IR drop
     - 0.59% (4.15 mV), limit 1.0%
   * - power at the top's workload
     - 33.3 mW, of which the macros 27.4 mW
   * - placed cells, cell area
     - 20,752, 3,372 um2
   * - router markers
     - 0

The figures of paths through the SRAMs are estimates, because their timing views are typical only. The power and IR drop of the macros are what their Liberty states.

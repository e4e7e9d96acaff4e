Sign-off of the top
===================

The top was signed off whole once, on run R12 (the committed netlist of 028e8f5's RTL, laid out by the flow of 6f14dd5), from a clean checkout of 6f14dd5 with ``signoff run signoff/rpe_top.toml --record``. The partition's report was its SIGNOFF PASS on acf1d2d.

::

    FAIL  structure    5 of 6 items passed, 77 s
    FAIL  crossings    2 of 5 items passed, 220 s
    FAIL  electrical   9 of 13 items passed, 984 s
            fail slew/func/SS: 19 pins over; worst u_core_reset.u_mode_inverter/A 0.5101 ns (at most 0.32), ...
    FAIL  slack        40 of 42 items passed, 990 s
            fail hold/func/FF: -0.000619 ns (at least 0), pt_in[486] to u_passthrough.first_stage[486]$_DFF_P_/D; 2 of 18474 endpoints miss, ...
    FAIL  ir           0 of 2 items passed, 1908 s
            fail drop/VDD: 16.701 % (at most 2), 117 mV at u_engine_3 (403.272, 43.47)
            fail drop/VSS: 22.146 % (at most 2), 155 mV at u_engine_3 (403.272, 43.086)
    FAIL  clocks       20 of 22 items passed, 2388 s
            fail slew/func/TT: 71.902 ps (at most 60), u_header_match.g_bank[1].u_bank.header_only[3]$_SDFF_PP0_/CLK; 10 of 8420 pins over
    PASS  drc          3 of 3 items passed, 2892 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        6 of 6 items passed, 0 s
    SIGNOFF FAIL rpe_top (not signed off): 23 passed; failed: structure, crossings, ir, slack, clocks, electrical

Two failures were in the configuration. The AXI4-Lite address bits 1:0 and the write strobes are unread, as the interface specification ignores them, and were not listed under ``[[allow]]``. The reset pins were listed as a synchroniser crossing, while the check calls a raw reset into its synchronizer's stages a reset crossing. Both are mended in the configuration, and ``--only structure,crossings`` on the same layout then passed (7 of 7 and 5 of 5 items). The whole run was not repeated.

The other four failures are open and listed as pending items: slew on the ``scan_mode`` net, hold at two ``pt_in`` ports by 0.6 ps, clock slew at TT on ten register clock pins, and the static drop. The drop is reported at one node per partition, at the partition's centre, where the analysis loads the partition's 49.2 mW. The partition alone dropped 0.59% from its own strap pins. The cause at the top has not been traced.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - setup slack at SS, TT, FF (func)
     - +72.7 ps, +270.6 ps, +325.9 ps
   * - hold slack at FF, TT, SS
     - -0.6 ps, +7.3 ps, +17.9 ps
   * - clock latency, skew at the top's registers
     - 447.0 ps, 54.8 ps
   * - skew at the port registers
     - 33.4 ps
   * - router violations, DRC violations
     - 0, 0 (135,747 markers in rules that stock blocks break too, not judged)
   * - power on the workload, of it in macros (each partition at its own run's 49.2 mW)
     - 232.6 mW, 210.8 mW
   * - static IR drop
     - 22.1% (155 mV), limit 2.0%
   * - cells placed at the top, in all with the partitions
     - 39,024, 96,922
   * - die, as the declared outline
     - 530.928 x 241.92 um, 128,442 um2

Bench, coverage, mutants, gate-level runs, equivalence and the RTL check passed, and so did LVS, which traced metal and vias to the cells' pins (ASAP7 has no LVS deck) and took the SRAMs as their LEF pins. The header tables have only a typical timing view.

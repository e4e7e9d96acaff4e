Sign-off of the partition
=========================

The partition was signed off whole three times on run E5's layout (the 17,592-cell netlist of 028e8f5, routed by the flow of c75f7be), each time from a clean checkout of the commit named, with ``signoff run signoff/rpe_engine.toml``. The first run failed, and the second and third passed.

First run, 6c2b830
------------------

Three checks failed::

    FAIL  structure    5 of 6 items passed, 70 s
            fail unread_input: 2 unread inputs not listed under [[allow]] what = "unread_input": cfg_addr[0], cfg_addr[1]
    FAIL  gatesim      0 of 22 items passed, 794 s
            fail synth/test=workload: fails from ones: %Error: rpe_header_match.sv:125: Assertion failed in rpe_tb.dut.u_header_match: 'assert' failed.
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for rpe_engine: run once with --record, and commit it
    SIGNOFF FAIL rpe_engine (not signed off): 25 passed; failed: gatesim, structure, record

``cfg_addr[1:0]`` is the byte offset within a word, which the engine never reads because every configuration access is word aligned. The two bits are listed under ``[[allow]]`` with that reason.

The partition's gate-level runs start from all ones or from random state, with the top around it as RTL. Every RTL assertion was gated by its module's reset register, which also starts at one, so the matcher's assertion judged the random state before the reset had reached it. Each module with assertions now arms them by the reset with a 16-bit pattern (bb3231a). The arming registers drive nothing but assertions, and the partition's netlist from the changed RTL is byte for byte the one that was laid out.

``runs/signoff.csv`` did not exist. The second run was made with ``--record``, which writes the figures that later runs are held to, and the file is committed as the sign-off command wrote it.

Second run, bb3231a
-------------------

::

    PASS  gatesim      22 of 22 items passed, 874 s
    PASS  mutants      2 of 2 items passed, 1002 s
    PASS  ir           2 of 2 items passed, 1184 s
    SIGNOFF PASS rpe_engine: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - setup slack at SS, FF (func)
     - +146.6 ps, +318.6 ps
   * - hold slack at FF, SS (func and shift)
     - +10.2 ps, +34.6 ps
   * - clock latency, skew, slew at SS
     - 230.6 ps, 21.7 ps, 31.3 ps
   * - skew at the port registers
     - 12.6 ps
   * - router violations, DRC violations
     - 0, 0 (14,007 markers in rules that stock blocks break too, not judged)
   * - power on the workload, of it in macros
     - 49.2 mW, 43.3 mW
   * - static IR drop
     - 0.59% (4.15 mV), limit 1.0%
   * - coverage, lines and branches
     - 99.6%, 99.5%
   * - mutants, all and control
     - 90%, 90%
   * - cells placed, synthesized
     - 20,752, 17,592
   * - die, cell area
     - 21,783 um2, 3,372 um2

The macro power is the Liberty views' own figure with the requirements' powers (1.5 mW per transition bank and for the accept table, 0.8 mW for the other macros) added on top, so the drop is an overestimate. The SRAMs have typical views only and no layout, so their timing is an estimate, DRC and LVS see them as their LEF pins, and ASAP7 has no LVS deck: the check traced metal and vias to the cells' pins. Antenna rules do not exist in the kit.

Third run, acf1d2d
------------------

The third run took the bench of 899e41d, whose new cases catch engine mutants 9, 21, 105 and 106, on the same RTL, netlist and GDS, and held the figures to ``runs/signoff.csv``::

    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS rpe_engine: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

Only mutant 7 survives, a slice-index bit of the header queue's second slot. A reading of the RTL suggests that the later slices of the same vector overwrite what it writes before the vector is read, so that it would not show at the ports, but no run or proof has shown that.

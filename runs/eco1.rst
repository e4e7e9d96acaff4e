Release 1.2 ECO (runs X1 to X3)
===============================

The ECO of release 1.2 adds the engine skip field of ``CTRL`` and the ``REVISION`` register to release 1.1's routed top (specification, Release 1.2). Every run here started from release 1.1's final database of the top, as the release run V2 left it in its build folder (commit 64ecd2b), with the partition's views of the same run. The patched RTL was synthesized as the top is, in 42 s, into 26,932 cells against release 1.1's 26,421: resynthesis moved much of the top's logic, not only the changed cones.

Run X1: reuse judged against the synthesized start
--------------------------------------------------

The first patch took a net of a new cone from the database wherever its structure equalled a net of release 1.1's synthesized netlist, on the ground that synthesis's instance names survive in the database. It copied 241 logic cells and 4 flops, reused 47 start cells, and its sweep removed 99 of the 296 cells of the old cones. Repair added 14 buffers (4 for slew, 10 for hold), no start cell moved, and the incremental route ended with no violation.

The final stage first stopped on its port-buffer check::

    Error: final.tcl, 13 ports: 1 ports meet logic without a buffer, such as m_axis_tready

The copied cone of ``alert_sent`` read the port net itself. Port leaves are now taken at the output of the port's buffer.

The sign-off's logic group then failed the rtl check on the new skip flops and all that reads them::

    FAIL  rtl          5 of 6 items passed, 393 s
            fail registers: 39 of 8422 registers' next states differ from the RTL: u_alert_merge.alert_sent, u_config.bytes[0], ...

The skip flops' cone reused nets such as ``_13104_``, an inverter that reads ``_01365_`` in the synthesized netlist but ``_02559_`` in the database: release 1.1's repairs had rewired gates whose names survive. A structure that matches the synthesized start therefore says nothing about the database. The patch now compares structure with the database netlist itself, with buffers and hold cells passed through.

Run X2: reuse judged against the database
-----------------------------------------

The corrected patch copies 247 logic cells and 4 flops and reuses 42 start cells. The sweep removes the same 99 cells. Repair added 5 buffers, so 256 cells were added in all, no start cell moved, and the route ended with no violation. The rtl and frozen checks passed.

The equivalence check against the resynthesized netlist failed on register pairing::

    FAIL  equiv        4 of 6 items passed, 280 s
            fail registers: 1299 of 8423 registers' next states differ from the synthesised netlist: ...
            note: 3 registers of the synthesised netlist have no partner: u_config.cfg_addr[12], u_config.cfg_addr[13], u_config.cfg_addr[14]
            note: 20 registers of the final netlist have no partner: u_config.address[2], u_config.address[3], ...

The cause inside the check was not found. A scratch evaluation outside the project, which set every register output, port and macro pin to 256 random patterns and evaluated each register's D input from the cells' Liberty functions, found every register of the ECO's final netlist equal by name to its namesake in the resynthesized netlist. It is not a proof and is not kept in the project. The sign-off configuration now names as its synthesized netlist release 1.1's synthesized netlist with the same patch, which the patch script writes. Against it the equivalence check passed (6 of 6, 55 s), the registers pairing as they did for release 1.1. The rtl check compares the ECO's final netlist with the patched RTL itself.

The first whole sign-off of the ECO failed the design check with 13 bench runs against the sign-off's limit of twelve. The read of release 1.1's registers (finding E3) now closes the ``count_skip`` run, after a core reset, and no longer stands as a run of its own.

Run X3: whole sign-off of the ECO
---------------------------------

The whole sign-off of the ECO's configuration, on the database of run X2 with the bench as changed above and with ``--record``, gave SIGNOFF PASS::

    SIGNOFF PASS rpe_top_eco1: 30 passed; not applicable: antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (V2, rpe_top)
     - Release 1.2 (X3, rpe_top_eco1)
   * - setup, worst mode and corner
     - +170.1 ps
     - +128.8 ps, ``u_config.address[9]`` to ``u_config.control_word[0]``, func at SS
   * - hold at FF
     - +7.7 ps
     - +7.6 ps, ``pt_in[290]`` to ``u_passthrough.first_stage[290]``, as before the ECO
   * - cells added, removed, resized, moved (frozen check)
     - 
     - 256, 99, 0, 0; pins and outline unchanged; 1,073 nets routed again
   * - static drop, VDD and VSS
     - 1.09%, 1.42%
     - 1.09%, 1.42%
   * - power on the workload
     - 232.4 mW
     - 232.4 mW
   * - DRC
     - 0
     - 0 (270 of the die's 1,350 windows, as the check draws them)
   * - bench, gate simulation, coverage, mutants
     - pass
     - pass: 12 runs, lines 99.55%, branches 99.08%, mutants 30 of 30 and 20 of 20

The recorded figures of ``rpe_top_eco1`` in ``runs/signoff.csv`` come from this run.

Scan
----

The four skip flops went two to each ``clk`` chain, ahead of the chain flop nearest to them, and both chains hold 3,618 flops. The floorplan check on the ECO's DEF with the ECO's chain list passes. With release 1.1's chain list on the same DEF it fails, as finding E1 describes::

    scan flops missing from the chains           4                        MISS
    chain links unlike the netlist               4                        MISS
    floorplan check: 2 misses

The scan-shift check shifted every chain of the ECO's netlist, the two ``clk`` chains of 3,618 flops included, with no mismatch.

Cells
-----

.. list-table::
   :header-rows: 1

   * - Figure
     - X1
     - X2
     - Bar
   * - cells copied from the resynthesized netlist
     - 241 and 4 flops
     - 247 and 4 flops
     - 
   * - start cells reused in the new cones
     - 47
     - 42
     - 
   * - repair buffers
     - 14
     - 5
     - 
   * - cells added
     - 259
     - 256
     - at most 300
   * - cells removed
     - 99
     - 99
     - at most 296
   * - cells moved
     - 0
     - 0
     - 0

The cells removed, named as in the database, are the inverters, gates and repair buffers of the old cones of ``byte_sum``, ``packet_taken``, ``alert_sent`` and bits 0 and 7:4 of the read word that nothing else reads::

    _30553_ _30628_ _30645_ _30658_ _30670_ _36827_ _36828_ _36829_ rebuffer5786 rebuffer5892 _30552_ _30627_
    _30644_ _30657_ _30669_ _36825_ _36826_ rebuffer5785 _30506_ _30540_ _30551_ _30616_ _30620_ _30624_ _30625_
    _30626_ _30633_ _30638_ _30642_ _30643_ _30655_ _30656_ _30667_ _30668_ _36824_ _44886_ rebuffer5768 _30502_
    _30503_ _30504_ _30505_ _30539_ _30550_ _30615_ _30619_ _30621_ _30623_ _30632_ _30637_ _30641_ _30647_
    _30654_ _30660_ _30666_ _36823_ rebuffer5767 _30385_ _30394_ _30401_ _30538_ _30614_ _30617_ _30618_ _30622_
    _30629_ _30631_ _30636_ _30639_ _30640_ _30646_ _30648_ _30653_ _30659_ _30661_ _30665_ _36822_ rebuffer5161
    _30400_ _30532_ _30537_ _30611_ _30612_ _30630_ _30634_ _30635_ _30652_ _30664_ _36821_ rebuffer1356
    rebuffer5160 remap6994 _30651_ _30662_ _36820_ rebuffer1355 _30649_ _30650_ _36819_ _36818_

Timing
------

The ECO stage's own timer, on release 1.1's extracted parasitics before the edits and on its own extraction after them (worst slack, ps):

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup SS before
     - Setup SS after
     - Hold FF before
     - Hold FF after
   * - ``func``
     - +150.5
     - +87.2
     - +9.3
     - +10.3
   * - ``shift``
     - +728.5
     - +728.6
     - +9.3
     - +9.3

The new worst setup path runs from ``u_config.address[9]`` through eleven copied cells of the read multiplexer to ``control_word[0]``, where resynthesis had placed an OR tree ahead of the word. It meets the clock with 87 ps, and with 128.8 ps in the sign-off. Hold is unchanged, because the repaired new paths are no shorter than the start's worst. The four new flops hang on the clock leaf of ``enable``, which the stage routed again: its slew at TT rose to 42.7 ps at ``u_config.skip[3]`` (the sign-off's limit is 60 ps), against 32.2 ps for the worst clock pin of release 1.1's top. The tree was not rebalanced for them.

Not done
--------

No mutant of the bench's draw landed in the new logic, so the skip gating and ``REVISION`` have no mutant figure. The patch was not minimized by hand.

Later: the equivalence tool's proof
-----------------------------------

The equivalence tool's own proof of the final netlist against the patched RTL, which ended without a verdict here, was made in release 1.3's run V4 in two steps through release 1.1's synthesized netlist with the same patch, each proved (run record of release 1.3). ``make eq-eco1`` runs those two steps.

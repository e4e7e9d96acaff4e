Integration
===========

The chip sees Agogo-RPE as one hardened block, ``rpe_top``, with the four scan-engine partitions already inside it. Packets enter on the north edge, alerts and register accesses leave and enter on the south edge, and the packet-buffer read bus passes through from west to east. The chip uses four blocks for 100 Gb/s, each scanning 25.6 Gb/s as the specification derives (Rates). Ports and registers are given in the interface specification, and this document adds what the chip and its software must do around them. Each figure names the run that measured it, as the run records name it.

Ports
-----

Each port belongs to one interface and is timed on one clock. The budget is the part of the clock period that the chip's side of the path may take, for input and output delays alike, counted from the mean arrival of the clock at the block's registers (specification, Port budgets).

.. list-table::
   :header-rows: 1

   * - Interface
     - Ports
     - Edge
     - Clock
     - Period
     - Outside budget
   * - ingress
     - ``s_axis_tdata``, ``tkeep``, ``tlast``, ``tuser``, ``tvalid`` in, ``s_axis_tready``, ``s_axis_engine_ready`` out
     - north
     - ``clk``
     - 1,250 ps
     - 500 ps
   * - alerts
     - ``m_axis_tdata``, ``m_axis_tvalid`` out, ``m_axis_tready`` in
     - south
     - ``clk``
     - 1,250 ps
     - 550 ps
   * - register access
     - ``s_axil_*``
     - south
     - ``lite_clk``
     - 2,500 ps
     - 1,100 ps
   * - pass-through
     - ``pt_in`` in, ``pt_out`` out, 544 bits each
     - west in, east out
     - ``pt_clk``
     - 1,000 ps
     - 450 ps
   * - scan data
     - ``scan_in[20:0]``, ``scan_out[20:0]``
     - south
     - the chain's own (see Scan)
     - that clock's
     - 450 ps
   * - scan control
     - ``scan_en``, ``scan_mode``
     - south
     - held constant in each mode
     - 
     - 
   * - resets
     - ``rst_n``, ``lite_rst_n``
     - south
     - asynchronous
     - 
     - none, the path inside is bounded at 1,250 ps
   * - clocks
     - ``clk``, ``lite_clk``, ``pt_clk``
     - south
     - 
     - 
     - 

Every input goes to a register through at most the first stage's logic, and every output is driven by a register, so the part of each path inside the block holds only the pin wire, a port buffer and the register. The block's constraints assume a ``BUFx4_ASAP7_75t_R`` driving each input and 10 fF on each output. In the ``shift`` mode every port takes 4,000 ps of the 10 ns period outside, on the clock of the registers behind it. At the top the registers of the ports lie within 33.4 ps of one another in clock arrival (run R12, sign-off on 6f14dd5).

Clocks
------

``clk`` runs at 800 MHz and ``lite_clk`` at 400 MHz. ``lite_clk`` must come from the same divider as ``clk``, with rising edges aligned at the block's pins within 20 ps. The block times the paths between the two domains as synchronous and has no synchronizer between them. Its own trees bring both clocks to the registers where the domains meet with the same insertion delay, within 10 ps, and its constraints add the 20 ps of pin skew to the setup and hold uncertainty of every path between the two. The chip must therefore align the two pins and must not skew one against the other to balance the insertion delays that the timing views state: the block has balanced them already, and a path between the domains would lose the skew that the chip adds. On the final layouts the two clocks reach the registers where the domains meet 0.4 ps apart at SS and 4.6 ps apart at FF (run M3, the project's levels check).

``pt_clk`` runs at 1.0 GHz and is asynchronous to the other two. Its insertion delay is in the timing views too. No path joins ``pt_clk`` to the other clocks inside the block.

The sign-off read a clock latency of 425.1 ps and a skew of 38.9 ps at the top's ``clk`` registers at SS (run M3).

Pass-through
------------

``pt_out`` equals ``pt_in`` exactly two ``pt_clk`` cycles earlier, as the packet buffer's timing plan assumes. The bus runs on its own clock, has no reset and touches no other logic in the block, and its validity is carried inside it. Its two stages sit at the west and east ends of the block's spine, and each side of the bus has 450 ps of its 1.0 ns period outside the block. Between the stages each bit crosses about 342 um of the spine in one cycle.

The chip may clock ``pt_clk`` with no relation to ``clk`` or ``lite_clk``, since the block assumes none. On the release layout ``pt_clk`` meets setup with +193.3 ps at SS and hold with +11.0 ps at FF (run M3, the project's flat timing).

Resets
------

``rst_n`` resets the core domain and ``lite_rst_n`` the AXI4-Lite front end. Both are active low and asynchronous at the pins, and the chip can assert and release them at any time. Each passes a two-flop synchronizer in its own domain, which asserts the reset as soon as the pin falls. The AXI4-Lite front end is in reset from at most three ``lite_clk`` cycles after ``lite_rst_n`` falls until two to three cycles after it rises. The core reset passes two more flops on its way to the engines and to the top's units, so the core domain is in reset from at most five ``clk`` cycles after ``rst_n`` falls until four to five cycles after it rises. The AXI4-Lite front end sees a core reset three ``clk`` cycles longer, until seven to eight cycles after ``rst_n`` rises, and takes no access in that time (interface specification, Resets). A low pulse of one clock cycle is enough. The clocks must run while a reset is held, because all other registers reset synchronously.

Either reset may be used alone. A core reset leaves the AXI4-Lite front end, the pass-through, the memories and the staged words of the table windows as they are. An AXI4-Lite reset leaves the core domain and its traffic running. The memories are never cleared, so their content is random after power-up and is kept through every reset. No port takes a transfer while the logic behind it is in reset:

.. list-table::
   :header-rows: 1

   * - Ports
     - While the core domain is in reset
     - While the AXI4-Lite front end is in reset
   * - ``s_axis_tready``, ``s_axis_engine_ready``
     - low, so no beat is taken
     - as the core domain drives them
   * - ``m_axis_tvalid``
     - low, so no alert is sent
     - as the core domain drives it
   * - ``s_axil_awready``, ``s_axil_wready``, ``s_axil_arready``
     - low, so no new access is taken
     - low
   * - ``s_axil_bvalid``, ``s_axil_rvalid``
     - an access taken before the reset reached the front end is answered with SLVERR, a read with zero data
     - low, and an access in progress is dropped without a response
   * - ``pt_out``
     - unaffected
     - unaffected

After either reset the first access is taken once both domains are out of reset. After a core reset ingress stays closed until software sets ``CTRL.enable``.

Ingress
-------

Each packet names its flow and zone in ``tuser`` on its first beat, and ``flow[1:0]`` selects its engine for all beats of the packet. Beats for different engines may interleave beat by beat. The beats of one engine must belong to one packet until its ``tlast``. A single flow is scanned at one byte per cycle across packet boundaries when the upstream reads ``s_axis_engine_ready`` through one register. Read directly, one flow of 64-byte TCP packets with 24 payload bytes runs at 0.857 byte per cycle (28 cycles a packet instead of 24), and a packet without payload takes 5 cycles of its engine instead of 1 (interface specification, Where requests meet). The upstream reaches the full rate of 4 bytes per cycle only when its flows spread over the four values of ``flow[1:0]``, and then with either reading.

The first beat of every packet has ``packet_start`` set in ``tuser``, and no other beat has it.

``s_axis_engine_ready[e]`` may be read directly or through one register. An upstream that sends engine e's beats only while bit e, as it sees it, is high never blocks one engine behind another, even with several beats of engine e back to back, because ingress keeps room for the beats that arrive before the upstream sees the bit fall. A beat for an engine whose bit is low is still taken while ``s_axis_tready`` is high, but it then waits in ingress with ``s_axis_tready`` low from the next cycle, and every engine waits until that engine has room.

Packets for one engine are scanned in order. All packets taken are parsed and scanned, except the beats discarded after a core reset and the packets cut off by the reset itself.

The first packet after a core reset
-----------------------------------

The upstream is not reset with the block and may be in mid-packet. After each core reset each engine therefore discards its beats until a beat with ``packet_start`` arrives. That beat starts a packet that is parsed and scanned normally. The discarded beats are not parsed or scanned, raise no alert and take no packet tag. ``STATUS.discard`` shows which engines are still discarding.

An upstream that was in mid-packet simply carries on, and the rest of that packet is dropped. An upstream that starts at a packet boundary loses nothing.

Software bring-up
-----------------

Ingress stays closed after a core reset until ``CTRL.enable`` is set. After power-up, software brings the block up in this order:

1. Release both resets, with all three clocks running. An access is taken once both domains are out of reset.
2. Read ``ID`` and ``SIZE``, which gives ``GROUPS``, and ``REVISION``, which reads 1 on this block and 0 on release 1.1.
3. Write the prefix and range comparators.
4. Write every row of the header rule tables of each zone that traffic can carry, with unused rules all zero so that their valid bit is clear.
5. Write the engine tables through the broadcast window: the byte-class map, the transition banks of groups 0 to ``GROUPS`` - 1, the accept table and the rule table. Every row is written, with unused accept pairs and rules marked invalid.
6. Write the context-clear command (table 12, row 0, word 0) through the broadcast window.
7. Set ``CTRL.enable``.

A later core reset clears the comparators and ``CTRL``, ``skip`` included, but keeps the tables, so steps 3, 6 and 7 are repeated after it, and ``skip`` is written again with ``enable`` where software counts by engine. The context clear is redundant straight after a reset, which also clears the row-valid vectors, but it is harmless and keeps one sequence for both cases.

Rows are written word by word in ascending order, and the last word writes the row. A row written through the broadcast window must not be interleaved with a row written to one engine, because each engine keeps one set of staged words for both windows.

Table changes in service
~~~~~~~~~~~~~~~~~~~~~~~~

Header rules and comparators can be rewritten during traffic. A packet in the matcher at the time may see old and new values.

A DFA reload (byte-class map, transition banks or accept table) must be followed by the context clear, because the saved rows hold states of the old DFA. A packet that has already taken its states when the clear arrives scans on with them, but its row stays invalid, so no later packet takes states older than the clear. Packets that are scanned while the tables change may see old and new rows, so the upstream should hold the engine's flows, and software should wait until the packets already taken have been scanned, before it loads and clears. ``STATUS.idle`` shows when nothing of an engine is left in the block. A change of the rule table or accept table that gives content bits a new meaning also needs the clear, because the saved bitmaps still hold the old bits.

Alerts
------

Alerts leave on ``m_axis``, one 64-bit record per beat, in the format of the interface specification (Alerts). The alerts of one engine leave in the order they fire. The order between engines, and between an engine and the header matcher, is free.

The block sends at most one alert per cycle. While ``m_axis_tready`` is low, alerts collect in the engines' alert FIFOs. An engine whose FIFO is full stops scanning, and ingress closes behind it, so the consumer should keep ``m_axis_tready`` high.

Scan
----

The block has 21 chains, each within one clock domain. In the ``func`` mode ``scan_en`` and ``scan_mode`` are held low. In the ``shift`` mode both are high, all three clocks run at 10 ns (100 MHz) from their pins, and each chain shifts on the clock of its own domain. ``scan_mode`` high turns every clock gate on and passes both reset pins straight through their synchronizers, so the test controller drives the resets directly. Capture takes ``scan_en`` low with ``scan_mode`` held high. Only the ``func`` and ``shift`` modes are timed.

Each level's chains are stitched by location in its global placement, and the chain list of that stage (``scan_chains.tsv``), handed off with the level, gives their flops in order. The lengths below are those that the scan-shift check shifted through the final netlists of runs M3 and M4.

.. list-table::
   :header-rows: 1

   * - Scan input and output
     - Clock
     - Registers
     - Flops
   * - ``scan_in[4e]``, ``scan_in[4e+2]`` and their ``scan_out``, e from 0 to 3
     - ``clk``
     - chains 0 and 2 of engine e
     - 1,187
   * - ``scan_in[4e+1]``, ``scan_in[4e+3]`` and their ``scan_out``, e from 0 to 3
     - ``clk``
     - chains 1 and 3 of engine e
     - 1,188
   * - ``scan_in[16]``, ``scan_out[16]``
     - ``clk``
     - the top's core registers
     - 3,544
   * - ``scan_in[17]``, ``scan_out[17]``
     - ``clk``
     - the top's core registers
     - 3,544
   * - ``scan_in[18]``, ``scan_out[18]``
     - ``lite_clk``
     - the AXI4-Lite front end
     - 96
   * - ``scan_in[19]``, ``scan_out[19]``
     - ``pt_clk``
     - the pass-through
     - 544
   * - ``scan_in[20]``, ``scan_out[20]``
     - ``pt_clk``
     - the pass-through
     - 544

All chains shift together, so a pattern takes as many shift cycles as the longest chain has flops. The top's two ``clk`` chains, of 3,544 flops each, set that figure: 3,544 cycles, or 35.44 us at 100 MHz, for each pattern, while the next pattern's load overlaps the last one's unload. The partitions' chains alone would need 1,188 cycles (11.88 us). Cutting the top's 7,088 ``clk`` scan flops into chains of the partitions' length would take six ``clk`` chains at the top instead of two. Each added chain is a new ``scan_in`` and ``scan_out`` pair that the chip must connect to its test controller, so no chain is added and the shift time stands at 35.44 us a pattern.

Power
-----

The block has one supply, VDD, and one ground, VSS. It carries its own grid up to M9 over the whole outline: M8 and M9 straps, 2 um wide, stand 10 um apart for each net, VDD and VSS alternating every 5 um, and the M9 straps are the block's supply pins. Signals route up to M7.

The drop analysis assumes the chip's bump array over the block. The bumps of each rail stand 50 um apart in both directions, and the VDD and VSS arrays are offset from each other by 25 um in both directions. Each bump has a 16 um pad centred over a crossing of its own net's M8 and M9 straps, with the first VDD bump at (20, 20) um and the first VSS bump at (45, 45) um from the block's lower left corner. That gives 55 VDD and 40 VSS bumps. The analysis models each pad as three points along its M9 strap, 6 um apart. The chip must feed the block at least that densely. If it feeds the block at wider spacing, the drop inside the block rises and must be analysed again.

Static IR drop is limited to 3% per rail. The drops of the top and of the partitions add, so the limit is shared between the levels: 2.0% (12.6 mV) for the top, from the feed points on its M9 straps to the partitions' M6 pins and the top's cells, and 1.0% (6.3 mV) for each engine, from its M6 pins to its cells and macros (specification, Power and IR drop). The chip's own drop above the block's supply pins is not part of the 3%. The partition dropped 0.59% (4.15 mV) in its sign-off on its first grid (run E5) and 0.51% on VDD and 0.58% on VSS on the present one (run R19). On the earlier top grid of single 1.6 um straps 50 um apart, fed from one point a bump, the top dropped 16.7% on VDD and 22.1% on VSS (run R12), most of it along M8 and M9. With the present top grid and the partition's first M6 straps (0.288 um, 5.4 um apart) it dropped 2.18% on VDD and 2.45% on VSS (release run V1), the worst at the partitions. The analysis loads each partition's current at the middle of each of its M6 strap pins, and from there the current runs along the pins to the nearest of the top's M7 straps: the tenth of the joins nearest the middle carried 54 to 71% of a partition's current (``make joins``, which reads the analysis's current files). The partition's M6 straps are now 0.544 um wide and 2.7 um apart, which quarters the pins' resistance and doubles the joins (713 to 744 a net), and the top dropped 1.09% on VDD and 1.42% on VSS (run R19), and 1.09% and 1.45% on the release layout (run M1), within its 2.0%.

The analysis uses 1.5 mW per transition bank, 0.8 mW per other engine macro and 1.2 mW per header macro, and the activity of the workload run for the cells. On the workload a partition draws 49.2 mW, 43.3 mW of it in its macros (run E5, sign-off), and the block 232.6 mW, 210.8 mW of it in macros, with each partition at that figure (run R12, sign-off on 6f14dd5). Both are estimates, as are the drops, because the macros' share is their typical-only Liberty figure with the requirements' powers added on top.

Partition abstract
------------------

The four engines are placed copies of the partition ``rpe_engine``, whose abstract and timing models are handed over with the block. The abstract is 255.312 x 85.320 um. It blocks M1 to M6 over its whole outline and no further, and allows mirroring in x and y, because the southern copies are placed MX. Its 229 signal pins are on M5 along 34.08 um of its south edge, and its supply pins are its M6 straps, which the top joins from M7. Every port of the partition is registered on both sides of its edge, and 700 ps of the 1,250 ps period are left outside it (specification, Port budgets).

The timing models, one for each of the SS, TT and FF corners, were each written in a session with that corner alone and from the functional constraints without the outside driver. Each states the clock pin's insertion delay as a table over the edge rate at the pin. That table gives the clock tree path to the latest sink, about 260 ps at SS at a 40 ps edge, which lies some 37 ps beyond the registers' mean. Beside each model, ``rpe_engine_CORNER_clock.txt`` states the registers' own insertion delay at a 40 ps edge: 222.7 ps mean (212.0 to 237.0 ps) at SS, 160.7 ps at TT and 124.6 ps at FF (run E6). The top's tree aims each partition's clock pin that mean ahead of the top's registers, and another block that uses the partition should do the same. In the final top the partitions' registers see ``clk`` 7.8 to 13.3 ps before the top's registers at SS and 3.4 to 12.3 ps before at FF (run M3, the project's levels check). Every arc of the models through an SRAM is an estimate, because the SRAMs have a typical-only view, derated by 10% each way.

Hand-off views
--------------

``make handoff`` collects the views of each level in a folder of its own, ``build/handoff/rpe_top`` and ``build/handoff/rpe_engine``. The top's views come from its layout of ``rtl/`` by the layout flow (``build/rpe_top``), with the chain list of its global placement. The partition's views are release 1.1's and do not change.

.. list-table::
   :header-rows: 1

   * - View
     - ``rpe_top``
     - ``rpe_engine``
   * - LEF abstract
     - outline, pins and routing blockages
     - the partition abstract above
   * - Liberty
     - one timing model each for SS and FF, with the insertion delays of ``clk``, ``lite_clk`` and ``pt_clk``
     - one timing model each for SS, TT and FF
   * - netlists
     - final netlist, and the synthesized one
     - final netlist, one with supply connections, and the synthesized one
   * - SPEF
     - SS and FF, from one extraction, since the kit has one set of extraction rules
     - SS, TT and FF, from one extraction
   * - SDC
     - the ``func`` and ``shift`` modes at SS and FF, one file each
     - the ``func`` and ``shift`` modes at SS, TT and FF, one file each
   * - GDS and DEF
     - the block's layout with the four engines merged in
     - the partition's layout
   * - scan chain list
     - the top's chains in order, flop by flop
     - the partition's chains in order, flop by flop
   * - cell-list script
     - 
     - the script that derives the restricted list from the installed Liberty, for the chip's other blocks

``build/handoff/MANIFEST.txt`` lists every file handed off with its size in bytes, its SHA-256 and the build stage that made it, or the repository file that it is, with the commit that was built. It is written by ``make handoff`` and says so in its first line.

The macros have only a typical Liberty view, derated by 10%, and the timing models rest on estimates wherever a path touches a macro.

Hand-off constraints
~~~~~~~~~~~~~~~~~~~~

The project's constraints count every port delay from the clock arrival at a reference register, the register nearest the mean arrival of the clock's registers, which they find on the built clock tree with a procedure that the sign-off tool provides. The chip does not have that procedure. The hand-off build therefore writes each level's constraints afresh from its final layout, one file for each mode and corner (such as ``rpe_top.func.slow.sdc``), in a session with that corner alone. In these files each such port delay is a number: the reference register's late clock arrival is added to an input's ``-max`` delay and its early arrival to the ``-min`` delay, and its early arrival is subtracted from an output's ``-max`` delay and its late arrival from the ``-min`` delay. The rest of each file is the project's constraints for that mode as the timer holds them, clocks, uncertainties, case analysis, drivers, loads, exceptions and derates, and no file sources another. The first lines of each file name the reference register of each clock, its arrivals, the mean arrival of the clock's registers and the root of the clock's tree.

The timer also removes the clock pessimism of the part of the tree that the reference register shares with the register of an output. A number cannot carry that, so the output delays keep only the removal on the root that every clock pin of the clock shares. Output paths can therefore read some picoseconds lower with the shipped files than in the flow, never higher. A second session of the build times the final layout with each shipped file and stops the build unless the worst setup and hold slack, and those of the input paths, are within 1 ps of the flow's, and no output figure is more than 1 ps higher.

Restricted cell list
--------------------

The chip's other blocks derive the foundry's yield-approved cell list with the block's own script, ``flow/cells/cell_list.tcl``, which is handed over with the block. It runs in ``tclsh`` as ``tclsh cell_list.tcl OUTPUT_DIR LIBERTY ...`` and takes any set of the installed ASAP7 standard-cell Liberty files, plain or gzipped: one threshold flavour or several, one corner or all of them. Without Liberty files it reads the AO, INVBUF, OA, SEQ and SIMPLE libraries of the RVT, LVT and SLVT flavours at the SS, TT and FF corners under ``$FLOW_HOME/platforms/asap7/lib/NLDM``, which is the set that the block's own ``make cells`` names. It writes two lists into ``OUTPUT_DIR``, one cell name a line in sorted order: ``allowed.txt`` with every cell that stays and ``dont_use.txt`` with every cell that is removed. The dont-use list is what synthesis, the clock tree, every repair and every ECO must be given, and the allowed list is the complement for flows that take a list of cells to use. Each removed cell is printed with its reason, and the last line gives the counts. A cell removed in one of the libraries given is removed in all of them, so the lists do not depend on which corners were read. The kit's multi-bit flops, whose pins are bundles, are judged like any other cell. Memories (Liberty cells with a ``memory`` group, such as the kit's SRAMs) are not standard cells and are left out of both lists. A Liberty statement that the script cannot read, or an output function that it cannot parse, stops it with a message before either list is written.

The script only removes cells. It applies the three rules of the specification (Cell list):

.. list-table::
   :header-rows: 1

   * - Rule
     - Found by
     - Removed in the kit, for example
   * - fractional drive strength
     - a drive in the cell name with a fractional part
     - ``INVxp33``, ``NAND2x1p5``, ``ICGx2p67DC``
   * - AOI and OAI cells with three or more input groups
     - the name (three or more group digits after ``AOI`` or ``OAI``) and the output function
     - ``AOI211x1``, ``AOI221x1``, ``OAI311xp33``
   * - majority gates
     - the name (``MAJ``) and the output function
     - ``MAJx2``, ``MAJIxp5``, ``FAx1``

The function of every combinational output is read from its Liberty ``function`` and evaluated as a truth table over the inputs it uses. An output is a majority gate when it has an odd number of inputs, three or more, and is high exactly when more than half of them are high, or when its complement is. That finds the carry output ``CON`` of ``FAx1``, which is an inverted three-input majority under a name that no rule names. An output is an AOI cell when its complement is an OR of AND terms over disjoint inputs, and an OAI cell when the dual holds. Three or more such groups, one of them with two or more inputs, remove the cell. Outputs that are functions of a flop's or latch's stored state are not judged by function. Non-inverting AO and OA cells, taps, fillers and decaps stay.

The 900 MHz grade
-----------------

Release 1.3 offers the block in a second speed grade, with ``clk`` at 900 MHz. Its ports, pins, outline, abstract, supply pins and scan chain structure are those of the 800 MHz grade, and the sections above apply to it, except for the clocks, the partition's timing, the chain lengths and the hand-off folder given here. The figures measured in the sections above are the 800 MHz grade's. Each block of this grade scans 28.8 Gb/s, and four give 115.2 Gb/s (specification, Release 1.3). The outside budgets of the ports are the same in picoseconds as in Ports above, so the part inside the block is 139 ps shorter on ``clk`` and 278 ps shorter on ``lite_clk``. The path inside from each reset pin is bounded at 1,111 ps.

Clocks of the grade
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Clock
     - Frequency
     - Period
     - Source
   * - ``clk``
     - 900 MHz
     - 1,111 ps
     - the chip's core clock
   * - ``lite_clk``
     - 450 MHz
     - 2,222 ps
     - ``clk`` divided by two in the same divider, rising edges aligned
   * - ``pt_clk``
     - 1.0 GHz
     - 1,000 ps
     - any, asynchronous to the other two
   * - all three, ``shift`` mode
     - 100 MHz
     - 10,000 ps
     - the test controller

``lite_clk`` must be ``clk`` divided by two in the same divider, with rising edges aligned at the block's pins within 20 ps, as in Clocks above. In this grade it therefore runs at 450 MHz, not at 400 MHz. Every path between ``clk`` and ``lite_clk`` is timed as synchronous and has no synchronizer. A chip whose AXI4-Lite fabric must stay at 400 MHz cannot derive such a ``lite_clk`` from a 900 MHz core, since the ratio would be 2.25, and must use the 800 MHz grade.

The clocks reach the registers of the grade's final top, partitions included, with the insertion delays below, from the project's flat timing of run M4. The timing views of the top state them too. ``clk`` and ``lite_clk`` reach the registers where the domains meet 2.9 ps apart at SS and 6.1 ps apart at FF, and the partitions' registers see ``clk`` 1.9 to 9.7 ps before the top's at SS and 4.5 to 10.8 ps before at FF.

.. list-table::
   :header-rows: 1

   * - Clock
     - Registers
     - Mean at SS
     - Mean at FF
   * - ``clk``
     - the top's 7,090
     - 465.8 ps
     - 278.2 ps
   * - ``clk``
     - each partition's 4,750
     - 456.1 to 463.9 ps
     - 267.4 to 273.7 ps
   * - ``lite_clk``
     - 98
     - 460.0 ps
     - 268.7 ps
   * - ``pt_clk``
     - 1,088
     - 235.1 ps
     - 147.2 ps

Partition of the grade
~~~~~~~~~~~~~~~~~~~~~~

The grade's partition is synthesized and laid out afresh, so its timing models and insertion delays are its own and differ from those of the 800 MHz partition. Of the 1,111 ps period, 600 ps are left outside it (specification, Release 1.3). Beside each model, ``rpe_engine_CORNER_clock.txt`` states the registers' insertion delay at a 40 ps edge on the clock pin (run G6):

.. list-table::
   :header-rows: 1

   * - Corner
     - Mean
     - Range
   * - SS
     - 227.6 ps
     - 215.2 to 238.5 ps
   * - TT
     - 164.1 ps
     - 156.1 to 172.6 ps
   * - FF
     - 126.6 ps
     - 119.7 to 133.8 ps

The grade's top aims each partition's clock pin the SS mean ahead of its own registers, and another block that uses this partition should do the same with these figures.

Scan chains of the grade
~~~~~~~~~~~~~~~~~~~~~~~~

The grade has the same 21 chains on the same ``scan_in`` and ``scan_out`` pins and clocks as the 800 MHz grade (Scan). Both levels of the grade are placed on their own, so their chains are stitched by location in them, and the grade's chain lists, not the 800 MHz grade's, give the flop order.

.. list-table::
   :header-rows: 1

   * - Scan input and output
     - Clock
     - Registers
     - Flops
   * - ``scan_in[4e]``, ``scan_in[4e+2]`` and their ``scan_out``, e from 0 to 3
     - ``clk``
     - chains 0 and 2 of engine e
     - 1,187 (run G6)
   * - ``scan_in[4e+1]``, ``scan_in[4e+3]`` and their ``scan_out``, e from 0 to 3
     - ``clk``
     - chains 1 and 3 of engine e
     - 1,188 (run G6)
   * - ``scan_in[16]``, ``scan_out[16]``
     - ``clk``
     - the top's core registers
     - 3,544 (run M4)
   * - ``scan_in[17]``, ``scan_out[17]``
     - ``clk``
     - the top's core registers
     - 3,544 (run M4)
   * - ``scan_in[18]``, ``scan_out[18]``
     - ``lite_clk``
     - the AXI4-Lite front end
     - 96 (run M4)
   * - ``scan_in[19]``, ``scan_out[19]``
     - ``pt_clk``
     - the pass-through
     - 544 (run M4)
   * - ``scan_in[20]``, ``scan_out[20]``
     - ``pt_clk``
     - the pass-through
     - 544 (run M4)

Hand-off views of the grade
~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make handoff`` puts the grade's views in a folder of their own, ``build/handoff_900/rpe_top`` and ``build/handoff_900/rpe_engine``, beside those of the 800 MHz grade. ``build/handoff_900/MANIFEST.txt`` lists them as the 800 MHz manifest does, and its first line names the commit, the release and the grade. The constraints are written afresh from the grade's final layouts and timed again as shipped, as Hand-off constraints describes.

.. list-table::
   :header-rows: 1

   * - View
     - ``rpe_top``
     - ``rpe_engine``
   * - GDS and DEF
     - ``rpe_top.gds``, ``rpe_top.def``
     - ``rpe_engine.gds``, ``rpe_engine.def``
   * - LEF abstract
     - ``rpe_top.lef``
     - ``rpe_engine.lef``
   * - Liberty
     - ``rpe_top_slow.lib``, ``rpe_top_fast.lib``
     - ``rpe_engine_slow.lib``, ``rpe_engine_typical.lib``, ``rpe_engine_fast.lib``, each with its ``rpe_engine_CORNER_clock.txt``
   * - netlists
     - ``rpe_top.v`` (final), ``rpe_top_synth.v``
     - ``rpe_engine.v`` (final), ``rpe_engine_supplies.v``, ``rpe_engine_synth.v``
   * - SPEF
     - ``rpe_top_slow.spef``, ``rpe_top_fast.spef``
     - ``rpe_engine_slow.spef``, ``rpe_engine_typical.spef``, ``rpe_engine_fast.spef``
   * - SDC
     - ``rpe_top.MODE.CORNER.sdc``, for ``func`` and ``shift`` at ``slow`` and ``fast``
     - ``rpe_engine.MODE.CORNER.sdc``, for ``func`` and ``shift`` at ``slow``, ``typical`` and ``fast``
   * - scan chain list
     - ``scan_chains.tsv``
     - ``scan_chains.tsv``
   * - cell-list script
     - 
     - ``cell_list.tcl``, the same script as in the 800 MHz hand-off

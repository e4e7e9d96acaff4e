Integration
===========

The chip sees Agogo-RPE as one hardened block, ``rpe_top``, with the four scan-engine partitions already inside it. Packets enter on the north edge, alerts and register accesses leave and enter on the south edge, and the packet-buffer read bus passes through from west to east. The chip uses four blocks for 100 Gb/s, each scanning 25.6 Gb/s as the specification derives (Rates). Ports and registers are given in the interface specification, and this document adds what the chip and its software must do around them.

.. list-table::
   :header-rows: 1

   * - Interface
     - Ports
     - Edge
     - Clock
   * - ingress
     - ``s_axis_*``
     - north
     - ``clk``
   * - alerts
     - ``m_axis_*``
     - south
     - ``clk``
   * - register access
     - ``s_axil_*``
     - south
     - ``lite_clk``
   * - pass-through
     - ``pt_in``, ``pt_out``
     - west in, east out
     - ``pt_clk``
   * - clocks and resets
     - ``clk``, ``lite_clk``, ``pt_clk``, ``rst_n``, ``lite_rst_n``
     - south
     - 
   * - scan
     - ``scan_en``, ``scan_mode``, ``scan_in``, ``scan_out``
     - south
     - each chain's own

The chip's side of each port path must fit in the budget given in the specification (Port budgets). The block's constraints assume a ``BUFx4_ASAP7_75t_R`` driving each input and 10 fF on each output.

Clocks
------

``clk`` runs at 800 MHz and ``lite_clk`` at 400 MHz. ``lite_clk`` must come from the same divider as ``clk``, with rising edges aligned at the block's pins within 20 ps. The block times the paths between the two domains as synchronous and has no synchronizer between them. Its own trees bring both clocks to the registers where the domains meet with the same insertion delay, within 10 ps, and its constraints add the 20 ps of pin skew to the setup and hold uncertainty of every path between the two. The chip must therefore align the two pins and must not skew one against the other to balance the insertion delays that the timing views state: the block has balanced them already, and a path between the domains would lose the skew that the chip adds.

``pt_clk`` runs at 1.0 GHz and is asynchronous to the other two. Its insertion delay is in the timing views too. No path joins ``pt_clk`` to the other clocks inside the block.

Resets
------

``rst_n`` resets the core domain and ``lite_rst_n`` the AXI4-Lite front end. Both are active low and asynchronous at the pins, and the chip can assert and release them at any time. Each passes a two-flop synchronizer, which asserts the reset as soon as the pin falls and releases it two to three cycles after the pin rises. A low pulse of one clock cycle is therefore enough. The clocks must run while a reset is held, because all other registers reset synchronously. The delay from the pin to the logic, and what each reset does alone, are given in the interface specification (Resets).

Either reset may be used alone. A core reset leaves the AXI4-Lite front end, the pass-through and the memories as they are. An AXI4-Lite reset leaves the core domain and its traffic running. The memories are never cleared, so their content is random after power-up and is kept through every reset.

Ingress
-------

Each packet names its flow and zone in ``tuser`` on its first beat, and ``flow[1:0]`` selects its engine for all beats of the packet. Beats for different engines may interleave beat by beat. The beats of one engine must belong to one packet until its ``tlast``. A single flow is scanned at one byte per cycle, so the upstream reaches the full rate only when its flows spread over the four values of ``flow[1:0]``.

The first beat of every packet has ``packet_start`` set in ``tuser``, and no other beat has it.

``s_axis_engine_ready[e]`` may be read directly or through one register. An upstream that sends engine e's beats only while bit e, as it sees it, is high never blocks one engine behind another, even with several beats of engine e back to back, because ingress keeps room for the beats that arrive before the upstream sees the bit fall. A beat for an engine whose bit is low is still taken while ``s_axis_tready`` is high, but it then holds the skid register, and every engine waits until that engine has room.

Packets for one engine are scanned in order. All packets taken are parsed and scanned, except the beats discarded after a core reset and the packets cut off by the reset itself.

The first packet after a core reset
-----------------------------------

The upstream is not reset with the block and may be in mid-packet. After each core reset each engine therefore discards its beats until a beat with ``packet_start`` arrives. That beat starts a packet that is parsed and scanned normally. The discarded beats are not parsed or scanned, raise no alert and take no packet tag. ``STATUS.discard`` shows which engines are still discarding.

An upstream that was in mid-packet simply carries on, and the rest of that packet is dropped. An upstream that starts at a packet boundary loses nothing.

Software bring-up
-----------------

Ingress stays closed after a core reset until ``CTRL.enable`` is set. After power-up, software brings the block up in this order:

1. Release both resets, with all three clocks running. An access is taken once both domains are out of reset.
2. Read ``ID`` and ``SIZE``, which gives ``GROUPS``.
3. Write the prefix and range comparators.
4. Write every row of the header rule tables of each zone that traffic can carry, with unused rules all zero so that their valid bit is clear.
5. Write the engine tables through the broadcast window: the byte-class map, the transition banks of groups 0 to ``GROUPS`` - 1, the accept table and the rule table. Every row is written, with unused accept pairs and rules marked invalid.
6. Write the context-clear command (table 12, row 0, word 0) through the broadcast window.
7. Set ``CTRL.enable``.

A later core reset clears the comparators and ``CTRL`` but keeps the tables, so steps 3, 6 and 7 are repeated after it. The context clear is redundant straight after a reset, which also clears the row-valid vectors, but it is harmless and keeps one sequence for both cases.

Rows are written word by word in ascending order, and the last word writes the row. A row written through the broadcast window must not be interleaved with a row written to one engine, because each engine keeps one set of staged words for both windows.

Table changes in service
~~~~~~~~~~~~~~~~~~~~~~~~

Header rules and comparators can be rewritten during traffic. A packet in the matcher at the time may see old and new values.

A DFA reload (byte-class map, transition banks or accept table) must be followed by the context clear, because the saved rows hold states of the old DFA. A packet that has already taken its states when the clear arrives scans on with them, but its row stays invalid, so no later packet takes states older than the clear. Packets that are scanned while the tables change may see old and new rows, so the upstream should hold the engine's flows, and software should wait until the packets already taken have been scanned, before it loads and clears. ``STATUS.idle`` shows when nothing of an engine is left in the block. A change of the rule table or accept table that gives content bits a new meaning also needs the clear, because the saved bitmaps still hold the old bits.

Alerts
------

Alerts leave on ``m_axis``, one 64-bit record per beat, in the format of the interface specification (Alerts). The alerts of one engine leave in the order they fire. The order between engines, and between an engine and the header matcher, is free.

The block sends at most one alert per cycle. While ``m_axis_tready`` is low, alerts collect in the engines' alert FIFOs. An engine whose FIFO is full stops scanning, and ingress closes behind it, so the consumer should keep ``m_axis_tready`` high.

Pass-through
------------

``pt_out`` equals ``pt_in`` two ``pt_clk`` cycles earlier, as the packet buffer's timing plan assumes. The bus runs on its own clock, has no reset and touches no other logic in the block, and its validity is carried inside it. Its two stages sit at the west and east ends of the block's spine, and each side of the bus has 450 ps of its 1.0 ns period outside the block.

Power
-----

The block has one supply, VDD, and one ground, VSS. Its grid is analysed with each rail fed at M9 points 50 um apart, VDD and VSS staggered, which stand for the chip's bump array, and the chip must feed it at least that densely. The block's static IR drop is held to 3% per rail from those points down (2.0% in the top, 1.0% in each engine). The chip's drop above the feed points is not part of it. The analysis uses 1.5 mW per transition bank, 0.8 mW per other engine macro and 1.2 mW per header macro, and the activity of the workload run for the cells. If the chip feeds the block at wider spacing, the drop inside the block rises and must be analysed again.

Hand-off views
--------------

.. list-table::
   :header-rows: 1

   * - View
     - Content
   * - LEF abstract
     - outline, pins and routing blockages of ``rpe_top``
   * - Liberty
     - one timing model for each corner, with the insertion delays of ``clk``, ``lite_clk`` and ``pt_clk``
   * - netlists
     - final netlists of ``rpe_top`` and ``rpe_engine``, on the restricted cell list
   * - SPEF
     - parasitics of both levels for each corner
   * - SDC
     - constraints for the ``func`` and ``shift`` modes
   * - GDS
     - the block's layout with the four engines merged in
   * - cell-list script
     - the script that derives the restricted list from the installed Liberty, for the chip's other blocks

The macros have only a typical Liberty view, derated by 10%, and the timing model of the block rests on estimates wherever a path touches a macro. Signals route up to M7, and M8 and M9 carry the block's power grid over the whole outline. These views are built by the Makefile.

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

Scan
----

The block has 21 chains, each within one clock domain, listed in the interface specification (Scan). In the ``func`` mode ``scan_en`` and ``scan_mode`` are held low. In the ``shift`` mode both are high, all three clocks run at 10 ns (100 MHz) from their pins, and each chain shifts on the clock of its own domain. ``scan_mode`` high turns every clock gate on and passes both reset pins straight through their synchronizers, so the test controller drives the resets directly. Only the ``func`` and ``shift`` modes are timed.

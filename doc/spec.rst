Specification
=============

Agogo-RPE is the rule-processing engine on the intrusion-prevention path of the network security processor. Reassembled TCP/IP packets arrive on a 128-bit AXI4-Stream. The parser extracts the header fields, the header matcher checks them against the 256 header rules of the packet's security zone, and the payload is steered by flow to one of four scan engines. Each engine runs one payload byte per cycle through its pattern-group DFAs and combines the content it finds with the header hits of the packet. Alerts leave on a 64-bit AXI4-Stream, and all tables are loaded over AXI4-Lite. A 544-bit packet-buffer read bus crosses the block on its own clock through two pipeline stages.

The block is built in ASAP7 on the foundry's yield-approved cell list and runs at 800 MHz. Ports, registers, table formats, reset behaviour and the outcome wherever two requests meet are given in the interface specification, which this document does not repeat.

Rates
-----

Each engine scans one payload byte per cycle, and the engine of a packet is selected by ``flow[1:0]``. Four engines give 4 bytes per cycle, which is 25.6 Gb/s at 800 MHz. The chip uses four blocks, 102.4 Gb/s in all, for its 100 Gb/s. A single flow is scanned at one byte per cycle (6.4 Gb/s) across packet boundaries when the upstream reads ``s_axis_engine_ready`` through one register, and at 0.857 byte per cycle for 64-byte packets when it reads the bits directly (interface specification, Where requests meet). The full rate needs traffic spread over the four engines, and four flows reach it with either reading.

The header matcher reads 16 of the 256 rules of a zone per cycle and gives one decision every 16 cycles, which is 50 Mpps. At 4 bytes per cycle a 64-byte packet arrives in 16 cycles, and the matcher therefore keeps pace with the byte rate for packets of 64 bytes and longer. Because a 64-byte TCP packet carries only 24 bytes of payload, the matcher limits the block at that size and the engines are partly idle.

Ingress takes one beat of up to 16 bytes per cycle. A 1,500-byte packet arrives in 94 beats but takes about 1,460 cycles to scan. Four engines stay busy only if packets for different engines overlap at ingress. Beats for different engines may therefore interleave beat by beat, each naming its flow in ``tuser``, while the beats of one engine never interleave. ``s_axis_engine_ready[3:0]`` shows which engines can take a beat without waiting, and an upstream that sends by it cannot block one engine behind another. The rules are given in the interface specification (Ingress).

The byte rate holds as long as the content found in a packet stays below the density derived under `Rate and accept density`_. Header-only traffic, payload without accepts and payload with sparse accepts all run at the full rate.

Levels and names
----------------

.. list-table::
   :header-rows: 1

   * - Level
     - Module
     - Instances
     - Sign-off name
     - Planned size
   * - top
     - ``rpe_top``
     - 1
     - ``rpe_top``
     - 27,000 cells, 4 macros
   * - scan engine partition
     - ``rpe_engine``
     - ``u_engine_0`` to ``u_engine_3``
     - ``rpe_engine``
     - 18,000 cells, 12 macros

The block holds about 99,000 synthesized cells (4 x 18,000 + 27,000) and 52 macros (4 x 12 + 4). The sizes are those of the first synthesis at ``GROUPS`` = 8. The plan estimated 25,000 cells for an engine and 18,000 for the top, about 118,000 in all. The engine came out smaller because its tables, states and bitmaps sit in its twelve macros and ``GROUPS`` can't rise above 8. The top came out larger because the estimate left out most of the header queues (three vectors per engine and two waiting places), the steering queues and the 1,088 flops of the pass-through. Synthesis gave 17,592 to 18,108 cells per engine and 26,421 to 26,581 for the top, about 97,000 in all. The four engines are identical hardened copies of one partition, instantiated with no parameter override. An engine carries no engine number of its own, and the top adds it to each alert.

Units of the top
----------------

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Function
   * - ingress
     - ``rpe_ingress``
     - AXI4-Stream slave with a port register, a beat counter, the discard after a core reset and the packet tag
   * - parser
     - ``rpe_parser``
     - extracts protocol, addresses, ports and TCP flags and finds the payload, with one parse state per engine
   * - steering
     - ``rpe_steer``
     - aligns the payload, sends it to the engine of its flow in 32-bit words and holds one beat per engine
   * - header matcher
     - ``rpe_header_match``
     - 8 prefix and 8 range comparators, then 16 rule checks per cycle, giving a 256-bit hit vector per packet as 16 tagged slices
   * - alert merge
     - ``rpe_alert_merge``
     - round-robin over the four engines and the matcher's header-only alerts onto ``m_axis``
   * - AXI4-Lite slave
     - ``rpe_lite_slave``
     - ``lite_clk`` front end, address decode and response
   * - configuration
     - ``rpe_config``
     - ``clk`` side of register and table accesses, header tables and comparators, counters, and the configuration bus to the engines
   * - pass-through
     - ``rpe_passthrough``
     - two pipeline stages on ``pt_clk``

A packet passes ingress, the parser and steering in order. The parser keeps one state per engine because beats of different engines interleave. It hands the header fields to the matcher and the payload to steering, which cuts it into words of 0 to 4 bytes for the engine. A packet without payload still sends one empty word (count 0, with start and end of packet set). Each packet thus reaches its engine and takes its header decision there.

The matcher compares both addresses with the 8 prefix comparators and both ports with the 8 range comparators once per packet. It then reads the rule table of the zone at ``{zone[1:0], slice[3:0]}`` for 16 cycles. Each of the four header macros gives four 64-bit rule entries per read, and each entry is checked against the comparator results, the protocol and the flags. The 16 results of a cycle form one slice of the hit vector, which is sent to the engine of the packet with the packet tag. The matcher holds up to two waiting packets per engine and starts the oldest one at the head of a line whose engine has a vector credit, in the cycle its previous packet reads its last slice, so decisions follow one another with no gap. An engine that holds all three of its credits therefore holds back only its own packets. A rule with ``header_only`` set raises an alert from the matcher itself, because it has no content to wait for.

Alerts from the engines and the matcher meet in the alert merge, which serves them round-robin and adds the engine number to the flow field. Table and register accesses arrive on ``lite_clk`` and are carried out by the configuration unit on ``clk``. The configuration bus reaches the engines as a broadcast, with one outstanding request per engine.

Engine partition ports
~~~~~~~~~~~~~~~~~~~~~~

Each engine output is driven by a register and each engine input goes into a register, with at most a small amount of logic in front of it. The top registers its side too, and no combinational path crosses the boundary. A ready signal would then reach its sender two cycles late, which is why the three streams use credits.

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Dir
     - Description
   * - ``clk``
     - 1
     - in
     - core clock
   * - ``rst_n``
     - 1
     - in
     - synchronous reset, active low, from a top register and registered once more in the engine
   * - ``feed_valid``
     - 1
     - in
     - one payload word in this cycle
   * - ``feed_data``
     - 32
     - in
     - payload bytes, byte 0 in bits 7:0 and first in payload order
   * - ``feed_count``
     - 3
     - in
     - valid bytes, 1 to 4 from byte 0 up, or 0 in the single word of a packet without payload
   * - ``feed_sop``, ``feed_eop``
     - 1
     - in
     - first and last word of a packet
   * - ``feed_flow``
     - 8
     - in
     - flow within the engine (``flow[9:2]`` at ingress)
   * - ``feed_flow_start``, ``feed_zone``, ``feed_tag``
     - 1, 2, 8
     - in
     - first packet of the flow, zone and packet tag, valid on every word like ``feed_flow``
   * - ``feed_ready``
     - 1
     - out
     - one-cycle pulse returns one word credit (the top holds 8 per engine after reset)
   * - ``hdr_valid``
     - 1
     - in
     - one slice of a header vector in this cycle
   * - ``hdr_index``
     - 4
     - in
     - slice number, 0 to 15 in order, not always in consecutive cycles
   * - ``hdr_slice``
     - 16
     - in
     - bit k is the hit of header rule ``16 * hdr_index + k``
   * - ``hdr_tag``
     - 8
     - in
     - packet tag of the vector
   * - ``hdr_ready``
     - 1
     - out
     - one-cycle pulse frees one vector credit (the matcher holds 3 per engine after reset)
   * - ``cfg_valid``, ``cfg_write``
     - 1
     - in
     - one-cycle request, write or read, with at most one outstanding
   * - ``cfg_addr``
     - 16
     - in
     - byte offset in the engine window, ``{table[3:0], row[7:0], word[1:0], 2'b00}``
   * - ``cfg_wdata``
     - 32
     - in
     - write data
   * - ``cfg_ready``, ``cfg_rvalid``, ``cfg_rdata``
     - 1, 1, 32
     - out
     - one-cycle completion, with read data in the same cycle
   * - ``alert_valid``
     - 1
     - out
     - one alert in this cycle (the engine holds 4 alert credits after reset)
   * - ``alert_data``
     - 42
     - out
     - rule in 7:0, flow in 15:8, zone in 17:16, tag in 25:18, byte offset in 41:26
   * - ``alert_ready``
     - 1
     - in
     - one-cycle pulse returns one alert credit
   * - ``stat_byte``
     - 1
     - out
     - a payload byte left the transition stage in the previous cycle
   * - ``scan_en``, ``scan_mode``
     - 1
     - in
     - scan shift enable, test mode
   * - ``scan_in``, ``scan_out``
     - 4
     - in, out
     - the engine's four chains, with ``scan_out`` driven low until they are stitched

Feed words arrive at most one per cycle. The engine needs one word per 4 cycles at full words, and the 8 credits cover the round trip through the registers on both sides. The 3 vector credits match the three packets an engine holds: the one still combining, the one scanning and the next.

The core reset synchronizer in the top drives one flop, which drives the ``rst_n`` of all four engines, and the engine registers it once more. The top's units use a copy delayed by the same two flops, and the top and the engines therefore leave reset in the same cycle.

The scan engine
---------------

An engine is a pipeline of six stages. Bytes move through it at one per cycle and stall together.

.. list-table::
   :header-rows: 1

   * - Stage
     - Work
   * - feed
     - words of 0 to 4 bytes enter a byte FIFO, and the flow context of the next packet is read as soon as its first word arrives
   * - class
     - the byte-class map is read at the byte's value and gives a 4-bit class for each group
   * - transition
     - one loop per group reads the group's bank at ``{state[6:0], class[3]}`` and selects the entry by ``class[2:0]``
   * - accept
     - an entry with its accept bit set reads the accept table at ``{group[2:0], next[4:0]}``
   * - combine
     - each new accept sets content bits in the flow's bitmap and checks the rules that its entry names
   * - alert
     - a firing rule sends one alert with rule, flow, zone, packet tag and byte offset

A transition entry holds 7 bits of next state and an accept bit. Accepting states are numbered 96 to 127, which lets 5 bits of the state and the group number address the accept table. Accepts wait in a queue for the combiner. A full accept queue or a full alert FIFO stalls the byte stream.

The flow context row holds the ``GROUPS`` DFA states and the flow's 64-bit partial-hit bitmap. It is written back once the packet's last accept has been combined. A restore compares its flow with each packet still in the engine. When one matches, the restore takes the final states and bitmap of that packet by bypass, or waits for its write-back. Flows A, B, A thus see A's first packet whatever B's length. A 256-bit row-valid vector in flops is cleared by the core reset and by the context-clear command. A restore from an invalid row, and any packet with ``flow_start``, starts from state 0 with an empty bitmap.

Each engine queues three header vectors and returns a credit on ``hdr_ready`` as each is freed. The combiner checks that the vector's tag is that of its packet. A vector with another tag is read as no hits and sets the sticky ``tag_error`` bit.

The transition loop
~~~~~~~~~~~~~~~~~~~

The byte-per-cycle rate makes the transition loop the only single-cycle loop in the block. The loop runs from the clock pin of the bank through the 218 ps read, the 8:1 entry select, the restore mux and the init mux, back to its address pins. The output register of the bank holds the state between bytes. A stall, a table write or a flow switch takes the state instead from a held copy or from the restored context, through the restore mux. The state is never taken from the bank output across a cycle without a read, because the output is unknown after such a cycle.

Launch and capture are the same macro clock pin, so clock skew and clock-path OCV drop out of the loop. The read and the setup carry the 10% derate of the macros' typical view, which makes the budget an estimate.

.. list-table::
   :header-rows: 1

   * - Item
     - ps
   * - clock period
     - 1,250
   * - bank read, 218 ps derated by 10%
     - 240
   * - address setup, 50 ps derated by 10%
     - 55
   * - setup uncertainty
     - 40
   * - left for select, muxes and wires, with the 5% late derate
     - 915
   * - the same before the derate (915 / 1.05)
     - 871

On the restricted list the wide inverting cells (AOI221, AOI222) are gone, and the 8:1 select is built from two-group AOI cells and a NAND4, or from non-inverting AO cells and an OR. That takes two to three levels when the class stage delivers the select already decoded. The restore and init muxes add two levels and a buffer drives each address pin. About eight levels at 15 to 30 ps cost 120 to 240 ps, which leaves about 630 ps of the 871 ps for the load of the 64-bit read bus and the wires between the pin edge of the macro and the logic channel. The loop needs no hold buffers, because the read itself is far longer than the 50 ps hold of the address pins.

Rule semantics
--------------

Rules follow the form of the reference documents. A rule is a header rule joined by AND with the content strings it needs, with no OR inside a rule (Architectures for Rule Processing Intrusion Detection and Prevention Systems, section 2.4.2). The header part and the content part correspond to the rule header and the rule option of a Snort rule (A Novel Signature-Based Traffic Classification Engine to Reduce False Alarms in Intrusion Detection Systems, section 4.1.4). Of the header and payload options that the first document lists (section 2.4.3), the block matches protocol, address prefixes, port ranges and TCP flags in the header, and strings in the payload. Offset, depth and the other positional options are not supported.

Header rules
~~~~~~~~~~~~

Each zone has 256 header rules. A header rule names a protocol with a mask, one prefix comparator for each address and one range comparator for each port (each with an any and a negate bit), and a TCP flag mask and value. Protocol and addresses are matched for all IPv4 packets. Ports are matched only for TCP and UDP and flags only for TCP, and a rule that names ports or flags never matches a packet without them. A packet that is not IPv4 hits no header rule. The entry format and the exact match condition are given in the interface specification (Header rules).

Content rules
~~~~~~~~~~~~~

Each engine has ``GROUPS`` pattern groups, each a DFA of 128 states over 16 byte classes. Each payload byte moves each group one step. A group that enters an accepting state gives an accept, whose accept-table entry names up to four pairs of content bit and content rule. A content rule (one of 256, loaded alike into all engines) names one header rule and up to 64 required content bits of the flow's bitmap.

Each new accept of a packet sets the content bits of its pairs in the flow's bitmap and checks the rule of each pair. The rule fires when its header rule hit in the vector of the packet and all of its required bits are set. Firing sends one alert with the byte offset of the accepting byte. A rule that needs several strings lists a pair in the accept entry of each of them, and whichever string comes last fires it.

DFA states and the bitmap are saved with the flow at the end of a packet and restored at the start of its next one. A string split across two packets of a flow therefore still matches, in the later packet. Content found in earlier packets of the flow keeps counting until a packet with ``flow_start``, and the order and position of the strings are not checked. Flow reconstruction is the upstream's, as the block takes reassembled packets in order.

Within a packet, an accepting state already seen is dropped, and a rule that has fired does not fire again. Two 256-bit masks per engine, cleared at each packet, record the accepting states combined and the rules fired. Each rule therefore alerts at most once per packet, and can fire again in a later packet of the flow. The byte-for-byte behaviour is the reference model in the interface specification (Scanning a packet).

Rate and accept density
~~~~~~~~~~~~~~~~~~~~~~~

Scanning runs at one byte per cycle whatever the content. The combiner reads the accept table once for each new accept and the rule table once for each valid pair of it. Both tables are single port and give one read per cycle. A packet therefore takes about as many cycles as the larger of its payload bytes and its rule-table reads. The byte rate holds while the valid pairs of the distinct accepting states of a packet number fewer than its payload bytes. The accept queue absorbs bursts, such as several groups accepting on one byte, and a full queue stalls the bytes until the combiner catches up.

The masks bound the cost of any payload. A packet can have at most ``GROUPS`` x 32 distinct accepts, which is 256 at ``GROUPS`` = 8, and so at most 1,024 rule-table reads. A repeated string or a run of one byte value costs one combine per accepting state, however long the run. Each table load by software takes one more cycle of the table's port.

Alerts leave on ``m_axis`` at one per cycle for the whole block. The rate also needs the alerts of the four engines and the matcher together to stay below one per cycle with ``m_axis_tready`` high. Beyond that the engines are held back through their alert credits.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Function
     - Master
     - Words x bits
     - Per engine
     - In all
     - Analysis power
   * - transition bank
     - ``fakeram_256x64``
     - 256 x 64
     - ``GROUPS``
     - 32
     - 1.5 mW
   * - accept table
     - ``fakeram_256x64``
     - 256 x 64
     - 1
     - 4
     - 0.8 mW
   * - byte-class map
     - ``fakeram7_256x32``
     - 256 x 32
     - 1
     - 4
     - 0.8 mW
   * - flow context
     - ``fakeram_256x128``
     - 256 x 128
     - 1
     - 4
     - 0.8 mW
   * - rule table
     - ``fakeram_256x128``
     - 256 x 128
     - 1
     - 4
     - 0.8 mW
   * - header table
     - ``fakeram7_64x256``
     - 64 x 256
     - (top)
     - 4
     - 1.2 mW

Every macro is single port, reads in 218 ps and sits behind a wrapper in ``rtl/common`` (``rpe_sram_256x64``, ``rpe_sram_256x32``, ``rpe_sram_256x128`` and ``rpe_sram_64x256``). Each master has only a typical Liberty view. Its arcs carry a 10% derate, and timing figures that rest on them are estimates.

The transition banks sit in the engine, one per group, because the loop must close in one cycle with the pins of the bank next to its select logic. The byte-class map and the accept table serve all groups of the engine and sit in the same row of macros. The flow context and the rule table are used by the restore and the combiner, and sit with them in the band along the partition's pin edge. The header tables serve all engines from one matcher and sit in the top beside their rule checks. The 1,024 rule bits read per cycle then stay local, and only 16 result bits per cycle leave the matcher.

The project binds its own simulation model of each master in RTL and netlist runs alike. A write overwrites the row, a read during a write returns the old row, the output is unknown after a cycle with ``ce_in`` low, and an unknown address with ``ce_in`` high corrupts the whole array. The models that come with the kit merge a write into the old row with an OR, and the 64 x 256 master has none. Table loads use the same single port. A load takes one cycle from the unit that reads the table, and that unit stalls for the cycle.

The transition banks and the accept table share one master. A power figure per master gives the accept table 1.5 mW too, which is conservative. With 0.8 mW the macros of one engine take 15.2 mW (8 x 1.5 + 4 x 0.8), the four header macros 4.8 mW, and the block's 52 macros 65.6 mW.

Pattern groups
--------------

``GROUPS`` is the number of pattern groups per engine. It is 8 as planned and may be set from 6 to 8 after trial synthesis. The ``SIZE`` register reports it. It sets:

- the transition banks per engine, which makes the macros per engine ``GROUPS`` + 4 and those of the block 4 x (``GROUPS`` + 4) + 4 (52 at 8, 44 at 6),
- the accept-table rows in use, ``GROUPS`` x 32, and with them the content strings an engine can hold,
- the byte-class bits and flow-context state bits in use, 4 and 7 per group,
- the width of the macro row in the partition, and so its outline.

It does not change the rate, the rule table, the bitmap or any port. Engine tables for groups from ``GROUPS`` up read zero and ignore writes.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - Period
     - Relation
     - Setup uncertainty
   * - ``clk``
     - ``clk``
     - 1.25 ns
     - core clock
     - 40 ps
   * - ``lite_clk``
     - ``lite_clk``
     - 2.5 ns
     - ``clk`` divided by 2 with rising edges aligned, created as a generated clock of ``clk`` on its port
     - 80 ps
   * - ``pt_clk``
     - ``pt_clk``
     - 1.0 ns
     - asynchronous to both
     - 30 ps

Hold uncertainty is 8 ps on all three clocks. Setup is timed at SS, 0.63 V and 100 C, and hold at SS and FF, with 5% OCV on cells and nets and extracted parasitics. Because the chip delivers ``lite_clk`` from the same divider as ``clk``, paths between the two are timed as synchronous and need no synchronizer. The AXI4-Lite ports therefore see their own clock at the boundary. The chip aligns the rising edges of the two pins within 20 ps, and the block's own trees give both clocks the same insertion delay, within 10 ps, at the registers where the domains meet. The chip must not balance the two pins against the insertion delays in the timing views, since a path between the domains would then lose the skew added at the pins. The constraints add the 20 ps of pin skew to the setup and hold uncertainty of every path between ``clk`` and ``lite_clk``. The pass-through is the only logic on ``pt_clk`` and exchanges no signal with the other domains.

``rst_n`` resets the core domain and ``lite_rst_n`` the AXI4-Lite front end. Each is asynchronous at its pin and passes a two-flop synchronizer in its own domain, whose output is the domain's synchronous reset. The path from each reset pin to its synchronizer is bounded at 1.25 ns. Because ASAP7 has no scan flop with an asynchronous reset, all registers outside the synchronizers reset synchronously. The pass-through has no reset, because its 544 bits are data whose validity is carried inside the bus.

A core reset closes ingress and every port behind it, clears the row-valid vectors, and makes each engine discard its beats until a beat with ``packet_start``, since the upstream is not reset and may be mid-packet. That beat starts a packet that is processed normally. Ingress stays closed until software sets ``CTRL.enable``, because the memories are not cleared and hold random content at power-up. An AXI4-Lite reset alone resets only the front end. What each reset does alone and together, and the cycles it takes, are given in the interface specification (Resets).

.. list-table::
   :header-rows: 1

   * - Mode
     - Clocks
     - Settings
   * - ``func``
     - as above
     - ``scan_en`` and ``scan_mode`` low
   * - ``shift``
     - all three at 10 ns from their ports
     - ``scan_en`` and ``scan_mode`` high, reset synchronizers bypassed, every clock gate on

Clock gates are used only through ``rpe_clock_gate``, whose test enable is ``scan_mode``.

Port budgets
------------

Budgets are the part of the period outside the block, counted from the mean clock arrival at the port registers, and apply to inputs and outputs alike. Each input port is registered in the first stage behind it and each output is driven from a register. The part inside therefore holds only the pin wire, the port buffer and the register's setup or clock-to-output. The constraints drive each input with a ``BUFx4_ASAP7_75t_R`` and load each output with 10 fF.

.. list-table::
   :header-rows: 1

   * - Interface
     - Clock
     - Period
     - Outside
     - Uncertainty
     - Inside
   * - ingress ``s_axis_``
     - ``clk``
     - 1,250 ps
     - 500 ps
     - 40 ps
     - 710 ps
   * - alerts ``m_axis_``
     - ``clk``
     - 1,250 ps
     - 550 ps
     - 40 ps
     - 660 ps
   * - AXI4-Lite ``s_axil_``
     - ``lite_clk``
     - 2,500 ps
     - 1,100 ps
     - 80 ps
     - 1,320 ps
   * - pass-through ``pt_in``, ``pt_out``
     - ``pt_clk``
     - 1,000 ps
     - 450 ps
     - 30 ps
     - 520 ps
   * - engine partition, every port
     - ``clk``
     - 1,250 ps
     - 700 ps
     - 40 ps
     - 510 ps
   * - every port, shift mode
     - own
     - 10,000 ps
     - 4,000 ps
     - as in ``func``
     - about 6,000 ps

The top's port registers for ingress, alerts and AXI4-Lite sit near their pins in the centre channel, and the pass-through stages near the west and east edges. The inside parts are therefore short wires, and most of their time is left for the port buffers and the hold repair at the FF corner.

A path across the engine boundary runs from a register on one side to a register on the other, and the period is split between them. The engine takes 0.55 ns, which covers its register, the wire from its pin edge and the small logic allowed in front of an input register. The top takes 0.70 ns, because its side holds the longer wire along the spine from the partition pins to the central units, and the clock skew between the levels. The top's clock tree balances the partitions' clock pins against their insertion delay as the abstract states it, and the skew is only as small as the abstract is accurate. The project's flat timing check across the levels tests the split on the final netlists.

The pass-through's two stages sit at the west and east ends of the spine. Between them each bit crosses about 400 um of the die in one ``pt_clk`` cycle, buffered along the spine, with the 1.0 ns period less 30 ps of uncertainty and the register overheads.

Floorplan
---------

The die is about 2:1. The four partitions sit 2 x 2 about a horizontal spine, the northern copies R0 with their pins on their south edge and the southern copies MX, which turns the pins of all four partitions toward the spine. A vertical centre channel joins the north edge to the spine for ingress and the south edge to the spine for alerts, AXI4-Lite, clocks, resets and scan. Because it holds the port registers it is not a plain channel, and it is as wide as its pins need. Plain channels are 12 um at most.

The spine holds, from west to east, the first pass-through stage, one pair of header macros, the central units (parser, steering, configuration and alert merge), the second pair of header macros and the second pass-through stage. The header macros stand upright, and the spine is tall enough to leave about 20 um of its height beside them free of macro blockage for the pass-through, which takes at most 70% of the free horizontal tracks in any column of the spine. The rule checks of each header macro sit at its pin edge.

In the partition the transition banks, the accept table and the byte-class map form a row along the edge away from the spine, in facing pairs whose pin edges meet across a logic channel of at least 7 um that holds the two groups' loops. The flow context and rule table, 84 um tall, stand upright at the two ends of the row over the partition's full height, with their pin edges facing inward across a logic channel. The band between them, along the pin edge, holds the feed FIFO, the class stage, the accept queue, the combiner and the configuration logic. No macro is turned by 90 degrees, because a memory's bit cells in a FinFET process must keep the direction of the fins and gates. Partition utilization is measured as standard-cell area (taps and fill excluded) over the core area less the macros and their halos. The target is 53% at the start. With both 84 um macros upright, the row of all twelve macros sets the partition's width and its tall macros set its height, so the partition starts at 27.4% and misses the target. Meeting 53% would need the short macros stacked in two rows, which gives a partition of about 162 x 101 um and a die of about 1.3:1 against the outline of about 2:1 that the requirements set. The outline is kept and the utilization miss is listed as open.

Partitions route signals on M2 to M5, and the top up to M7. M8 and M9 carry power over the whole die. The outline, the channel widths and the macro placement are derived in the Floorplan document. The die outline is fixed at RTL freeze, when it joins the specification's limits.

Die outline
~~~~~~~~~~~

The die outline is declared at RTL freeze and joins the limits as a goal. It follows from the partition, the spine and the centre channel, as the Floorplan documents derive them.

.. list-table::
   :header-rows: 1

   * - Item
     - Derivation
     - Figure
   * - partition
     - a row of all twelve macros (255.312 um) and the upright 84 um macros with a halo (85.320 um)
     - 255.312 x 85.320 um, 27.4% at start
   * - spine
     - upright header tables (46.80 um) and 24.48 um of free height beside them
     - 71.28 um
   * - centre channel
     - the south edge's pins on M5 and M7, with the eastern partitions' pins on track
     - 20.304 um
   * - die width
     - 2 x 255.312 + 20.304
     - 530.928 um
   * - die height
     - 2 x 85.320 + 71.28
     - 241.92 um
   * - die area
     - 530.928 x 241.92
     - 128,442 um2, aspect 2.19

RTL freeze
~~~~~~~~~~

The RTL is frozen at commit bb3231a. Every later change to the RTL names its reason in its commit: a report, a review finding or a failing test.

Power and IR drop
-----------------

The partition's grid is M1 and M2 rails with M5 and M6 straps, and the M6 straps are its supply pins. The top joins the partitions' M6 straps from M7 and carries M8 and M9 over the die. Its M8 and M9 straps are 2 um wide and 10 um apart for each net. Each rail is fed from bumps 50 um apart, VDD and VSS staggered by 25 um, each with a 16 um pad over a crossing of its own net's straps (integration notes, Power).

Static IR drop is limited to 3% per rail, and the drops of the two levels add. The share is:

.. list-table::
   :header-rows: 1

   * - Level
     - Share
     - At 0.63 V
   * - top, from the M9 feed points to the partitions' M6 pins and the top's cells
     - 2.0%
     - 12.6 mV
   * - engine, from its M6 pins to its cells and macros
     - 1.0%
     - 6.3 mV
   * - in all
     - 3.0%
     - 18.9 mV

The top takes the larger share because its grid carries the current of all four partitions to the feed points. Macros are analysed at 1.5 mW per transition bank, 0.8 mW per other partition macro and 1.2 mW per header macro. Cell power comes from the activity of the workload run.

Cell list
---------

The first production lots are qualified on the foundry's yield-approved cell list only. A script derives the list from the installed ASAP7 Liberty at build time, and it only removes cells.

.. list-table::
   :header-rows: 1

   * - Removed
     - Found by
     - Examples
   * - fractional drive
     - name
     - ``xp33``, ``xp5``, ``x1p5`` and the like
   * - AOI and OAI with three or more input groups
     - name
     - ``AOI211``, ``AOI221``, ``AOI222``, ``OAI311``
   * - majority gates
     - name and Liberty function
     - ``MAJx2``, ``MAJIxp5``, and ``FAx1``, whose carry output is an inverted majority

Non-inverting AO and OA cells are not named by the rule and stay. Taps, fillers and decaps have no drive strength and stay. The list binds synthesis, the clock tree, all repairs and all ECOs, and no final netlist at either level holds a removed cell, hold and ECO buffers included. The SLVT share, counted by cells, is at most 25% at each level. The list deepens the selects of the transition loop and grows area against an outline that is fixed at RTL freeze. The script is handed over with the block for the chip's other blocks.

Scan
----

Every register is a scan flop, each chain holds registers of one clock domain only, and the chains are stitched by location after the first global placement. Each engine has four chains on ``clk``. The top has two chains for its core registers, one for the AXI4-Lite front end and two for the pass-through's 1,088 registers, 21 chains in all. They are listed with their ports in the interface specification (Scan). Until the chains are stitched the RTL drives all ``scan_out`` bits low. Shift runs at 100 MHz in the ``shift`` mode above.

Release 1.2: counting by engine
-------------------------------

Software places flows on engines through ``flow[1:0]``, but the counters of release 1.1 gave only block totals, so it could not see how the load divides. Release 1.2 lets ``BYTES``, ``PACKETS`` and ``ALERTS`` leave out any subset of engines, and reports a revision.

.. list-table::
   :header-rows: 1

   * - Register
     - Field
     - Access
     - Reset
     - Function
   * - ``REVISION`` (``0x014``)
     - bits 31:0
     - RO
     - 1
     - unlisted in release 1.1, where it reads 0
   * - ``CTRL`` (``0x008``)
     - bits 7:4 ``skip[3:0]``
     - RW
     - 0
     - while bit e is set, the bytes that engine e scans, the packets that ingress takes for engine e and the alerts whose flow has ``flow[1:0]`` equal to e are not counted

The registers and the ordering of a ``CTRL`` write against traffic are stated in the interface specification (Registers, Where requests meet). ``SIZE`` is unchanged, so a release 1.1 driver reads the same values.

In the RTL the skip bits sit beside ``enable`` in the configuration unit, and each count is gated where its event is registered: the byte sum of the four engines leaves out the skipped engines' bytes, ingress registers ``packet_taken`` only for a packet whose engine is not skipped, and the alert merge registers ``alert_sent`` only for an alert whose bits 17:16 name an engine that is not skipped. The counters themselves and their adders are unchanged.

Release 1.2 was made as a functional ECO on release 1.1's routed top, with its RTL, model and bench changes as patches in ``eco/eco1/`` and a sign-off configuration of its own (``rpe_top_eco1``). These changes are now part of ``rtl/``, ``tb/`` and ``model/``, and the top is laid out from them by the normal flow (Release 1.4). The ECO's patches, its stage (``flow/eco1.mk``, ``flow/top/eco1.tcl`` and ``flow/top/eco1_patch.py``), its configuration and its equivalence job stay in the tree but are no longer built, run or checked. They run at commit a911cac, whose specification describes how the ECO is made, and the run record of the ECO gives its cell counts.

Release 1.3: the 900 MHz grade
------------------------------

Release 1.3 adds a 900 MHz speed grade beside the 800 MHz grade. It has the 800 MHz grade's function, pins, outline, macros, floorplan, power grid, cell list, modes and scan chains, and is built from synthesis to GDS with ``clk`` at 1.111 ns.

At 900 MHz a block scans 28.8 Gb/s and gives 56.25 million header decisions a second, and four blocks scan 115.2 Gb/s. The rate goals are counted in cycles and do not change.

.. list-table::
   :header-rows: 1

   * - Level
     - Module
     - Sign-off configuration
     - Build folder
   * - ``rpe_engine_900``
     - ``rpe_engine``
     - ``signoff/rpe_engine_900.toml``
     - ``build/rpe_engine_900/``
   * - ``rpe_top_900``
     - ``rpe_top``
     - ``signoff/rpe_top_900.toml``
     - ``build/rpe_top_900/``

The grade has no RTL of its own. Both levels are synthesized from ``rtl/``, and both configurations run the bench and model of ``tb/`` and ``model/``, as the 800 MHz grade's do, with ``+period_ns=1.111``. The grade runs the 800 MHz grade's flow scripts, floorplan, power grid and cell-list script, and make passes them the grade's constraints by mode and its build folders. The sign-off configurations and the design descriptions (``designs/rpe_engine_900.json`` and ``designs/rpe_top_900.json``) are the grade's too.

The grade differs from the 800 MHz grade's layout in three points, each found in a run of the grade (run record of the grade's closure). The partition is placed at a density of 0.52 against 0.45. At 0.45, timing-driven placement at 1.111 ns drew flow-context and combiner cells into the loop channel of groups 2 and 3, and global routing failed where that channel opens onto the band. At 0.52 each loop channel holds only the logic of its two groups. The partition gets an ECO stage of its own after route repair, which repairs hold at FF with the 6 ps margin and repairs slew on the nets that ``scan_mode`` and ``scan_en`` hold constant, which the other repairs pass by. The top's global routing stage puts a buffer back at a port whose buffer the setup repair has replaced by a pair of inverters. The ECO stage is a script of the grade alone, but the last two points needed changes to scripts that the 800 MHz grade shares (the partition's final stage, the top's global routing stage and its port procedures). The 800 MHz partition built from the changed scripts is byte for byte that of release run V3.

Clocks of the grade
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - Period
     - Relation
     - Setup uncertainty
   * - ``clk``
     - ``clk``
     - 1.111 ns
     - core clock, 900 MHz
     - 40 ps
   * - ``lite_clk``
     - ``lite_clk``
     - 2.222 ns
     - ``clk`` divided by 2 in the same divider with rising edges aligned, 450 MHz
     - 80 ps
   * - ``pt_clk``
     - ``pt_clk``
     - 1.0 ns
     - asynchronous to both, unchanged
     - 30 ps

Hold uncertainty stays at 8 ps, and the 20 ps of pin skew between ``clk`` and ``lite_clk`` is still added to every path between them. Because ``lite_clk`` is divided from ``clk``, the AXI4-Lite interface runs at 450 MHz in this grade, which the integration notes state as a condition on the chip (integration notes, The 900 MHz grade). In the ``shift`` mode all three clocks run at 10 ns, as in the 800 MHz grade.

Port budgets of the grade
~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Interface
     - Clock
     - Period
     - Outside
     - Uncertainty
     - Inside
   * - ingress ``s_axis_``
     - ``clk``
     - 1,111 ps
     - 500 ps
     - 40 ps
     - 571 ps
   * - alerts ``m_axis_``
     - ``clk``
     - 1,111 ps
     - 550 ps
     - 40 ps
     - 521 ps
   * - AXI4-Lite ``s_axil_``
     - ``lite_clk``
     - 2,222 ps
     - 1,100 ps
     - 80 ps
     - 1,042 ps
   * - pass-through ``pt_in``, ``pt_out``
     - ``pt_clk``
     - 1,000 ps
     - 450 ps
     - 30 ps
     - 520 ps
   * - engine partition, every port
     - ``clk``
     - 1,111 ps
     - 600 ps
     - 40 ps
     - 471 ps

The top's ports keep the outside parts of the 800 MHz grade, because the wires and registers outside the block do not get faster with its clock, and the inside parts lose the whole change of period. The shift mode's budgets do not change. The path from each reset pin to its synchronizer is bounded at 1.111 ns in both modes. Against the 800 MHz grade, a path on ``clk`` or between ``clk`` and ``lite_clk`` loses 139 ps, and a path on ``lite_clk`` or through an AXI4-Lite port loses 278 ps, because the period of ``lite_clk`` falls from 2.5 to 2.222 ns (Design review, S1).

The split across the partition boundary is derived again. At 800 MHz the top took 0.70 ns and the partition 0.55 ns. The partition's worst input path in release run V3, ``cfg_valid`` into the configuration decode (``u_config.table_id``) through two hold buffers, took 0.321 ns from the pin to the register. With 40 ps of uncertainty and 16 ps of setup that is about 0.38 ns. Its register was also clocked 27 ps ahead of the mean arrival from which the budget counts, so the path needed 0.40 ns and had +146.2 ps. Keeping 0.70 ns outside would leave 0.411 ns inside at 1.111 ns and this path about +7 ps, as the plan estimated. The grade puts 0.60 ns outside and leaves 0.511 ns inside, which gives the path about +107 ps at the same skew. The top's side of a boundary path is not held to the 0.60 ns alone, because the top's sign-off times every path into and out of a partition in full through the partition's timing views. The project's flat timing check across the levels tests the split on the final netlists.

Power
~~~~~

The macro powers of the analysis are those of the 800 MHz grade scaled by 900/800, because each SRAM reads or writes once a cycle. A transition bank is analysed at 1.6875 mW, and so is the accept table, which shares its master. Another partition macro takes 0.9 mW and a header table 1.35 mW. The macros of one partition then take 17.9 mW and the block's 52 macros 77.0 mW. Cell power comes from the activity of the workload run at 1.111 ns. The IR-drop shares of the two levels do not change.

Clock insertion and hold repair
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The top's clock tree stage aims each partition's clock branch at the mean insertion delay of the partition's registers, which the partition's views state at a 40 ps edge. The grade's partition states 227.6 ps at SS (215.2 to 238.5 ps, run G6), against 224.8 ps for release 1.1's partition as it was handed off with release 1.2. The ECO stage of the top's layout flow, which follows detailed routing, trims the branches and the root of ``lite_clk`` on the extracted wires and repairs hold in both modes with a 6 ps margin. The grade's partition repairs hold with the same margin in its own ECO stage, so that the paths into it keep the margin that flat timing across the levels needs. The partitions' registers must then be reached within 30 ps of the top's registers, and ``clk`` and ``lite_clk`` within 10 ps of each other where they meet, at SS and FF.

Results
~~~~~~~

The figures of release 1.3 come from the sign-off of both configurations and from the project's own checks on the grade. Release run V4, ``make signoff`` from a clean checkout with an empty build folder, built the grade again and found every one of them (run record of release 1.3). Setup slack is the worst at SS and hold slack the worst at FF, over both modes. The top's setup slack by clock is read from the sign-off's own path table, by the clock that captures each endpoint. The partition has only ``clk``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit or goal
     - ``rpe_engine_900``
     - ``rpe_top_900``
   * - run
     - 
     - G6
     - G8
   * - setup slack, ``clk`` (ps)
     - at least 0
     - +130.6
     - +56.9
   * - setup slack, ``lite_clk`` (ps)
     - at least 0
     - 
     - +294.2
   * - setup slack, ``pt_clk`` (ps)
     - at least 0
     - 
     - +153.9
   * - flat setup slack at SS, ``clk`` / ``lite_clk`` / ``pt_clk`` (ps)
     - at least 0
     - 
     - +57.8 / +288.0 / +165.5
   * - hold slack at FF (ps)
     - at least 0
     - +11.6
     - +7.7
   * - cells synthesized
     - planned 18,000 for the partition, 27,000 for the top
     - 17,555
     - 26,945
   * - cells placed
     - 
     - 20,681
     - 41,311
   * - SLVT share
     - at most 25%
     - 0.9% synthesized, 0.44% final
     - 0.5% synthesized, 3.77% final
   * - static drop, VDD / VSS
     - at most 1.0% in the partition, 2.0% at the top
     - 0.50% / 0.51%
     - 1.22% / 1.61%
   * - power on the workload (mW), the partition and the whole block
     - 
     - 55.2
     - 258.9, the block
   * - partitions' registers against the top's, SS / FF (ps)
     - within 30
     - 
     - 5.7 to 7.5 / 0.6 to 10.9 early
   * - ``lite_clk`` against ``clk`` where they meet, SS / FF (ps)
     - within 10
     - 
     - 0.2 late / 5.1 early
   * - DRC
     - none
     - 0
     - 0

Release 1.4
-----------

Both grades' tops are laid out afresh from ``rtl/`` by the normal flow, the 800 MHz top as ``rpe_top`` in ``build/rpe_top`` and the 900 MHz top as ``rpe_top_900``. ``rtl/`` holds release 1.2's function with four mends of the top:

- ``STATUS.idle`` of an engine stays low until its last header-only alert has been taken on ``m_axis`` (interface specification, Registers, ``STATUS``).
- A beat taken for an engine whose bit of ``s_axis_engine_ready`` was low in both cycles before its edge waits in ingress's port register, so ``s_axis_tready`` is low from the cycle after it is taken until it has moved on and no beat is taken behind it (interface specification, Ingress).
- ``STATUS.idle`` of an engine stays low while the parser holds part of a header of that engine (interface specification, Registers, ``STATUS``).
- The AXI4-Lite front end takes the core reset from the registers that reset the top's units, not from the core reset synchronizer, and holds it three ``clk`` cycles longer, so that all its registers see the reset at the same ``lite_clk`` edge (interface specification, Resets).

The partitions are unchanged, and ``REVISION`` reads 1, as in release 1.2. The results of its runs are in the run record of release 1.4. Release 1.5 has the same function and ports without the skid register of ingress, and the results of its runs are in the run record of release 1.5.

Verification
------------

This specification and a SystemVerilog reference model come before the RTL. The model gives the behaviour at the ports byte for byte, as the interface specification states it. The top-level testbench ``rpe_tb`` instantiates ``rpe_top`` as ``dut``, is self-checking and is written from the specification. It runs in Verilator and in the simulator. The engines are tested where they stand, through the top's bench. Each run has a watchdog, checks each alert against the reference model and ends with ``BENCH PASS`` or ``BENCH FAIL``. Runs are selected by plusargs, sign-off adds ``+period_ns=1.25`` last, and all runs together take less than 40 s in Verilator.

.. list-table::
   :header-rows: 1

   * - Run
     - Traffic and checks
   * - ``+test=workload``
     - Four interleaved flows, one per engine, without pause. 1,500-byte and mixed packets with zero runs and repeated strings in the payload, then a 64-byte phase. Gives both rate figures and the activity for power.
   * - ``+test=core_reset``
     - A core reset alone in mid-packet during traffic, with an AXI4-Lite access and an ingress beat in the first cycle after it ends. The discard until each engine's next ``packet_start``, and the first whole packet of each engine after power-up and after a reset between packets, which must be inspected. Then register accesses, offered and waiting for the core side, against core resets that fall at 16 points of a ``lite_clk`` cycle, with one-cycle and longer pulses.
   * - ``+test=lite_reset``
     - An AXI4-Lite reset alone in mid-transaction while traffic runs, with an access in the first cycle after it ends. A core reset while an AXI4-Lite access is in flight.
   * - ``+test=table_load``
     - Loads and read-back of every table during traffic. A DFA reload followed by the context clear.
   * - ``+test=flow_context``
     - Flows A, A and A, B, A (B with 1 and 4 bytes), with a string split across A's packets and a rule that needs content from both. SYN-only ``flow_start``. Traffic on rows never saved since reset. Then ``STATUS.idle`` read while header-only alerts wait behind ``m_axis_tready`` low and while packets pause in and after their header.
   * - ``+test=backpressure``
     - ``m_axis_tready`` low for long stretches with 64-byte packets. One engine held back while the others keep their rate. Then beats sent against a low ``s_axis_engine_ready`` bit, which must stop ``s_axis_tready`` until they move on, among beats sent by the registered bits, which must never wait.
   * - ``+test=protocols``
     - ICMP, other IPv4 and non-IPv4 packets, IHL 5 and 15, TCP data offset 5 and 15, an early ``tlast`` in each header, and rules that name or omit ports and flags.
   * - ``+test=accept_burst``
     - Every group accepting on one byte, a repeated accepting state, and a zero-filled payload with a rule on ``|00 00 00 00|``.
   * - ``+test=passthrough``
     - ``pt_clk`` asynchronous to ``clk``, and a latency of two ``pt_clk`` cycles on random data.
   * - ``+test=random +seed=1``, ``+test=random +seed=2``
     - Random tables, rules and traffic against the reference model.
   * - ``+test=count_skip``
     - Each engine and subsets of engines skipped on four-engine traffic, content and header-only alerts, packets without payload and discarded beats, exact counts at quiet points, ``CTRL`` written in mid-packet against the bounds of the interface specification, ``SNAPSHOT`` beside a ``CTRL`` write, each reset alone, and then every register of release 1.1 read with ``skip`` at 0.

The workload run prints two figures, ``FIGURE scan_bytes_per_cycle X`` and ``FIGURE decision_cycles Y``, which sign-off reads as the goals ``bench_scan_bytes_per_cycle`` and ``bench_decision_cycles``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Definition
     - Goal
   * - ``scan_bytes_per_cycle``
     - the change of ``SNAP_BYTES`` divided by the change of ``SNAP_CYCLES`` between two snapshots at least 10,000 cycles apart, while the bench offers four interleaved flows, one per engine, without pause
     - at least 4.0
   * - ``decision_cycles``
     - the change of ``SNAP_CYCLES`` divided by the change of ``SNAP_DECISIONS`` between two snapshots taken while 64-byte packets wait at ingress throughout, each snapshot following a header decision by the same number of cycles
     - at most 16.0

All cycles of the window count, whether or not each engine holds input. The project's own checks cover what sign-off does not:

.. list-table::
   :header-rows: 1

   * - Check
     - Content
   * - scan shift
     - a pattern shifted through each of the 21 chains of the final netlists in the ``shift`` mode
   * - four-state reset check
     - a short four-state simulation in which no control output is unknown after either reset
   * - flat timing
     - the top with the four engines' netlists and parasitics, timed flat at both corners, with skew and insertion delay across the levels
   * - floorplan check
     - utilization, keep-outs, channel widths, pin sides, macro orientation, scan chains and routing layers of the placed design and the flow's settings, run in CI
   * - cell-list test
     - the cell-list script on a case library with renamed majority and AOI211 cells, a multi-bit flop and a memory, and on the installed kit as one flavour at one corner, three flavours, every corner of one flavour and the whole library folder, each of which must give both lists; damaged copies of the script must fail it
   * - cell checks
     - no removed cell in any final netlist, and the SLVT share at each level
   * - metal spacing
     - the kit's M1 to M3 edge spacing (18 nm) and corner spacing (20 nm) at edges of every length, over the whole die of each level's final GDS, where the sign-off's DRC deck measures no short edge against a longer one

Each of these checks must be seen to fail once on a bad input before it is relied on. CI runs the lock, design and bench checks of sign-off (with mutants once the bench passes), the flow through global placement of the engine with an equivalence check of its last netlist against the RTL, the early sign-off checks on both levels and the floorplan check. For the 900 MHz grade it runs the early sign-off on both levels' synthesized netlists and the lock, design and bench checks of both of the grade's configurations.

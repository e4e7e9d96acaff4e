Interface
=========

Agogo-RPE is seen from outside through five interfaces: the ingress AXI4-Stream slave, the alert AXI4-Stream master, the AXI4-Lite register slave, the packet-buffer pass-through and the scan ports. This document gives every port, register and table format, the order of events wherever two requests meet on one address or resource, and what each reset does. It is the reference for the testbench and the reference model.

Bit 0 is the least significant bit everywhere. Byte 0 of a bus is bits 7:0 and comes first in the packet.

Ports of the block
------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Dir
     - Clock
     - Description
   * - ``clk``
     - 1
     - in
     - 
     - core clock, 800 MHz
   * - ``lite_clk``
     - 1
     - in
     - 
     - AXI4-Lite clock, ``clk`` divided by 2, rising edges aligned
   * - ``pt_clk``
     - 1
     - in
     - 
     - pass-through clock, 1 GHz, asynchronous
   * - ``rst_n``
     - 1
     - in
     - async
     - core reset, active low
   * - ``lite_rst_n``
     - 1
     - in
     - async
     - AXI4-Lite reset, active low
   * - ``s_axis_tdata``
     - 128
     - in
     - ``clk``
     - ingress data, byte 0 in bits 7:0
   * - ``s_axis_tkeep``
     - 16
     - in
     - ``clk``
     - byte enables, read on the last beat only
   * - ``s_axis_tlast``
     - 1
     - in
     - ``clk``
     - last beat of a packet
   * - ``s_axis_tuser``
     - 14
     - in
     - ``clk``
     - ``{packet_start, flow_start, zone[1:0], flow[9:0]}``
   * - ``s_axis_tvalid``
     - 1
     - in
     - ``clk``
     - beat valid
   * - ``s_axis_tready``
     - 1
     - out
     - ``clk``
     - beat accepted at a rising edge where tvalid and tready are both high
   * - ``s_axis_engine_ready``
     - 4
     - out
     - ``clk``
     - bit e high: a beat for engine e is taken without blocking
   * - ``m_axis_tdata``
     - 64
     - out
     - ``clk``
     - alert record
   * - ``m_axis_tvalid``
     - 1
     - out
     - ``clk``
     - alert valid
   * - ``m_axis_tready``
     - 1
     - in
     - ``clk``
     - alert accepted
   * - ``s_axil_awaddr``
     - 20
     - in
     - ``lite_clk``
     - write address, byte address
   * - ``s_axil_awvalid``, ``s_axil_awready``
     - 1
     - in, out
     - ``lite_clk``
     - write address handshake
   * - ``s_axil_wdata``
     - 32
     - in
     - ``lite_clk``
     - write data
   * - ``s_axil_wstrb``
     - 4
     - in
     - ``lite_clk``
     - write strobes, ignored: every write is a full word
   * - ``s_axil_wvalid``, ``s_axil_wready``
     - 1
     - in, out
     - ``lite_clk``
     - write data handshake
   * - ``s_axil_bresp``
     - 2
     - out
     - ``lite_clk``
     - write response, OKAY (0) or SLVERR (2)
   * - ``s_axil_bvalid``, ``s_axil_bready``
     - 1
     - out, in
     - ``lite_clk``
     - write response handshake
   * - ``s_axil_araddr``
     - 20
     - in
     - ``lite_clk``
     - read address, byte address
   * - ``s_axil_arvalid``, ``s_axil_arready``
     - 1
     - in, out
     - ``lite_clk``
     - read address handshake
   * - ``s_axil_rdata``
     - 32
     - out
     - ``lite_clk``
     - read data
   * - ``s_axil_rresp``
     - 2
     - out
     - ``lite_clk``
     - read response, OKAY (0) or SLVERR (2)
   * - ``s_axil_rvalid``, ``s_axil_rready``
     - 1
     - out, in
     - ``lite_clk``
     - read data handshake
   * - ``pt_in``
     - 544
     - in
     - ``pt_clk``
     - packet-buffer read bus, west edge
   * - ``pt_out``
     - 544
     - out
     - ``pt_clk``
     - ``pt_in`` delayed by exactly two ``pt_clk`` cycles, east edge
   * - ``scan_en``
     - 1
     - in
     - 
     - scan shift enable
   * - ``scan_mode``
     - 1
     - in
     - 
     - test mode: clock gates on, reset synchronizers bypassed
   * - ``scan_in``, ``scan_out``
     - 21
     - in, out
     - chain's own
     - scan chains, listed under Scan below

Every input port goes to a register through at most the first stage's logic, and every output port is driven by a register.

Ingress
-------

A packet is a run of beats from the first beat after a ``tlast`` to the next ``tlast``. The packet's data starts with its IPv4 header. On every beat but the last all 16 bytes are taken, whatever ``tkeep`` holds. On the last beat the byte count is the position of the highest set ``tkeep`` bit plus one, and zero when ``tkeep`` is zero.

``tuser`` is read on the first beat of a packet. ``flow[1:0]`` selects the engine and must be the same on every beat of the packet, ``flow[9:2]`` is the flow within that engine, ``zone`` selects the header rule table, and ``flow_start`` marks the first packet of a flow. ``packet_start`` must be set on the first beat of every packet and clear on every other beat. Ingress reads it only to end the discard after a core reset.

Beats for different engines may interleave beat by beat. Beats of one engine belong to one packet until its ``tlast``. ``s_axis_tready`` is high while ingress is enabled and holds no beat sent against its engine's bit. ``s_axis_engine_ready[e]`` allows a response latency of one cycle. A beat for engine e transferred at a rising edge moves on without waiting when bit e was high in the cycle before that edge or in the cycle before that one. An upstream that sends engine e's beats only while bit e is high, as it sees the bit directly or through one register, therefore never blocks one engine behind another, even when it sends several beats of one engine back to back. Ingress keeps room for the two beats per engine that can arrive after it lowers a bit. A beat sent for an engine whose bit was low in both cycles is still taken if ``tready`` is high, and then waits in ingress until that engine has room, so ``tready`` is low from the cycle after the beat is taken until it has moved on, and no other beat is taken behind it.

Ingress is closed (``tready`` and ``engine_ready`` low) during a core reset and until software sets ``CTRL.enable``.

Parsing
~~~~~~~

A packet is IPv4 when the version nibble of byte 0 is 4 and the IHL is 5 or more. Its protocol is byte 9, the source address bytes 12 to 15 and the destination address bytes 16 to 19, most significant byte first. The transport header starts at byte ``4 * IHL``.

.. list-table::
   :header-rows: 1

   * - Protocol
     - Ports
     - TCP flags
     - Payload starts at
   * - TCP (6)
     - bytes 0 to 3 of the transport header
     - byte 13 of the transport header
     - ``4 * IHL + 4 * data offset``; a data offset below 5 is taken as 5
   * - UDP (17)
     - bytes 0 to 3 of the transport header
     - none
     - ``4 * IHL + 8``
   * - ICMP (1)
     - none
     - none
     - ``4 * IHL + 8``
   * - other IPv4
     - none
     - none
     - ``4 * IHL``
   * - not IPv4
     - none
     - none
     - byte 0

A packet that ends before the end of its IPv4 header is matched as not IPv4 and has no payload. A packet that ends inside its TCP header (4 x data offset bytes, options included) or its UDP header has protocol and addresses but no ports or flags, and no payload. A packet that ends inside its ICMP header has no payload. The IPv4 total length, checksum and fragment fields are not read.

Every packet reaches its engine, including one with no payload, and every packet gets exactly one header decision.

After a core reset each engine discards its beats until a beat with ``packet_start`` arrives, since the upstream may be in mid-packet. That beat and the rest of its packet are processed normally, so an upstream that starts at a packet boundary loses nothing. ``STATUS.discard`` shows which engines are still discarding.

Packet tag
~~~~~~~~~~

Ingress gives each packet that it does not discard an 8-bit tag when it takes the packet's first beat, counting from 0 after a core reset and wrapping at 256. Packets of different engines therefore take their tags in the order of their first beats. Alerts carry the tag of their packet.

Header rules
------------

Each zone has 256 header rules. Rule ``r`` of zone ``z`` is checked in slice ``r[7:4]`` and lies in header macro ``r[3:2]``, entry ``r[1:0]`` of the row ``{z, r[7:4]}``.

Header rule entry, 64 bits:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 0
     - ``valid``
     - the rule can match
   * - 1
     - ``header_only``
     - a match raises an alert of its own
   * - 9:2
     - ``proto``
     - protocol value
   * - 17:10
     - ``proto_mask``
     - protocol bits compared; zero matches every protocol
   * - 20:18, 21, 22
     - ``src_sel``, ``src_any``, ``src_neg``
     - source address prefix comparator, any address, negate
   * - 25:23, 26, 27
     - ``dst_sel``, ``dst_any``, ``dst_neg``
     - destination address prefix comparator, any address, negate
   * - 30:28, 31, 32
     - ``sport_sel``, ``sport_any``, ``sport_neg``
     - source port range comparator, any port, negate
   * - 35:33, 36, 37
     - ``dport_sel``, ``dport_any``, ``dport_neg``
     - destination port range comparator, any port, negate
   * - 45:38
     - ``flag_mask``
     - TCP flag bits compared (byte 13 of the TCP header)
   * - 53:46
     - ``flag_value``
     - TCP flag values
   * - 63:54
     - 
     - zero

A rule hits an IPv4 packet when all of these hold:

- ``valid`` is set and ``(proto ^ packet_proto) & proto_mask`` is zero;
- for each address, its ``any`` bit is set or the selected prefix comparator's result differs from ``neg``;
- for each port, its ``any`` bit is set, or the packet has ports and the selected range comparator's result differs from ``neg``;
- ``flag_mask`` is zero, or the packet has TCP flags and ``(flags ^ flag_value) & flag_mask`` is zero.

A packet that is not IPv4 hits no rule. Prefix comparator i hits an address when the top ``PREFIX_LENGTH[i]`` bits of the address equal those of ``PREFIX_VALUE[i]`` (length 0 hits every address, lengths above 32 act as 32). Range comparator j hits a port p when ``RANGE_LOW[j] <= p <= RANGE_HIGH[j]``.

Header decision
~~~~~~~~~~~~~~~

The header matcher holds up to two waiting packets per engine, in order, and takes the oldest packet at the head of an engine's line whose engine has a vector credit, so the packets of one engine keep their order and an engine that holds all three of its credits does not hold back the others. A packet that moves to the head of its line counts as arriving then, so the order of decisions between engines is free. Two places are needed because the two beats that may follow a rise of ``engine_ready`` can end one packet at its header and start the next. It reads 16 rules a cycle, so it gives one 256-bit hit vector every 16 cycles. For every rule that hits with ``header_only`` set, the matcher sends a header-only alert. The hit vector goes to the packet's engine, which combines it with the packet's content hits.

Content rules
-------------

Each engine has ``GROUPS`` pattern groups (8 in this release). Each group is a DFA of 128 states over 16 byte classes. Content is matched with the tables below, which software loads identically into every engine through the broadcast window.

Byte-class map, 256 x 32, row = byte value: bits ``4g+3:4g`` are the byte's class in group g.

Transition bank of group g, 256 x 64, row = ``{state[6:0], class[3]}``: bits ``8k+7:8k`` are the entry for ``class[2:0] = k``. An entry is ``{accept, next[6:0]}``, and its ``accept`` bit alone makes the step that takes it an accept. State 0 is the start state. When an entry with ``accept`` set is taken, the accept table is read at ``{g[2:0], next[4:0]}``, so tables number accepting states 96 to 127.

Accept table, 256 x 64: four pairs, pair p in bits ``16p+15:16p``, as ``{valid, 1'b0, content_bit[5:0], rule[7:0]}``.

Rule table, 256 x 128, row = content rule: bits 63:0 are the required content bits, 71:64 the header rule, 72 ``valid``; bits 127:73 are zero.

Flow context, 256 x 128, row = flow within the engine: bits ``7g+6:7g`` are the state of group g, bits 127:64 the partial-hit bitmap, the rest zero.

Scanning a packet
~~~~~~~~~~~~~~~~~

The reference model below is the behaviour at the ports, byte for byte.

1. At the start of a packet the engine takes the flow's saved states and bitmap. It takes state 0 in every group and an empty bitmap instead when the packet has ``flow_start``, or when the flow's row has not been saved since the last core reset or context clear by a packet that took its own states after that clear. The seen mask and the fired mask of the packet start empty.
2. Each payload byte, at offset i from the first payload byte, moves every group g one step: ``class = map[byte][4g+3:4g]``, the entry at row ``{state, class[3]}`` and position ``class[2:0]`` gives the next state.
3. An accepting step of group g to state s is an accept ``(g, s[4:0])``. Accepts of one byte are taken in ascending group order. An accept already in the packet's seen mask is dropped; otherwise it is added to the mask and its accept-table row is read.
4. Each valid pair of that row, in ascending pair order, sets ``content_bit`` in the bitmap and then checks its rule: the rule fires when its ``valid`` is set, the packet's hit vector has its header rule, every required bit is set in the bitmap, and the rule is not in the fired mask. A firing rule is added to the fired mask and sends an alert with offset i.
5. At the end of the packet the final states and bitmap are saved in the flow's row. The row becomes valid unless a context clear came after the packet took its states, in which case it stays invalid.

So each rule alerts at most once per packet, and the bitmap carries partial hits from one packet of a flow to the next until ``flow_start``.

Alerts
------

Alerts leave on ``m_axis`` one per beat. Each is 64 bits:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 7:0
     - rule: the content rule, or the header rule for a header-only alert
   * - 8
     - header-only alert
   * - 15:9
     - zero
   * - 25:16
     - flow
   * - 27:26
     - zone
   * - 31:28
     - zero
   * - 39:32
     - packet tag
   * - 47:40
     - zero
   * - 63:48
     - payload byte offset of the firing byte; zero for a header-only alert

Alerts of one engine leave in the order they fire. Header-only alerts leave in ascending rule order within a packet and in packet order within each engine. The order between engines, and between an engine and the header matcher, is free.

Registers
---------

Registers are 32 bits wide and word aligned. Address bits 1:0 are ignored. Reads of unlisted addresses and of write-only registers return zero, and writes to unlisted addresses and read-only registers are ignored. Bits outside the listed fields read zero and ignore writes. Every access that is not aborted by a core reset gets OKAY.

.. list-table:: Address map
   :header-rows: 1

   * - Range
     - Content
   * - ``0x00000`` to ``0x0FFFF``
     - control, status, counters, comparators
   * - ``0x10000`` to ``0x11FFF``
     - header rule tables
   * - ``0x20000`` to ``0x2FFFF``
     - engine tables, broadcast: writes go to all four engines, reads return engine 0
   * - ``0x40000 + 0x10000 * e``
     - engine e's tables, ``e`` from 0 to 3

.. list-table:: Control and status
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Description
   * - ``0x000``
     - ``ID``
     - RO
     - ``0x52504531``
     - identification
   * - ``0x004``
     - ``SIZE``
     - RO
     - 
     - bits 3:0 ``GROUPS``, bits 7:4 engines (4)
   * - ``0x008``
     - ``CTRL``
     - RW
     - 0
     - bit 0 ``enable``: ingress open; bits 7:4 ``skip``: while bit e is set, the bytes that engine e scans, the packets that ingress takes for engine e and the alerts of engine e are not counted
   * - ``0x00C``
     - ``STATUS``
     - RO
     - 
     - bits 3:0 ``discard``: engine still discarding after a core reset; bits 7:4 ``idle``: nothing of engine e is in the block, that is no beat or header of it waits in ingress, the parser, steering or the header matcher, every header vector has been released after its packet's combine and context save, and every alert of it, header-only alerts included, has been taken on ``m_axis``
   * - ``0x014``
     - ``REVISION``
     - RO
     - 1
     - design revision: 1 from release 1.2; release 1.1 does not list the address and reads 0 there
   * - ``0x020``
     - ``SNAPSHOT``
     - WO
     - 
     - any write copies the five counters into the ``SNAP_*`` registers in one cycle
   * - ``0x024``
     - ``SNAP_CYCLES``
     - RO
     - 0
     - ``clk`` cycles since the core reset ended
   * - ``0x028``
     - ``SNAP_BYTES``
     - RO
     - 0
     - payload bytes scanned by the engines not skipped
   * - ``0x02C``
     - ``SNAP_DECISIONS``
     - RO
     - 0
     - header decisions completed
   * - ``0x030``
     - ``SNAP_PACKETS``
     - RO
     - 0
     - packets whose first beat ingress has taken, for the engines not skipped, discarded ones aside
   * - ``0x034``
     - ``SNAP_ALERTS``
     - RO
     - 0
     - alerts of the engines not skipped sent on ``m_axis``
   * - ``0x100 + 8 * i``
     - ``PREFIX_VALUE[i]``
     - RW
     - 0
     - address prefix i, i from 0 to 7
   * - ``0x104 + 8 * i``
     - ``PREFIX_LENGTH[i]``
     - RW
     - 0
     - bits 5:0, prefix length
   * - ``0x180 + 4 * j``
     - ``RANGE[j]``
     - RW
     - 0
     - bits 15:0 ``RANGE_LOW[j]``, bits 31:16 ``RANGE_HIGH[j]``, j from 0 to 7

The counters are 32 bits, wrap, and are cleared by a core reset. Control, comparator and snapshot registers, ``skip`` included, are cleared by a core reset and kept through an AXI4-Lite reset.

A packet, its payload bytes and its alerts belong to engine e when ``flow[1:0]`` of the packet is e. This holds for header-only alerts as for content alerts, and an alert's engine is bits 17:16 of the alert. ``skip`` leaves out the events of the engines whose bits are set from ``BYTES``, ``PACKETS`` and ``ALERTS``. ``CYCLES`` and ``DECISIONS`` count every engine. With ``skip`` at 0 every register reads as in release 1.1, apart from ``REVISION``.

No port shows the cycle in which an engine scans a byte, so the effect of a ``CTRL`` write that changes ``skip`` is stated at the ports. Bytes, packets and alerts of packets taken at ingress after the write response on ``b`` are counted by the new ``skip``. Those of packets taken before it may be counted by either value: a byte scanned, or an alert sent, before the write is answered may or may not be counted.

Table windows
~~~~~~~~~~~~~

Tables are written a row at a time. The words of a row are written in ascending order, and the write of the row's last word writes the whole row into the memory, from the words staged since. A word that is not the last is only staged. Reads return one word of the row as it is in the memory at the time of the read.

Header rule tables: address ``0x10000 + 32 * {zone[1:0], slice[3:0], macro[1:0]} + 4 * word``, with word 0 to 7 holding bits ``32w+31:32w`` of the 256-bit row, that is the four rules ``16 * slice + 4 * macro + k`` at bits ``64k+63:64k``. Word 7 writes the row.

Engine tables: offset ``{table[3:0], row[7:0], word[1:0], 2'b00}`` within the engine window.

.. list-table::
   :header-rows: 1

   * - table
     - Content
     - Words
     - Access
   * - 0 to 7
     - transition bank of group ``table``
     - 2
     - RW; groups from ``GROUPS`` up read zero and ignore writes
   * - 8
     - accept table
     - 2
     - RW
   * - 9
     - byte-class map
     - 1
     - RW
   * - 10
     - flow context
     - 4
     - RO, writes ignored
   * - 11
     - rule table
     - 4
     - RW
   * - 12
     - engine control, row 0 word 0
     - 1
     - a write clears the row-valid vector (context clear); a read returns bit 0 ``tag_error`` (sticky until core reset)

Other addresses of table 12, tables 13 to 15, and words past the last word of a row read zero and ignore writes. Staged words are kept per engine, so a broadcast row must not be interleaved with a row written to one engine.

AXI4-Lite transactions
~~~~~~~~~~~~~~~~~~~~~~

The slave takes one transaction at a time. A write is taken when both its address and its data have arrived, and is answered on ``b`` once it has been done. A read is answered on ``r``. When a write and a read are both waiting, the write goes first. A write whose data has not arrived does not hold back a read. Accesses are done in the order they are taken.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - a table row written while the engine or matcher reads that table
     - the write takes one cycle of the memory's single port, and the reader stalls for that cycle; a byte or slice read before that cycle sees the old row, one read after it the new row
   * - a table read by software during traffic
     - as a write: one stalled cycle of the reader
   * - a comparator register written during traffic
     - a packet whose addresses and ports are compared after the write completes sees the new value; a packet in the matcher at that time may see either
   * - flows A then A
     - the second packet starts from the first one's final states and bitmap, taken by bypass if the first has not been saved yet
   * - flows A, B, A
     - A's second packet starts from A's first packet's final states and bitmap, whatever B's length
   * - accepts of a finished packet and the next packet's header vector
     - each packet is combined only with the vector that carries its tag; a vector with another tag is read as no hits, and sets ``tag_error``
   * - several groups accepting on one byte, one accepting state repeated
     - accepts are taken in ascending group order; a repeated accept of the same packet is dropped; the byte rate holds while the accepts of a packet need fewer rule-table reads than it has payload bytes
   * - packet boundaries at the full byte rate
     - an engine scans a byte in every cycle across packet boundaries when the packet's first word reaches the engine at least 6 cycles before its first byte is due, and a packet without payload takes one cycle of the byte stream; at the ports an upstream that reads ``s_axis_engine_ready`` through one register meets this, so one flow of 64-byte TCP packets with 24 payload bytes takes 24 cycles a packet (1.000 byte per cycle), and one flow of 200-byte payloads each followed by a packet without payload takes 201 cycles a pair (0.995 byte per cycle); an upstream that reads the bits directly gets 28 cycles a packet (0.857 byte per cycle) and 205 cycles a pair (0.976 byte per cycle), the packet without payload taking 5 cycles; four flows of 80-byte payloads, one per engine, reach 4.000 bytes per cycle with either reading; in flows A, B, A with B shorter than 3 bytes, A's second packet waits up to 3 cycles for A's first packet's final states
   * - a packet without payload, with or without ``flow_start``
     - the packet reaches its engine, has its header decision, and saves its flow's context unchanged, or as the start state when ``flow_start`` is set
   * - a flow whose row was not saved since a core reset or a context clear
     - the packet starts from state 0 with an empty bitmap
   * - a context clear while packets are in the engine
     - a packet that has taken its states before the clear, because it has started or its context was read ahead, scans on with them, but its row stays invalid at its end and a packet of its flow that follows it by bypass takes state 0 and an empty bitmap; a packet that has not started and still waits for its states by the bypass has not taken them, so it also starts from state 0 with an empty bitmap, and its own row is saved normally; every packet that takes its states after the clear starts from state 0 with an empty bitmap unless a packet of its flow that started after the clear has saved, or hands its final states and bitmap on by the bypass; a packet that a clear has set to start from state 0 has taken its states at that clear, so a second clear before it starts marks it
   * - a ``CTRL`` write that changes ``skip`` during traffic
     - bytes, packets and alerts of packets taken at ingress after the write response are counted by the new ``skip``; those of packets taken before it may be counted by either value
   * - ``SNAPSHOT`` written in the same cycle as a ``CTRL`` write is presented
     - the slave takes one write at a time, in the order of the write channel, so the two are done one after the other; a ``SNAPSHOT`` written first copies counts made under the old ``skip`` alone, and one written after the ``CTRL`` write copies counts that follow the row above
   * - a core reset in mid-packet
     - each engine discards its beats until the next beat with ``packet_start``, which is processed
   * - an AXI4-Lite access in the first cycle after a reset ends
     - the slave takes it once both domains are out of reset, and answers it normally
   * - a core reset during an AXI4-Lite access
     - an access taken before or in the cycle the reset reaches the front end is answered with SLVERR and a read returns zero; a write may or may not have been done, and a table row written before the reset keeps its new content; the slave takes no new access until it no longer sees the core reset (Resets)
   * - an AXI4-Lite reset during an access
     - the access is dropped without a response; a write that has reached the core side is still done; a new access is taken once the core side has finished the old one

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset
     - What it resets
     - What it leaves
   * - ``rst_n`` alone
     - the ``clk`` registers: ingress (closed, then discarding each engine's beats until one with ``packet_start``), parser, steering, header matcher, alert merge, control and comparator registers, counters, and the engines with their row-valid vectors, masks and queues
     - the AXI4-Lite front end, the pass-through, the content of every memory, and the staged words of the table windows
   * - ``lite_rst_n`` alone
     - the AXI4-Lite front end
     - every ``clk`` register and every memory
   * - both
     - all of the above
     - the pass-through, the memories and the staged words of the table windows

Each reset is asynchronous at its pin and is synchronized with two flops in its own domain. The AXI4-Lite front end is in reset from at most three ``lite_clk`` cycles after ``lite_rst_n`` falls until two to three cycles after it rises. The core reset passes two more flops on its way to the engines and, through a copy of the same delay, to the top's units, so the core domain is in reset from at most five ``clk`` cycles after ``rst_n`` falls until four to five cycles after it rises. The AXI4-Lite front end takes the core reset from the registers that reset the top's units, never from the synchronizer itself, and holds it three ``clk`` cycles longer, so it sees the core reset from the first ``lite_clk`` edge after the top's units enter it until seven to eight ``clk`` cycles after ``rst_n`` rises. No port takes a transfer while the logic behind it is in reset: ``s_axis_tready``, ``s_axis_engine_ready`` and ``m_axis_tvalid`` are low during a core reset, and ``awready``, ``wready`` and ``arready`` are low while the front end is in reset or sees a core reset. The memories are not cleared, so after power-up software loads every table before it sets ``CTRL.enable``.

Pass-through
------------

``pt_out`` equals ``pt_in`` exactly two ``pt_clk`` cycles earlier. The bus has no reset, and its validity is carried inside it.

Scan
----

In test mode (``scan_mode`` high) every clock gate is on and both reset synchronizers pass their pins straight through. ``scan_en`` high shifts every chain by one bit per clock. Each chain holds registers of one clock domain only.

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Registers
   * - ``scan_in[4e+c]``, ``scan_out[4e+c]``, c from 0 to 3
     - ``clk``
     - chain c of engine e
   * - ``scan_in[16]``, ``scan_in[17]``
     - ``clk``
     - the top's core registers
   * - ``scan_in[18]``
     - ``lite_clk``
     - the AXI4-Lite front end
   * - ``scan_in[19]``, ``scan_in[20]``
     - ``pt_clk``
     - the pass-through

Until the chains are stitched after placement the RTL drives every ``scan_out`` low.

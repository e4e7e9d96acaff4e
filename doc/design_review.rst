Design review
=============

The architecture plan, from which the specification was written, was reviewed before design work began. The reviewers had no part in the plan and worked from the requirements and the plan alone. They worked concrete cases through it step by step, recomputed its budgets across boundaries and corners, and reported only faults that they could show with a failing case. The review gave twelve findings. The plan was corrected for each, and the specification describes the corrected design.

The findings keep the numbers that the review gave them (Design review of the architecture plan): 1 to 12 from its first round and 13 to 17 from its second review. Findings that the project made itself after the review follow from 18. The last column names the test or run that checks each fix: a run of the testbench by its test name, a run by its name in the run records, or a check. Each has been run since the table was first written, and its results are kept with the run records and the sign-off reports. A later change to the architecture is reviewed in the same way and its findings are added here.

.. list-table::
   :header-rows: 1
   :widths: 4 38 8 30 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - 1
     - Four flows, one per engine, with 1,500-byte packets sent one after another. Once engine 0's buffer is full, ingress takes one beat per 16 cycles and the next packet waits until the current one is almost scanned, about 1.03 payload bytes per cycle against 4.0. The planned figure counted only cycles in which every engine held input, so it would still have read 4.0.
     - serious
     - Beats of different engines interleave beat by beat, ``s_axis_engine_ready[3:0]`` shows which engines can take a beat, and ``scan_bytes_per_cycle`` counts every cycle of a window of at least 10,000 cycles of interleaved traffic.
     - bench test=workload, bench test=backpressure
   * - 2
     - Short packets on one engine while ``m_axis_tready`` is low for 48 cycles. The engine stops, ingress still takes header-only beats, and the matcher sends a third vector over one of the two held ones. Every later packet on that engine is combined with another packet's header hits.
     - serious
     - Vectors carry the packet tag. Each engine queues three vectors and returns credits on ``hdr_ready``, the matcher waits for a credit, and the combiner checks the tag.
     - bench test=backpressure, tag-match assertion in the engine
   * - 3
     - A1 ends inside a split string, B1 has a 4-byte payload, and A2's context is read when B1 starts, about 12 cycles before A1 is saved. A2 starts from A's state before A1 and misses the string, and its own save later overwrites A1's bitmap.
     - serious
     - A restore compares its flow with every packet still in the engine and takes that packet's final states and bitmap by bypass, or waits for its save.
     - bench test=flow_context
   * - 4
     - The string ``|00 00 00 00|`` shared by four rules, in a 1,460-byte zero-filled payload. The DFA accepts at every byte from the fourth, and each accept costs four rule-table reads and fires four alerts. The engine runs at 0.25 byte per cycle (1/32 with eight groups accepting together) and the alert port saturates.
     - serious
     - Per engine and packet, a 256-bit mask of accepting states already combined and a 256-bit mask of rules already fired. Each rule alerts at most once per packet, and the specification states the accept density at which the rate holds.
     - bench test=workload (zero runs and repeated strings, with the rate figure still at least 4.0), bench test=accept_burst
   * - 5
     - An ICMP echo with a rule on protocol 1. Such packets got no header hits, so the rule could never fire, and their 28 header bytes were scanned as payload.
     - moderate
     - Protocol and addresses are matched for every IPv4 packet, ports and flags only where present. Payload starts after the IPv4 header, after a TCP or UDP header, or 8 bytes into an ICMP header.
     - bench test=protocols
   * - 6
     - A SYN with ``flow_start`` and no payload never reached its engine, so the next data packet started from the previous flow's states and bitmap and fired a rule on one new match. After power-up or a DFA reload, a restore reads a random or stale row, and with an unknown address the kit's model corrupts the whole bank.
     - serious
     - Each packet reaches its engine, as an empty word when it has no payload. A 256-bit row-valid vector, cleared by reset and by the context clear, makes an invalid row restore as the start state.
     - bench test=flow_context, bench test=table_load
   * - 7
     - The kit's SRAM models merge a write into the row with an OR, so a saved state 35 followed by 84 reads back 119, and the 64 x 256 master has no model. RTL runs on a clean wrapper model pass while netlist runs on the kit's models fail.
     - serious
     - One project model per master, used in RTL and netlist runs alike. A write overwrites the row, a read during a write returns the old row, the output is unknown after a cycle with ``ce_in`` low, and an unknown address corrupts the array.
     - gate-level runs of the whole bench on the netlists of both levels, in the sign-off of runs E5 and R12
   * - 8
     - ``rst_n`` pulses at beat 40 of a 94-beat packet. The upstream is not reset and goes on with beat 41, which is parsed as a header.
     - moderate
     - After a core reset, each engine's stream discards beats through its next ``tlast``.
     - bench test=core_reset
   * - 9
     - The twelve partition macros are 192.3 um wide in a row, and six facing pairs need channels of about 7 um, so the row needs about 235 um against a 215 um partition. The die derived from it would be wrong at freeze.
     - serious
     - Flow context and rule table placed R90 in the band along the pin edge, and a row of ten macros in five pairs with channels of at least 7 um (194 um). A fallback sizing applies if the grid cannot reach the rotated macros' supply pins.
     - runs P4 and P7 (the turned macros of this fix), run E1 (upright macros, after finding 13), floorplan check in CI
   * - 10
     - With the header macros R0 (46.8 um tall) in a 56 um spine, only M6 crosses them horizontally. It has 731 tracks there, about 470 of them usable after straps and reserve, against the 544 pass-through bits and the matcher's own wires.
     - moderate
     - Header macros placed R90 (33.25 um tall), leaving about 20 um of free M2, M4 and M6 beside them, and the pass-through held to 70% of the free horizontal tracks in any column.
     - trial global routes of runs P1 to P3 and P5, with the congestion map of the spine, and runs R7 to R12 on the taller spine of finding 13
   * - 11
     - ``FAx1`` has integer drive and no banned name, but its carry output is an inverted three-input majority, the function of the banned ``MAJIxp5``. Synthesis maps counters and comparators onto it.
     - moderate
     - The cell-list script finds majority gates by Liberty function as well as by name, so ``FAx1`` is removed.
     - cell-list test (``make test-cells``), banned-cell check on every final netlist (run K6)
   * - 12
     - About 233 pins on the south edge against 125 slots on M5 at two-track spacing in a 12 um channel.
     - minor
     - The centre channel is as wide as its pins need on M5 and M7, about 20 um, and holds the port registers.
     - floorplan check in CI (pin placement), pins of run R12

Second review of the plan
-------------------------

A second reading of the plan against the requirements gave five more cases (Design review of the architecture plan, Second review of the plan). Nothing was run to find them. Each held for the plan, and each is fixed in the specification and the design as given below. The first reverses the turned macros of findings 9 and 10.

.. list-table::
   :header-rows: 1
   :widths: 4 38 8 30 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - 13
     - ASAP7 is a FinFET process, with fins and gates in one direction. A memory turned by 90 degrees has its bit cells across that direction and can't be made, although its abstract view places, routes and passes DRC. The plan turned twelve macros: the four header tables and the flow context and rule table of every engine.
     - serious
     - Every macro is placed R0, R180, MX or MY. The partition is sized from a row of all twelve macros, with the two 84 um tall macros upright at its ends, and the header tables stand upright in a taller spine. The outline is derived again before freeze.
     - runs E1 to E5 and R1 to R12, floorplan check in CI (macro orientation) with its test on a turned rule table
   * - 14
     - After a core reset the upstream is idle and starts at a packet boundary. Ingress discards each engine's beats through its next ``tlast``, so the first whole packet of every engine is dropped uninspected, attack string and all. ``tuser`` had no bit that tells a first beat from a later one.
     - serious
     - ``tuser`` carries ``packet_start``. After a core reset an engine's beats are discarded only until a beat with ``packet_start``, which is processed.
     - bench test=core_reset
   * - 15
     - The plan let the chip balance ``clk`` and ``lite_clk`` against the insertion delays in the timing views. With 300 ps on ``clk`` and 180 ps on ``lite_clk`` inside the block, the chip would delay ``lite_clk`` by 120 ps, and the internal paths from ``lite_clk`` to ``clk``, signed off with edges aligned at the pins, would lose those 120 ps of setup, while the block's Liberty view would not show them.
     - serious
     - The block balances both trees to the same insertion delay at the registers where they meet, within 10 ps. The chip must align the two pins within 20 ps and must not skew them, and the constraints add those 20 ps to the setup and hold uncertainty between the clocks.
     - the top's clock trees of runs R6 to R12, matched where the clocks meet, and the levels check and flat timing of run K6 (2.3 ps apart at SS, 8.5 ps at FF)
   * - 16
     - A packet of flow F is in the engine with a partial match in its bitmap when software clears the contexts after a DFA reload. At its end the packet saves and makes its row valid again, so F's next packet starts from states and bitmap bits of the old rule set and can fire a rule on half a match.
     - serious
     - At a context clear every packet that has taken its states is marked. A marked packet leaves its row invalid, and a successor that would take its states by bypass starts from state 0 with an empty bitmap.
     - bench test=flow_context, bench test=accept_burst
   * - 17
     - An upstream that decides on a registered copy of ``s_axis_engine_ready`` sends a second beat for engine 0 after the flag has fallen. With steering holding one beat per engine, that beat waits in the shared ingress register and every other engine waits behind it.
     - moderate
     - ``s_axis_engine_ready`` allows one cycle of response latency, and ingress keeps room for the two beats per engine that can arrive after it lowers a bit.
     - bench test=backpressure (registered ``engine_ready`` upstream), ingress assertion that a beat sent on a promised bit is taken

Findings after the review
-------------------------

One fault was found by working cases while the specification was written, after the review. Its fix changes the header matcher, and it has not been through a review of its own.

.. list-table::
   :header-rows: 1
   :widths: 4 38 8 30 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - 18
     - Engine 0 is slowed by dense accepts and holds all three of its vector credits while a short packet for it has been parsed. The matcher served packets in parse order and waited at that packet for engine 0's credit, so the decisions of engines 1 to 3 stopped too, against finding 1's aim that no engine blocks another.
     - serious
     - The matcher holds waiting packets per engine (one, and two since finding 17) and starts the oldest one whose engine has a credit, and ingress counts header room per engine.
     - bench test=backpressure

Review of release 1.2
---------------------

The plan of release 1.2, counting by engine made as a functional ECO (specification, Release 1.2), was reviewed once more, in the same way, against the requirements, the plan and the released design (Design review of the architecture plan, Review of the release 1.2 plan). The plan was fixed for each finding before the work began.

.. list-table::
   :header-rows: 1
   :widths: 4 38 8 30 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - E1
     - The new scan flops go into one of the top's two ``clk`` chains of 3,616 flops, which become 3,621 and 3,616. The floorplan check allows a spread of one flop, the scan-shift check still reads release 1.1's chain list and refuses the chain, and the hand-off ships the old list, so a tester's patterns on that chain shift off by the added flops.
     - serious
     - The new flops are split over the two ``clk`` chains, two each (3,618 and 3,618), and the ECO writes its own chain list, which the scan-shift check, the floorplan check and the hand-off read.
     - scan-shift check and floorplan check on the ECO's top, integration notes (Scan), run record of the ECO
   * - E2
     - A new skip flop beside the configuration logic takes its scan input from a chain flop a few um away and its data from the write-data register beside it. These short links miss hold at FF in one mode or the other, and a plan that times nothing first sees the miss in the sign-off's slack check, with buffers outside the planned cell count.
     - serious
     - The ECO reads release 1.1's extracted parasitics, times both modes at SS and FF, repairs setup and hold on the touched nets with the 6 ps hold margin and every start cell held, and times again after its own extraction. The cells-added bar leaves room for the repair buffers.
     - slack check of the ECO's sign-off configuration, run record of the ECO with slack before and after
   * - E3
     - A release 1.1 driver reads ``SIZE`` and expects ``0x48``. With the revision in its bits 11:8 it would read ``0x148``, and a driver that takes the engine count as ``SIZE >> 4`` gets 20.
     - minor
     - ``SIZE`` stays as it is. The revision is a read-only register of its own at an address unlisted in release 1.1 (``REVISION`` at ``0x014``), which reads 0 on release 1.1 and 1 from release 1.2.
     - bench test=count_skip, its closing read of every register of release 1.1 with ``skip`` at 0
   * - E4
     - Engine 0 is part way through a 1,460-byte payload when software sets ``skip[0]``. Which of its bytes are still counted depends on the cycle in which the engine scans each one, which no port shows, so a bench written from the interface specification cannot expect an exact value.
     - minor
     - The interface specification states the case at the ports: bytes scanned before the write is answered may or may not be counted, and the bytes, packets and alerts of packets taken at ingress after the write response are counted by the new ``skip``. The bench checks exact values at quiet points and the mid-packet case against those bounds.
     - bench test=count_skip

Review of release 1.3
---------------------

The plan of release 1.3, a 900 MHz speed grade (specification, Release 1.3), was reviewed in the same way by one reviewer, against the requirements and the whole plan (Design review of the architecture plan, Review of the release 1.3 plan). The review showed three faults, S1 to S3, and checked one case, S4, that needed no change. The plan was fixed for each fault before the work began. The reviewer also recomputed the plan's other figures (the 139 ps lost on ``clk``, the slack estimates of +7 ps and +76 ps, the port budgets of 571, 521 and 1,042 ps, the rates of 28.8 Gb/s and 56.25 million decisions a second, the macro powers and the drops) and found them right.

The runs that cover each finding are recorded in the run record of the grade's closure.

.. list-table::
   :header-rows: 1
   :widths: 4 38 8 30 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - S1
     - ``lite_clk`` falls from 2.5 to 2.222 ns, so a ``lite_clk`` path has 2.142 ns instead of 2.42 ns, and an AXI4-Lite input has 1.042 ns inside the block instead of 1.32 ns. The plan took 139 ps off every path, so a ``lite_clk`` path at +200 ps at 800 MHz, never reported because it was not the worst, would land at -78 ps. The read-multiplexer path of release 1.2's ECO (+128.8 ps at 800 MHz, on ``clk``) would land at -10 ps.
     - serious
     - The plan takes 278 ps off ``lite_clk`` paths and the AXI4-Lite ports and 139 ps off ``clk`` paths and the crossings between the two clocks. It quotes the ``lite_clk`` domain's own slack (+487 ps in the flat timing at 800 MHz, about +209 ps at 900 MHz) and the ECO path's -10 ps, which the grade removes by synthesizing the patched top afresh.
     - slack check of ``rpe_top_900`` in both modes at SS and FF, flat timing of the grade with the ``lite_clk`` figure reported apart
   * - S2
     - The plan had release 1.1's flow scripts and constraints read the period from a variable, and relied on the release run's byte-for-byte rebuild to show the edit harmless. GDS, netlists and SPEF are not committed, so after the edit nothing from before it is left to compare with, and release 1.1's scripts, which make uses to rebuild the start of release 1.2's ECO, would have changed.
     - serious
     - Release 1.1's constraints and flow scripts stay unchanged. The period is set only in the constraints, so the grade has constraint files of its own by mode, and make passes them and the grade's build folders to the same scripts. If a script that both grades use must change all the same, hashes of release 1.1's and the ECO's netlists, DEF and SPEF are recorded from a build before the change and compared after it.
     - the history of release 1.1's four constraint files and flow scripts, which are unchanged from release 1.2 (5331d24) to the grade's first build (94a17c6). The grade's runs then needed three changes to scripts that both grades use (the partition's final stage, the top's global routing stage and its port procedures, runs G6 and G8). Before them the hashes of the final netlists, DEF and SPEF of release 1.1's partition and top and of the ECO's top were taken from release run V3's build. Release 1.1's partition and top were built again from the changed scripts, and every one of those files came out byte for byte the same (run record of the grade's closure). Release run V4 built them from a clean checkout with an empty build folder, and every one again had its recorded hash (run record of release 1.3).
   * - S3
     - In the grade ``lite_clk`` is ``clk`` divided by two, 450 MHz, not 400 MHz. A chip that keeps its AXI4-Lite fabric at 400 MHz beside a 900 MHz core has a ratio of 2.25, so ``lite_clk`` cannot come from the same divider with aligned edges, and every crossing between ``clk`` and ``lite_clk``, timed as synchronous and without a synchronizer, becomes an unsynchronized asynchronous path.
     - minor
     - The plan and the grade's integration notes state that ``lite_clk`` must be ``clk`` divided by two in the same divider (450 MHz), and that a chip that needs 400 MHz uses the 800 MHz grade.
     - integration notes (The 900 MHz grade), the grade's functional constraints of the top, whose generated clock divides ``clk`` by two
   * - S4
     - If the locked bench ignored ``+period_ns``, the grade's runs would pass at 1.25 ns and give an activity 11% low per ns for the power and drop analysis. If it made ``lite_clk`` from a rounded half period of its own, ``lite_clk`` would drift against ``clk``.
     - none, checked
     - No change. The bench reads ``+period_ns``, toggles ``lite_clk`` from the process that makes ``clk``, so their rising edges stay aligned, and prints the period it applies. The plan now says so.
     - design check of ``rpe_top_900`` and ``rpe_engine_900``, which confirms each clock's period within 1%, and the period printed in the grade's bench logs

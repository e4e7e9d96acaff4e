diff -ruN a/tb/README.rst b/tb/README.rst
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -27,7 +27,9 @@
 An alert that is missing, extra, out of order or different fails the run, and so does an alert left expected
 when the run drains. After the traffic the bench takes a snapshot and compares ``SNAP_BYTES``,
 ``SNAP_DECISIONS``, ``SNAP_PACKETS`` and ``SNAP_ALERTS`` with the model, reads ``tag_error`` of every engine
-and checks ``SNAP_CYCLES`` against its own cycle count.
+and checks ``SNAP_CYCLES`` against its own cycle count. The model leaves the packets and bytes of an engine
+out of its counts when that engine's ``skip`` bit was set as the packet was taken, and the bench leaves out
+the alerts of such an engine as they arrive.
 
 Every run loads all tables that its traffic can reach before it sets ``CTRL.enable``, since memories and
 registers start random in netlist runs. The upstream is not reset with the block. After a core reset it
@@ -69,7 +71,7 @@
 ----
 
 Each run is chosen with ``+test=NAME`` and ends with ``BENCH PASS`` or ``BENCH FAIL``. A watchdog stops it
-after 45,000 ``clk`` cycles (60,000 for the accept and backpressure runs and 90,000 for the workload). Lines that start with ``CASE`` report what a directed
+after 45,000 ``clk`` cycles (60,000 for the accept and backpressure runs and 90,000 for the workload and skip runs). Lines that start with ``CASE`` report what a directed
 case saw.
 
 .. list-table::
@@ -145,8 +147,21 @@
    * - ``random``
      - random byte classes, transitions, accept pairs, rules, header rules and comparators, and 300 random
        packets of every kind, with random ``m_axis_tready``; run with ``+seed=1`` and ``+seed=2``
+   * - ``count_skip``
+     - short packets of every kind on the four engines, with content and header-only alerts and packets
+       without payload, under each engine skipped alone and under every other value of ``skip``, with exact
+       counts at quiet points; ``CTRL`` written while every engine is in mid-packet, from 0011 to 0110, 0110
+       to 1001 and 1111 to 0000, against the bounds below; ``SNAPSHOT`` and ``CTRL`` offered back to back in
+       both orders; two AXI4-Lite resets in traffic, which keep ``skip``; two core resets with every engine in
+       mid-packet, which clear ``skip`` and the counters, with the discarded beats left out of the counts;
+       after each reset a read of one of ``CTRL`` and ``REVISION`` and a write to the other, offered together
+       in the first cycle; then, after a core reset, with ``skip`` at 0, every register of release 1.1 read at its reset value,
+       after loading and after traffic: ``ID``, ``SIZE``, ``CTRL``, ``STATUS``, ``SNAPSHOT`` and the ``SNAP_*``
+       registers, the comparators, unlisted addresses and samples of each table window; writes to read-only and
+       unlisted addresses, and ones written outside the fields of ``CTRL`` and ``PREFIX_LENGTH``; ``REVISION``
+       reads 1
 
-The pass-through check runs in every run, as do the reset and handshake checks.
+The pass-through check runs in every run, as do the reset and handshake checks. The read of release 1.1's registers closes the skip run rather than standing as a run of its own, because sign-off allows at most twelve bench runs.
 
 Figures
 -------
@@ -190,6 +205,21 @@
 the files in ``tests/cases`` from the working directory and writes no file. The same files run in the
 four-state simulator, whose command line is kept in ``tools/``.
 
+Counts under a change of skip
+-----------------------------
+
+The skip run records, for every counted event since the last quiet point, the engine, the cycle of its port
+event (the first beat of a packet, or the transfer of an alert on ``m_axis``) and the cycle of its packet's
+first beat. A snapshot taken when every engine is idle and every alert has arrived must match these events
+exactly. Around a ``CTRL`` write that changes ``skip``, an event of an engine is counted by the old value
+when its port event came before the write was offered, by the new value when its packet was taken after the
+write response, and by either value otherwise. The lower bound counts an event of the third kind only when
+neither value skips its engine, and the upper bound when either value does not. Bytes are placed by their
+packet's first beat, since no port shows when a byte is scanned. A snapshot taken during traffic holds every
+event that came before its write was offered, and may hold those that came before its response. A
+``SNAPSHOT`` written just before a ``CTRL`` write is held to the old value alone. Each edge is widened by 16
+cycles, since a counter may trail its port event.
+
 Limits
 ------
 
@@ -214,6 +244,12 @@
 checked, since ingress lowers an engine's bit after one beat and keeps room for the two that follow. Longer
 runs are not tested.
 
+The bounds around a ``CTRL`` write that changes ``skip`` are wide for bytes, since every byte of a packet
+taken before the response may fall either way. A ``SNAPSHOT`` and a ``CTRL`` write offered back to back differ
+in their order only by the events of the few cycles between the two writes, so the skip run shows that both
+are answered and that the counts stay within the bounds of either order, but a swap of the two would pass
+when no event falls between them.
+
 Header-vector bits, flow-context bits and seen-mask bits are covered by directed cases only where the rule sets
 reach them: content rules that name header rules 0, 1, 2, 3, 5, 9 and 217, group 6 states up to 118 and group 7
 states up to 13. The random runs draw header rules from all 256 but use state numbers 0 to 5 and 96 to 99 only.
diff -ruN a/tb/rpe_tb.sv b/tb/rpe_tb.sv
--- a/tb/rpe_tb.sv
+++ b/tb/rpe_tb.sv
@@ -15,6 +15,7 @@
   localparam bit [19:0] ADDRESS_SIZE = 20'h004;
   localparam bit [19:0] ADDRESS_CTRL = 20'h008;
   localparam bit [19:0] ADDRESS_STATUS = 20'h00c;
+  localparam bit [19:0] ADDRESS_REVISION = 20'h014;
   localparam bit [19:0] ADDRESS_SNAPSHOT = 20'h020;
   localparam bit [19:0] ADDRESS_BROADCAST = 20'h20000;
 
@@ -163,6 +164,41 @@
   longint lite_reset_fall_cycle = 0;
   bit enable_requested = 0;
   longint alerts_since_reset = 0;
+  longint alerts_counted = 0;
+
+  // counter events since the last quiet snapshot, each with the cycle of its port event and of
+  // its packet's first beat, for the bounds that a change of skip allows
+  localparam int COUNT_PACKETS = 0;
+  localparam int COUNT_BYTES = 1;
+  localparam int COUNT_ALERTS = 2;
+
+  typedef struct {
+    int kind;
+    int engine;
+    longint amount;
+    longint event_cycle;
+    longint taken_cycle;
+    bit header_only;
+  } count_event_t;
+
+  bit count_events_on = 0;
+  count_event_t count_events[$];
+  longint taken_cycle_of_tag[256];
+  longint discarded_beats = 0;
+
+  function automatic void record_count(int kind, int engine, longint amount, longint taken_cycle,
+                                       bit header_only = 0);
+    count_event_t event_record;
+    if (!count_events_on)
+      return;
+    event_record.kind = kind;
+    event_record.engine = engine;
+    event_record.amount = amount;
+    event_record.event_cycle = cycle;
+    event_record.taken_cycle = taken_cycle;
+    event_record.header_only = header_only;
+    count_events.push_back(event_record);
+  endfunction
 
   // ingress driver state
   rpe_packet_fifo packet_queue[4];
@@ -229,16 +265,26 @@
 
   function automatic void beat_taken(int e);
     rpe_packet packet;
+    parse_t p;
     packet = current_packet[e];
     beats_taken++;
+    if (packet.discard)
+      discarded_beats++;
     if (beat_index[e] == 0 && !packet.discard) begin
       engine_packets[e]++;
       if (packet.hold_model)
         model_hold = 1;
       if (model_hold)
         held_packets.push(packet);
-      else
+      else begin
         run_model(packet);
+        if (count_events_on) begin
+          p = model.parse(packet);
+          taken_cycle_of_tag[packet.tag] = cycle;
+          record_count(COUNT_PACKETS, e, 1, cycle);
+          record_count(COUNT_BYTES, e, p.payload_length, cycle);
+        end
+      end
     end
     if (!packet.discard)
       ingress_payload_bytes[e] += payload_in_beat(packet, beat_index[e]);
@@ -385,6 +431,8 @@
     end
     model.core_reset();
     alerts_since_reset = 0;
+    alerts_counted = 0;
+    count_events.delete();
     enable_requested = 0;
   endfunction
 
@@ -417,6 +465,9 @@
       return;
     end
     alerts_since_reset++;
+    if (model.alert_counted(record))
+      alerts_counted++;
+    record_count(COUNT_ALERTS, record[17:16], 1, taken_cycle_of_tag[record[39:32]], record[8]);
     last_alert_cycle = cycle;
     if (record[8]) begin
       header_alerts_seen++;
@@ -553,6 +604,10 @@
   bit lite_write_busy = 0;
   bit lite_read_busy = 0;
 
+  // the cycle in which the last write was first offered, and the one after its response
+  longint write_offered_cycle = 0;
+  longint write_answered_cycle = 0;
+
   task automatic lite_write(input bit [19:0] address, input bit [31:0] data, output int response);
     bit address_done;
     bit data_done;
@@ -577,6 +632,7 @@
     s_axil_wstrb = $urandom();
     s_axil_wvalid = 1;
     s_axil_bready = response_ready();
+    write_offered_cycle = cycle;
     address_done = 0;
     data_done = 0;
     waited = 0;
@@ -606,6 +662,7 @@
       if (response_now) begin
         s_axil_bready = 0;
         response = response_code;
+        write_answered_cycle = cycle;
         break;
       end
       s_axil_bready = response_ready();
@@ -886,11 +943,11 @@
     settled = 0;
     while (!settled) begin
       take_snapshot(s);
-      settled = s.bytes == 32'(model.payload_bytes) && s.decisions == 32'(model.packets)
-                && s.packets == 32'(model.packets);
+      settled = s.bytes == 32'(model.counted_bytes) && s.decisions == 32'(model.packets)
+                && s.packets == 32'(model.counted_packets);
       if (!settled && cycle - start > limit_cycles) begin
         fail($sformatf("counters after traffic: bytes %0d decisions %0d packets %0d, expected %0d %0d %0d",
-                       s.bytes, s.decisions, s.packets, model.payload_bytes, model.packets, model.packets));
+                       s.bytes, s.decisions, s.packets, model.counted_bytes, model.packets, model.counted_packets));
         return;
       end
       if (!settled)
@@ -898,8 +955,8 @@
     end
     wait_cycles(100);
     take_snapshot(s);
-    if (s.alerts != 32'(alerts_since_reset))
-      fail($sformatf("SNAP_ALERTS %0d, alerts seen %0d", s.alerts, alerts_since_reset));
+    if (s.alerts != 32'(alerts_counted))
+      fail($sformatf("SNAP_ALERTS %0d, alerts counted %0d", s.alerts, alerts_counted));
     if (s.cycles > 32'(s.bench_cycle - core_reset_rise_cycle) || s.cycles + 40 < 32'(s.bench_cycle - core_reset_rise_cycle))
       fail($sformatf("SNAP_CYCLES %0d against %0d cycles since reset", s.cycles, s.bench_cycle - core_reset_rise_cycle));
     if (expected_alerts() > 0)
@@ -964,7 +1021,8 @@
 
   task automatic watchdog();
     longint limit;
-    limit = test_name == "workload" ? 90000 : test_name == "accept_burst" || test_name == "backpressure" ? 60000 : 45000;
+    limit = test_name == "workload" ? 90000 : test_name == "accept_burst" || test_name == "backpressure"
+            ? 60000 : test_name == "count_skip" ? 90000 : 45000;
     #(period_ns * limit);
     fail($sformatf("watchdog: %s still running after %0d cycles", test_name, limit));
     $display("BENCH FAIL");
@@ -1009,6 +1067,12 @@
       "accept_burst": test_accept_burst();
       "passthrough": test_passthrough();
       "random": test_random();
+      "count_skip": begin
+        test_count_skip();
+        core_reset_pulse(6);
+        wait_cycles(20);
+        test_registers_1_1();
+      end
       default: fail($sformatf("no test named %s", test_name));
     endcase
     check_engine_status();
diff -ruN a/tb/rpe_tb_tests.svh b/tb/rpe_tb_tests.svh
--- a/tb/rpe_tb_tests.svh
+++ b/tb/rpe_tb_tests.svh
@@ -32,7 +32,7 @@
     int size;
     bit start;
     rpe_packet packet;
-    row = traffic_kind == "mid" ? 2 + $urandom_range(3) : 1;
+    row = traffic_kind == "mid" || traffic_kind.substr(0, 4) == "count" ? 2 + $urandom_range(3) : 1;
     start = !flow_started[e][row] || $urandom_range(99) < 3;
     flow_started[e][row] = 1;
     case (traffic_kind)
@@ -59,6 +59,17 @@
           packet = tcp_packet(flow_of(e, row), 0, start, mixed_payload(100 + $urandom_range(300)));
       end
       "quiet": packet = tcp_packet(flow_of(e, row), 0, start, quiet_payload(1460));
+      "count": begin
+        case ($urandom_range(9))
+          0: packet = tcp_packet(flow_of(e, row), 0, start, random_bytes(0), 80, FLAG_SYN);
+          1: packet = make_packet(flow_of(e, row), 0, start, random_bytes(0));
+          2: packet = udp_packet(flow_of(e, row), 0, start, text("root"), 5000);
+          3: packet = tcp_packet(flow_of(e, row), 0, start, concat(text("attack "), quiet_payload(4 * e)), 80,
+                                 FLAG_SYN);
+          default: packet = tcp_packet(flow_of(e, row), 0, start, mixed_payload(20 + 16 * e + $urandom_range(300)));
+        endcase
+      end
+      "count_long": packet = tcp_packet(flow_of(e, row), 0, start, mixed_payload(600 + 16 * e + $urandom_range(800)));
       "dense": begin
         if (e == 0)
           packet = tcp_packet(flow_of(e, row), 0, 1, dense_payload());
@@ -1154,3 +1165,614 @@
     rows = '{0, 1, 2, 3, 4, 5, 6, 7};
     check_contexts(rows);
   endtask
+
+  // engine skip in the counters
+
+  localparam int COUNT_MARGIN = 16;
+  localparam longint NEVER = 64'h3fff_ffff_ffff_ffff;
+
+  // skip values around one snapshot: old_skip until the CTRL write is offered, either value for packets
+  // taken until its response, and new_skip for packets taken after it
+  typedef struct {
+    bit [3:0] old_skip;
+    bit [3:0] new_skip;
+    longint write_offered;
+    longint write_answered;
+    longint snapshot_offered;
+    longint snapshot_answered;
+  } count_window_t;
+
+  snapshot_t quiet_counts;
+
+  function automatic count_window_t steady_window(bit [3:0] skip);
+    count_window_t window;
+    window.old_skip = skip;
+    window.new_skip = skip;
+    window.write_offered = NEVER;
+    window.write_answered = NEVER;
+    window.snapshot_offered = NEVER;
+    window.snapshot_answered = NEVER;
+    return window;
+  endfunction
+
+  // A counter may trail its port event by a few cycles, so an event within COUNT_MARGIN cycles of a
+  // write or a snapshot may fall on either side of it. No port shows when a byte is scanned, so bytes are
+  // placed by their packet's first beat and only a snapshot at a quiet point surely holds them.
+  function automatic void count_bounds(int kind, count_window_t window, output longint low, output longint high);
+    bit counted_old;
+    bit counted_new;
+    bit low_counts;
+    bit high_counts;
+    bit surely_in;
+    bit maybe_in;
+    low = 0;
+    high = 0;
+    foreach (count_events[i]) begin
+      if (count_events[i].kind != kind)
+        continue;
+      counted_old = !window.old_skip[count_events[i].engine];
+      counted_new = !window.new_skip[count_events[i].engine];
+      if (count_events[i].taken_cycle > window.write_answered + COUNT_MARGIN) begin
+        low_counts = counted_new;
+        high_counts = counted_new;
+      end
+      else if (kind != COUNT_BYTES && count_events[i].event_cycle + COUNT_MARGIN < window.write_offered) begin
+        low_counts = counted_old;
+        high_counts = counted_old;
+      end
+      else begin
+        low_counts = counted_old && counted_new;
+        high_counts = counted_old || counted_new;
+      end
+      if (kind == COUNT_BYTES) begin
+        surely_in = window.snapshot_offered == NEVER;
+        maybe_in = count_events[i].taken_cycle <= window.snapshot_answered + COUNT_MARGIN;
+      end
+      else begin
+        surely_in = count_events[i].event_cycle + COUNT_MARGIN < window.snapshot_offered;
+        maybe_in = count_events[i].event_cycle <= window.snapshot_answered + COUNT_MARGIN;
+      end
+      if (surely_in && low_counts)
+        low += count_events[i].amount;
+      if ((surely_in || maybe_in) && high_counts)
+        high += count_events[i].amount;
+    end
+  endfunction
+
+  // snapshot s against the quiet snapshot base, over the events recorded since base
+  task automatic check_counts(string when, snapshot_t base, snapshot_t s, count_window_t window);
+    string names[3];
+    longint values[3];
+    longint low;
+    longint high;
+    longint decisions;
+    longint since_reset;
+    names = '{"SNAP_PACKETS", "SNAP_BYTES", "SNAP_ALERTS"};
+    values = '{longint'(s.packets - base.packets), longint'(s.bytes - base.bytes), longint'(s.alerts - base.alerts)};
+    for (int kind = 0; kind < 3; kind++) begin
+      count_bounds(kind, window, low, high);
+      if (values[kind] < low || values[kind] > high)
+        fail($sformatf("%s: %s rose by %0d, the specification allows %0d to %0d", when, names[kind], values[kind],
+                       low, high));
+      note($sformatf("CASE %s: %s rose by %0d, allowed %0d to %0d", when, names[kind], values[kind], low, high));
+    end
+
+    // decisions and cycles count whatever skip holds
+    count_bounds(COUNT_PACKETS, steady_window(4'd0), low, decisions);
+    if (window.snapshot_offered == NEVER && longint'(s.decisions - base.decisions) != decisions)
+      fail($sformatf("%s: SNAP_DECISIONS rose by %0d, %0d packets were taken", when, s.decisions - base.decisions,
+                     decisions));
+    if (longint'(s.decisions - base.decisions) > decisions)
+      fail($sformatf("%s: SNAP_DECISIONS rose by %0d, more than the %0d packets taken", when,
+                     s.decisions - base.decisions, decisions));
+    if (window.snapshot_offered == NEVER) begin
+      since_reset = s.bench_cycle - core_reset_rise_cycle;
+      if (s.cycles > 32'(since_reset) || s.cycles + 40 < 32'(since_reset))
+        fail($sformatf("%s: SNAP_CYCLES %0d against %0d cycles since reset", when, s.cycles, since_reset));
+    end
+    else if (s.cycles > 32'(window.snapshot_answered - core_reset_rise_cycle)
+             || s.cycles + 40 < 32'(window.snapshot_offered - core_reset_rise_cycle))
+      fail($sformatf("%s: SNAP_CYCLES %0d outside the snapshot write, cycles %0d to %0d since reset", when, s.cycles,
+                     window.snapshot_offered - core_reset_rise_cycle, window.snapshot_answered - core_reset_rise_cycle));
+  endtask
+
+  // every engine must have had packets, bytes and both kinds of alert, or a skip would go unseen
+  function automatic void check_activity(string when);
+    longint seen[4][4];
+    int column;
+    foreach (seen[e, k]) seen[e][k] = 0;
+    foreach (count_events[i]) begin
+      column = count_events[i].kind == COUNT_ALERTS && count_events[i].header_only ? 3 : count_events[i].kind;
+      seen[count_events[i].engine][column] += count_events[i].amount;
+    end
+    for (int e = 0; e < 4; e++)
+      if (seen[e][COUNT_PACKETS] == 0 || seen[e][COUNT_BYTES] == 0 || seen[e][COUNT_ALERTS] == 0 || seen[e][3] == 0)
+        fail($sformatf("%s: engine %0d had %0d packets, %0d bytes, %0d content and %0d header-only alerts", when, e,
+                       seen[e][COUNT_PACKETS], seen[e][COUNT_BYTES], seen[e][COUNT_ALERTS], seen[e][3]));
+  endfunction
+
+  task automatic quiet_snapshot(output snapshot_t s);
+    longint start;
+    wait_until_idle();
+    start = cycle;
+    while (expected_alerts() > 0 && cycle - start < 20000)
+      wait_cycles(16);
+    if (expected_alerts() > 0) begin
+      fail("alerts still expected at a quiet point");
+      report_missing();
+    end
+    wait_idle();
+    take_snapshot(s);
+  endtask
+
+  // after a change of skip in traffic the model's counts follow the counters read at the next quiet point
+  function automatic void follow_counters(snapshot_t s);
+    model.counted_bytes = s.bytes;
+    model.counted_packets = s.packets;
+    alerts_counted = s.alerts;
+    quiet_counts = s;
+  endfunction
+
+  // header-only alerts 4, 3 and 8, content rules 1 and 8, and three packets without payload
+  function automatic void send_count_probes(int e);
+    send(tcp_packet(flow_of(e, 30), 0, 1, concat(text("attack "), quiet_payload(4 * e)), 80, FLAG_SYN));
+    send(tcp_packet(flow_of(e, 31), 0, 1, random_bytes(0), 80, FLAG_SYN));
+    send(make_packet(flow_of(e, 32), 0, 1, random_bytes(0)));
+    send(icmp_packet(flow_of(e, 33), 0, 1, random_bytes(0)));
+    send(udp_packet(flow_of(e, 34), 0, 1, text("root"), 5000));
+  endfunction
+
+  function automatic bit every_engine_in_packet();
+    for (int e = 0; e < 4; e++)
+      if (current_packet[e] == null || beat_index[e] < 1 || beat_index[e] >= current_packet[e].beats() - 1)
+        return 0;
+    return 1;
+  endfunction
+
+  task automatic wait_every_engine_in_packet(string when);
+    int waited;
+    waited = 0;
+    while (!every_engine_in_packet()) begin
+      wait_cycles(1);
+      if (++waited > 3000) begin
+        fail($sformatf("%s: the engines were never all in mid-packet", when));
+        break;
+      end
+    end
+  endtask
+
+  task automatic write_skip(bit [3:0] skip, bit enable = 1);
+    write_register(ADDRESS_CTRL, {24'd0, skip, 3'd0, enable});
+  endtask
+
+  task automatic count_steady(bit [3:0] skip, int traffic_cycles);
+    snapshot_t s;
+    string when;
+    when = $sformatf("skip %b", skip);
+    write_skip(skip);
+    check_register(ADDRESS_CTRL);
+    count_events.delete();
+    for (int e = 0; e < 4; e++)
+      send_count_probes(e);
+    traffic_kind = "count";
+    traffic_on = 1;
+    wait_cycles(traffic_cycles);
+    traffic_on = 0;
+    quiet_snapshot(s);
+    check_counts(when, quiet_counts, s, steady_window(skip));
+    check_activity(when);
+    quiet_counts = s;
+  endtask
+
+  task automatic count_change_in_packet(bit [3:0] old_skip, bit [3:0] new_skip);
+    snapshot_t s;
+    count_window_t window;
+    string when;
+    when = $sformatf("skip %b to %b in mid-packet", old_skip, new_skip);
+    write_skip(old_skip);
+    count_events.delete();
+    traffic_kind = "count_long";
+    ready_mode = 1;
+    ready_percent = 50;
+    traffic_on = 1;
+    wait_every_engine_in_packet(when);
+    note($sformatf("CASE %s: written at beats %0d, %0d, %0d and %0d", when, beat_index[0], beat_index[1],
+                   beat_index[2], beat_index[3]));
+    write_skip(new_skip);
+    window = steady_window(old_skip);
+    window.new_skip = new_skip;
+    window.write_offered = write_offered_cycle;
+    window.write_answered = write_answered_cycle;
+    check_register(ADDRESS_CTRL);
+    for (int e = 0; e < 4; e++)
+      send_count_probes(e);
+    traffic_kind = "count";
+    wait_cycles(300);
+    traffic_on = 0;
+    ready_mode = 0;
+    quiet_snapshot(s);
+    check_counts(when, quiet_counts, s, window);
+    follow_counters(s);
+  endtask
+
+  function automatic void offer_write(bit [19:0] address, bit [31:0] data);
+    if (address == ADDRESS_CTRL && data[0])
+      enable_requested = 1;
+    s_axil_awaddr = address;
+    s_axil_awvalid = 1;
+    s_axil_wdata = data;
+    s_axil_wstrb = $urandom();
+    s_axil_wvalid = 1;
+  endfunction
+
+  // the second write is offered as soon as the first is taken, while the slave still works on the first
+  task automatic lite_write_pair(input bit [19:0] address[2], input bit [31:0] data[2], output int response[2],
+                                 output longint offered[2], output longint answered[2]);
+    bit address_done;
+    bit data_done;
+    bit address_now;
+    bit data_now;
+    bit response_now;
+    bit [1:0] response_code;
+    int taken;
+    int answers;
+    int waited;
+    response = '{RESPONSE_TIMEOUT, RESPONSE_TIMEOUT};
+    offered = '{0, 0};
+    answered = '{0, 0};
+    lite_write_busy = 1;
+    lite_start();
+    offer_write(address[0], data[0]);
+    offered[0] = cycle;
+    s_axil_bready = 1;
+    address_done = 0;
+    data_done = 0;
+    taken = 0;
+    answers = 0;
+    waited = 0;
+    forever begin
+      address_now = s_axil_awvalid && s_axil_awready === 1'b1;
+      data_now = s_axil_wvalid && s_axil_wready === 1'b1;
+      response_now = s_axil_bvalid === 1'b1 && s_axil_bready;
+      response_code = s_axil_bresp;
+      if (response_now && answers >= taken)
+        fail("write response before the write was taken");
+      lite_tick();
+      if (response_now) begin
+        response[answers] = response_code;
+        answered[answers] = cycle;
+        answers++;
+      end
+      if (address_now) begin
+        s_axil_awvalid = 0;
+        address_done = 1;
+      end
+      if (data_now) begin
+        s_axil_wvalid = 0;
+        data_done = 1;
+      end
+      if (address_done && data_done) begin
+        taken++;
+        address_done = 0;
+        data_done = 0;
+        if (taken == 1) begin
+          offer_write(address[1], data[1]);
+          offered[1] = cycle;
+        end
+      end
+      if (answers == 2)
+        break;
+      if (++waited > 3000) begin
+        fail("write pair never answered");
+        s_axil_awvalid = 0;
+        s_axil_wvalid = 0;
+        break;
+      end
+    end
+    s_axil_bready = 0;
+    register_writes += 2;
+    lite_write_busy = 0;
+  endtask
+
+  task automatic count_snapshot_pair(bit control_first, bit [3:0] old_skip, bit [3:0] new_skip);
+    bit [19:0] address[2];
+    bit [31:0] data[2];
+    int response[2];
+    longint offered[2];
+    longint answered[2];
+    int control;
+    int snapshot;
+    snapshot_t s;
+    count_window_t window;
+    count_window_t at_snapshot;
+    string when;
+    when = $sformatf("%s, skip %b to %b", control_first ? "CTRL then SNAPSHOT" : "SNAPSHOT then CTRL", old_skip,
+                     new_skip);
+    write_skip(old_skip);
+    count_events.delete();
+    traffic_kind = "count";
+    traffic_on = 1;
+    wait_cycles(200);
+    control = control_first ? 0 : 1;
+    snapshot = 1 - control;
+    address[control] = ADDRESS_CTRL;
+    data[control] = {24'd0, new_skip, 4'd1};
+    address[snapshot] = ADDRESS_SNAPSHOT;
+    data[snapshot] = 1;
+    lite_write_pair(address, data, response, offered, answered);
+    if (response[0] != RESPONSE_OKAY || response[1] != RESPONSE_OKAY)
+      fail($sformatf("%s: answered %0d and %0d", when, response[0], response[1]));
+    model.write(ADDRESS_CTRL, data[control]);
+    note($sformatf("CASE %s: offered at cycles %0d and %0d, answered at %0d and %0d", when, offered[0], offered[1],
+                   answered[0], answered[1]));
+    window = steady_window(old_skip);
+    window.new_skip = new_skip;
+    window.write_offered = offered[control];
+    window.write_answered = answered[control];
+
+    // a SNAPSHOT done first holds counts under the old skip alone
+    at_snapshot = control_first ? window : steady_window(old_skip);
+    at_snapshot.snapshot_offered = offered[snapshot];
+    at_snapshot.snapshot_answered = answered[snapshot];
+    read_register(20'h024, s.cycles);
+    read_register(20'h028, s.bytes);
+    read_register(20'h02c, s.decisions);
+    read_register(20'h030, s.packets);
+    read_register(20'h034, s.alerts);
+    s.bench_cycle = answered[snapshot];
+    check_counts(when, quiet_counts, s, at_snapshot);
+    check_register(ADDRESS_CTRL);
+    wait_cycles(200);
+    traffic_on = 0;
+    quiet_snapshot(s);
+    check_counts({when, ", at the next quiet point"}, quiet_counts, s, window);
+    follow_counters(s);
+  endtask
+
+  task automatic lite_reset_pulse();
+    lite_tick();
+    lite_tick();
+    #(period_ns * 0.4);
+    lite_rst_n = 0;
+    lite_reset_fall_cycle = lite_cycle;
+    repeat (4) lite_tick();
+    #(period_ns * 0.3);
+    lite_rst_n = 1;
+  endtask
+
+  // a read of one register and a write to the other, offered together in the first cycle after a reset
+  task automatic first_access(string when, bit write_control, bit [31:0] control_value, bit [31:0] expected_control);
+    bit [31:0] data;
+    int read_response;
+    int write_response;
+    if (write_control) begin
+      fork
+        lite_write(ADDRESS_CTRL, control_value, write_response);
+        lite_read(ADDRESS_REVISION, data, read_response);
+      join
+      if (write_response == RESPONSE_OKAY)
+        model.write(ADDRESS_CTRL, control_value);
+      if (read_response != RESPONSE_OKAY || data !== REVISION_VALUE)
+        fail($sformatf("%s: REVISION read in the first cycle gave %h, answered %0d", when, data, read_response));
+    end
+    else begin
+      fork
+        lite_read(ADDRESS_CTRL, data, read_response);
+        lite_write(ADDRESS_REVISION, 32'hffff_ffff, write_response);
+      join
+      if (read_response != RESPONSE_OKAY || data !== expected_control)
+        fail($sformatf("%s: CTRL read in the first cycle gave %h, answered %0d, expected %h", when, data,
+                       read_response, expected_control));
+    end
+    if (write_response != RESPONSE_OKAY)
+      fail($sformatf("%s: write in the first cycle answered %0d", when, write_response));
+    check_register(ADDRESS_REVISION);
+    check_register(ADDRESS_CTRL);
+  endtask
+
+  // the AXI4-Lite reset keeps skip, and counting goes on through it
+  task automatic count_lite_reset(bit [3:0] skip);
+    snapshot_t s;
+    string when;
+    when = $sformatf("AXI4-Lite resets with skip %b", skip);
+    write_skip(skip);
+    count_events.delete();
+    traffic_kind = "count";
+    traffic_on = 1;
+    wait_cycles(200);
+    lite_reset_pulse();
+    first_access({when, ", first"}, 0, 0, {24'd0, skip, 4'd1});
+    wait_cycles(150);
+    lite_reset_pulse();
+    first_access({when, ", second"}, 1, {24'd0, skip, 4'd1}, 0);
+    wait_cycles(150);
+    traffic_on = 0;
+    quiet_snapshot(s);
+    check_counts(when, quiet_counts, s, steady_window(skip));
+    check_activity(when);
+    quiet_counts = s;
+  endtask
+
+  // the core reset clears skip and the counters; the rest of each packet in flight is discarded
+  task automatic count_core_reset(bit [3:0] skip_before, bit [3:0] skip_after, bit write_control);
+    snapshot_t s;
+    longint discarded_start;
+    int in_packet;
+    string when;
+    when = $sformatf("core reset with skip %b, then %b", skip_before, skip_after);
+    write_skip(skip_before);
+    traffic_kind = "count_long";
+    traffic_on = 1;
+    wait_every_engine_in_packet(when);
+    traffic_on = 0;
+    core_reset_pulse(6);
+    in_packet = 0;
+    for (int e = 0; e < 4; e++)
+      if (current_packet[e] != null && current_packet[e].discard)
+        in_packet++;
+    note($sformatf("CASE %s: %0d engines in mid-packet", when, in_packet));
+    first_access(when, write_control, {24'd0, skip_after, 4'd0}, 0);
+    load_comparators(tables);
+    write_skip(skip_after);
+    s = '{default: 0};
+    quiet_counts = s;
+    count_events.delete();
+    discarded_start = discarded_beats;
+    for (int e = 0; e < 4; e++)
+      send_count_probes(e);
+    traffic_kind = "count";
+    traffic_on = 1;
+    wait_cycles(350);
+    traffic_on = 0;
+    quiet_snapshot(s);
+    check_counts(when, quiet_counts, s, steady_window(skip_after));
+    check_activity(when);
+    if (discarded_beats - discarded_start == 0)
+      fail($sformatf("%s: no beat was discarded", when));
+    note($sformatf("CASE %s: %0d beats discarded", when, discarded_beats - discarded_start));
+    quiet_counts = s;
+  endtask
+
+  task automatic test_count_skip();
+    bit [3:0] subsets[$];
+    tables = read_case("tests/cases/base.rules");
+    count_events_on = 1;
+    setup(tables);
+    check_register(ADDRESS_REVISION);
+    check_register(ADDRESS_CTRL);
+    quiet_snapshot(quiet_counts);
+
+    // each engine alone, then every other subset
+    subsets = '{4'b0001, 4'b0010, 4'b0100, 4'b1000, 4'b0011, 4'b0101, 4'b0110, 4'b1001, 4'b1010, 4'b1100, 4'b0111,
+                4'b1011, 4'b1101, 4'b1110, 4'b1111, 4'b0000};
+    foreach (subsets[i])
+      count_steady(subsets[i], 200);
+
+    // CTRL written while every engine is in mid-packet
+    count_change_in_packet(4'b0011, 4'b0110);
+    count_change_in_packet(4'b0110, 4'b1001);
+    count_change_in_packet(4'b1111, 4'b0000);
+
+    // SNAPSHOT and CTRL back to back, in both orders
+    count_snapshot_pair(0, 4'b0001, 4'b1110);
+    count_snapshot_pair(1, 4'b1110, 4'b0001);
+
+    // each reset alone in traffic, with CTRL and REVISION in the first cycle after it
+    count_lite_reset(4'b0101);
+    count_core_reset(4'b1010, 4'b0101, 0);
+    count_core_reset(4'b1100, 4'b0011, 1);
+
+    // the model's own counts from the last reset on
+    for (int e = 0; e < 4; e++)
+      send_count_probes(e);
+    traffic_kind = "count";
+    traffic_on = 1;
+    wait_cycles(300);
+    traffic_on = 0;
+    drain();
+  endtask
+
+  task automatic check_value(bit [19:0] address, bit [31:0] expected, string what);
+    bit [31:0] data;
+    read_register(address, data);
+    if (data !== expected)
+      fail($sformatf("%s: read of 0x%05h gave %08h, expected %08h", what, address, data, expected));
+  endtask
+
+  task automatic test_registers_1_1();
+    snapshot_t s;
+    bit [31:0] counts[5];
+    bit [19:0] unlisted[$];
+    bit [19:0] ignored[$];
+    longint since_reset;
+
+    // from the reset, before any write
+    check_register(ADDRESS_ID);
+    check_register(ADDRESS_SIZE);
+    check_register(ADDRESS_CTRL);
+    check_register(ADDRESS_REVISION);
+    check_value(ADDRESS_STATUS, 32'h0000_00ff, "after the reset");
+    for (int k = 0; k < 6; k++)
+      check_value(ADDRESS_SNAPSHOT + 4 * k, 0, "after the reset");
+
+    tables = read_case("tests/cases/base.rules");
+    setup(tables);
+    check_register(ADDRESS_CTRL);
+    for (int i = 0; i < 8; i++) begin
+      check_register(20'h100 + 8 * i);
+      check_register(20'h104 + 8 * i + 1);
+      check_register(20'h180 + 4 * i + 2);
+    end
+
+    // traffic of every kind on the four engines, then the counters
+    for (int e = 0; e < 4; e++)
+      send_count_probes(e);
+    traffic_kind = "count";
+    traffic_on = 1;
+    wait_cycles(400);
+    traffic_on = 0;
+    drain();
+    take_snapshot(s);
+    if (s.bytes != 32'(model.payload_bytes) || s.packets != 32'(model.packets) || s.decisions != 32'(model.packets)
+        || s.alerts != 32'(alerts_since_reset))
+      fail($sformatf("SNAP_BYTES %0d, SNAP_PACKETS %0d, SNAP_DECISIONS %0d, SNAP_ALERTS %0d, expected %0d, %0d, %0d, %0d",
+                     s.bytes, s.packets, s.decisions, s.alerts, model.payload_bytes, model.packets, model.packets,
+                     alerts_since_reset));
+    since_reset = s.bench_cycle - core_reset_rise_cycle;
+    if (s.cycles > 32'(since_reset) || s.cycles + 40 < 32'(since_reset))
+      fail($sformatf("SNAP_CYCLES %0d against %0d cycles since reset", s.cycles, since_reset));
+    counts = '{s.cycles, s.bytes, s.decisions, s.packets, s.alerts};
+    for (int k = 0; k < 5; k++)
+      check_value(20'h024 + 4 * k + k % 4, counts[k], "the snapshot read again");
+    check_value(ADDRESS_STATUS, 32'h0000_00f0, "after traffic");
+    check_register(ADDRESS_REVISION);
+    check_register(ADDRESS_REVISION | 3);
+    check_value(ADDRESS_SNAPSHOT, 0, "write-only SNAPSHOT");
+
+    // unlisted addresses read zero
+    unlisted = '{20'h010, 20'h018, 20'h01c, 20'h038, 20'h03c, 20'h0fc, 20'h140, 20'h17c, 20'h1a0, 20'h1fc, 20'h200,
+                 20'h0fffc, 20'h30000, 20'h3fffc, 20'h80004, 20'hffffc};
+    foreach (unlisted[i])
+      check_register(unlisted[i]);
+
+    // writes to read-only and unlisted addresses are ignored
+    ignored = '{ADDRESS_ID, ADDRESS_SIZE, ADDRESS_STATUS, ADDRESS_REVISION, 20'h024, 20'h028, 20'h02c, 20'h030,
+                20'h034, 20'h010, 20'h018, 20'h038, 20'h140, 20'h1a0};
+    foreach (ignored[i])
+      write_register(ignored[i], 32'hffff_ffff);
+    check_register(ADDRESS_ID);
+    check_register(ADDRESS_SIZE);
+    check_register(ADDRESS_REVISION);
+    check_value(ADDRESS_STATUS, 32'h0000_00f0, "after writes to read-only registers");
+    for (int k = 0; k < 5; k++)
+      check_value(20'h024 + 4 * k, counts[k], "after writes to read-only registers");
+    foreach (unlisted[i])
+      check_register(unlisted[i]);
+
+    // only the listed bits of CTRL and the comparators are kept
+    write_register(ADDRESS_CTRL, 32'hffff_ff0f);
+    check_value(ADDRESS_CTRL, 32'h0000_0001, "CTRL written with ones outside skip");
+    write_register(20'h104 + 8 * 3, 32'hffff_ffff);
+    check_register(20'h104 + 8 * 3);
+    write_register(20'h100 + 8 * 6, 32'h8765_4321);
+    check_register(20'h100 + 8 * 6);
+    write_register(20'h180 + 4 * 5, 32'hfedc_ba98);
+    check_register(20'h180 + 4 * 5);
+    load_comparators(tables);
+
+    // table windows
+    for (int macro = 0; macro < 4; macro++)
+      for (int word = 0; word < 8; word++)
+        check_register(header_address(0, 0, macro, word));
+    read_back_tables(tables, -1, 0);
+    for (int e = 0; e < 4; e++)
+      read_back_tables(tables, e, 0);
+
+    // traffic again, with the counters from before
+    for (int e = 0; e < 4; e++)
+      send_count_probes(e);
+    traffic_on = 1;
+    wait_cycles(200);
+    traffic_on = 0;
+    drain();
+  endtask

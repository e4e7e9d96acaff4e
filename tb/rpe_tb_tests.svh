  // traffic source: keeps each engine's queue topped up while traffic_on is set

  bit traffic_on = 0;
  string traffic_kind = "mid";
  int traffic_depth = 2;
  bit traffic_engine[4] = '{1, 1, 1, 1};
  bit avoid_byte_on = 0;
  bit [7:0] avoid_byte = 0;
  bit flow_started[4][256];

  function automatic bytes_t filtered(bytes_t data);
    if (avoid_byte_on)
      foreach (data[i])
        if (data[i] == avoid_byte)
          data[i] = avoid_byte - 1;
    return data;
  endfunction

  function automatic bytes_t quiet_payload(int count);
    bytes_t data;
    repeat (count) data.push_back(8'($urandom_range(8'hfd, 8'h80)));
    return data;
  endfunction

  function automatic bytes_t dense_payload();
    return concat(text("attack passwd /etc/ cmd.exe SELECT UNION abcabd split-me tail xyz AAAA #"),
                concat(same_bytes(0, 6), quiet_payload(100)));
  endfunction

  function automatic rpe_packet traffic_packet(int e);
    int row;
    int size;
    bit start;
    rpe_packet packet;
    row = traffic_kind == "mid" ? 2 + $urandom_range(3) : 1;
    start = !flow_started[e][row] || $urandom_range(99) < 3;
    flow_started[e][row] = 1;
    case (traffic_kind)
      "long": begin
        size = $urandom_range(99) < 70 ? 1500 : 64 + $urandom_range(1336);
        if ($urandom_range(99) < 80)
          packet = tcp_packet(flow_of(e, row), 0, start, mixed_payload(size - 40));
        else
          packet = udp_packet(flow_of(e, row), 0, start, mixed_payload(size - 28));
      end
      "small": packet = tcp_packet(flow_of(e, row), 0, start, quiet_payload(24), 80, FLAG_SYN);
      "burst": begin
        if (e == 0 && $urandom_range(1))
          packet = make_packet(flow_of(e, row), 0, start, concat(text("attack "), quiet_payload($urandom_range(8))));
        else if (e == 0)
          packet = tcp_packet(flow_of(e, row), 0, start, quiet_payload(8 + $urandom_range(40)));
        else
          packet = tcp_packet(flow_of(e, row), 0, start, mixed_payload(100 + $urandom_range(500)));
      end
      "header": begin
        if (e == 0)
          packet = tcp_packet(flow_of(e, row), 0, start, concat(text("attack #"), quiet_payload($urandom_range(8))));
        else
          packet = tcp_packet(flow_of(e, row), 0, start, mixed_payload(100 + $urandom_range(300)));
      end
      "quiet": packet = tcp_packet(flow_of(e, row), 0, start, quiet_payload(1460));
      "dense": begin
        if (e == 0)
          packet = tcp_packet(flow_of(e, row), 0, 1, dense_payload());
        else
          packet = tcp_packet(flow_of(e, row), 0, start, quiet_payload(1460));
      end
      default: begin
        size = 100 + $urandom_range(600);
        packet = tcp_packet(flow_of(e, row), 0, start, filtered(mixed_payload(size - 40)));
      end
    endcase
    return packet;
  endfunction

  // the refill runs in a process of its own, because the simulator builds a function's local queues
  // every time the block that calls it runs, and this check runs every cycle
  event refill;

  always @(negedge clk)
    if (traffic_on)
      for (int e = 0; e < 4; e++)
        if (traffic_engine[e] && packet_queue[e].size() < traffic_depth)
          -> refill;

  initial
    forever begin
      @(refill);
      for (int e = 0; e < 4; e++)
        if (traffic_engine[e] && packet_queue[e].size() < traffic_depth)
          send(traffic_packet(e));
    end

  task automatic wait_until_idle();
    while (!ingress_idle())
      wait_cycles(4);
  endtask

  // restore what a core reset cleared
  task automatic recover_after_core_reset(rpe_tables t);
    write_register(ADDRESS_CTRL, 1);
    load_comparators(t);
  endtask

  // the first packet of each engine carries attack strings, and its alerts must all arrive
  task automatic first_packets(string when, int row);
    longint expected[4];
    for (int e = 0; e < 4; e++) begin
      expected[e] = content_predicted[e];
      send(tcp_packet(flow_of(e, row), 0, 1, concat(text("attack passwd /etc/ "), quiet_payload(4 * e))));
    end
    wait_until_idle();
    for (int e = 0; e < 4; e++)
      expected[e] = content_predicted[e] - expected[e];
    wait_idle();
    for (int e = 0; e < 4; e++) begin
      if (expected[e] == 0)
        fail($sformatf("%s: the model expects no alert from the first packet of engine %0d", when, e));
      note($sformatf("CASE first packet %s, engine %0d: %0d content alerts expected, %0d still missing", when, e,
                     expected[e], expect_content[e].size()));
    end
    if (expected_alerts() > 0) begin
      fail($sformatf("%s: alerts of the first packets missing", when));
      report_missing();
    end
  endtask

  task automatic test_workload();
    snapshot_t first;
    snapshot_t second;
    snapshot_t third;
    snapshot_t fourth;
    real rate;
    longint markers;
    tables = read_case("tests/cases/base.rules");
    setup(tables);

    // four long flows without pause
    traffic_kind = "long";
    traffic_depth = 2;
    traffic_on = 1;
    wait_cycles(800);
    take_snapshot(first);
    wait_cycles(10050);
    take_snapshot(second);
    if (second.cycles - first.cycles < 10000)
      fail($sformatf("rate window of %0d cycles is too short", second.cycles - first.cycles));
    rate = real'(second.bytes - first.bytes) / real'(second.cycles - first.cycles);
    note($sformatf("%0d payload bytes in %0d cycles", second.bytes - first.bytes, second.cycles - first.cycles));
    $display("FIGURE scan_bytes_per_cycle %0.3f", rate);

    // 64-byte SYN packets queued at ingress, once the long packets are through; each hits the
    // header-only rule 4 and nothing else, so its alert marks its decision at a fixed latency
    traffic_on = 0;
    for (int e = 0; e < 4; e++)
      packet_queue[e].clear();
    drain();
    traffic_kind = "small";
    traffic_depth = 4;
    traffic_on = 1;
    wait_cycles(200);
    @(header_alert_event);
    markers = header_alerts_seen;
    take_snapshot(third);
    wait_cycles(1600);
    @(header_alert_event);
    markers = header_alerts_seen - markers;
    take_snapshot(fourth);
    note($sformatf("%0d payload bytes scanned in the 64-byte window", fourth.bytes - third.bytes));
    if (fourth.decisions == third.decisions)
      fail("no header decision in the 64-byte window");
    else begin
      rate = real'(fourth.cycles - third.cycles) / real'(fourth.decisions - third.decisions);
      note($sformatf("%0d decisions and %0d header-only alerts in %0d cycles", fourth.decisions - third.decisions,
                     markers, fourth.cycles - third.cycles));
      if (markers != fourth.decisions - third.decisions)
        fail("the window's ends are not one decision each");
      $display("FIGURE decision_cycles %0.2f", rate);
    end
    traffic_on = 0;
    drain();
  endtask

  task automatic test_core_reset();
    bit [31:0] status;
    int response;
    int waited;
    tables = read_case("tests/cases/base.rules");
    setup(tables);
    first_packets("after power-up", 60);
    traffic_kind = "mid";
    traffic_on = 1;
    wait_cycles(600);

    // engine 3 is held back over the reset, so STATUS.discard still shows it
    hold_engine[3] = 1;
    waited = 0;
    while (presented_engine == 3 || current_packet[0] == null || beat_index[0] < 1
           || beat_index[0] >= current_packet[0].beats() - 1) begin
      wait_cycles(1);
      if (++waited > 3000) begin
        fail("engine 0 never in mid-packet");
        break;
      end
    end
    traffic_on = 0;
    core_reset_pulse(6);
    note($sformatf("CASE core reset with engine 0 at beat %0d of %0d, whose rest is discarded", beat_index[0],
                   current_packet[0] == null ? 0 : current_packet[0].beats()));

    // the first cycle after the reset: a register access and an ingress beat
    ignore_engine_ready = 1;
    lite_write(ADDRESS_CTRL, 1, response);
    if (response != RESPONSE_OKAY)
      fail($sformatf("first access after the core reset answered %0d", response));
    else
      model.write(ADDRESS_CTRL, 1);
    read_register(ADDRESS_STATUS, status);
    if (status[3] !== 1'b1)
      fail($sformatf("STATUS %h after the reset, engine 3 has had no beat with packet_start", status));
    if (status[31:8] != 0)
      fail($sformatf("STATUS %h has bits set above the idle field", status));
    check_register(20'h100);
    check_register(20'h104);
    check_register(20'h180);
    check_register(ADDRESS_CTRL);
    load_comparators(tables);
    hold_engine[3] = 0;

    // the rest of engine 0's packet is dropped, and the next packet of every engine is processed
    first_packets("after a core reset in mid-packet", 61);
    wait_status(0, 4'hf, 4'h0, "discard");

    // flows go on without flow_start on rows that the reset invalidated
    traffic_on = 1;
    wait_cycles(600);
    traffic_on = 0;
    drain();

    // a core reset between packets, with every engine idle
    wait_idle();
    core_reset_pulse(5);
    recover_after_core_reset(tables);
    read_register(ADDRESS_STATUS, status);
    if (status[3:0] != 4'hf)
      fail($sformatf("STATUS %h after a core reset between packets, no engine has had a beat since", status));
    first_packets("after a core reset between packets", 62);
    wait_status(0, 4'hf, 4'h0, "discard");
    drain();
  endtask

  task automatic test_lite_reset();
    bit [31:0] data;
    bit [31:0] old_value;
    bit [31:0] new_value;
    bit known;
    int response;
    tables = read_case("tests/cases/base.rules");
    setup(tables);
    avoid_byte_on = 1;
    avoid_byte = 8'hfe;
    traffic_kind = "mid";
    traffic_on = 1;
    wait_cycles(400);

    // register reset with a write in flight
    model.read(20'h19c, old_value, known);
    fork
      lite_write(20'h19c, 32'h1234_0100, response);
      begin
        lite_tick();
        lite_tick();
        #(period_ns * 0.4);
        lite_rst_n = 0;
        lite_reset_fall_cycle = lite_cycle;
        repeat (4) lite_tick();
        #(period_ns * 0.3);
        lite_rst_n = 1;
      end
    join
    if (response == RESPONSE_OKAY)
      model.write(20'h19c, 32'h1234_0100);
    else if (response != RESPONSE_ABORTED)
      fail($sformatf("write cut by the AXI4-Lite reset answered %0d", response));
    check_register(ADDRESS_ID);
    read_register(20'h19c, new_value);
    if (new_value == 32'h1234_0100)
      model.write(20'h19c, new_value);
    else if (new_value != old_value)
      fail($sformatf("RANGE[7] is %h after the cut write, neither old %h nor new", new_value, old_value));

    // register reset with a read in flight
    fork
      lite_read(ADDRESS_ID, data, response);
      begin
        lite_tick();
        #(period_ns * 0.4);
        lite_rst_n = 0;
        lite_reset_fall_cycle = lite_cycle;
        repeat (3) lite_tick();
        #(period_ns * 0.3);
        lite_rst_n = 1;
      end
    join
    if (response == RESPONSE_OKAY && data != ID_VALUE)
      fail($sformatf("read cut by the AXI4-Lite reset gave %h", data));
    check_register(ADDRESS_SIZE);
    check_register(20'h100);
    wait_cycles(200);

    // core reset with a table write in flight
    model.read(engine_address(-1, TABLE_CLASS, 8'hfe, 0), old_value, known);
    fork
      lite_write(engine_address(-1, TABLE_CLASS, 8'hfe, 0), ~old_value, response);
      begin
        lite_tick();
        wait_cycles($urandom_range(3));
        traffic_on = 0;
        core_reset_pulse(5);
      end
    join
    if (response == RESPONSE_OKAY)
      model.write(engine_address(-1, TABLE_CLASS, 8'hfe, 0), ~old_value);
    else if (response != RESPONSE_SLVERR)
      fail($sformatf("write during the core reset answered %0d", response));
    note($sformatf("write during the core reset answered %0d", response));
    recover_after_core_reset(tables);
    for (int e = -1; e < 4; e++)
      check_register(engine_address(e, TABLE_CLASS, 8'hfe, 0));
    traffic_on = 1;
    wait_cycles(400);

    // core reset with a read in flight
    fork
      lite_read(ADDRESS_ID, data, response);
      begin
        lite_tick();
        traffic_on = 0;
        core_reset_pulse(5);
      end
    join
    if (response == RESPONSE_OKAY && data != ID_VALUE || response == RESPONSE_SLVERR && data != 0)
      fail($sformatf("read during the core reset gave %h with response %0d", data, response));
    else if (response != RESPONSE_OKAY && response != RESPONSE_SLVERR)
      fail($sformatf("read during the core reset answered %0d", response));
    note($sformatf("read during the core reset answered %0d", response));
    recover_after_core_reset(tables);
    traffic_on = 1;
    wait_cycles(500);
    traffic_on = 0;
    drain();
  endtask

  task automatic read_back_tables(rpe_tables t, int window, bit every_row = 1);
    int rows[$];
    for (int b = 0; b < 256; b += 37)
      check_register(engine_address(window, TABLE_CLASS, b, 0));
    check_register(engine_address(window, TABLE_CLASS, 8'h23, 0));
    for (int table_number = 13; table_number < 16; table_number++)
      check_register(engine_address(window, table_number, 0, 0));
    check_register(engine_address(window, TABLE_CONTROL, 0, 0));
    if (!every_row) begin
      check_register(engine_address(window, 5, 0, 0));
      check_register(engine_address(window, TABLE_ACCEPT, {3'd2, 5'd0}, 1));
      check_register(engine_address(window, TABLE_RULE, 1, 0));
      check_register(engine_address(window, TABLE_RULE, 13, 3));
      return;
    end
    for (int g = 0; g < GROUPS; g++) begin
      rows.delete();
      foreach (t.bank_rows[g][row]) rows.push_back(row);
      for (int k = 0; k < rows.size(); k += 7) begin
        check_register(engine_address(window, g, rows[k], 0));
        check_register(engine_address(window, g, rows[k], 1));
      end
    end
    foreach (t.accept_rows[row]) begin
      check_register(engine_address(window, TABLE_ACCEPT, row, 0));
      check_register(engine_address(window, TABLE_ACCEPT, row, 1));
    end
    foreach (t.rule_rows[row])
      if (row % 4 == 1)
        for (int word = 0; word < 4; word++)
          check_register(engine_address(window, TABLE_RULE, row, word));
  endtask

  task automatic test_table_load();
    bit [31:0] data;
    int write_response;
    int read_response;
    rpe_tables reload;
    int rows[$];
    bit [19:0] unlisted[8];
    tables = read_case("tests/cases/base.rules");
    setup(tables);
    traffic_kind = "mid";
    traffic_on = 1;
    wait_cycles(300);

    // registers, address bits 1:0 and unlisted addresses
    check_register(ADDRESS_ID);
    check_register(ADDRESS_ID | 3);
    check_register(ADDRESS_SIZE | 1);
    check_register(ADDRESS_CTRL);
    for (int i = 0; i < 8; i++) begin
      check_register(20'h100 + 8 * i);
      check_register(20'h104 + 8 * i + 2);
      check_register(20'h180 + 4 * i);
    end
    write_register(20'h010, 32'hffff_ffff);
    write_register(20'h1a0, 32'hffff_ffff);
    write_register(20'h30000, 32'hffff_ffff);
    write_register(20'h80004, 32'hffff_ffff);
    unlisted = '{20'h010, 20'h038, 20'h0fc, 20'h1a0, 20'h30000, 20'h3fffc, 20'h80004, 20'hffffc};
    foreach (unlisted[i])
      check_register(unlisted[i]);

    // a write and a read of one register offered together: the write goes first
    fork
      lite_write(20'h130, 32'h5a5a_0f0f, write_response);
      lite_read(20'h130, data, read_response);
    join
    if (write_response != RESPONSE_OKAY || read_response != RESPONSE_OKAY)
      fail("concurrent write and read not answered OKAY");
    model.write(20'h130, 32'h5a5a_0f0f);
    if (data != 32'h5a5a_0f0f)
      fail($sformatf("read offered with a write gave %h, the write goes first", data));

    // read-back of every table during traffic
    for (int slice = 0; slice < 16; slice += 15)
      for (int macro = 0; macro < 4; macro++)
        for (int word = 0; word < 8; word++)
          check_register(header_address(0, slice, macro, word));
    read_back_tables(tables, -1);
    for (int e = 0; e < 4; e++)
      read_back_tables(tables, e, 0);

    // rewrites of rows in use, with the same content
    for (int b = 32; b < 48; b++)
      write_register(engine_address(-1, TABLE_CLASS, b, 0), tables.class_map[b]);
    foreach (tables.bank_rows[2][row]) begin
      write_register(engine_address(-1, 2, row, 0), tables.bank_rows[2][row][31:0]);
      write_register(engine_address(-1, 2, row, 1), tables.bank_rows[2][row][63:32]);
    end
    foreach (tables.accept_rows[row]) begin
      if (row[7:5] != 2)
        continue;
      write_register(engine_address(-1, TABLE_ACCEPT, row, 0), tables.accept_rows[row][31:0]);
      write_register(engine_address(-1, TABLE_ACCEPT, row, 1), tables.accept_rows[row][63:32]);
    end
    for (int row = 1; row < 4; row++)
      for (int word = 0; word < 4; word++)
        write_register(engine_address(-1, TABLE_RULE, row, word), tables.rule_rows[row][32*word +: 32]);
    for (int slice = 0; slice < 1; slice++)
      for (int macro = 0; macro < 4; macro++)
        for (int word = 0; word < 8; word++) begin
          bit [255:0] row;
          for (int k = 0; k < 4; k++)
            row[64*k +: 64] = tables.header_rule[0][16 * slice + 4 * macro + k];
          write_register(header_address(0, slice, macro, word), row[32*word +: 32]);
        end

    // a spare rule row with its own content in each engine
    for (int e = 0; e < 4; e++)
      for (int word = 0; word < 4; word++)
        write_register(engine_address(e, TABLE_RULE, 200, word), {8'(e), 8'(word), 16'hc0de});
    for (int e = -1; e < 4; e++)
      for (int word = 0; word < 4; word++)
        check_register(engine_address(e, TABLE_RULE, 200, word));

    // spare rows of group 3's bank with every data bit used, one through the broadcast window and one per engine
    write_register(engine_address(-1, 3, 253, 0), 32'hffff_ffff);
    write_register(engine_address(-1, 3, 253, 1), 32'h0f0f_f0f0);
    for (int e = 0; e < 4; e++) begin
      write_register(engine_address(e, 3, 254, 0), {8'(e), 24'h5a_ff0f});
      write_register(engine_address(e, 3, 254, 1), {8'(e), 24'ha5_08f8});
    end
    for (int e = -1; e < 4; e++)
      for (int word = 0; word < 2; word++) begin
        check_register(engine_address(e, 3, 253, word));
        check_register(engine_address(e, 3, 254, word));
      end

    // tables 13 to 15 ignore writes
    write_register(engine_address(-1, 13, 0, 0), 32'hffff_ffff);
    write_register(engine_address(1, 15, 4, 1), 32'hffff_ffff);
    check_register(engine_address(0, 13, 0, 0));
    check_register(engine_address(1, 15, 4, 1));

    traffic_on = 0;
    drain();
    rows = '{2, 5};
    check_contexts(rows);

    // the flow context is read-only
    for (int word = 0; word < 4; word++)
      write_register(engine_address(-1, TABLE_CONTEXT, 3, word), 32'hdead_beef);
    check_contexts(rows);

    // new patterns on idle engines, then the context clear
    reload = read_case("tests/cases/reload.rules");
    load_engine_tables(reload, -1, tables);
    write_register(engine_address(-1, TABLE_CONTROL, 0, 0), 0);
    read_back_tables(reload, 2, 0);
    traffic_on = 1;
    wait_cycles(500);
    traffic_on = 0;
    drain();
    check_contexts(rows);
  endtask

  task automatic test_flow_context();
    int rows[$];
    int a;
    int b;
    int c;
    int d;
    tables = read_case("tests/cases/base.rules");
    setup(tables);
    a = 10;
    b = 11;
    c = 12;
    d = 13;
    for (int e = 0; e < 4; e++) begin
      // flows A, A: a string split across the two packets, and a rule needing content of both
      send(tcp_packet(flow_of(e, a), 0, 1, concat(quiet_payload(30 + 20 * e), text("tail-split-"))));
      send(tcp_packet(flow_of(e, a), 0, 0, concat(text("me xyz"), quiet_payload(10))));

      // flows A, B, A with B of one byte, then of four
      send(tcp_packet(flow_of(e, a), 0, 1, concat(text("tail"), concat(quiet_payload(7 * e), text("split-")))));
      send(tcp_packet(flow_of(e, b), 0, 1, text("m")));
      send(tcp_packet(flow_of(e, a), 0, 0, text("me-xyz")));
      send(tcp_packet(flow_of(e, a), 0, 1, concat(text("tail"), text("spl"))));
      send(tcp_packet(flow_of(e, b), 0, 0, text("abcd")));
      send(tcp_packet(flow_of(e, a), 0, 0, text("it-me.xyz")));

      // a SYN with flow_start and no payload resets A; one without flow_start keeps it
      send(tcp_packet(flow_of(e, a), 0, 0, text("split-")));
      send(tcp_packet(flow_of(e, a), 0, 1, random_bytes(0), 80, FLAG_SYN));
      send(tcp_packet(flow_of(e, a), 0, 0, text("me")));
      send(tcp_packet(flow_of(e, a), 0, 0, text("split-")));
      send(tcp_packet(flow_of(e, a), 0, 0, random_bytes(0), 80, FLAG_ACK));
      send(tcp_packet(flow_of(e, a), 0, 0, text("me")));

      // rows never saved since reset, with and without payload
      send(tcp_packet(flow_of(e, c), 0, 0, text("me tail xyz")));
      send(tcp_packet(flow_of(e, d), 0, 0, random_bytes(0), 80, FLAG_ACK));
      send(tcp_packet(flow_of(e, d), 0, 0, text("split-me")));
      send(tcp_packet(flow_of(e, 14 + e), 0, 1, random_bytes(0), 80, FLAG_SYN));
      send(tcp_packet(flow_of(e, 14 + e), 0, 0, text("xyz")));
    end
    wait_until_idle();

    // flows A, B, A on one engine at a time, so that the beats come back to back; the fillers move the
    // records round
    for (int e = 0; e < 4; e++) begin
      for (int shift = 0; shift < 4; shift += 2) begin
        for (int k = 0; k < shift; k++)
          send(tcp_packet(flow_of(e, 26), 0, 1, text("x")));
        send(tcp_packet(flow_of(e, 24), 0, 1, concat(quiet_payload(64), text("split-"))));
        send(tcp_packet(flow_of(e, 25), 0, 1, text("m")));
        send(tcp_packet(flow_of(e, 24), 0, 0, text("me")));
      end
      wait_until_idle();
    end

    // the same at line rate behind long packets, so the restores meet pending saves
    for (int e = 0; e < 4; e++) begin
      send(tcp_packet(flow_of(e, 20), 0, 1, concat(quiet_payload(600), text("tail split-"))));
      send(tcp_packet(flow_of(e, 21), 0, 1, text("x")));
      send(tcp_packet(flow_of(e, 20), 0, 0, text("me xyz")));
      send(tcp_packet(flow_of(e, 20), 0, 0, text("split-")));
      send(tcp_packet(flow_of(e, 20), 0, 0, text("me")));
    end
    drain();
    rows = '{10, 11, 12, 13, 14, 15, 16, 17, 20, 21};
    check_contexts(rows);

    // A restored from its row after one to four other flows, so that its record and the
    // ones around it take every position; A's row must be valid once the engine is idle
    for (int others = 1; others <= 4; others++) begin
      for (int e = 0; e < 4; e++) begin
        send(tcp_packet(flow_of(e, 155), 0, 1, text("tail split-")));
        for (int k = 0; k < others; k++)
          send(tcp_packet(flow_of(e, 80 + k), 0, 1, text("abc")));
      end
      wait_until_idle();
      wait_idle();
      for (int e = 0; e < 4; e++)
        send(tcp_packet(flow_of(e, 155), 0, 0, text("me xyz")));
      wait_until_idle();
    end
    wait_idle();
    rows = '{24, 25, 155};
    check_contexts(rows);

    // rows 227 and 231 differ in bit 2 alone: 227 is saved and restored, 231 never saved
    for (int e = 0; e < 4; e++)
      send(tcp_packet(flow_of(e, 227), 0, 1, text("tail split-")));
    wait_until_idle();
    wait_idle();
    for (int e = 0; e < 4; e++) begin
      send(tcp_packet(flow_of(e, 231), 0, 0, text("me xyz")));
      send(tcp_packet(flow_of(e, 227), 0, 0, text("me xyz")));
    end
    wait_until_idle();
    wait_idle();
    rows = '{227, 231};
    check_contexts(rows);

    context_clear_in_flight(0);
    context_clear_in_flight(1);
    drain();
    rows = '{90, 91};
    check_contexts(rows);
  endtask

  // a context clear while a packet of each engine scans with a partial match and the tables stay
  // as they are: its row stays invalid, so the next packet of its flow finds no partial match,
  // whether it follows by bypass or restores after the engine is idle
  task automatic context_clear_in_flight(bit after_idle);
    int row;
    bit [31:0] status;
    row = 90 + after_idle;
    wait_idle();
    for (int e = 0; e < 4; e++)
      send(tcp_packet(flow_of(e, row), 0, 1, concat(text("tail"), concat(quiet_payload(300), text("split-")))));

    // every engine holds exactly this one packet, and it has started once its first beats are in
    while (packet_queue[0].size() + packet_queue[1].size() + packet_queue[2].size() + packet_queue[3].size() > 0
           || current_packet[0] != null && beat_index[0] < 4 || current_packet[1] != null && beat_index[1] < 4
           || current_packet[2] != null && beat_index[2] < 4 || current_packet[3] != null && beat_index[3] < 4)
      wait_cycles(1);
    wait_cycles(60);
    write_register(engine_address(-1, TABLE_CONTROL, 0, 0), 0);
    read_register(ADDRESS_STATUS, status);
    if (status[7:4] != 0)
      fail($sformatf("STATUS %h: the context clear came after a packet had ended", status));
    note($sformatf("CASE context clear while every engine scans flow row %0d, next packet %s", row,
                   after_idle ? "after the engine is idle" : "by bypass"));
    if (after_idle)
      wait_idle();
    for (int e = 0; e < 4; e++) begin
      send(tcp_packet(flow_of(e, row), 0, 0, text("me xyz")));
      send(tcp_packet(flow_of(e, row), 0, 0, text("tail")));
    end
    wait_until_idle();
  endtask

  task automatic test_backpressure();
    longint start_cycle;
    longint start_bytes[4];
    real others;
    real held;
    tables = read_case("tests/cases/base.rules");
    setup(tables);

    // short packets with alerts against long stretches of m_axis_tready low
    ready_mode = 2;
    ready_low_cycles = 60;
    ready_high_cycles = 12;
    for (int n = 0; n < 8; n++)
      for (int e = 0; e < 4; e++) begin
        if (n % 5 == 4)
          send(tcp_packet(flow_of(e, 1), 0, n == 0, concat(text("#xyz"), mixed_payload(20)), 80, FLAG_SYN));
        else
          send(tcp_packet(flow_of(e, 1), 0, n == 0, concat(text("attack#"), mixed_payload(17))));
      end
    wait_until_idle();
    ready_low_cycles = 200;
    ready_high_cycles = 30;
    for (int n = 0; n < 6; n++)
      for (int e = 0; e < 4; e++)
        send(tcp_packet(flow_of(e, 1), 0, 0, concat(text("#"), mixed_payload(23))));
    drain();

    // engine 0 full of alerts and m_axis_tready mostly low; the others must keep their rate
    ready_mode = 2;
    ready_low_cycles = 31;
    ready_high_cycles = 1;
    traffic_kind = "dense";
    traffic_on = 1;
    wait_cycles(600);
    start_cycle = cycle;
    foreach (start_bytes[e]) start_bytes[e] = ingress_payload_bytes[e];
    wait_cycles(1600);
    others = 0;
    for (int e = 1; e < 4; e++)
      others += ingress_payload_bytes[e] - start_bytes[e];
    others = others / real'(cycle - start_cycle);
    held = real'(ingress_payload_bytes[0] - start_bytes[0]) / real'(cycle - start_cycle);
    note($sformatf("payload bytes per cycle taken at ingress: engine 0 %0.3f, engines 1 to 3 %0.3f", held, others));
    if (held > 0.5)
      fail("engine 0 was not held back by its alerts");
    if (others < 2.8)
      fail($sformatf("engines 1 to 3 took %0.3f payload bytes per cycle while engine 0 was held", others));
    traffic_on = 0;
    for (int e = 0; e < 4; e++)
      packet_queue[e].clear();
    ready_mode = 0;
    drain();
    header_beats_against_ready();
    paced_headers();
    registered_ready_upstream();
  endtask

  // an upstream that offers the header beats of every engine whatever its engine_ready bit, while engine 0
  // is held by the alerts of its short packets: such a beat waits in the skid register, and the other
  // engines wait behind it
  task automatic header_beats_against_ready();
    longint start_beats;
    longint start_stalls;
    ready_mode = 2;
    ready_low_cycles = 31;
    ready_high_cycles = 1;
    traffic_kind = "header";
    start_beats = beats_against_ready;
    start_stalls = stalled_cycles;
    foreach (header_beats_ignore_ready[e]) header_beats_ignore_ready[e] = 1;
    traffic_on = 1;
    wait_cycles(1500);
    traffic_on = 0;
    for (int e = 0; e < 4; e++)
      packet_queue[e].clear();
    ready_mode = 0;
    drain();
    foreach (header_beats_ignore_ready[e]) header_beats_ignore_ready[e] = 0;
    note($sformatf("CASE header beats against engine_ready: %0d beats offered while their bit was low, %0d cycles with a beat waiting",
                   beats_against_ready - start_beats, stalled_cycles - start_stalls));
    if (beats_against_ready == start_beats)
      fail("no header beat was offered against a low engine_ready bit");
    if (stalled_cycles == start_stalls)
      fail("no beat waited behind a header beat offered against a low engine_ready bit");
  endtask

  // short packets of engines 0 and 2 at random spacing near the matcher's 16-cycle decision, so that a
  // header reaches the matcher in the cycle that its engine's waiting header is taken
  task automatic paced_headers();
    snapshot_t opening;
    snapshot_t closing;
    take_snapshot(opening);
    fork
      paced_engine(0, 120);
      paced_engine(2, 120);
    join
    drain();
    take_snapshot(closing);
    note($sformatf("CASE paced headers: %0d decisions", closing.decisions - opening.decisions));
  endtask

  task automatic paced_engine(int e, int count);
    for (int n = 0; n < count; n++) begin
      if (n % 3 == 0)
        send(tcp_packet(flow_of(e, 30), 0, n == 0, concat(text("attack"), quiet_payload($urandom_range(12)))));
      else
        send(make_packet(flow_of(e, 31), 0, n == 1, quiet_payload(1 + $urandom_range(14))));
      while (packet_queue[e].size() > 0 || current_packet[e] != null)
        wait_cycles(1);
      wait_cycles($urandom_range(24, 4));
    end
  endtask

  // an upstream that sees engine_ready one cycle late: engine 0's short packets go back to back
  // while the other engines carry longer ones
  task automatic registered_ready_upstream();
    longint start_cycle;
    longint start_bytes[4];
    longint start_beats;
    real rate;
    registered_ready_mode = 1;
    traffic_kind = "burst";
    traffic_on = 1;
    wait_cycles(300);
    start_cycle = cycle;
    start_beats = registered_ready_beats;
    foreach (start_bytes[e]) start_bytes[e] = ingress_payload_bytes[e];
    longest_run = 0;
    wait_cycles(1200);
    for (int e = 0; e < 4; e++) begin
      rate = real'(ingress_payload_bytes[e] - start_bytes[e]) / real'(cycle - start_cycle);
      note($sformatf("CASE registered engine_ready: engine %0d took %0.3f payload bytes per cycle", e, rate));
      if (e > 0 && rate < 0.9)
        fail($sformatf("engine %0d took %0.3f payload bytes per cycle behind a registered engine_ready", e, rate));
    end
    note($sformatf("CASE registered engine_ready: %0d beats, none met tready low, longest run of one engine %0d beats",
                   registered_ready_beats - start_beats, longest_run));
    if (longest_run < 2)
      fail("the upstream never sent two beats of one engine back to back");
    traffic_on = 0;
    for (int e = 0; e < 4; e++)
      packet_queue[e].clear();
    drain();
    registered_ready_mode = 0;
  endtask

  task automatic test_protocols();
    bytes_t probe;
    bit [9:0] flow;
    int zone;
    tables = read_case("tests/cases/base.rules", "tests/cases/zone1.rules");
    setup(tables);
    probe = text("attack");
    for (int e = 0; e < 4; e++) begin
      zone = e % 2;
      flow = flow_of(e, 40);

      // TCP header lengths
      send(tcp_packet(flow, zone, 1, concat(probe, text(" passwd /etc/"))));
      send(tcp_packet(flow, zone, 1, probe, 80, FLAG_ACK, 15));
      send(tcp_packet(flow, zone, 1, probe, 80, FLAG_ACK, 5, 15));
      send(tcp_packet(flow, zone, 1, probe, 80, FLAG_ACK, 15, 15));
      send(tcp_packet(flow, zone, 1, probe, 80, FLAG_ACK, 5, 2));
      send(tcp_packet(flow, zone, 1, probe, 8080, FLAG_SYN, 5, 5, 32'hc0a8_0133, 32'hc0a8_0105, 80));
      send(tcp_packet(flow, zone, 1, random_bytes(0), 22, FLAG_SYN));
      send(tcp_packet(flow, zone, 1, probe, 443, FLAG_FIN | FLAG_ACK, 5, 5, 32'h0b00_0001, 32'hc0a8_0201, 1023));

      // UDP, ICMP and other protocols
      send(udp_packet(flow, zone, 1, text("root attack")));
      send(udp_packet(flow, zone, 1, text("root"), 1024, 15, 32'hac10_0001));
      send(icmp_packet(flow, zone, 1, probe));
      send(icmp_packet(flow, zone, 1, probe, 15));
      send(ip_packet(flow, zone, 1, 47, probe));
      send(ip_packet(flow, zone, 1, 47, probe, 15));
      send(ip_packet(flow, zone, 1, 0, concat(probe, text("GET /")), 9, 32'hc0a8_0105, 32'h0a00_0001));

      // not IPv4, scanned from the first byte
      send(make_packet(flow, zone, 1, concat(text("`attack"), random_bytes(30))));
      send(make_packet(flow, zone, 1, concat(same_bytes(8'h44, 1), concat(random_bytes(30), probe))));
      send(make_packet(flow, zone, 1, concat(same_bytes(8'h45, 1), probe)));

      // early tlast in each header
      send(cut_packet(tcp_packet(flow, zone, 1, probe), 12));
      send(cut_packet(tcp_packet(flow, zone, 1, probe, 80, FLAG_ACK, 15), 59));
      send(cut_packet(tcp_packet(flow, zone, 1, probe), 32));
      send(cut_packet(tcp_packet(flow, zone, 1, probe), 39));
      send(cut_packet(tcp_packet(flow, zone, 1, probe), 40));
      send(cut_packet(tcp_packet(flow, zone, 1, probe, 80, FLAG_SYN, 5, 15), 70));
      send(cut_packet(tcp_packet(flow, zone, 1, probe, 80, FLAG_SYN, 5, 15), 80));
      send(cut_packet(udp_packet(flow, zone, 1, probe), 27));
      send(cut_packet(udp_packet(flow, zone, 1, probe), 28));
      send(cut_packet(icmp_packet(flow, zone, 1, probe), 25));
      send(cut_packet(ip_packet(flow, zone, 1, 47, probe, 15), 59));

      // beat edge cases: no byte at all, an empty last beat, holes in tkeep
      send(make_packet(flow, zone, 1, random_bytes(0)));
      begin
        rpe_packet packet;
        packet = tcp_packet(flow, zone, 1, concat(probe, random_bytes(18)));
        packet.empty_last_beat = 1;
        send(packet);
        packet = tcp_packet(flow, zone, 1, concat(probe, random_bytes(13)));
        packet.keep_holes = 1;
        send(packet);
      end
    end
    drain();
  endtask

  task automatic test_accept_burst();
    bytes_t every_state;
    int rows[$];
    string pairs[$];
    string chain;
    string saved;
    tables = read_case("tests/cases/base.rules", "tests/cases/states.rules");
    setup(tables);

    // every accepting state of group 6 once, then each again, which the seen mask drops
    pairs = '{"uv", "uw", "ux", "uy", "vu", "vw", "vx", "vy", "wu", "wv", "wx", "wy", "xu", "xv", "xw", "xy",
              "yu", "yv", "yw", "yx"};
    every_state = text("#");
    foreach (pairs[i]) every_state = concat(every_state, text({" ", pairs[i]}));
    every_state = concat(every_state, text(" tail split-me "));
    for (int e = 0; e < 4; e++) begin
      send(tcp_packet(flow_of(e, 54), 0, 1, concat(every_state, every_state)));
      send(tcp_packet(flow_of(e, 54), 0, 1, concat(text("x"), every_state)));
    end

    for (int e = 0; e < 4; e++)
      for (int mode = 0; mode < 5; mode++)
        bypass_held(e, mode);

    // two clears in a row while the second A waits, with its record in each position
    for (int e = 0; e < 4; e++)
      for (int fillers = 1; fillers < 4; fillers++)
        bypass_held(e, 3, fillers);

    // header rule 217 in slice 13 through every slot of each engine's vector queue, and a miss
    for (int e = 0; e < 4; e++) begin
      for (int n = 0; n < 4; n++)
        send(tcp_packet(flow_of(e, 56), 0, n == 0, concat(quiet_payload(n), text("attack"))));
      send(udp_packet(flow_of(e, 56), 0, 0, text("attack")));
    end
    wait_until_idle();
    wait_idle();

    // group 7 saved inside a ten-byte string, in states with bit 3 set, then restored from the row
    chain = "xyxyxyxyxy";
    for (int e = 0; e < 4; e++)
      for (int depth = 3; depth <= 9; depth++)
        send(tcp_packet(flow_of(e, 100 + depth), 0, 1, text(chain.substr(0, depth - 1))));
    wait_until_idle();
    wait_idle();
    saved = "";
    for (int depth = 3; depth <= 9; depth++) begin
      rows.push_back(100 + depth);
      saved = {saved, $sformatf(" %0d", model.context_row[1][100 + depth][7*7 +: 7])};
    end
    note($sformatf("CASE group 7 saved in states%s", saved));
    check_contexts(rows);
    for (int e = 0; e < 4; e++)
      for (int depth = 3; depth <= 9; depth++)
        send(tcp_packet(flow_of(e, 100 + depth), 0, 0, text(chain.substr(depth, 9))));
    wait_until_idle();

    for (int e = 0; e < 4; e++) begin
      // every group accepts on '#', and on each later '#' the accept is a repeat
      send(tcp_packet(flow_of(e, 50), 0, 1, text("#")));
      send(tcp_packet(flow_of(e, 50), 0, 1, text("ab#cd##x#")));
      send(tcp_packet(flow_of(e, 50), 0, 1, concat(same_bytes("#", 40), text("attack"))));

      // repeated accepting states
      send(tcp_packet(flow_of(e, 51), 0, 1, same_bytes("A", 300)));
      send(tcp_packet(flow_of(e, 51), 0, 1, text("abcabdabcabdabcabcabd xyzxyzxyz")));

      // zeros with four rules on one string, and several groups on one byte
      send(tcp_packet(flow_of(e, 52), 0, 1, same_bytes(0, 1460)));
      send(tcp_packet(flow_of(e, 52), 0, 1, concat(same_bytes(0, 3), text("#"))));
      send(tcp_packet(flow_of(e, 52), 0, 1, concat(same_bytes(0, 4), text("#attack#"))));
    end
    drain();
  endtask

  // flows A, B, A on one engine, with the first A held near its end by alert back-pressure, so that the
  // second A waits for the first one's final states by the bypass, and two more packets wait in the matcher
  // behind a full vector queue. The held A is released in one of five ways:
  //   0  the alerts simply resume
  //   1  a context clear comes first; the second A starts from state 0 and its row is valid for a third A
  //   2  as 1, with the second A right behind the first (A, A), so that it would continue its scan
  //   3  as 1, with two clears in a row; the second clear marks the second A, whose row stays invalid
  //   4  as 1, with B replaced by flow Y, whose valid row holds a partial match and which has not started
  //      at the clear; Y either read its row before the clear and completes the match with its row left
  //      invalid, or takes state 0 and saves a valid row, and the bench checks whichever it took
  task automatic bypass_held(int e, int mode, int fillers = 0);
    int row;
    int waited;
    bit read_ahead;
    snapshot_t opening;
    snapshot_t held;
    rpe_packet other;
    rpe_packet second;
    bytes_t first;
    row = mode < 2 ? 120 + 2 * mode : 126 + 2 * mode;
    wait_idle();
    if (fillers > 0) begin
      for (int k = 0; k < fillers; k++)
        send(tcp_packet(flow_of(e, 26), 0, 1, text("x")));
      wait_until_idle();
      wait_idle();
    end
    if (mode == 4) begin
      send(tcp_packet(flow_of(e, row + 1), 0, 1, text("tail split-")));
      wait_until_idle();
      wait_idle();
    end
    take_snapshot(opening);
    ready_mode = 2;
    ready_low_cycles = 1 << 30;
    ready_high_cycles = 1;
    ready_phase = 0;
    first = concat(quiet_payload(64), text("#uvuwuxuyvwvxvywxwyxyu split-"));
    send(tcp_packet(flow_of(e, row), 0, 1, first));
    other = null;
    if (mode != 2) begin
      other = tcp_packet(flow_of(e, row + 1), 0, mode != 4, text(mode == 4 ? "me xyz" : "m"));
      other.hold_model = mode == 4;
      send(other);
    end
    second = tcp_packet(flow_of(e, row), 0, 0, text("me xyz"));
    second.hold_model = mode > 0;
    second.row_marked = mode == 3;
    send(second);
    send(tcp_packet(flow_of(e, 126), 0, 1, text("attack"), 80, FLAG_SYN));
    send(tcp_packet(flow_of(e, 127), 0, 1, text("root"), 80, FLAG_SYN));
    waited = 0;
    while (current_packet[e] == second || packet_queue[e].size() > 2) begin
      wait_cycles(1);
      if (++waited == 3000) begin
        fail($sformatf("the second A of engine %0d was not taken while the first was held", e));
        break;
      end
    end
    wait_cycles(100);
    take_snapshot(held);
    note($sformatf("CASE second A of engine %0d behind a held first A, release %0d: %0d of its %0d payload bytes scanned",
                   e, mode, held.bytes - opening.bytes, first.size()));
    if (held.bytes - opening.bytes >= 32'(first.size()))
      fail($sformatf("the first A of engine %0d was not held before its end", e));
    if (mode > 0) begin
      write_register(engine_address(e, TABLE_CONTROL, 0, 0), 0);
      if (mode == 3)
        write_register(engine_address(e, TABLE_CONTROL, 0, 0), 0);
      if (mode == 4) begin
        captured_alerts.delete();
        capture_engine = e;
        capture_on = 1;
      end
      else
        release_model();
    end
    ready_mode = 0;
    wait_until_idle();
    wait_idle();

    // Y's own alert for split-me shows which way it went
    if (mode == 4) begin
      wait_cycles(200);
      read_ahead = 0;
      foreach (captured_alerts[i])
        if (!captured_alerts[i][8] && captured_alerts[i][7:0] == 12 && captured_alerts[i][25:16] == other.flow)
          read_ahead = 1;
      other.read_ahead = read_ahead;
      other.row_marked = read_ahead;
      capture_on = 0;
      release_model();
      foreach (captured_alerts[i])
        check_alert(captured_alerts[i]);
      note($sformatf("CASE context clear before Y of engine %0d started: Y %s", e,
                     read_ahead ? "had read its row and completed the match" : "took state 0"));
      captured_alerts.delete();
      send(tcp_packet(flow_of(e, row + 1), 0, 0, text("tail")));
    end
    send(tcp_packet(flow_of(e, row), 0, 0, text("tail")));
    wait_until_idle();
  endtask

  task automatic test_passthrough();
    longint start;
    tables = read_case("tests/cases/base.rules");
    load_comparators(tables);
    start = pt_checked;
    for (int n = 0; n < 40; n++) begin
      check_register(20'h100 + 8 * (n % 8));
      check_register(ADDRESS_ID);
    end
    wait_cycles(2000);
    if (pt_checked - start < 2000)
      fail($sformatf("only %0d pass-through cycles checked", pt_checked - start));
    note($sformatf("%0d pass-through cycles checked", pt_checked));
  endtask

  function automatic rpe_packet random_packet(rpe_tables t);
    int e;
    int zone;
    bit [9:0] flow;
    bit start;
    bytes_t payload;
    bit [31:0] source;
    bit [31:0] destination;
    bit [15:0] port;
    rpe_packet packet;
    e = $urandom_range(3);
    flow = flow_of(e, $urandom_range(7));
    do
      zone = $urandom_range(3);
    while (!t.zone_used[zone]);
    start = $urandom_range(99) < 15;
    payload = random_bytes($urandom_range(99) < 10 ? 0 : $urandom_range(200));
    source = $urandom();
    destination = $urandom();
    if ($urandom_range(1))
      source[31:28] = t.prefix_value[$urandom_range(7)][31:28];
    port = $urandom_range(99) < 50 ? t.range_word[$urandom_range(7)][15:0] + $urandom_range(100) : 16'($urandom());
    case ($urandom_range(9))
      0, 1, 2, 3: packet = tcp_packet(flow, zone, start, payload, port, $urandom(),
                                      $urandom_range(99) < 20 ? 5 + $urandom_range(10) : 5,
                                      $urandom_range(99) < 20 ? $urandom_range(15) : 5, source, destination,
                                      16'($urandom()));
      4, 5: packet = udp_packet(flow, zone, start, payload, port, 5, source, destination, 16'($urandom()));
      6: packet = icmp_packet(flow, zone, start, payload, 5 + $urandom_range(10));
      7: packet = ip_packet(flow, zone, start, $urandom(), payload, 5 + $urandom_range(10), source, destination);
      8: packet = make_packet(flow, zone, start, payload);
      default: begin
        packet = tcp_packet(flow, zone, start, payload, port, $urandom());
        packet = cut_packet(packet, $urandom_range(packet.data.size()));
      end
    endcase
    packet.keep_holes = $urandom_range(99) < 20;
    if (packet.data.size() % 16 == 0)
      packet.empty_last_beat = $urandom_range(1);
    return packet;
  endfunction

  task automatic test_random();
    int rows[$];
    tables = new();
    tables.randomize_tables(6, 4, 48, 256);
    load_all(tables);
    open_ingress();
    ready_mode = 1;
    ready_percent = 60;
    for (int n = 0; n < 300; n++)
      send(random_packet(tables));
    for (int n = 0; n < 30; n++) begin
      check_register(engine_address($urandom_range(4) - 1, TABLE_CLASS, $urandom_range(255), 0));
      check_register(engine_address($urandom_range(3), TABLE_RULE, $urandom_range(47), $urandom_range(3)));
    end
    drain();
    rows = '{0, 1, 2, 3, 4, 5, 6, 7};
    check_contexts(rows);
  endtask

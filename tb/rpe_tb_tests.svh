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
    row = traffic_kind == "mid" || traffic_kind.substr(0, 4) == "count" ? 2 + $urandom_range(3) : 1;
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
      "count": begin
        case ($urandom_range(9))
          0: packet = tcp_packet(flow_of(e, row), 0, start, random_bytes(0), 80, FLAG_SYN);
          1: packet = make_packet(flow_of(e, row), 0, start, random_bytes(0));
          2: packet = udp_packet(flow_of(e, row), 0, start, text("root"), 5000);
          3: packet = tcp_packet(flow_of(e, row), 0, start, concat(text("attack "), quiet_payload(4 * e)), 80,
                                 FLAG_SYN);
          default: packet = tcp_packet(flow_of(e, row), 0, start, mixed_payload(20 + 16 * e + $urandom_range(300)));
        endcase
      end
      "count_long": packet = tcp_packet(flow_of(e, row), 0, start, mixed_payload(600 + 16 * e + $urandom_range(800)));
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
    header_arrival_sweep();
    registered_ready_upstream();
  endtask

  // an upstream that offers the header beats of every engine whatever its engine_ready bit, while engine 0
  // is held by the alerts of its short packets: such a beat waits in ingress, and the other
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

  // three GRE packets of one engine on an idle block, each with a header-only alert and a content alert:
  // the second waits in the matcher while the first is decided, and the third follows the first by one
  // gap of a sweep longer than a decision, so that in one trial it arrives in the cycle the second is taken
  task automatic header_arrival_sweep();
    for (int e = 0; e < 4; e++) begin
      header_beats_ignore_ready[e] = 1;
      for (int gap = 8; gap < 28; gap++) begin
        send(ip_packet(flow_of(e, 32), 0, 1, 47, text("attack")));
        send(ip_packet(flow_of(e, 33), 0, 1, 47, text("attack")));
        wait_cycles(gap);
        send(ip_packet(flow_of(e, 34), 0, 1, 47, text("attack")));
        wait_until_idle();
        wait_cycles(80);
      end
      header_beats_ignore_ready[e] = 0;
    end
    drain();
    note("CASE header arrival sweep: third header 8 to 27 cycles behind the first, on every engine");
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

  // scan rate across packet boundaries, for engine_ready read directly and through one register
  localparam real RATE_TOLERANCE = 0.005;
  localparam real PERIOD_TOLERANCE = 0.1;
  localparam int RATE_SHORT = 0;
  localparam int RATE_PAIR = 1;
  localparam int RATE_FOUR = 2;

  // TCP to port 80 without SYN or FIN and with payload bytes 0x80 to 0xfd raises no alert in zone 0, so the
  // alert sink never holds the scan back
  function automatic void queue_rate_packets(int kind, int count);
    for (int n = 0; n < count; n++)
      case (kind)
        RATE_SHORT: send(tcp_packet(flow_of(0, 70), 0, n == 0, quiet_payload(24)));
        RATE_PAIR: begin
          send(tcp_packet(flow_of(0, 71), 0, n == 0, quiet_payload(200)));
          send(tcp_packet(flow_of(0, 71), 0, 0, random_bytes(0)));
        end
        default:
          for (int e = 0; e < 4; e++)
            send(tcp_packet(flow_of(e, 72), 0, n == 0, quiet_payload(80)));
      endcase
  endfunction

  task automatic wait_engine_packets(longint target);
    longint start;
    start = cycle;
    while (engine_packets[0] < target) begin
      wait_cycles(1);
      if (cycle - start > 20000) begin
        fail($sformatf("engine 0 took %0d packets, %0d awaited", engine_packets[0], target));
        return;
      end
    end
  endtask

  // each snapshot is written as the first beat of a packet of engine 0 is taken, count periods apart, where a
  // period is one packet of engine 0, or for the pairs one long and one empty packet
  task automatic rate_case(string what, bit registered, int kind, int count, int expected_period);
    snapshot_t first;
    snapshot_t second;
    longint start_packets;
    longint start_alerts;
    int per_period;
    int payload;
    int engines;
    real rate;
    real period;
    real expected_rate;
    per_period = kind == RATE_PAIR ? 2 : 1;
    payload = kind == RATE_SHORT ? 24 : kind == RATE_PAIR ? 200 : 80;
    engines = kind == RATE_FOUR ? 4 : 1;
    registered_ready_mode = registered;
    start_packets = engine_packets[0];
    start_alerts = alerts_since_reset;
    queue_rate_packets(kind, count + 16 / per_period);

    // ingress takes the first few packets faster than the engine scans, until its queues are full
    wait_engine_packets(start_packets + 8);
    take_snapshot(first);
    wait_engine_packets(start_packets + 8 + count * per_period);
    take_snapshot(second);
    drain();
    registered_ready_mode = 0;

    rate = real'(second.bytes - first.bytes) / real'(second.cycles - first.cycles);
    period = real'(second.cycles - first.cycles) / real'(count);
    expected_rate = real'(engines * payload) / real'(expected_period);
    note($sformatf("CASE %s, %s engine_ready: %0d bytes and %0d packets in %0d cycles, %0.3f bytes per cycle, %0.2f cycles per %s%s",
                   what, registered ? "registered" : "direct", second.bytes - first.bytes,
                   second.packets - first.packets, second.cycles - first.cycles, rate, period,
                   kind == RATE_PAIR ? "pair" : "packet",
                   kind == RATE_PAIR ? $sformatf(", %0.2f for the empty packet", period - payload) : ""));
    if (second.packets - first.packets != engines * per_period * count)
      fail($sformatf("%s: %0d packets in the window, expected %0d", what, second.packets - first.packets,
                     engines * per_period * count));
    if (rate < expected_rate - RATE_TOLERANCE || rate > expected_rate + RATE_TOLERANCE)
      fail($sformatf("%s: %0.3f bytes per cycle, expected %0.3f", what, rate, expected_rate));
    if (period < expected_period - PERIOD_TOLERANCE || period > expected_period + PERIOD_TOLERANCE)
      fail($sformatf("%s: %0.2f cycles per period, expected %0d", what, period, expected_period));
    if (alerts_since_reset != start_alerts)
      fail($sformatf("%s: %0d alerts, so the rate may be throttled", what, alerts_since_reset - start_alerts));
  endtask

  task automatic test_boundary_rates();
    bit registered;
    recover_after_core_reset(tables);
    for (int reading = 0; reading < 2; reading++) begin
      registered = reading == 1;
      rate_case("64-byte packets of one flow", registered, RATE_SHORT, 30, registered ? 24 : 28);
      rate_case("200-byte payloads of one flow, each followed by an empty packet", registered, RATE_PAIR, 20,
                registered ? 201 : 205);
      rate_case("80-byte payloads of four flows", registered, RATE_FOUR, 20, 80);
    end
  endtask

  // packets take the engine's four records in turn from the core reset on, so the second A of a release 3,
  // which is the third packet after the fillers, lands in the position given
  bit two_clears_seen[4][4];

  function automatic int fillers_for_position(int e, int position);
    int fillers;
    fillers = ((position - int'(engine_packets[e]) - 2) % 4 + 4) % 4;
    return fillers == 0 ? 4 : fillers;
  endfunction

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

    // the positions that the fillers above left out, found from the count of the engine's packets
    for (int e = 0; e < 4; e++)
      for (int position = 0; position < 4; position++)
        if (!two_clears_seen[e][position])
          bypass_held(e, 3, fillers_for_position(e, position));
    for (int e = 0; e < 4; e++)
      for (int position = 0; position < 4; position++)
        if (!two_clears_seen[e][position])
          fail($sformatf("two clears never met the second A of engine %0d in record position %0d", e, position));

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
    int position;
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
    position = int'(engine_packets[e] + (mode == 2 ? 1 : 2)) % 4;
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
    note($sformatf("CASE second A of engine %0d in record position %0d behind a held first A, release %0d: %0d of its %0d payload bytes scanned",
                   e, position, mode, held.bytes - opening.bytes, first.size()));
    if (held.bytes - opening.bytes >= 32'(first.size()))
      fail($sformatf("the first A of engine %0d was not held before its end", e));
    if (mode > 0) begin
      write_register(engine_address(e, TABLE_CONTROL, 0, 0), 0);
      if (mode == 3) begin
        write_register(engine_address(e, TABLE_CONTROL, 0, 0), 0);
        two_clears_seen[e][position] = 1;
      end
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

  // engine skip in the counters

  localparam int COUNT_MARGIN = 16;
  localparam longint NEVER = 64'h3fff_ffff_ffff_ffff;

  // skip values around one snapshot: old_skip until the CTRL write is offered, either value for packets
  // taken until its response, and new_skip for packets taken after it
  typedef struct {
    bit [3:0] old_skip;
    bit [3:0] new_skip;
    longint write_offered;
    longint write_answered;
    longint snapshot_offered;
    longint snapshot_answered;
  } count_window_t;

  snapshot_t quiet_counts;

  function automatic count_window_t steady_window(bit [3:0] skip);
    count_window_t window;
    window.old_skip = skip;
    window.new_skip = skip;
    window.write_offered = NEVER;
    window.write_answered = NEVER;
    window.snapshot_offered = NEVER;
    window.snapshot_answered = NEVER;
    return window;
  endfunction

  // A counter may trail its port event by a few cycles, so an event within COUNT_MARGIN cycles of a
  // write or a snapshot may fall on either side of it. No port shows when a byte is scanned, so bytes are
  // placed by their packet's first beat and only a snapshot at a quiet point surely holds them.
  function automatic void count_bounds(int kind, count_window_t window, output longint low, output longint high);
    bit counted_old;
    bit counted_new;
    bit low_counts;
    bit high_counts;
    bit surely_in;
    bit maybe_in;
    low = 0;
    high = 0;
    foreach (count_events[i]) begin
      if (count_events[i].kind != kind)
        continue;
      counted_old = !window.old_skip[count_events[i].engine];
      counted_new = !window.new_skip[count_events[i].engine];
      if (count_events[i].taken_cycle > window.write_answered + COUNT_MARGIN) begin
        low_counts = counted_new;
        high_counts = counted_new;
      end
      else if (kind != COUNT_BYTES && count_events[i].event_cycle + COUNT_MARGIN < window.write_offered) begin
        low_counts = counted_old;
        high_counts = counted_old;
      end
      else begin
        low_counts = counted_old && counted_new;
        high_counts = counted_old || counted_new;
      end
      if (kind == COUNT_BYTES) begin
        surely_in = window.snapshot_offered == NEVER;
        maybe_in = count_events[i].taken_cycle <= window.snapshot_answered + COUNT_MARGIN;
      end
      else begin
        surely_in = count_events[i].event_cycle + COUNT_MARGIN < window.snapshot_offered;
        maybe_in = count_events[i].event_cycle <= window.snapshot_answered + COUNT_MARGIN;
      end
      if (surely_in && low_counts)
        low += count_events[i].amount;
      if ((surely_in || maybe_in) && high_counts)
        high += count_events[i].amount;
    end
  endfunction

  // snapshot s against the quiet snapshot base, over the events recorded since base
  task automatic check_counts(string when, snapshot_t base, snapshot_t s, count_window_t window);
    string names[3];
    longint values[3];
    longint low;
    longint high;
    longint decisions;
    longint since_reset;
    names = '{"SNAP_PACKETS", "SNAP_BYTES", "SNAP_ALERTS"};
    values = '{longint'(s.packets - base.packets), longint'(s.bytes - base.bytes), longint'(s.alerts - base.alerts)};
    for (int kind = 0; kind < 3; kind++) begin
      count_bounds(kind, window, low, high);
      if (values[kind] < low || values[kind] > high)
        fail($sformatf("%s: %s rose by %0d, the specification allows %0d to %0d", when, names[kind], values[kind],
                       low, high));
      note($sformatf("CASE %s: %s rose by %0d, allowed %0d to %0d", when, names[kind], values[kind], low, high));
    end

    // decisions and cycles count whatever skip holds
    count_bounds(COUNT_PACKETS, steady_window(4'd0), low, decisions);
    if (window.snapshot_offered == NEVER && longint'(s.decisions - base.decisions) != decisions)
      fail($sformatf("%s: SNAP_DECISIONS rose by %0d, %0d packets were taken", when, s.decisions - base.decisions,
                     decisions));
    if (longint'(s.decisions - base.decisions) > decisions)
      fail($sformatf("%s: SNAP_DECISIONS rose by %0d, more than the %0d packets taken", when,
                     s.decisions - base.decisions, decisions));
    if (window.snapshot_offered == NEVER) begin
      since_reset = s.bench_cycle - core_reset_rise_cycle;
      if (s.cycles > 32'(since_reset) || s.cycles + 40 < 32'(since_reset))
        fail($sformatf("%s: SNAP_CYCLES %0d against %0d cycles since reset", when, s.cycles, since_reset));
    end
    else if (s.cycles > 32'(window.snapshot_answered - core_reset_rise_cycle)
             || s.cycles + 40 < 32'(window.snapshot_offered - core_reset_rise_cycle))
      fail($sformatf("%s: SNAP_CYCLES %0d outside the snapshot write, cycles %0d to %0d since reset", when, s.cycles,
                     window.snapshot_offered - core_reset_rise_cycle, window.snapshot_answered - core_reset_rise_cycle));
  endtask

  // every engine must have had packets, bytes and both kinds of alert, or a skip would go unseen
  function automatic void check_activity(string when);
    longint seen[4][4];
    int column;
    foreach (seen[e, k]) seen[e][k] = 0;
    foreach (count_events[i]) begin
      column = count_events[i].kind == COUNT_ALERTS && count_events[i].header_only ? 3 : count_events[i].kind;
      seen[count_events[i].engine][column] += count_events[i].amount;
    end
    for (int e = 0; e < 4; e++)
      if (seen[e][COUNT_PACKETS] == 0 || seen[e][COUNT_BYTES] == 0 || seen[e][COUNT_ALERTS] == 0 || seen[e][3] == 0)
        fail($sformatf("%s: engine %0d had %0d packets, %0d bytes, %0d content and %0d header-only alerts", when, e,
                       seen[e][COUNT_PACKETS], seen[e][COUNT_BYTES], seen[e][COUNT_ALERTS], seen[e][3]));
  endfunction

  task automatic quiet_snapshot(output snapshot_t s);
    longint start;
    wait_until_idle();
    start = cycle;
    while (expected_alerts() > 0 && cycle - start < 20000)
      wait_cycles(16);
    if (expected_alerts() > 0) begin
      fail("alerts still expected at a quiet point");
      report_missing();
    end
    wait_idle();
    take_snapshot(s);
  endtask

  // after a change of skip in traffic the model's counts follow the counters read at the next quiet point
  function automatic void follow_counters(snapshot_t s);
    model.counted_bytes = s.bytes;
    model.counted_packets = s.packets;
    alerts_counted = s.alerts;
    quiet_counts = s;
  endfunction

  // header-only alerts 4, 3 and 8, content rules 1 and 8, and three packets without payload
  function automatic void send_count_probes(int e);
    send(tcp_packet(flow_of(e, 30), 0, 1, concat(text("attack "), quiet_payload(4 * e)), 80, FLAG_SYN));
    send(tcp_packet(flow_of(e, 31), 0, 1, random_bytes(0), 80, FLAG_SYN));
    send(make_packet(flow_of(e, 32), 0, 1, random_bytes(0)));
    send(icmp_packet(flow_of(e, 33), 0, 1, random_bytes(0)));
    send(udp_packet(flow_of(e, 34), 0, 1, text("root"), 5000));
  endfunction

  function automatic bit every_engine_in_packet();
    for (int e = 0; e < 4; e++)
      if (current_packet[e] == null || beat_index[e] < 1 || beat_index[e] >= current_packet[e].beats() - 1)
        return 0;
    return 1;
  endfunction

  task automatic wait_every_engine_in_packet(string when);
    int waited;
    waited = 0;
    while (!every_engine_in_packet()) begin
      wait_cycles(1);
      if (++waited > 3000) begin
        fail($sformatf("%s: the engines were never all in mid-packet", when));
        break;
      end
    end
  endtask

  task automatic write_skip(bit [3:0] skip, bit enable = 1);
    write_register(ADDRESS_CTRL, {24'd0, skip, 3'd0, enable});
  endtask

  task automatic count_steady(bit [3:0] skip, int traffic_cycles);
    snapshot_t s;
    string when;
    when = $sformatf("skip %b", skip);
    write_skip(skip);
    check_register(ADDRESS_CTRL);
    count_events.delete();
    for (int e = 0; e < 4; e++)
      send_count_probes(e);
    traffic_kind = "count";
    traffic_on = 1;
    wait_cycles(traffic_cycles);
    traffic_on = 0;
    quiet_snapshot(s);
    check_counts(when, quiet_counts, s, steady_window(skip));
    check_activity(when);
    quiet_counts = s;
  endtask

  task automatic count_change_in_packet(bit [3:0] old_skip, bit [3:0] new_skip);
    snapshot_t s;
    count_window_t window;
    string when;
    when = $sformatf("skip %b to %b in mid-packet", old_skip, new_skip);
    write_skip(old_skip);
    count_events.delete();
    traffic_kind = "count_long";
    ready_mode = 1;
    ready_percent = 50;
    traffic_on = 1;
    wait_every_engine_in_packet(when);
    note($sformatf("CASE %s: written at beats %0d, %0d, %0d and %0d", when, beat_index[0], beat_index[1],
                   beat_index[2], beat_index[3]));
    write_skip(new_skip);
    window = steady_window(old_skip);
    window.new_skip = new_skip;
    window.write_offered = write_offered_cycle;
    window.write_answered = write_answered_cycle;
    check_register(ADDRESS_CTRL);
    for (int e = 0; e < 4; e++)
      send_count_probes(e);
    traffic_kind = "count";
    wait_cycles(300);
    traffic_on = 0;
    ready_mode = 0;
    quiet_snapshot(s);
    check_counts(when, quiet_counts, s, window);
    follow_counters(s);
  endtask

  function automatic void offer_write(bit [19:0] address, bit [31:0] data);
    if (address == ADDRESS_CTRL && data[0])
      enable_requested = 1;
    s_axil_awaddr = address;
    s_axil_awvalid = 1;
    s_axil_wdata = data;
    s_axil_wstrb = $urandom();
    s_axil_wvalid = 1;
  endfunction

  // the second write is offered as soon as the first is taken, while the slave still works on the first
  task automatic lite_write_pair(input bit [19:0] address[2], input bit [31:0] data[2], output int response[2],
                                 output longint offered[2], output longint answered[2]);
    bit address_done;
    bit data_done;
    bit address_now;
    bit data_now;
    bit response_now;
    bit [1:0] response_code;
    int taken;
    int answers;
    int waited;
    response = '{RESPONSE_TIMEOUT, RESPONSE_TIMEOUT};
    offered = '{0, 0};
    answered = '{0, 0};
    lite_write_busy = 1;
    lite_start();
    offer_write(address[0], data[0]);
    offered[0] = cycle;
    s_axil_bready = 1;
    address_done = 0;
    data_done = 0;
    taken = 0;
    answers = 0;
    waited = 0;
    forever begin
      address_now = s_axil_awvalid && s_axil_awready === 1'b1;
      data_now = s_axil_wvalid && s_axil_wready === 1'b1;
      response_now = s_axil_bvalid === 1'b1 && s_axil_bready;
      response_code = s_axil_bresp;
      if (response_now && answers >= taken)
        fail("write response before the write was taken");
      lite_tick();
      if (response_now) begin
        response[answers] = response_code;
        answered[answers] = cycle;
        answers++;
      end
      if (address_now) begin
        s_axil_awvalid = 0;
        address_done = 1;
      end
      if (data_now) begin
        s_axil_wvalid = 0;
        data_done = 1;
      end
      if (address_done && data_done) begin
        taken++;
        address_done = 0;
        data_done = 0;
        if (taken == 1) begin
          offer_write(address[1], data[1]);
          offered[1] = cycle;
        end
      end
      if (answers == 2)
        break;
      if (++waited > 3000) begin
        fail("write pair never answered");
        s_axil_awvalid = 0;
        s_axil_wvalid = 0;
        break;
      end
    end
    s_axil_bready = 0;
    register_writes += 2;
    lite_write_busy = 0;
  endtask

  task automatic count_snapshot_pair(bit control_first, bit [3:0] old_skip, bit [3:0] new_skip);
    bit [19:0] address[2];
    bit [31:0] data[2];
    int response[2];
    longint offered[2];
    longint answered[2];
    int control;
    int snapshot;
    snapshot_t s;
    count_window_t window;
    count_window_t at_snapshot;
    string when;
    when = $sformatf("%s, skip %b to %b", control_first ? "CTRL then SNAPSHOT" : "SNAPSHOT then CTRL", old_skip,
                     new_skip);
    write_skip(old_skip);
    count_events.delete();
    traffic_kind = "count";
    traffic_on = 1;
    wait_cycles(200);
    control = control_first ? 0 : 1;
    snapshot = 1 - control;
    address[control] = ADDRESS_CTRL;
    data[control] = {24'd0, new_skip, 4'd1};
    address[snapshot] = ADDRESS_SNAPSHOT;
    data[snapshot] = 1;
    lite_write_pair(address, data, response, offered, answered);
    if (response[0] != RESPONSE_OKAY || response[1] != RESPONSE_OKAY)
      fail($sformatf("%s: answered %0d and %0d", when, response[0], response[1]));
    model.write(ADDRESS_CTRL, data[control]);
    note($sformatf("CASE %s: offered at cycles %0d and %0d, answered at %0d and %0d", when, offered[0], offered[1],
                   answered[0], answered[1]));
    window = steady_window(old_skip);
    window.new_skip = new_skip;
    window.write_offered = offered[control];
    window.write_answered = answered[control];

    // a SNAPSHOT done first holds counts under the old skip alone
    at_snapshot = control_first ? window : steady_window(old_skip);
    at_snapshot.snapshot_offered = offered[snapshot];
    at_snapshot.snapshot_answered = answered[snapshot];
    read_register(20'h024, s.cycles);
    read_register(20'h028, s.bytes);
    read_register(20'h02c, s.decisions);
    read_register(20'h030, s.packets);
    read_register(20'h034, s.alerts);
    s.bench_cycle = answered[snapshot];
    check_counts(when, quiet_counts, s, at_snapshot);
    check_register(ADDRESS_CTRL);
    wait_cycles(200);
    traffic_on = 0;
    quiet_snapshot(s);
    check_counts({when, ", at the next quiet point"}, quiet_counts, s, window);
    follow_counters(s);
  endtask

  task automatic lite_reset_pulse();
    lite_tick();
    lite_tick();
    #(period_ns * 0.4);
    lite_rst_n = 0;
    lite_reset_fall_cycle = lite_cycle;
    repeat (4) lite_tick();
    #(period_ns * 0.3);
    lite_rst_n = 1;
  endtask

  // a read of one register and a write to the other, offered together in the first cycle after a reset
  task automatic first_access(string when, bit write_control, bit [31:0] control_value, bit [31:0] expected_control);
    bit [31:0] data;
    int read_response;
    int write_response;
    if (write_control) begin
      fork
        lite_write(ADDRESS_CTRL, control_value, write_response);
        lite_read(ADDRESS_REVISION, data, read_response);
      join
      if (write_response == RESPONSE_OKAY)
        model.write(ADDRESS_CTRL, control_value);
      if (read_response != RESPONSE_OKAY || data !== REVISION_VALUE)
        fail($sformatf("%s: REVISION read in the first cycle gave %h, answered %0d", when, data, read_response));
    end
    else begin
      fork
        lite_read(ADDRESS_CTRL, data, read_response);
        lite_write(ADDRESS_REVISION, 32'hffff_ffff, write_response);
      join
      if (read_response != RESPONSE_OKAY || data !== expected_control)
        fail($sformatf("%s: CTRL read in the first cycle gave %h, answered %0d, expected %h", when, data,
                       read_response, expected_control));
    end
    if (write_response != RESPONSE_OKAY)
      fail($sformatf("%s: write in the first cycle answered %0d", when, write_response));
    check_register(ADDRESS_REVISION);
    check_register(ADDRESS_CTRL);
  endtask

  // the AXI4-Lite reset keeps skip, and counting goes on through it
  task automatic count_lite_reset(bit [3:0] skip);
    snapshot_t s;
    string when;
    when = $sformatf("AXI4-Lite resets with skip %b", skip);
    write_skip(skip);
    count_events.delete();
    traffic_kind = "count";
    traffic_on = 1;
    wait_cycles(200);
    lite_reset_pulse();
    first_access({when, ", first"}, 0, 0, {24'd0, skip, 4'd1});
    wait_cycles(150);
    lite_reset_pulse();
    first_access({when, ", second"}, 1, {24'd0, skip, 4'd1}, 0);
    wait_cycles(150);
    traffic_on = 0;
    quiet_snapshot(s);
    check_counts(when, quiet_counts, s, steady_window(skip));
    check_activity(when);
    quiet_counts = s;
  endtask

  // the core reset clears skip and the counters; the rest of each packet in flight is discarded
  task automatic count_core_reset(bit [3:0] skip_before, bit [3:0] skip_after, bit write_control);
    snapshot_t s;
    longint discarded_start;
    int in_packet;
    string when;
    when = $sformatf("core reset with skip %b, then %b", skip_before, skip_after);
    write_skip(skip_before);
    traffic_kind = "count_long";
    traffic_on = 1;
    wait_every_engine_in_packet(when);
    traffic_on = 0;
    core_reset_pulse(6);
    in_packet = 0;
    for (int e = 0; e < 4; e++)
      if (current_packet[e] != null && current_packet[e].discard)
        in_packet++;
    note($sformatf("CASE %s: %0d engines in mid-packet", when, in_packet));
    first_access(when, write_control, {24'd0, skip_after, 4'd0}, 0);
    load_comparators(tables);
    write_skip(skip_after);
    s = '{default: 0};
    quiet_counts = s;
    count_events.delete();
    discarded_start = discarded_beats;
    for (int e = 0; e < 4; e++)
      send_count_probes(e);
    traffic_kind = "count";
    traffic_on = 1;
    wait_cycles(350);
    traffic_on = 0;
    quiet_snapshot(s);
    check_counts(when, quiet_counts, s, steady_window(skip_after));
    check_activity(when);
    if (discarded_beats - discarded_start == 0)
      fail($sformatf("%s: no beat was discarded", when));
    note($sformatf("CASE %s: %0d beats discarded", when, discarded_beats - discarded_start));
    quiet_counts = s;
  endtask

  task automatic test_count_skip();
    bit [3:0] subsets[$];
    tables = read_case("tests/cases/base.rules");
    count_events_on = 1;
    setup(tables);
    check_register(ADDRESS_REVISION);
    check_register(ADDRESS_CTRL);
    quiet_snapshot(quiet_counts);

    // each engine alone, then every other subset
    subsets = '{4'b0001, 4'b0010, 4'b0100, 4'b1000, 4'b0011, 4'b0101, 4'b0110, 4'b1001, 4'b1010, 4'b1100, 4'b0111,
                4'b1011, 4'b1101, 4'b1110, 4'b1111, 4'b0000};
    foreach (subsets[i])
      count_steady(subsets[i], 200);

    // CTRL written while every engine is in mid-packet
    count_change_in_packet(4'b0011, 4'b0110);
    count_change_in_packet(4'b0110, 4'b1001);
    count_change_in_packet(4'b1111, 4'b0000);

    // SNAPSHOT and CTRL back to back, in both orders
    count_snapshot_pair(0, 4'b0001, 4'b1110);
    count_snapshot_pair(1, 4'b1110, 4'b0001);

    // each reset alone in traffic, with CTRL and REVISION in the first cycle after it
    count_lite_reset(4'b0101);
    count_core_reset(4'b1010, 4'b0101, 0);
    count_core_reset(4'b1100, 4'b0011, 1);

    // the model's own counts from the last reset on
    for (int e = 0; e < 4; e++)
      send_count_probes(e);
    traffic_kind = "count";
    traffic_on = 1;
    wait_cycles(300);
    traffic_on = 0;
    drain();
  endtask

  task automatic check_value(bit [19:0] address, bit [31:0] expected, string what);
    bit [31:0] data;
    read_register(address, data);
    if (data !== expected)
      fail($sformatf("%s: read of 0x%05h gave %08h, expected %08h", what, address, data, expected));
  endtask

  task automatic test_registers_1_1();
    snapshot_t s;
    bit [31:0] counts[5];
    bit [19:0] unlisted[$];
    bit [19:0] ignored[$];
    longint since_reset;

    // from the reset, before any write
    check_register(ADDRESS_ID);
    check_register(ADDRESS_SIZE);
    check_register(ADDRESS_CTRL);
    check_register(ADDRESS_REVISION);
    check_value(ADDRESS_STATUS, 32'h0000_00ff, "after the reset");
    for (int k = 0; k < 6; k++)
      check_value(ADDRESS_SNAPSHOT + 4 * k, 0, "after the reset");

    tables = read_case("tests/cases/base.rules");
    setup(tables);
    check_register(ADDRESS_CTRL);
    for (int i = 0; i < 8; i++) begin
      check_register(20'h100 + 8 * i);
      check_register(20'h104 + 8 * i + 1);
      check_register(20'h180 + 4 * i + 2);
    end

    // traffic of every kind on the four engines, then the counters
    for (int e = 0; e < 4; e++)
      send_count_probes(e);
    traffic_kind = "count";
    traffic_on = 1;
    wait_cycles(400);
    traffic_on = 0;
    drain();
    take_snapshot(s);
    if (s.bytes != 32'(model.payload_bytes) || s.packets != 32'(model.packets) || s.decisions != 32'(model.packets)
        || s.alerts != 32'(alerts_since_reset))
      fail($sformatf("SNAP_BYTES %0d, SNAP_PACKETS %0d, SNAP_DECISIONS %0d, SNAP_ALERTS %0d, expected %0d, %0d, %0d, %0d",
                     s.bytes, s.packets, s.decisions, s.alerts, model.payload_bytes, model.packets, model.packets,
                     alerts_since_reset));
    since_reset = s.bench_cycle - core_reset_rise_cycle;
    if (s.cycles > 32'(since_reset) || s.cycles + 40 < 32'(since_reset))
      fail($sformatf("SNAP_CYCLES %0d against %0d cycles since reset", s.cycles, since_reset));
    counts = '{s.cycles, s.bytes, s.decisions, s.packets, s.alerts};
    for (int k = 0; k < 5; k++)
      check_value(20'h024 + 4 * k + k % 4, counts[k], "the snapshot read again");
    check_value(ADDRESS_STATUS, 32'h0000_00f0, "after traffic");
    check_register(ADDRESS_REVISION);
    check_register(ADDRESS_REVISION | 3);
    check_value(ADDRESS_SNAPSHOT, 0, "write-only SNAPSHOT");

    // unlisted addresses read zero
    unlisted = '{20'h010, 20'h018, 20'h01c, 20'h038, 20'h03c, 20'h0fc, 20'h140, 20'h17c, 20'h1a0, 20'h1fc, 20'h200,
                 20'h0fffc, 20'h30000, 20'h3fffc, 20'h80004, 20'hffffc};
    foreach (unlisted[i])
      check_register(unlisted[i]);

    // writes to read-only and unlisted addresses are ignored
    ignored = '{ADDRESS_ID, ADDRESS_SIZE, ADDRESS_STATUS, ADDRESS_REVISION, 20'h024, 20'h028, 20'h02c, 20'h030,
                20'h034, 20'h010, 20'h018, 20'h038, 20'h140, 20'h1a0};
    foreach (ignored[i])
      write_register(ignored[i], 32'hffff_ffff);
    check_register(ADDRESS_ID);
    check_register(ADDRESS_SIZE);
    check_register(ADDRESS_REVISION);
    check_value(ADDRESS_STATUS, 32'h0000_00f0, "after writes to read-only registers");
    for (int k = 0; k < 5; k++)
      check_value(20'h024 + 4 * k, counts[k], "after writes to read-only registers");
    foreach (unlisted[i])
      check_register(unlisted[i]);

    // only the listed bits of CTRL and the comparators are kept
    write_register(ADDRESS_CTRL, 32'hffff_ff0f);
    check_value(ADDRESS_CTRL, 32'h0000_0001, "CTRL written with ones outside skip");
    write_register(20'h104 + 8 * 3, 32'hffff_ffff);
    check_register(20'h104 + 8 * 3);
    write_register(20'h100 + 8 * 6, 32'h8765_4321);
    check_register(20'h100 + 8 * 6);
    write_register(20'h180 + 4 * 5, 32'hfedc_ba98);
    check_register(20'h180 + 4 * 5);
    load_comparators(tables);

    // table windows
    for (int macro = 0; macro < 4; macro++)
      for (int word = 0; word < 8; word++)
        check_register(header_address(0, 0, macro, word));
    read_back_tables(tables, -1, 0);
    for (int e = 0; e < 4; e++)
      read_back_tables(tables, e, 0);

    // traffic again, with the counters from before
    for (int e = 0; e < 4; e++)
      send_count_probes(e);
    traffic_on = 1;
    wait_cycles(200);
    traffic_on = 0;
    drain();
  endtask

  // STATUS.idle against what the bench holds of each engine

  // an engine holds something while a packet of it is open at ingress or one of its alerts is expected
  function automatic bit [3:0] engines_holding();
    bit [3:0] holding;
    for (int e = 0; e < 4; e++) begin
      holding[e] = expect_header[e].size() + expect_content[e].size() > 0;
      if (current_packet[e] != null)
        if (beat_index[e] > 0 && !current_packet[e].discard)
          holding[e] = 1;
    end
    return holding;
  endfunction

  // an engine that held something before and after the read must read busy, and the quiet ones idle
  task automatic check_idle(string when, bit [3:0] quiet, output bit passed);
    bit [31:0] status;
    bit [3:0] holding;
    int errors_before;
    string packet_state;
    errors_before = errors;
    holding = engines_holding();
    read_register(ADDRESS_STATUS, status);
    holding &= engines_holding();
    for (int e = 0; e < 4; e++) begin
      packet_state = "ended";
      if (current_packet[e] != null)
        packet_state = $sformatf("open at beat %0d", beat_index[e]);
      if (holding[e] && status[4 + e])
        fail($sformatf("%s: STATUS %h reads engine %0d idle with %0d alerts of it not taken and its packet %s", when,
                       status, e, expect_header[e].size() + expect_content[e].size(), packet_state));
      if (quiet[e] && !status[4 + e])
        fail($sformatf("%s: STATUS %h reads engine %0d busy with nothing of it in the block", when, status, e));
    end
    passed = errors == errors_before;
  endtask

  function automatic void alerts_held();
    ready_mode = 2;
    ready_low_cycles = 1 << 30;
    ready_high_cycles = 1;
    ready_phase = 0;
  endfunction

  // the alert sink takes one alert, in this cycle or the next
  function automatic void take_one_alert();
    ready_phase = ready_low_cycles - 1;
  endfunction

  function automatic rpe_packet header_only_packet(int e, int hits);
    return tcp_packet(flow_of(e, 60 + hits), 0, 1, quiet_payload(2), 80, FLAG_ACK, 5, 5, 32'h0a01_0203, 32'hc0a8_0109,
                      16'(1000 + hits));
  endfunction

  // a packet whose source port hits header-only rules 10 to 9 + hits, with m_axis_tready low, then its
  // alerts taken one at a time. A packet of engine ahead with two such alerts goes first, so that they fill
  // the alert merge and those of engine e wait in the header matcher
  task automatic idle_with_header_alerts(int e, int hits, int ahead = -1);
    int tries;
    int reads;
    bit passed;
    bit [3:0] quiet;
    string when;
    when = $sformatf("%0d header-only alerts of engine %0d", hits, e);
    quiet = ~(4'b0001 << e);
    alerts_held();
    if (ahead >= 0) begin
      when = $sformatf("%s after two of engine %0d", when, ahead);
      quiet &= ~(4'b0001 << ahead);
      send(header_only_packet(ahead, 2));
      wait_until_idle();
      wait_cycles(100);
    end
    send(header_only_packet(e, hits));
    wait_until_idle();
    if (expect_header[e].size() != hits || expect_content[e].size() != 0)
      fail($sformatf("%s: the model expects %0d header-only and %0d content alerts", when, expect_header[e].size(),
                     expect_content[e].size()));
    wait_cycles($urandom_range(400, 100));
    check_idle({when, ", none taken"}, quiet, passed);

    // after the first miss the alerts are taken without further reads
    tries = 0;
    reads = 1;
    while (expected_alerts() > 0 && tries < 3 * (hits + 2)) begin
      take_one_alert();
      wait_cycles(24);
      if (passed) begin
        check_idle($sformatf("%s, %0d not taken", when, expected_alerts()), quiet, passed);
        reads++;
      end
      tries++;
    end
    ready_mode = 0;
    wait_idle(~quiet);
    note($sformatf("CASE STATUS.idle with %s behind m_axis_tready low, read %0d times", when, reads));
  endtask

  // one packet paused by the upstream after its first beats
  task automatic idle_in_packet(int e, int beats, int ihl, int data_offset, int payload);
    rpe_packet packet;
    int waited;
    bit passed;
    string when;
    packet = tcp_packet(flow_of(e, 70 + beats), 0, 1, quiet_payload(payload), 80, FLAG_ACK, ihl, data_offset);
    when = $sformatf("engine %0d paused after %0d of %0d beats, with a %0d-byte header", e, beats, packet.beats(),
                     4 * ihl + 4 * data_offset);
    pause_beat[e] = beats;
    send(packet);
    waited = 0;
    while (current_packet[e] != packet || beat_index[e] < beats || s_axis_tvalid) begin
      wait_cycles(1);
      if (++waited > 2000) begin
        fail($sformatf("%s: the beats were not taken", when));
        break;
      end
    end
    wait_cycles($urandom_range(200, 40));
    check_idle(when, ~(4'b0001 << e), passed);
    pause_beat[e] = -1;
    wait_until_idle();
    wait_idle(4'b0001 << e);
    note($sformatf("CASE STATUS.idle with %s", when));
  endtask

  task automatic test_status_idle();
    bit passed;
    tables = new();
    for (int j = 0; j < 8; j++)
      if (!tables.read_line("range", $sformatf("range %0d %0d 2000", j, 1001 + j)))
        fail("cannot set the range comparators of the idle run");
    for (int rule = 10; rule < 18; rule++)
      if (!tables.read_line("header", $sformatf("header 0 %0d 1 00 00 any any %0d any 00 00", rule, rule - 10)))
        fail("cannot set the header rules of the idle run");
    tables.compile();
    setup(tables);
    check_idle("after bring-up", 4'b1111, passed);

    // header-only alerts of every engine waiting on m_axis, then in the header matcher behind another engine's
    for (int hits = 2; hits <= 8; hits++)
      idle_with_header_alerts(hits % 4, hits);
    for (int e = 0; e < 4; e++)
      idle_with_header_alerts(e, 3, (e + 1) % 4);

    // packets paused in their header and after it, by an upstream that sees engine_ready through a register
    registered_ready_mode = 1;
    for (int e = 0; e < 4; e++) begin
      for (int beats = 1; beats <= 5; beats++)
        idle_in_packet(e, beats, 5, 5, 56);
      idle_in_packet(e, 3, 15, 15, 8);
      idle_in_packet(e, 6, 15, 15, 8);
    end
    registered_ready_mode = 0;
    drain();
  endtask

  // beats sent against engine_ready: such a beat, taken with its engine's flag low in the cycle before its
  // edge and in the one before that, waits in ingress, so tready is low from the next cycle until the
  // beat has moved on. every other beat moves on at once, so tready is high whenever no such beat is held

  bit skid_check_on = 0;
  logic [3:0] engine_ready_before = 0;
  bit held_against_ready = 0;
  bit tready_low_seen = 0;
  int held_engine = 0;
  longint held_cycle = 0;
  longint held_count = 0;
  longint last_hold = 0;
  longint longest_hold = 0;
  longint flagged_beats[4] = '{0, 0, 0, 0};

  always @(posedge clk) begin
    int e;
    if (skid_check_on && rst_n === 1'b1) begin
      if (held_against_ready && s_axis_tready === 1'b1) begin
        if (cycle == held_cycle + 1) begin
          fail($sformatf("tready high in the cycle after a beat of engine %0d sent against engine_ready was taken",
                         held_engine));
          if (s_axis_tvalid)
            fail($sformatf("beat of engine %0d taken behind a beat of engine %0d sent against engine_ready",
                           s_axis_tuser[1:0], held_engine));
        end
        last_hold = cycle - held_cycle - 1;
        if (last_hold > longest_hold)
          longest_hold = last_hold;
        held_against_ready = 0;
      end
      else if (!held_against_ready && s_axis_tready !== 1'b1) begin
        if (!tready_low_seen)
          fail("tready low while no beat sent against engine_ready is held");
        tready_low_seen = 1;
      end
      if (s_axis_tready === 1'b1)
        tready_low_seen = 0;
      if (s_axis_tvalid && s_axis_tready === 1'b1) begin
        e = s_axis_tuser[1:0];
        if (s_axis_engine_ready[e] !== 1'b1 && engine_ready_before[e] !== 1'b1) begin
          held_against_ready = 1;
          held_engine = e;
          held_cycle = cycle;
          held_count++;
        end
        else
          flagged_beats[e]++;
      end
    end
    engine_ready_before <= s_axis_engine_ready;
  end

  function automatic bytes_t alert_payload(int count);
    bytes_t words;
    bytes_t data;
    int start;
    words = text("attack passwd /etc/ cmd.exe SELECT UNION abcabd split-me tail xyz AAAA # root GET / ");
    start = $urandom_range(words.size() - 1);
    while (data.size() < count)
      data.push_back(words[(start + data.size()) % words.size()]);
    return data;
  endfunction

  function automatic void queue_alert_packets(int count);
    for (int n = 0; n < count; n++)
      for (int e = 0; e < 4; e++)
        send(tcp_packet(flow_of(e, 80), 0, 0, alert_payload($urandom_range(300, 50))));
  endfunction

  // every engine closed by its alerts, then beats of engine e against its flag, one at a time, until one
  // finds no room and waits; the alert sink stays stopped for a while and then takes an alert in about one
  // cycle in ten
  task automatic beat_against_ready(int e);
    int closed;
    int waited;
    int sent;
    longint count_before;
    longint flagged_before[4];
    string taken;
    alerts_held();
    closed = 0;
    waited = 0;
    while (closed < 300) begin
      wait_cycles(1);
      closed = s_axis_engine_ready === 4'd0 && !s_axis_tvalid ? closed + 1 : 0;
      if (++waited > 8000) begin
        fail($sformatf("engine_ready %b: the engines were never all closed by their alerts", s_axis_engine_ready));
        return;
      end
    end

    // only engine e may be chosen, and only once each time
    sent = 0;
    while (sent < 4 && !held_against_ready) begin
      if (current_packet[e] == null && packet_queue[e].size() == 0) begin
        fail($sformatf("engine %0d has no beat to send", e));
        return;
      end
      count_before = held_count;
      for (int k = 0; k < 4; k++)
        hold_engine[k] = k != e;
      ignore_engine_ready = 1;
      waited = 0;
      while (held_count == count_before && waited < 100) begin
        wait_cycles(1);
        waited++;
      end
      for (int k = 0; k < 4; k++)
        hold_engine[k] = 0;
      if (held_count == count_before) begin
        fail($sformatf("no beat of engine %0d was taken against engine_ready", e));
        ignore_engine_ready = 0;
        return;
      end
      sent++;
      wait_cycles(60);
    end

    wait_cycles(140);
    ready_mode = 1;
    ready_percent = 10;
    waited = 0;
    while (held_against_ready && waited < 20000) begin
      wait_cycles(1);
      waited++;
    end
    if (held_against_ready) begin
      fail($sformatf("the beat of engine %0d sent against engine_ready never moved on", e));
      return;
    end
    foreach (flagged_before[k]) flagged_before[k] = flagged_beats[k];
    wait_cycles(1000);
    taken = "";
    for (int k = 0; k < 4; k++)
      taken = {taken, $sformatf(" %0d", flagged_beats[k] - flagged_before[k])};
    note($sformatf("CASE engine %0d, beats sent against engine_ready %0d, tready low %0d cycles after the last%s%s",
                   e, sent, last_hold, ", then beats by flag per engine", taken));
    if (flagged_beats[(e + 1) % 4] == flagged_before[(e + 1) % 4])
      fail($sformatf("no beat of engine %0d was sent by its flag after the beat of engine %0d moved on", (e + 1) % 4,
                     e));
  endtask

  task automatic test_against_ready();
    tables = read_case("tests/cases/base.rules");
    setup(tables);
    registered_ready_mode = 1;
    skid_check_on = 1;
    queue_alert_packets(12);
    beat_against_ready(2);
    queue_alert_packets(6);
    beat_against_ready(1);
    skid_check_on = 0;
    ready_mode = 0;
    drain();
    registered_ready_mode = 0;
    if (longest_hold < 100)
      fail($sformatf("no beat sent against engine_ready waited longer than %0d cycles", longest_hold));
  endtask

  // order in the matcher between engines: engine i's second packet waits behind its first one's decision
  // while single-beat packets of engines k and then j, with i < j < k, bring their headers on consecutive
  // cycles. Their lead over the decision is swept over more than 16 cycles, so that in one trial the
  // matcher takes its next packet in the cycle after j's header arrives

  task automatic wait_ingress_idle(string when, output bit idle);
    int waited;
    waited = 0;
    idle = 1;
    while (!ingress_idle()) begin
      wait_cycles(1);
      if (++waited > 2000) begin
        fail($sformatf("%s: beats still waiting at ingress after %0d cycles", when, waited));
        report_missing();
        idle = 0;
        return;
      end
    end
  endtask

  task automatic header_order_sweep();
    int order[4][3] = '{'{0, 1, 2}, '{0, 1, 3}, '{0, 2, 3}, '{1, 2, 3}};
    int i;
    int j;
    int k;
    longint lead;
    longint lead_low;
    longint lead_high;
    string when;
    bit idle;
    for (int n = 0; n < 4; n++) begin
      i = order[n][0];
      j = order[n][1];
      k = order[n][2];
      lead_low = 1 << 30;
      lead_high = -1;
      for (int gap = 0; gap < 20; gap++) begin
        when = $sformatf("header order %0d, %0d, %0d, gap %0d", i, j, k, gap);
        header_beats_ignore_ready[i] = 1;
        send(ip_packet(flow_of(i, 35), 0, 1, 47, text("attack")));
        send(ip_packet(flow_of(i, 36), 0, 1, 47, text("attack")));
        wait_ingress_idle(when, idle);
        header_beats_ignore_ready[i] = 0;
        if (!idle)
          return;
        wait_cycles(gap);

        // the driver takes engines in turn from next_engine, and the engines between k and j have nothing
        // to send, so k's beat and j's beat go on consecutive cycles
        next_engine = k;
        send(make_packet(flow_of(k, 37), 0, 1, text("attack")));
        send(make_packet(flow_of(j, 37), 0, 1, text("attack")));
        wait_ingress_idle(when, idle);
        if (!idle)
          return;
        if (last_beat_cycle[j] != last_beat_cycle[k] + 1)
          fail($sformatf("%s: beats of engines %0d and %0d taken at cycles %0d and %0d, not in a row", when, k, j,
                         last_beat_cycle[k], last_beat_cycle[j]));
        lead = last_beat_cycle[k] - last_beat_cycle[i];
        if (lead < lead_low)
          lead_low = lead;
        if (lead > lead_high)
          lead_high = lead;
        wait_cycles(80);
      end
      note($sformatf("CASE header order: engine %0d waiting, beats of engines %0d then %0d taken %0d to %0d cycles after its last beat",
                     i, k, j, lead_low, lead_high));
      if (lead_high - lead_low < 17)
        fail($sformatf("header order %0d, %0d, %0d: the sweep spans only %0d cycles", i, j, k,
                       lead_high - lead_low));
    end
    drain();
  endtask

  // AXI4-Lite accesses against core resets at every phase of lite_clk. The core domain is in reset at most
  // five clk cycles after rst_n falls, and the front end sees the reset from the first lite_clk edge after
  // that until seven to eight clk cycles after rst_n rises, with awready, wready and arready low. The checks
  // use these outer bounds, counted in clk edges after each change of rst_n.

  localparam int RESPONSE_LIMIT = 16;
  localparam int OFFER_LIMIT = 4;

  bit phase_check_on = 0;
  longint edges_since_fall = 1 << 30;
  longint edges_since_rise = 1 << 30;
  longint addresses_taken = 0;
  longint data_taken = 0;
  longint writes_taken = 0;
  longint writes_answered = 0;
  longint reads_taken = 0;
  longint reads_answered = 0;
  int response_wait = 0;
  int offer_wait = 0;
  bit bvalid_before = 0;
  bit rvalid_before = 0;
  int responses_in_reset = 0;
  event access_taken;

  always @(posedge clk) begin
    edges_since_fall <= edges_since_fall + 1;
    edges_since_rise <= edges_since_rise + 1;
  end

  function automatic bit front_end_in_core_reset(int first_edge);
    return edges_since_fall >= first_edge && (rst_n !== 1'b1 || edges_since_rise <= 7);
  endfunction

  function automatic longint accesses_waiting();
    return writes_taken - writes_answered + reads_taken - reads_answered;
  endfunction

  // handshakes, counted at each lite_clk edge
  always @(posedge lite_clk) begin
    bit taken;
    if (phase_check_on && lite_rst_n === 1'b1) begin
      if (s_axil_bvalid === 1'b1 && writes_answered >= writes_taken)
        fail("bvalid with no write waiting for its response");
      if (s_axil_rvalid === 1'b1 && reads_answered >= reads_taken)
        fail("rvalid with no read waiting for its response");
      if (s_axil_bvalid === 1'b1 && s_axil_bready)
        writes_answered++;
      if (s_axil_rvalid === 1'b1 && s_axil_rready)
        reads_answered++;
      taken = 0;
      if (s_axil_awvalid && s_axil_awready === 1'b1)
        addresses_taken++;
      if (s_axil_wvalid && s_axil_wready === 1'b1)
        data_taken++;
      if ((addresses_taken < data_taken ? addresses_taken : data_taken) > writes_taken) begin
        writes_taken++;
        taken = 1;
      end
      if (s_axil_arvalid && s_axil_arready === 1'b1) begin
        reads_taken++;
        taken = 1;
      end
      if (taken)
        -> access_taken;
      if (accesses_waiting() > 1)
        fail("more than one AXI4-Lite access taken and not answered");
      response_wait = accesses_waiting() > 0 ? response_wait + 1 : 0;
      if (response_wait == RESPONSE_LIMIT)
        fail($sformatf("an AXI4-Lite access has had no response for %0d lite_clk cycles", RESPONSE_LIMIT));
      offer_wait = (s_axil_awvalid || s_axil_arvalid) && !taken && accesses_waiting() == 0 && rst_n === 1'b1
                   && edges_since_rise >= 8 ? offer_wait + 1 : 0;
      if (offer_wait == OFFER_LIMIT)
        fail($sformatf("an AXI4-Lite access offered after the core reset was not taken in %0d lite_clk cycles",
                       OFFER_LIMIT));
    end
  end

  // ready outputs and responses, just after each edge
  always @(negedge clk) begin
    if (phase_check_on && lite_rst_n === 1'b1) begin
      if (front_end_in_core_reset(7) && (s_axil_awready !== 1'b0 || s_axil_wready !== 1'b0 || s_axil_arready !== 1'b0))
        fail($sformatf("AXI4-Lite ready %0d clk edges after rst_n fell and %0d after it rose", edges_since_fall,
                       rst_n === 1'b1 ? edges_since_rise : 0));
      if (lite_clk === 1'b1) begin
        if (s_axil_bvalid === 1'b1 && !bvalid_before && front_end_in_core_reset(6)) begin
          responses_in_reset++;
          if (s_axil_bresp !== 2'(RESPONSE_SLVERR))
            fail($sformatf("write answered %0d while the front end must see the core reset", s_axil_bresp));
        end
        if (s_axil_rvalid === 1'b1 && !rvalid_before && front_end_in_core_reset(6)) begin
          responses_in_reset++;
          if (s_axil_rresp !== 2'(RESPONSE_SLVERR) || s_axil_rdata !== 0)
            fail($sformatf("read answered %0d with %h while the front end must see the core reset", s_axil_rresp,
                           s_axil_rdata));
        end
        bvalid_before = s_axil_bvalid === 1'b1;
        rvalid_before = s_axil_rvalid === 1'b1;
      end
    end
  end

  task automatic phased_core_reset(int low_cycles);
    rst_n = 0;
    edges_since_fall = 0;
    core_reset_seen = 1;
    core_reset_fall_cycle = cycle;
    #(period_ns * low_cycles);
    rst_n = 1;
    edges_since_rise = 0;
    core_reset_rise_cycle = cycle;
    core_reset_released();
  endtask

  int phase_outcomes[2][2][2];

  // one access and one core reset: rst_n falls at phase/8 + 1/16 clk periods after the tick at which the
  // access is offered, or after the lite_clk edge at which it is taken
  task automatic access_across_reset(bit waiting, bit write_access, int phase, int low_cycles);
    bit [19:0] address;
    bit [31:0] value;
    bit [31:0] old_value;
    bit [31:0] expected;
    bit [31:0] data;
    bit known;
    int response;
    string when;
    when = $sformatf("rst_n low for %0d cycles from %0d/16 clk periods after the", low_cycles, 2 * phase + 1);
    if (waiting)
      when = {"waiting for the core side, ", when, " lite_clk edge that took it"};
    else
      when = {"offered, ", when, " tick that offered it"};
    if (write_access)
      when = {"write ", when};
    else
      when = {"read ", when};
    address = write_access || phase % 3 != 0 ? engine_address(phase % 4, TABLE_CLASS, 8'hfe, 0) : ADDRESS_ID;
    model.read(address, old_value, known);
    value = $urandom();
    lite_tick();
    fork
      if (write_access)
        lite_write(address, value, response);
      else
        lite_read(address, data, response);
      begin
        if (waiting)
          @(access_taken);
        #(period_ns * (phase + 0.5) / 8.0);
        if (waiting && accesses_waiting() != 1)
          fail($sformatf("%s: the access was not waiting as rst_n fell", when));
        if (!waiting && (accesses_waiting() != 0 || !s_axil_awvalid && !s_axil_arvalid))
          fail($sformatf("%s: the access was not offered as rst_n fell", when));
        phased_core_reset(low_cycles);
      end
    join

    // the response
    if (response != RESPONSE_OKAY && response != RESPONSE_SLVERR) begin
      fail($sformatf("%s: answered %0d", when, response));
      return;
    end
    phase_outcomes[waiting][write_access][response == RESPONSE_SLVERR]++;
    if (!write_access) begin
      model.read(address, expected, known);
      if (response == RESPONSE_OKAY && data !== expected || response == RESPONSE_SLVERR && data !== 0)
        fail($sformatf("%s: read answered %0d with %h, the row holds %h", when, response, data, expected));
    end

    // the first access after the reset, then bring-up as after every core reset
    write_register(ADDRESS_CTRL, 1);
    check_register(ADDRESS_CTRL);
    load_comparators(tables);
    write_register(engine_address(-1, TABLE_CONTROL, 0, 0), 0);
    check_register(20'h100 + 8 * (phase % 8));
    check_register(20'h180 + 4 * (phase % 8));

    // a write answered OKAY has been done; one answered SLVERR may or may not have been
    if (write_access) begin
      read_register(address, data);
      if (response == RESPONSE_OKAY && data !== value || data !== value && data !== old_value)
        fail($sformatf("%s: answered %0d, and the row reads %h, written %h over %h", when, response, data, value,
                       old_value));
      if (data === value)
        model.write(address, value);
      check_register(address);
    end
  endtask

  task automatic test_reset_phase();
    string kind;
    tables = read_case("tests/cases/base.rules");
    load_comparators(tables);
    for (int e = 0; e < 4; e++)
      write_register(engine_address(e, TABLE_CLASS, 8'hfe, 0), $urandom());
    write_register(engine_address(-1, TABLE_CONTROL, 0, 0), 0);
    open_ingress();
    phase_check_on = 1;

    // sixteen phases, eight in each clk cycle of a lite_clk cycle, with a pulse of one cycle and a longer one
    for (int waiting = 0; waiting < 2; waiting++)
      for (int phase = 0; phase < 16; phase++) begin
        access_across_reset(waiting, phase % 2 == 0, phase, 1);
        access_across_reset(waiting, phase % 2 == 1, phase, 2 + phase % 7);
      end
    phase_check_on = 0;
    for (int waiting = 0; waiting < 2; waiting++)
      for (int write_access = 0; write_access < 2; write_access++) begin
        kind = "reads";
        if (write_access)
          kind = "writes";
        if (waiting)
          kind = {kind, " waiting for the core side"};
        else
          kind = {kind, " offered"};
        note($sformatf("CASE %s across a core reset: %0d answered OKAY, %0d SLVERR", kind,
                       phase_outcomes[waiting][write_access][0], phase_outcomes[waiting][write_access][1]));
      end
    note($sformatf("CASE %0d responses given while the front end must have seen the core reset", responses_in_reset));
  endtask

  // core resets against a stream of beats: every engine starts a long packet on an idle block, and rst_n
  // falls 0 to 15 cycles after ingress takes the first beat, so that some resets meet beats on their way
  // from ingress to the engines. Nothing of these packets may be scanned, counted or alerted after the
  // reset, and the next packet of every engine must be processed as after any core reset

  task automatic reset_in_stream();
    longint start;
    longint expected;
    int waited;
    string when;
    bit idle;
    for (int offset = 0; offset < 16; offset++) begin
      for (int e = 0; e < 4; e++)
        send(tcp_packet(flow_of(e, 63), 0, 1, alert_payload(160 + 16 * e)));
      when = $sformatf("core reset %0d cycles into a stream of beats", offset);
      start = beats_taken;
      waited = 0;
      while (beats_taken == start) begin
        wait_cycles(1);
        if (++waited > 2000) begin
          fail($sformatf("%s: no beat taken", when));
          return;
        end
      end
      wait_cycles(offset);
      core_reset_pulse(3);
      note($sformatf("CASE %s, %0d beats taken by then", when, beats_taken - start));
      write_register(ADDRESS_CTRL, 1);
      expected = 0;
      for (int e = 0; e < 4; e++) begin
        expected -= content_predicted[e];
        send(tcp_packet(flow_of(e, 64), 0, 1, concat(text("attack passwd /etc/ "), quiet_payload(4 * e))));
      end
      wait_ingress_idle(when, idle);
      if (!idle)
        return;
      for (int e = 0; e < 4; e++)
        expected += content_predicted[e];
      if (expected < 4)
        fail($sformatf("%s: the model expects %0d content alerts from the next packets", when, expected));
      drain(3000);
    end
  endtask

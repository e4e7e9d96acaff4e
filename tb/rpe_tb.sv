`timescale 1ns / 1ps

module rpe_tb;

  import rpe_model_pkg::*;
  import rpe_tables_pkg::*;
  import rpe_packet_pkg::*;

  localparam int RESPONSE_OKAY = 0;
  localparam int RESPONSE_SLVERR = 2;
  localparam int RESPONSE_ABORTED = -1;
  localparam int RESPONSE_TIMEOUT = -2;

  localparam bit [19:0] ADDRESS_ID = 20'h000;
  localparam bit [19:0] ADDRESS_SIZE = 20'h004;
  localparam bit [19:0] ADDRESS_CTRL = 20'h008;
  localparam bit [19:0] ADDRESS_STATUS = 20'h00c;
  localparam bit [19:0] ADDRESS_REVISION = 20'h014;
  localparam bit [19:0] ADDRESS_SNAPSHOT = 20'h020;
  localparam bit [19:0] ADDRESS_BROADCAST = 20'h20000;

  // clocks and resets
  logic clk = 0;
  logic lite_clk = 0;
  logic pt_clk = 0;
  logic rst_n = 0;
  logic lite_rst_n = 0;
  real period_ns = 1.25;

  // ingress
  logic [127:0] s_axis_tdata = 0;
  logic [15:0] s_axis_tkeep = 0;
  logic s_axis_tlast = 0;
  logic [13:0] s_axis_tuser = 0;
  logic s_axis_tvalid = 0;
  logic s_axis_tready;
  logic [3:0] s_axis_engine_ready;

  // alerts
  logic [63:0] m_axis_tdata;
  logic m_axis_tvalid;
  logic m_axis_tready = 0;

  // register slave
  logic [19:0] s_axil_awaddr = 0;
  logic s_axil_awvalid = 0;
  logic s_axil_awready;
  logic [31:0] s_axil_wdata = 0;
  logic [3:0] s_axil_wstrb = 0;
  logic s_axil_wvalid = 0;
  logic s_axil_wready;
  logic [1:0] s_axil_bresp;
  logic s_axil_bvalid;
  logic s_axil_bready = 0;
  logic [19:0] s_axil_araddr = 0;
  logic s_axil_arvalid = 0;
  logic s_axil_arready;
  logic [31:0] s_axil_rdata;
  logic [1:0] s_axil_rresp;
  logic s_axil_rvalid;
  logic s_axil_rready = 0;

  // pass-through and scan
  logic [543:0] pt_in = 0;
  logic [543:0] pt_out;
  logic scan_en = 0;
  logic scan_mode = 0;
  logic [20:0] scan_in = 0;
  logic [20:0] scan_out;

  rpe_top dut (
    .clk                 (clk),
    .lite_clk            (lite_clk),
    .pt_clk              (pt_clk),
    .rst_n               (rst_n),
    .lite_rst_n          (lite_rst_n),
    .s_axis_tdata        (s_axis_tdata),
    .s_axis_tkeep        (s_axis_tkeep),
    .s_axis_tlast        (s_axis_tlast),
    .s_axis_tuser        (s_axis_tuser),
    .s_axis_tvalid       (s_axis_tvalid),
    .s_axis_tready       (s_axis_tready),
    .s_axis_engine_ready (s_axis_engine_ready),
    .m_axis_tdata        (m_axis_tdata),
    .m_axis_tvalid       (m_axis_tvalid),
    .m_axis_tready       (m_axis_tready),
    .s_axil_awaddr       (s_axil_awaddr),
    .s_axil_awvalid      (s_axil_awvalid),
    .s_axil_awready      (s_axil_awready),
    .s_axil_wdata        (s_axil_wdata),
    .s_axil_wstrb        (s_axil_wstrb),
    .s_axil_wvalid       (s_axil_wvalid),
    .s_axil_wready       (s_axil_wready),
    .s_axil_bresp        (s_axil_bresp),
    .s_axil_bvalid       (s_axil_bvalid),
    .s_axil_bready       (s_axil_bready),
    .s_axil_araddr       (s_axil_araddr),
    .s_axil_arvalid      (s_axil_arvalid),
    .s_axil_arready      (s_axil_arready),
    .s_axil_rdata        (s_axil_rdata),
    .s_axil_rresp        (s_axil_rresp),
    .s_axil_rvalid       (s_axil_rvalid),
    .s_axil_rready       (s_axil_rready),
    .pt_in               (pt_in),
    .pt_out              (pt_out),
    .scan_en             (scan_en),
    .scan_mode           (scan_mode),
    .scan_in             (scan_in),
    .scan_out            (scan_out)
  );

  string test_name;
  int seed = 1;
  int errors = 0;
  longint cycle = 0;
  longint register_writes = 0;
  rpe_model model;
  rpe_tables tables;

  function automatic void fail(string text);
    errors++;
    if (errors <= 30)
      $display("[%0t] ERROR: %s", $time, text);
  endfunction

  function automatic void note(string text);
    $display("[%0t] %s", $time, text);
  endfunction

  bit clocks_started = 0;

  // clk and lite_clk come from one process, so their rising edges stay aligned
  initial begin
    wait (clocks_started);
    forever begin
      #(period_ns / 2.0);
      clk = 1;
      lite_clk = !lite_clk;
      #(period_ns / 2.0);
      clk = 0;
    end
  end

  // pt_clk runs at 1.001 ns, so its phase slides 1 ps a cycle against clk
  initial begin
    wait (clocks_started);
    #0.377;
    forever begin
      pt_clk = 1;
      #0.500;
      pt_clk = 0;
      #0.501;
    end
  end

  always @(posedge clk)
    cycle <= cycle + 1;

  // core reset bookkeeping

  bit core_reset_seen = 0;
  longint core_reset_fall_cycle = 0;
  longint core_reset_rise_cycle = 0;
  longint lite_reset_fall_cycle = 0;
  bit enable_requested = 0;
  longint alerts_since_reset = 0;
  longint alerts_counted = 0;

  // counter events since the last quiet snapshot, each with the cycle of its port event and of
  // its packet's first beat, for the bounds that a change of skip allows
  localparam int COUNT_PACKETS = 0;
  localparam int COUNT_BYTES = 1;
  localparam int COUNT_ALERTS = 2;

  typedef struct {
    int kind;
    int engine;
    longint amount;
    longint event_cycle;
    longint taken_cycle;
    bit header_only;
  } count_event_t;

  bit count_events_on = 0;
  count_event_t count_events[$];
  longint taken_cycle_of_tag[256];
  longint discarded_beats = 0;

  function automatic void record_count(int kind, int engine, longint amount, longint taken_cycle,
                                       bit header_only = 0);
    count_event_t event_record;
    if (!count_events_on)
      return;
    event_record.kind = kind;
    event_record.engine = engine;
    event_record.amount = amount;
    event_record.event_cycle = cycle;
    event_record.taken_cycle = taken_cycle;
    event_record.header_only = header_only;
    count_events.push_back(event_record);
  endfunction

  // ingress driver state
  rpe_packet_fifo packet_queue[4];
  rpe_packet current_packet[4];
  int beat_index[4];
  bit hold_engine[4];
  int pause_beat[4] = '{-1, -1, -1, -1};
  bit ignore_engine_ready = 0;
  bit header_beats_ignore_ready[4] = '{0, 0, 0, 0};
  longint beats_against_ready = 0;
  longint stalled_cycles = 0;
  bit registered_ready_mode = 0;
  logic [3:0] engine_ready_registered = 0;
  int next_engine = 0;
  int last_engine = -1;
  int presented_engine = -1;
  bit beat_transfer = 0;
  longint ingress_payload_bytes[4];
  longint beats_taken = 0;
  longint last_beat_cycle[4] = '{0, 0, 0, 0};
  longint engine_packets[4] = '{0, 0, 0, 0};

  // scoreboard
  rpe_alert_fifo expect_content[4];
  rpe_alert_fifo expect_header[4];
  longint content_predicted[4] = '{0, 0, 0, 0};

  // kept outside run_model, which the ingress driver calls from a block that runs every cycle
  bit [63:0] header_alerts[$];
  bit [63:0] content_alerts[$];

  function automatic void run_model(rpe_packet packet);
    int e;
    e = packet.engine();
    model.run_packet(packet, header_alerts, content_alerts);
    foreach (header_alerts[i]) expect_header[e].push(header_alerts[i]);
    foreach (content_alerts[i]) expect_content[e].push(content_alerts[i]);
    content_predicted[e] += content_alerts.size();
    while (model.faults.size() > 0)
    begin
      fail($sformatf("bench tables: %s", model.faults[0]));
      model.faults.delete(0);
    end
  endfunction

  function automatic int payload_in_beat(rpe_packet packet, int beat);
    parse_t p;
    int first;
    int last;
    p = model.parse(packet);
    first = 16 * beat > p.payload_start ? 16 * beat : p.payload_start;
    last = 16 * beat + 16 < packet.data.size() ? 16 * beat + 16 : packet.data.size();
    return last > first ? last - first : 0;
  endfunction

  // from a packet marked hold_model on, the model runs packets only when the bench releases them, so that
  // a context clear can come between their first beats and the start of their scan
  bit model_hold = 0;
  rpe_packet_fifo held_packets = new();

  function automatic void release_model();
    model_hold = 0;
    while (held_packets.size() > 0)
      run_model(held_packets.take());
  endfunction

  function automatic void beat_taken(int e);
    rpe_packet packet;
    parse_t p;
    packet = current_packet[e];
    beats_taken++;
    if (packet.discard)
      discarded_beats++;
    if (beat_index[e] == 0 && !packet.discard) begin
      engine_packets[e]++;
      if (packet.hold_model)
        model_hold = 1;
      if (model_hold)
        held_packets.push(packet);
      else begin
        run_model(packet);
        if (count_events_on) begin
          p = model.parse(packet);
          taken_cycle_of_tag[packet.tag] = cycle;
          record_count(COUNT_PACKETS, e, 1, cycle);
          record_count(COUNT_BYTES, e, p.payload_length, cycle);
        end
      end
    end
    if (!packet.discard)
      ingress_payload_bytes[e] += payload_in_beat(packet, beat_index[e]);
    beat_index[e]++;
    if (beat_index[e] == packet.beats()) begin
      last_beat_cycle[e] = cycle;
      current_packet[e] = null;
      beat_index[e] = 0;
    end
  endfunction

  function automatic void present_beat(int e);
    rpe_packet packet;
    int k;
    int count;
    bit [13:0] user;
    packet = current_packet[e];
    k = beat_index[e];
    for (int i = 0; i < 16; i++)
      s_axis_tdata[8*i +: 8] = 16 * k + i < packet.data.size() ? packet.data[16 * k + i] : 8'($urandom());
    user = {1'b1, packet.flow_start, packet.zone, packet.flow};
    // only the first beat's tuser counts, so later beats carry noise outside packet_start and the engine bits
    if (k > 0)
      user = {1'b0, 1'($urandom()), 2'($urandom()), 8'($urandom()), packet.flow[1:0]};
    s_axis_tuser = user;
    s_axis_tlast = k == packet.beats() - 1;
    if (s_axis_tlast) begin
      count = packet.data.size() - 16 * k;
      s_axis_tkeep = count == 0 ? 16'd0 : 16'((32'd1 << count) - 1);
      if (packet.keep_holes && count > 1)
        s_axis_tkeep = (s_axis_tkeep & 16'($urandom())) | 16'(32'd1 << (count - 1));
    end
    else
      s_axis_tkeep = $urandom();
    s_axis_tvalid = 1;
    presented_engine = e;
  endfunction

  function automatic bit beat_ready(int e);
    if (hold_engine[e])
      return 0;
    if (current_packet[e] == null) begin
      if (packet_queue[e].size() == 0)
        return 0;
      current_packet[e] = packet_queue[e].take();
      beat_index[e] = 0;
    end
    if (beat_index[e] == pause_beat[e])
      return 0;
    if (ignore_engine_ready)
      return 1;
    if (header_beats_ignore_ready[e] && beat_index[e] < 3)
      return 1;
    if (registered_ready_mode)
      return engine_ready_registered[e] === 1'b1;
    return s_axis_engine_ready[e] === 1'b1;
  endfunction

  // an upstream that sees engine_ready through one register stays on one engine while its copy is high
  function automatic void choose_beat();
    int e;
    if (registered_ready_mode && last_engine >= 0 && beat_ready(last_engine)) begin
      present_beat(last_engine);
      return;
    end
    for (int i = 0; i < 4; i++) begin
      e = (next_engine + i) % 4;
      if (beat_ready(e)) begin
        present_beat(e);
        next_engine = (e + 1) % 4;
        last_engine = e;
        ignore_engine_ready = 0;
        return;
      end
    end
    last_engine = -1;
  endfunction

  always @(posedge clk)
    engine_ready_registered <= s_axis_engine_ready;

  // such an upstream must never meet tready low, so no engine waits behind another
  longint registered_ready_beats = 0;
  int run_engine = -1;
  int run_length = 0;
  int longest_run = 0;

  function automatic void check_registered_ready();
    if (!s_axis_tvalid) begin
      run_engine = -1;
      return;
    end
    if (s_axis_tready !== 1'b1)
      fail($sformatf("tready low for a beat of engine %0d sent while its registered engine_ready was high",
                     presented_engine));
    registered_ready_beats++;
    run_length = presented_engine == run_engine ? run_length + 1 : 1;
    run_engine = presented_engine;
    if (run_length > longest_run)
      longest_run = run_length;
  endfunction

  always @(negedge clk) begin
    if (beat_transfer) begin
      beat_taken(presented_engine);
      s_axis_tvalid = 0;
      presented_engine = -1;
    end
    if (!s_axis_tvalid) begin
      choose_beat();
      if (s_axis_tvalid && s_axis_engine_ready[presented_engine] !== 1'b1)
        beats_against_ready++;
    end
    else if (s_axis_tready !== 1'b1)
      stalled_cycles++;
    beat_transfer = s_axis_tvalid && s_axis_tready === 1'b1;
    if (registered_ready_mode && rst_n === 1'b1 && enable_requested)
      check_registered_ready();
  end

  function automatic bit ingress_idle();
    if (s_axis_tvalid)
      return 0;
    for (int e = 0; e < 4; e++)
      if (current_packet[e] != null || packet_queue[e].size() > 0)
        return 0;
    return 1;
  endfunction

  function automatic void send(rpe_packet packet);
    packet_queue[packet.engine()].push(packet);
  endfunction

  // the upstream is not reset: it finishes the packet it was in, whose rest is discarded, and then starts afresh
  function automatic void core_reset_released();
    for (int e = 0; e < 4; e++) begin
      expect_content[e].clear();
      expect_header[e].clear();
      packet_queue[e].clear();
      engine_packets[e] = 0;
      if (current_packet[e] != null && beat_index[e] > 0)
        current_packet[e].discard = 1;
      else if (presented_engine != e) begin
        current_packet[e] = null;
        beat_index[e] = 0;
      end
    end
    model.core_reset();
    alerts_since_reset = 0;
    alerts_counted = 0;
    count_events.delete();
    enable_requested = 0;
  endfunction

  // alert sink

  int ready_mode = 0;
  int ready_percent = 100;
  int ready_low_cycles = 0;
  int ready_high_cycles = 0;
  int ready_phase = 0;
  bit alert_transfer = 0;
  bit [63:0] alert_data;
  bit alert_held = 0;
  bit [63:0] held_data;
  longint last_alert_cycle = 0;
  longint header_alerts_seen = 0;
  event header_alert_event;

  // alerts of one engine held back until the bench knows which outcome a case took
  bit capture_on = 0;
  int capture_engine = 0;
  bit [63:0] captured_alerts[$];

  function automatic void check_alert(bit [63:0] record);
    rpe_alert_fifo expected;
    int found;
    string source;
    if (capture_on && record[17:16] == 2'(capture_engine)) begin
      captured_alerts.push_back(record);
      return;
    end
    alerts_since_reset++;
    if (model.alert_counted(record))
      alerts_counted++;
    record_count(COUNT_ALERTS, record[17:16], 1, taken_cycle_of_tag[record[39:32]], record[8]);
    last_alert_cycle = cycle;
    if (record[8]) begin
      header_alerts_seen++;
      -> header_alert_event;
    end
    if ($isunknown(record)) begin
      fail($sformatf("alert with unknown bits %h", record));
      return;
    end
    if (record[15:9] != 0 || record[31:28] != 0 || record[47:40] != 0)
      fail($sformatf("alert with reserved bits set: %h", record));
    if (record[8] && record[63:48] != 0)
      fail($sformatf("header-only alert with an offset: %s", alert_text(record)));
    expected = record[8] ? expect_header[record[17:16]] : expect_content[record[17:16]];
    source = record[8] ? "header matcher" : $sformatf("engine %0d", record[17:16]);
    if (expected.size() == 0) begin
      fail($sformatf("unexpected alert from %s: %s", source, alert_text(record)));
      return;
    end
    found = expected.find(record);
    if (found != 0)
      fail($sformatf("alert from %s: got %s, expected %s%s", source, alert_text(record), alert_text(expected.peek(0)),
                     found < 0 ? "" : $sformatf(" (got is %0d places later)", found)));
    if (found >= 0)
      expected.remove(found);
  endfunction

  always @(negedge clk) begin
    if (alert_transfer)
      check_alert(alert_data);

    // stream rule: a valid alert stays with its data until taken
    if (alert_held && rst_n === 1'b1 && cycle - core_reset_rise_cycle > 8 && core_reset_seen) begin
      if (m_axis_tvalid !== 1'b1)
        fail("m_axis_tvalid dropped before the alert was taken");
      else if (m_axis_tdata !== held_data)
        fail("m_axis_tdata changed while the alert waited");
    end

    case (ready_mode)
      0: m_axis_tready = 1;
      1: m_axis_tready = $urandom_range(99) < ready_percent;
      default: begin
        ready_phase++;
        if (ready_phase >= ready_low_cycles + ready_high_cycles)
          ready_phase = 0;
        m_axis_tready = ready_phase >= ready_low_cycles;
      end
    endcase
    // nothing on m_axis counts while rst_n is low, since the outputs hold their start values until the reset acts
    alert_transfer = rst_n === 1'b1 && m_axis_tvalid === 1'b1 && m_axis_tready;
    alert_data = m_axis_tdata;
    alert_held = m_axis_tvalid === 1'b1 && !m_axis_tready;
    held_data = m_axis_tdata;
  end

  function automatic int expected_alerts();
    int count;
    count = 0;
    for (int e = 0; e < 4; e++)
      count += expect_content[e].size() + expect_header[e].size();
    return count;
  endfunction

  // port checks: quiet ports during reset, known control outputs, closed ingress until enable

  longint lite_cycle = 0;
  always @(posedge lite_clk)
    lite_cycle <= lite_cycle + 1;

  always @(negedge clk) begin
    if (core_reset_seen) begin
      // the synchronizer and the two alignment flops take up to five cycles
      if (rst_n === 1'b0 && cycle - core_reset_fall_cycle >= 6) begin
        if (s_axis_tready !== 1'b0 || s_axis_engine_ready !== 4'd0)
          fail("ingress ready during core reset");
        if (m_axis_tvalid !== 1'b0)
          fail("m_axis_tvalid during core reset");
      end
      if (rst_n === 1'b0 && cycle - core_reset_fall_cycle >= 8 || lite_rst_n === 1'b0 && lite_cycle - lite_reset_fall_cycle >= 3) begin
        if (s_axil_awready !== 1'b0 || s_axil_wready !== 1'b0 || s_axil_arready !== 1'b0)
          fail("AXI4-Lite ready while a domain is in reset");
      end
      if (rst_n === 1'b1 && cycle - core_reset_fall_cycle >= 6) begin
        if ($isunknown({s_axis_tready, s_axis_engine_ready, m_axis_tvalid}))
          fail($sformatf("unknown ingress ready or alert valid after reset: tready %b engine_ready %b tvalid %b",
                         s_axis_tready, s_axis_engine_ready, m_axis_tvalid));
        if (m_axis_tvalid === 1'b1 && $isunknown(m_axis_tdata))
          fail("unknown alert data");
        if (!enable_requested && (s_axis_tready !== 1'b0 || s_axis_engine_ready !== 4'd0))
          fail("ingress open before CTRL.enable was written");
      end
      if (lite_rst_n === 1'b1 && rst_n === 1'b1 && lite_cycle - lite_reset_fall_cycle >= 4 && cycle - core_reset_fall_cycle >= 8)
        if ($isunknown({s_axil_awready, s_axil_wready, s_axil_arready, s_axil_bvalid, s_axil_rvalid}))
          fail("unknown AXI4-Lite handshake output after reset");
    end
  end

  task automatic core_reset_pulse(int low_cycles);
    @(negedge clk);
    #(period_ns * 0.2);
    rst_n = 0;
    core_reset_seen = 1;
    core_reset_fall_cycle = cycle;
    repeat (low_cycles) @(negedge clk);
    #(period_ns * 0.3);
    rst_n = 1;
    core_reset_rise_cycle = cycle;
    core_reset_released();
  endtask

  // register master: signals change at the falling clk edge just before each lite_clk rising edge

  realtime last_tick = -1.0;
  bit lite_random_ready = 0;

  task automatic lite_tick();
    do
      @(negedge clk);
    while (lite_clk !== 1'b0);
    last_tick = $realtime;
  endtask

  // a transaction may start at the tick that ended the one before
  task automatic lite_start();
    if ($realtime != last_tick)
      lite_tick();
  endtask

  function automatic bit response_ready();
    return !lite_random_ready || $urandom_range(99) < 75;
  endfunction

  bit lite_write_busy = 0;
  bit lite_read_busy = 0;

  // the cycle in which the last write was first offered, and the one after its response
  longint write_offered_cycle = 0;
  longint write_answered_cycle = 0;

  task automatic lite_write(input bit [19:0] address, input bit [31:0] data, output int response);
    bit address_done;
    bit data_done;
    bit address_now;
    bit data_now;
    bit response_now;
    bit [1:0] response_code;
    int waited;
    response = RESPONSE_TIMEOUT;
    lite_write_busy = 1;
    lite_start();
    if (lite_rst_n !== 1'b1) begin
      response = RESPONSE_ABORTED;
      lite_write_busy = 0;
      return;
    end
    if (address == ADDRESS_CTRL && data[0])
      enable_requested = 1;
    s_axil_awaddr = address;
    s_axil_awvalid = 1;
    s_axil_wdata = data;
    s_axil_wstrb = $urandom();
    s_axil_wvalid = 1;
    s_axil_bready = response_ready();
    write_offered_cycle = cycle;
    address_done = 0;
    data_done = 0;
    waited = 0;
    forever begin
      address_now = s_axil_awvalid && s_axil_awready === 1'b1;
      data_now = s_axil_wvalid && s_axil_wready === 1'b1;
      response_now = s_axil_bvalid === 1'b1 && s_axil_bready;
      response_code = s_axil_bresp;
      if (response_now && !(address_done && data_done))
        fail("write response before the write was taken");
      lite_tick();
      if (lite_rst_n !== 1'b1) begin
        s_axil_awvalid = 0;
        s_axil_wvalid = 0;
        s_axil_bready = 0;
        response = RESPONSE_ABORTED;
        break;
      end
      if (address_now) begin
        s_axil_awvalid = 0;
        address_done = 1;
      end
      if (data_now) begin
        s_axil_wvalid = 0;
        data_done = 1;
      end
      if (response_now) begin
        s_axil_bready = 0;
        response = response_code;
        write_answered_cycle = cycle;
        break;
      end
      s_axil_bready = response_ready();
      if (++waited > 3000) begin
        fail($sformatf("register write to 0x%05h never answered", address));
        s_axil_awvalid = 0;
        s_axil_wvalid = 0;
        break;
      end
    end
    lite_write_busy = 0;
  endtask

  task automatic lite_read(input bit [19:0] address, output bit [31:0] data, output int response);
    bit address_done;
    bit address_now;
    bit response_now;
    bit [1:0] response_code;
    bit [31:0] response_data;
    int waited;
    response = RESPONSE_TIMEOUT;
    data = 0;
    lite_read_busy = 1;
    lite_start();
    if (lite_rst_n !== 1'b1) begin
      response = RESPONSE_ABORTED;
      lite_read_busy = 0;
      return;
    end
    s_axil_araddr = address;
    s_axil_arvalid = 1;
    s_axil_rready = response_ready();
    address_done = 0;
    waited = 0;
    forever begin
      address_now = s_axil_arvalid && s_axil_arready === 1'b1;
      response_now = s_axil_rvalid === 1'b1 && s_axil_rready;
      response_code = s_axil_rresp;
      response_data = s_axil_rdata;
      if (response_now && !address_done)
        fail("read response before the address was taken");
      lite_tick();
      if (lite_rst_n !== 1'b1) begin
        s_axil_arvalid = 0;
        s_axil_rready = 0;
        response = RESPONSE_ABORTED;
        break;
      end
      if (address_now) begin
        s_axil_arvalid = 0;
        address_done = 1;
      end
      if (response_now) begin
        s_axil_rready = 0;
        response = response_code;
        data = response_data;
        break;
      end
      s_axil_rready = response_ready();
      if (++waited > 3000) begin
        fail($sformatf("register read of 0x%05h never answered", address));
        s_axil_arvalid = 0;
        break;
      end
    end
    lite_read_busy = 0;
  endtask

  // responses held until taken
  bit write_response_held = 0;
  bit read_response_held = 0;
  bit [33:0] held_read;
  bit [1:0] held_write;

  always @(negedge clk) begin
    if (lite_clk === 1'b0 && lite_rst_n === 1'b1) begin
      if (write_response_held && (s_axil_bvalid !== 1'b1 || s_axil_bresp !== held_write))
        fail("write response changed before it was taken");
      if (read_response_held && (s_axil_rvalid !== 1'b1 || {s_axil_rresp, s_axil_rdata} !== held_read))
        fail("read response changed before it was taken");
      write_response_held = s_axil_bvalid === 1'b1 && !s_axil_bready;
      held_write = s_axil_bresp;
      read_response_held = s_axil_rvalid === 1'b1 && !s_axil_rready;
      held_read = {s_axil_rresp, s_axil_rdata};
    end
    if (lite_rst_n !== 1'b1 || rst_n !== 1'b1) begin
      write_response_held = 0;
      read_response_held = 0;
    end
  end

  task automatic write_register(bit [19:0] address, bit [31:0] data);
    int response;
    lite_write(address, data, response);
    register_writes++;
    if (response != RESPONSE_OKAY)
      fail($sformatf("write to 0x%05h answered %0d", address, response));
    else
      model.write(address, data);
  endtask

  task automatic read_register(bit [19:0] address, output bit [31:0] data);
    int response;
    lite_read(address, data, response);
    if (response != RESPONSE_OKAY)
      fail($sformatf("read of 0x%05h answered %0d", address, response));
  endtask

  task automatic check_register(bit [19:0] address);
    bit [31:0] data;
    bit [31:0] expected;
    bit known;
    int response;
    lite_read(address, data, response);
    model.read(address, expected, known);
    if (response != RESPONSE_OKAY)
      fail($sformatf("read of 0x%05h answered %0d", address, response));
    else if (!known)
      fail($sformatf("bench reads 0x%05h, which the model cannot predict", address));
    else if (data !== expected)
      fail($sformatf("read of 0x%05h gave %08h, expected %08h", address, data, expected));
  endtask

  function automatic bit [19:0] engine_address(int window, int table_number, int row, int word);
    bit [19:0] base;
    base = window < 0 ? ADDRESS_BROADCAST : 20'h40000 + 20'h10000 * window;
    return base + {4'(table_number), 8'(row), 2'(word), 2'b00};
  endfunction

  function automatic bit [19:0] header_address(int zone, int slice, int macro, int word);
    return 20'h10000 + 32 * {2'(zone), 4'(slice), 2'(macro)} + 4 * word;
  endfunction

  // table loads

  task automatic load_comparators(rpe_tables t);
    for (int i = 0; i < 8; i++) begin
      write_register(20'h100 + 8 * i, t.prefix_value[i]);
      write_register(20'h104 + 8 * i, t.prefix_length[i]);
      write_register(20'h180 + 4 * i, t.range_word[i]);
    end
  endtask

  task automatic load_header_zone(rpe_tables t, int zone);
    bit [255:0] row;
    for (int slice = 0; slice < 16; slice++) begin
      for (int macro = 0; macro < 4; macro++) begin
        for (int k = 0; k < 4; k++)
          row[64*k +: 64] = t.header_rule[zone][16 * slice + 4 * macro + k];
        for (int word = 0; word < 8; word++)
          write_register(header_address(zone, slice, macro, word), row[32*word +: 32]);
      end
    end
  endtask

  // a reload over known tables leaves out the byte-class rows that do not change
  task automatic load_engine_tables(rpe_tables t, int window, rpe_tables previous = null);
    for (int b = 0; b < 256; b++)
      if (previous == null || previous.class_map[b] != t.class_map[b])
        write_register(engine_address(window, TABLE_CLASS, b, 0), t.class_map[b]);
    for (int g = 0; g < GROUPS; g++) begin
      foreach (t.bank_rows[g][row]) begin
        write_register(engine_address(window, g, row, 0), t.bank_rows[g][row][31:0]);
        write_register(engine_address(window, g, row, 1), t.bank_rows[g][row][63:32]);
      end
    end
    foreach (t.accept_rows[row]) begin
      write_register(engine_address(window, TABLE_ACCEPT, row, 0), t.accept_rows[row][31:0]);
      write_register(engine_address(window, TABLE_ACCEPT, row, 1), t.accept_rows[row][63:32]);
    end
    foreach (t.rule_rows[row])
      for (int word = 0; word < 4; word++)
        write_register(engine_address(window, TABLE_RULE, row, word), t.rule_rows[row][32*word +: 32]);
  endtask

  task automatic load_all(rpe_tables t);
    load_comparators(t);
    for (int zone = 0; zone < 4; zone++)
      if (t.zone_used[zone])
        load_header_zone(t, zone);
    load_engine_tables(t, -1);
  endtask

  function automatic rpe_tables read_case(string file_name, string more = "");
    rpe_tables t;
    t = new();
    t.read_file(file_name);
    if (more != "")
      t.read_file(more);
    if (t.errors.size() == 0)
      t.compile();
    foreach (t.errors[i])
      fail($sformatf("case files: %s", t.errors[i]));
    return t;
  endfunction

  task automatic wait_cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  // STATUS.discard and STATUS.idle, with engines given as a mask
  task automatic wait_status(int low_bit, bit [3:0] mask, bit [3:0] expected, string what, int tries = 200);
    bit [31:0] status;
    for (int n = 0; n < tries; n++) begin
      read_register(ADDRESS_STATUS, status);
      if ((status[low_bit +: 4] & mask) == (expected & mask))
        return;
      wait_cycles(20);
    end
    fail($sformatf("STATUS %h: %s never reached %b for engines %b", status, what, expected, mask));
  endtask

  task automatic wait_idle(bit [3:0] mask = 4'hf);
    wait_status(4, mask, 4'hf, "idle");
  endtask

  task automatic open_ingress();
    write_register(ADDRESS_CTRL, 1);
  endtask

  task automatic power_up();
    rst_n = 0;
    lite_rst_n = 0;
    core_reset_seen = 1;
    wait_cycles(10);
    #(period_ns * 0.3);
    lite_rst_n = 1;
    rst_n = 1;
    core_reset_rise_cycle = cycle;
    core_reset_released();
    wait_cycles(6);
  endtask

  task automatic setup(rpe_tables t);
    load_all(t);
    note($sformatf("%0d register writes done by cycle %0d", register_writes, cycle));
    check_register(ADDRESS_ID);
    check_register(ADDRESS_SIZE);
    open_ingress();
  endtask

  // counters

  typedef struct {
    bit [31:0] cycles;
    bit [31:0] bytes;
    bit [31:0] decisions;
    bit [31:0] packets;
    bit [31:0] alerts;
    longint    bench_cycle;
  } snapshot_t;

  task automatic take_snapshot(output snapshot_t s);
    write_register(ADDRESS_SNAPSHOT, 1);
    s.bench_cycle = cycle;
    read_register(20'h024, s.cycles);
    read_register(20'h028, s.bytes);
    read_register(20'h02c, s.decisions);
    read_register(20'h030, s.packets);
    read_register(20'h034, s.alerts);
  endtask

  // every expected alert out, every packet scanned and decided, then nothing more
  task automatic drain(int limit_cycles = 30000);
    snapshot_t s;
    longint start;
    bit settled;
    start = cycle;
    while (!ingress_idle() || expected_alerts() > 0) begin
      wait_cycles(16);
      if (cycle - start > limit_cycles) begin
        fail($sformatf("drain: %0d alerts still expected, ingress %s", expected_alerts(),
                       ingress_idle() ? "idle" : "busy"));
        report_missing();
        return;
      end
    end
    settled = 0;
    while (!settled) begin
      take_snapshot(s);
      settled = s.bytes == 32'(model.counted_bytes) && s.decisions == 32'(model.packets)
                && s.packets == 32'(model.counted_packets);
      if (!settled && cycle - start > limit_cycles) begin
        fail($sformatf("counters after traffic: bytes %0d decisions %0d packets %0d, expected %0d %0d %0d",
                       s.bytes, s.decisions, s.packets, model.counted_bytes, model.packets, model.counted_packets));
        return;
      end
      if (!settled)
        wait_cycles(50);
    end
    wait_cycles(100);
    take_snapshot(s);
    if (s.alerts != 32'(alerts_counted))
      fail($sformatf("SNAP_ALERTS %0d, alerts counted %0d", s.alerts, alerts_counted));
    if (s.cycles > 32'(s.bench_cycle - core_reset_rise_cycle) || s.cycles + 40 < 32'(s.bench_cycle - core_reset_rise_cycle))
      fail($sformatf("SNAP_CYCLES %0d against %0d cycles since reset", s.cycles, s.bench_cycle - core_reset_rise_cycle));
    if (expected_alerts() > 0)
      report_missing();
  endtask

  function automatic void report_missing();
    for (int e = 0; e < 4; e++) begin
      if (expect_content[e].size() > 0)
        fail($sformatf("engine %0d: %0d alerts missing, first %s", e, expect_content[e].size(),
                       alert_text(expect_content[e].peek(0))));
      if (expect_header[e].size() > 0)
        fail($sformatf("header matcher, engine %0d: %0d alerts missing, first %s", e, expect_header[e].size(),
                       alert_text(expect_header[e].peek(0))));
    end
  endfunction

  task automatic check_engine_status();
    for (int e = 0; e < 4; e++)
      check_register(engine_address(e, TABLE_CONTROL, 0, 0));
    check_register(ADDRESS_CTRL);
  endtask

  task automatic check_contexts(int rows[$]);
    bit known;
    bit [31:0] expected;
    for (int e = 0; e < 4; e++)
      foreach (rows[i])
        for (int word = 0; word < 4; word++) begin
          model.read(engine_address(e, TABLE_CONTEXT, rows[i], word), expected, known);
          if (known)
            check_register(engine_address(e, TABLE_CONTEXT, rows[i], word));
        end
  endtask

  // pass-through: pt_out at each falling pt_clk edge is what was driven two cycles earlier

  bit [543:0] pt_sent[3];
  longint pt_driven = 0;
  longint pt_checked = 0;

  function automatic bit [543:0] random_bus();
    bit [543:0] value;
    for (int i = 0; i < 17; i++)
      value[32*i +: 32] = $urandom();
    return value;
  endfunction

  always @(negedge pt_clk) begin
    if (pt_driven >= 2) begin
      if (pt_out !== pt_sent[(pt_driven - 2) % 3])
        fail("pt_out is not pt_in of two pt_clk cycles before");
      else
        pt_checked++;
    end
    pt_in = random_bus();
    pt_sent[pt_driven % 3] = pt_in;
    pt_driven++;
  end

  `include "rpe_tb_tests.svh"

  task automatic watchdog();
    longint limit;
    limit = test_name == "workload" || test_name == "count_skip" || test_name == "backpressure" ? 90000
            : test_name == "flow_context" ? 75000 : test_name == "accept_burst" || test_name == "core_reset"
            || test_name == "protocols" ? 60000
            : 45000;
    #(period_ns * limit);
    fail($sformatf("watchdog: %s still running after %0d cycles", test_name, limit));
    $display("BENCH FAIL");
    $finish;
  endtask

  always @(negedge clk)
    if (errors >= 40) begin
      $display("too many errors, stopping");
      $display("BENCH FAIL");
      $finish;
    end

  initial begin
    real period;
    if ($value$plusargs("period_ns=%f", period))
      period_ns = period;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    model = new();
    for (int e = 0; e < 4; e++) begin
      packet_queue[e] = new();
      expect_content[e] = new();
      expect_header[e] = new();
    end
    clocks_started = 1;
    fork
      watchdog();
    join_none
    note($sformatf("test %s, seed %0d, clk period %0.3f ns", test_name, seed, period_ns));
    power_up();
    case (test_name)
      "workload": test_workload();
      "core_reset": begin
        test_core_reset();
        core_reset_pulse(6);
        wait_cycles(20);
        test_reset_phase();
        reset_in_stream();
      end
      "lite_reset": test_lite_reset();
      "table_load": test_table_load();
      "flow_context": begin
        test_flow_context();
        core_reset_pulse(6);
        wait_cycles(20);
        test_status_idle();
      end
      "backpressure": begin
        test_backpressure();
        core_reset_pulse(6);
        wait_cycles(20);
        test_against_ready();
        header_order_sweep();
      end
      "protocols": begin
        test_protocols();
        core_reset_pulse(6);
        wait_cycles(20);
        test_boundary_rates();
      end
      "accept_burst": test_accept_burst();
      "passthrough": test_passthrough();
      "random": test_random();
      "count_skip": begin
        test_count_skip();
        core_reset_pulse(6);
        wait_cycles(20);
        test_registers_1_1();
      end
      default: fail($sformatf("no test named %s", test_name));
    endcase
    check_engine_status();
    note($sformatf("%0d packets, %0d beats, %0d alerts since the last core reset", model.packets, beats_taken,
                   alerts_since_reset));
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

endmodule

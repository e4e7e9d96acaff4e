package rpe_model_pkg;

  localparam int GROUPS = 8;
  localparam int ENGINES = 4;

  localparam bit [31:0] ID_VALUE = 32'h5250_4531;
  localparam bit [31:0] REVISION_VALUE = 32'd1;

  // engine table numbers
  localparam int TABLE_ACCEPT = 8;
  localparam int TABLE_CLASS = 9;
  localparam int TABLE_CONTEXT = 10;
  localparam int TABLE_RULE = 11;
  localparam int TABLE_CONTROL = 12;

  typedef struct {
    bit         ipv4;
    bit [7:0]   proto;
    bit [31:0]  src;
    bit [31:0]  dst;
    bit         has_ports;
    bit [15:0]  sport;
    bit [15:0]  dport;
    bit         has_flags;
    bit [7:0]   flags;
    int         payload_start;
    int         payload_length;
  } parse_t;

  function automatic bit [63:0] alert_record(bit [7:0] rule, bit header_only, bit [9:0] flow, bit [1:0] zone,
                                             bit [7:0] tag, bit [15:0] offset);
    bit [63:0] record;
    record = '0;
    record[7:0] = rule;
    record[8] = header_only;
    record[25:16] = flow;
    record[27:26] = zone;
    record[39:32] = tag;
    record[63:48] = offset;
    return record;
  endfunction

  function automatic string alert_text(bit [63:0] record);
    string kind;
    kind = record[8] ? "header-only" : "content";
    if (record[15:9] != 0 || record[31:28] != 0 || record[47:40] != 0)
      kind = {kind, " (reserved bits set)"};
    return $sformatf("%s rule %0d flow 0x%03h zone %0d tag %0d offset %0d", kind, record[7:0], record[25:16],
                     record[27:26], record[39:32], record[63:48]);
  endfunction

  // queues live inside classes, since an indexed array of queues loses its content on delete(i)
  class rpe_alert_fifo;
    bit [63:0] items[$];

    function void push(bit [63:0] record);
      items.push_back(record);
    endfunction

    function bit [63:0] peek(int i);
      return items[i];
    endfunction

    function void remove(int i);
      items.delete(i);
    endfunction

    function int size();
      return items.size();
    endfunction

    function void clear();
      items.delete();
    endfunction

    function int find(bit [63:0] record);
      foreach (items[i])
        if (items[i] == record)
          return i;
      return -1;
    endfunction
  endclass

  class rpe_packet;
    bit [7:0]  data[$];
    bit [9:0]  flow;
    bit [1:0]  zone;
    bit        flow_start;
    bit        empty_last_beat;
    bit        keep_holes;
    bit [7:0]  tag;
    bit        discard;
    bit        hold_model;
    bit        read_ahead;
    bit        row_marked;
    string     name;

    function int engine();
      return flow[1:0];
    endfunction

    function int beats();
      int count;
      count = (data.size() + 15) / 16;
      if (count == 0 || empty_last_beat && data.size() % 16 == 0)
        count++;
      return count;
    endfunction
  endclass

  class rpe_packet_fifo;
    rpe_packet items[$];

    function void push(rpe_packet packet);
      items.push_back(packet);
    endfunction

    function rpe_packet take();
      rpe_packet packet;
      packet = items[0];
      items.delete(0);
      return packet;
    endfunction

    function int size();
      return items.size();
    endfunction

    function void clear();
      items.delete();
    endfunction
  endclass

  class rpe_model;

    // control and comparator registers
    bit          enable;
    bit [3:0]    skip;
    bit [31:0]   prefix_value[8];
    bit [5:0]    prefix_length[8];
    bit [31:0]   range_word[8];

    // header rule memory, row {zone, slice}, one 256-bit word per macro
    bit [255:0]  header_row[64][4];
    bit          header_known[64][4];
    bit [31:0]   header_stage[8];

    // engine memories
    bit [63:0]   bank[ENGINES][GROUPS][256];
    bit          bank_known[ENGINES][GROUPS][256];
    bit [63:0]   accept_row[ENGINES][256];
    bit          accept_known[ENGINES][256];
    bit [31:0]   class_row[ENGINES][256];
    bit          class_known[ENGINES][256];
    bit [127:0]  rule_row[ENGINES][256];
    bit          rule_known[ENGINES][256];
    bit [127:0]  context_row[ENGINES][256];
    bit          context_known[ENGINES][256];
    bit          row_valid[ENGINES][256];
    bit [31:0]   engine_stage[ENGINES][4];
    bit          tag_error[ENGINES];

    // per packet state kept for the bench
    // The counted totals leave out the engines that skip held when the packet was taken.
    bit [7:0]    next_tag;
    longint      packets;
    longint      payload_bytes;
    longint      counted_packets;
    longint      counted_bytes;
    longint      engine_packets[ENGINES];
    longint      engine_bytes[ENGINES];
    string       faults[$];

    function new();
      foreach (header_known[r, m]) header_known[r][m] = 0;
      foreach (bank_known[e, g, r]) bank_known[e][g][r] = 0;
      foreach (accept_known[e, r]) accept_known[e][r] = 0;
      foreach (class_known[e, r]) class_known[e][r] = 0;
      foreach (rule_known[e, r]) rule_known[e][r] = 0;
      foreach (context_known[e, r]) context_known[e][r] = 0;
      core_reset();
    endfunction

    // what a core reset clears; memories keep their content
    function void core_reset();
      enable = 0;
      skip = 0;
      foreach (prefix_value[i]) begin
        prefix_value[i] = 0;
        prefix_length[i] = 0;
        range_word[i] = 0;
      end
      foreach (row_valid[e, r]) row_valid[e][r] = 0;
      foreach (tag_error[e]) tag_error[e] = 0;
      next_tag = 0;
      packets = 0;
      payload_bytes = 0;
      counted_packets = 0;
      counted_bytes = 0;
      foreach (engine_packets[e]) begin
        engine_packets[e] = 0;
        engine_bytes[e] = 0;
      end
    endfunction

    // an alert's engine is bits 17:16 of its record, for header-only alerts too
    function bit counted(int engine);
      return !skip[engine];
    endfunction

    function bit alert_counted(bit [63:0] record);
      return counted(record[17:16]);
    endfunction

    // a row whose save may or may not have happened before a reset
    function void forget_context(int engine, int row);
      context_known[engine][row] = 0;
    endfunction

    // The model runs a packet whole when its first beat is taken, so it has saved every row before a
    // clear that comes later. The bench clears only while each packet of the engine that the model has
    // run has already taken its states in the engine, and holds back from the model any packet that has
    // not. A packet run before the clear leaves its row invalid, as here, and packets run after it find
    // their rows invalid until one of their own flow saves.
    function void context_clear(int engine);
      foreach (row_valid[engine][r]) row_valid[engine][r] = 0;
    endfunction

    function void fault(string text);
      faults.push_back(text);
    endfunction

    // register writes, as seen at the AXI4-Lite port

    function void write(bit [19:0] address, bit [31:0] data);
      bit [19:0] a;
      a = {address[19:2], 2'b00};
      if (a < 20'h10000)
        write_register(a, data);
      else if (a < 20'h20000)
        write_header(a, data);
      else if (a < 20'h30000) begin
        for (int e = 0; e < ENGINES; e++)
          write_engine(e, a[15:0], data);
      end
      else if (a >= 20'h40000 && a < 20'h80000)
        write_engine(a[17:16], a[15:0], data);
    endfunction

    function void write_register(bit [19:0] a, bit [31:0] data);
      if (a == 20'h008) begin
        enable = data[0];
        skip = data[7:4];
      end
      else if (a >= 20'h100 && a < 20'h140) begin
        if (a[2])
          prefix_length[a[5:3]] = data[5:0];
        else
          prefix_value[a[5:3]] = data;
      end
      else if (a >= 20'h180 && a < 20'h1a0)
        range_word[a[4:2]] = data;
    endfunction

    function void write_header(bit [19:0] a, bit [31:0] data);
      int row;
      int word;
      if (a >= 20'h12000)
        return;
      row = a[12:5];
      word = a[4:2];
      header_stage[word] = data;
      if (word == 7) begin
        for (int w = 0; w < 8; w++)
          header_row[row[7:2]][row[1:0]][32*w +: 32] = header_stage[w];
        header_known[row[7:2]][row[1:0]] = 1;
      end
    endfunction

    function int table_words(int table_number);
      if (table_number < 9)
        return 2;
      if (table_number == TABLE_CLASS || table_number == TABLE_CONTROL)
        return 1;
      if (table_number < 12)
        return 4;
      return 0;
    endfunction

    function void write_engine(int e, bit [15:0] offset, bit [31:0] data);
      int table_number;
      int row;
      int word;
      table_number = offset[15:12];
      row = offset[11:4];
      word = offset[3:2];
      if (table_number == TABLE_CONTROL) begin
        if (row == 0 && word == 0)
          context_clear(e);
        return;
      end
      if (table_number > TABLE_RULE || table_number == TABLE_CONTEXT || table_number >= GROUPS && table_number < 8)
        return;
      if (word >= table_words(table_number))
        return;
      engine_stage[e][word] = data;
      if (word != table_words(table_number) - 1)
        return;
      if (table_number < 8) begin
        bank[e][table_number][row] = {engine_stage[e][1], engine_stage[e][0]};
        bank_known[e][table_number][row] = 1;
      end
      else if (table_number == TABLE_ACCEPT) begin
        accept_row[e][row] = {engine_stage[e][1], engine_stage[e][0]};
        accept_known[e][row] = 1;
      end
      else if (table_number == TABLE_CLASS) begin
        class_row[e][row] = engine_stage[e][0];
        class_known[e][row] = 1;
      end
      else begin
        rule_row[e][row] = {engine_stage[e][3], engine_stage[e][2], engine_stage[e][1], engine_stage[e][0]};
        rule_known[e][row] = 1;
      end
    endfunction

    // register reads: known is cleared where the value is not the model's to give

    function void read(bit [19:0] address, output bit [31:0] data, output bit known);
      bit [19:0] a;
      a = {address[19:2], 2'b00};
      data = 0;
      known = 1;
      if (a < 20'h10000)
        read_register(a, data, known);
      else if (a < 20'h20000)
        read_header(a, data, known);
      else if (a < 20'h30000)
        read_engine(0, a[15:0], data, known);
      else if (a >= 20'h40000 && a < 20'h80000)
        read_engine(a[17:16], a[15:0], data, known);
    endfunction

    function void read_register(bit [19:0] a, output bit [31:0] data, output bit known);
      data = 0;
      known = 1;
      case (a)
        20'h000: data = ID_VALUE;
        20'h004: data = {24'd0, 4'(ENGINES), 4'(GROUPS)};
        20'h008: data = {24'd0, skip, 3'd0, enable};
        20'h014: data = REVISION_VALUE;
        20'h00c, 20'h020, 20'h024, 20'h028, 20'h02c, 20'h030, 20'h034: known = 0;
        default: begin
          if (a >= 20'h100 && a < 20'h140)
            data = a[2] ? {26'd0, prefix_length[a[5:3]]} : prefix_value[a[5:3]];
          else if (a >= 20'h180 && a < 20'h1a0)
            data = range_word[a[4:2]];
        end
      endcase
    endfunction

    function void read_header(bit [19:0] a, output bit [31:0] data, output bit known);
      int row;
      data = 0;
      known = 1;
      if (a >= 20'h12000) begin
        known = 0;
        return;
      end
      row = a[12:5];
      known = header_known[row[7:2]][row[1:0]];
      data = header_row[row[7:2]][row[1:0]][32*a[4:2] +: 32];
    endfunction

    function void read_engine(int e, bit [15:0] offset, output bit [31:0] data, output bit known);
      int table_number;
      int row;
      int word;
      table_number = offset[15:12];
      row = offset[11:4];
      word = offset[3:2];
      data = 0;
      known = 1;
      if (table_number >= 13 || table_number >= GROUPS && table_number < 8)
        return;
      if (table_number == TABLE_CONTROL) begin
        if (row == 0 && word == 0)
          data = {31'd0, tag_error[e]};
        else
          known = 0;
        return;
      end
      if (word >= table_words(table_number)) begin
        known = 0;
        return;
      end
      if (table_number < 8) begin
        known = bank_known[e][table_number][row];
        data = bank[e][table_number][row][32*word +: 32];
      end
      else if (table_number == TABLE_ACCEPT) begin
        known = accept_known[e][row];
        data = accept_row[e][row][32*word +: 32];
      end
      else if (table_number == TABLE_CLASS) begin
        known = class_known[e][row];
        data = class_row[e][row];
      end
      else if (table_number == TABLE_CONTEXT) begin
        known = context_known[e][row];
        data = context_row[e][row][32*word +: 32];
      end
      else begin
        known = rule_known[e][row];
        data = rule_row[e][row][32*word +: 32];
      end
    endfunction

    // parser

    function parse_t parse(rpe_packet packet);
      parse_t p;
      int length;
      int ihl;
      int transport;
      int offset;
      p = '{default: 0};
      length = packet.data.size();
      p.payload_start = 0;
      p.payload_length = length;
      if (length == 0 || packet.data[0][7:4] != 4 || packet.data[0][3:0] < 5)
        return p;
      ihl = packet.data[0][3:0];
      transport = 4 * ihl;
      if (length < transport) begin
        p.payload_length = 0;
        return p;
      end
      p.ipv4 = 1;
      p.proto = packet.data[9];
      p.src = {packet.data[12], packet.data[13], packet.data[14], packet.data[15]};
      p.dst = {packet.data[16], packet.data[17], packet.data[18], packet.data[19]};
      p.payload_start = transport;
      p.payload_length = length - transport;
      case (p.proto)
        6: begin
          offset = 20;
          if (length > transport + 12 && packet.data[transport + 12][7:4] > 5)
            offset = 4 * packet.data[transport + 12][7:4];
          if (length < transport + offset) begin
            p.payload_length = 0;
            return p;
          end
          p.has_ports = 1;
          p.has_flags = 1;
          p.flags = packet.data[transport + 13];
          p.payload_start = transport + offset;
        end
        17: begin
          if (length < transport + 8) begin
            p.payload_length = 0;
            return p;
          end
          p.has_ports = 1;
          p.payload_start = transport + 8;
        end
        1: begin
          if (length < transport + 8) begin
            p.payload_length = 0;
            return p;
          end
          p.payload_start = transport + 8;
        end
        default: ;
      endcase
      if (p.has_ports) begin
        p.sport = {packet.data[transport], packet.data[transport + 1]};
        p.dport = {packet.data[transport + 2], packet.data[transport + 3]};
      end
      p.payload_length = length - p.payload_start;
      return p;
    endfunction

    // header matcher

    function bit prefix_hit(int i, bit [31:0] address);
      int length;
      bit [31:0] mask;
      length = prefix_length[i] > 32 ? 32 : prefix_length[i];
      mask = length == 0 ? 32'd0 : ~32'd0 << (32 - length);
      return ((address ^ prefix_value[i]) & mask) == 0;
    endfunction

    function bit range_hit(int j, bit [15:0] port);
      return port >= range_word[j][15:0] && port <= range_word[j][31:16];
    endfunction

    function bit [63:0] header_entry(int zone, int rule);
      bit [7:0] r;
      r = rule;
      if (!header_known[{zone[1:0], r[7:4]}][r[3:2]])
        fault($sformatf("header rule %0d of zone %0d read before it was loaded", rule, zone));
      return header_row[{zone[1:0], r[7:4]}][r[3:2]][64*r[1:0] +: 64];
    endfunction

    function bit [255:0] header_hits(parse_t p, int zone);
      bit [255:0] hits;
      bit [63:0] entry;
      hits = '0;
      if (!p.ipv4)
        return hits;
      for (int r = 0; r < 256; r++) begin
        entry = header_entry(zone, r);
        hits[r] = entry[0]
                  && ((entry[9:2] ^ p.proto) & entry[17:10]) == 0
                  && (entry[21] || prefix_hit(entry[20:18], p.src) != entry[22])
                  && (entry[26] || prefix_hit(entry[25:23], p.dst) != entry[27])
                  && (entry[31] || p.has_ports && range_hit(entry[30:28], p.sport) != entry[32])
                  && (entry[36] || p.has_ports && range_hit(entry[35:33], p.dport) != entry[37])
                  && (entry[45:38] == 0 || p.has_flags && ((p.flags ^ entry[53:46]) & entry[45:38]) == 0);
      end
      return hits;
    endfunction

    // one packet through the parser, the matcher and its engine

    function void run_packet(rpe_packet packet, ref bit [63:0] header_alerts[$], ref bit [63:0] content_alerts[$]);
      parse_t p;
      bit [255:0] hits;
      bit [63:0] entry;
      int e;
      int row;
      bit [6:0] state[GROUPS];
      bit accepting[GROUPS];
      bit [63:0] bitmap;
      bit seen[256];
      bit fired[256];
      bit [31:0] classes;
      bit [3:0] class_value;
      bit [63:0] bank_word;
      bit [7:0] transition;
      bit [7:0] key;
      bit [63:0] accept_word;
      bit [15:0] pair;
      bit [127:0] rule_word;
      bit [7:0] byte_value;

      header_alerts.delete();
      content_alerts.delete();
      packet.tag = next_tag;
      next_tag++;
      e = packet.flow[1:0];
      packets++;
      engine_packets[e]++;
      p = parse(packet);
      payload_bytes += p.payload_length;
      engine_bytes[e] += p.payload_length;
      if (counted(e)) begin
        counted_packets++;
        counted_bytes += p.payload_length;
      end
      hits = header_hits(p, packet.zone);
      for (int r = 0; r < 256; r++) begin
        if (hits[r]) begin
          entry = header_entry(packet.zone, r);
          if (entry[1])
            header_alerts.push_back(alert_record(r, 1, packet.flow, packet.zone, packet.tag, 0));
        end
      end

      // restore
      row = packet.flow[9:2];
      // a packet that read its row ahead of a context clear keeps the row's states
      if (packet.flow_start || !row_valid[e][row] && !(packet.read_ahead && context_known[e][row])) begin
        foreach (state[g]) state[g] = 0;
        bitmap = 0;
      end
      else begin
        foreach (state[g]) state[g] = context_row[e][row][7*g +: 7];
        bitmap = context_row[e][row][127:64];
      end
      foreach (seen[i]) begin
        seen[i] = 0;
        fired[i] = 0;
      end

      // scan
      for (int i = 0; i < p.payload_length; i++) begin
        byte_value = packet.data[p.payload_start + i];
        if (!class_known[e][byte_value])
          fault($sformatf("class map row %0d of engine %0d read before it was loaded", byte_value, e));
        classes = class_row[e][byte_value];
        for (int g = 0; g < GROUPS; g++) begin
          class_value = classes[4*g +: 4];
          if (!bank_known[e][g][{state[g], class_value[3]}])
            fault($sformatf("group %0d bank row %0d of engine %0d read before it was loaded", g,
                            {state[g], class_value[3]}, e));
          bank_word = bank[e][g][{state[g], class_value[3]}];
          transition = bank_word[8*class_value[2:0] +: 8];
          state[g] = transition[6:0];
          accepting[g] = transition[7];
        end
        for (int g = 0; g < GROUPS; g++) begin
          if (!accepting[g])
            continue;
          key = {3'(g), state[g][4:0]};
          if (seen[key])
            continue;
          seen[key] = 1;
          if (!accept_known[e][key])
            fault($sformatf("accept row %0d of engine %0d read before it was loaded", key, e));
          accept_word = accept_row[e][key];
          for (int k = 0; k < 4; k++) begin
            pair = accept_word[16*k +: 16];
            if (!pair[15])
              continue;
            bitmap[pair[13:8]] = 1;
            if (!rule_known[e][pair[7:0]])
              fault($sformatf("rule row %0d of engine %0d read before it was loaded", pair[7:0], e));
            rule_word = rule_row[e][pair[7:0]];
            if (rule_word[72] && hits[rule_word[71:64]] && (rule_word[63:0] & ~bitmap) == 0 && !fired[pair[7:0]]) begin
              fired[pair[7:0]] = 1;
              content_alerts.push_back(alert_record(pair[7:0], 0, packet.flow, packet.zone, packet.tag, 16'(i)));
            end
          end
        end
      end

      // save
      context_row[e][row] = '0;
      foreach (state[g]) context_row[e][row][7*g +: 7] = state[g];
      context_row[e][row][127:64] = bitmap;
      context_known[e][row] = 1;
      row_valid[e][row] = !packet.row_marked;
    endfunction

  endclass

endpackage

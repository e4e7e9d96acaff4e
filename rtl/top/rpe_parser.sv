module rpe_parser (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         beat_valid,
  input  logic [1:0]   beat_engine,
  input  logic [127:0] beat_data,
  input  logic [3:0]   beat_index,
  input  logic         beat_last,
  input  logic [4:0]   beat_bytes,
  input  logic [7:0]   beat_flow,
  input  logic         beat_flow_start,
  input  logic [1:0]   beat_zone,
  input  logic [7:0]   beat_tag,

  output logic         entry_valid,
  output logic [1:0]   entry_engine,
  output logic [127:0] entry_data,
  output logic [3:0]   entry_lanes,
  output logic [4:0]   entry_bytes,
  output logic         entry_sop,
  output logic         entry_eop,
  output logic [7:0]   entry_flow,
  output logic         entry_flow_start,
  output logic [1:0]   entry_zone,
  output logic [7:0]   entry_tag,
  output logic [3:0]   release_engine,
  output logic [3:0]   header_done,

  output logic         record_valid,
  output logic [1:0]   record_engine,
  output logic [7:0]   record_tag,
  output logic [7:0]   record_flow,
  output logic [1:0]   record_zone,
  output logic         record_ipv4,
  output logic [7:0]   record_proto,
  output logic [31:0]  record_src,
  output logic [31:0]  record_dst,
  output logic         record_ports,
  output logic [15:0]  record_sport,
  output logic [15:0]  record_dport,
  output logic         record_flags_valid,
  output logic [7:0]   record_flags
);

  localparam logic [7:0] PROTO_ICMP = 8'd1;
  localparam logic [7:0] PROTO_TCP  = 8'd6;
  localparam logic [7:0] PROTO_UDP  = 8'd17;

  // parse state of the open packet, per engine
  logic        ipv4_q [4];
  logic [3:0]  ihl_q [4];
  logic [7:0]  proto_q [4];
  logic [31:0] src_q [4];
  logic [31:0] dst_q [4];
  logic [31:0] ports_q [4];
  logic [7:0]  flags_q [4];
  logic [4:0]  start_q [4];
  logic        start_known_q [4];
  logic        entry_seen_q [4];

  logic [31:0] lane [4];
  logic        first;

  assign first = (beat_index == 4'd0);

  always_comb begin
    for (int l = 0; l < 4; l++) begin
      lane[l] = beat_data[32*l +: 32];
    end
  end

  // ipv4 header fields
  logic       ipv4;
  logic [3:0] ihl;
  logic [7:0] proto;
  logic [31:0] src;
  logic [31:0] dst;

  assign ihl = first ? beat_data[3:0] : ihl_q[beat_engine];
  assign ipv4 = first ? ((beat_data[7:4] == 4'd4) && (beat_data[3:0] >= 4'd5)) : ipv4_q[beat_engine];
  assign proto = first ? beat_data[79:72] : proto_q[beat_engine];
  assign src = first ? {beat_data[103:96], beat_data[111:104], beat_data[119:112], beat_data[127:120]}
                     : src_q[beat_engine];
  assign dst = (beat_index == 4'd1) ? {lane[0][7:0], lane[0][15:8], lane[0][23:16], lane[0][31:24]}
                                    : dst_q[beat_engine];

  // transport words sit at 32-bit word ihl and ihl + 3, never in beat 0
  logic [3:0]  ports_word;
  logic [4:0]  offset_word;
  logic        ports_here;
  logic        offset_here;
  logic [31:0] ports_lane;
  logic [31:0] offset_lane;
  logic [31:0] ports;
  logic [7:0]  flags;
  logic [3:0]  data_offset;

  assign ports_word = ihl_q[beat_engine];
  assign offset_word = 5'(ihl_q[beat_engine]) + 5'd3;
  assign ports_here = !first && (beat_index == {2'b00, ports_word[3:2]});
  assign offset_here = !first && (beat_index == {1'b0, offset_word[4:2]});
  assign ports_lane = lane[ports_word[1:0]];
  assign offset_lane = lane[offset_word[1:0]];
  assign ports = ports_here ? {ports_lane[7:0], ports_lane[15:8], ports_lane[23:16], ports_lane[31:24]}
                            : ports_q[beat_engine];
  assign flags = offset_here ? offset_lane[15:8] : flags_q[beat_engine];
  assign data_offset = (offset_lane[7:4] < 4'd5) ? 4'd5 : offset_lane[7:4];

  // payload start, in 32-bit words
  logic       tcp;
  logic       udp;
  logic       icmp;
  logic [4:0] start;
  logic       start_known;

  assign tcp = (proto == PROTO_TCP);
  assign udp = (proto == PROTO_UDP);
  assign icmp = (proto == PROTO_ICMP);

  always_comb begin
    if (!ipv4) begin
      start = 5'd0;
      start_known = 1'b1;
    end else if (tcp) begin
      start = offset_here ? (5'(ihl) + 5'(data_offset)) : start_q[beat_engine];
      start_known = offset_here || (!first && start_known_q[beat_engine]);
    end else if (udp || icmp) begin
      start = 5'(ihl) + 5'd2;
      start_known = 1'b1;
    end else begin
      start = 5'(ihl);
      start_known = 1'b1;
    end
  end

  // payload lanes
  logic [5:0] beat_word;
  logic [3:0] lanes;

  assign beat_word = {beat_index, 2'b00};

  always_comb begin
    for (int l = 0; l < 4; l++) begin
      lanes[l] = start_known && ((beat_word + 6'(l)) >= 6'(start))
                 && (!beat_last || (5'(4 * l) < beat_bytes));
    end
  end

  // header record
  logic [7:0] packet_bytes;
  logic       record_done;
  logic       header_complete;
  logic       record;
  logic       ipv4_whole;
  logic       transport_whole;

  assign packet_bytes = {beat_index, 4'b0000} + 8'(beat_bytes);
  assign record_done = !first && header_done[beat_engine];
  assign header_complete = start_known && ((7'(beat_word) + 7'd4) >= 7'(start));
  assign record = beat_valid && !record_done && (beat_last || header_complete);
  assign ipv4_whole = ipv4 && (!beat_last || (packet_bytes >= {2'b00, ihl, 2'b00}));
  assign transport_whole = start_known && (!beat_last || (packet_bytes >= {1'b0, start, 2'b00}));

  // entry for steering
  logic entry;
  logic entry_seen;

  assign entry_seen = !first && entry_seen_q[beat_engine];
  assign entry = beat_valid && ((lanes != 4'b0000) || beat_last);

  always_ff @(posedge clk) begin
    if (beat_valid) begin
      ipv4_q[beat_engine] <= ipv4;
      ihl_q[beat_engine] <= ihl;
      proto_q[beat_engine] <= proto;
      src_q[beat_engine] <= src;
      dst_q[beat_engine] <= dst;
      ports_q[beat_engine] <= ports;
      flags_q[beat_engine] <= flags;
      start_q[beat_engine] <= start;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int e = 0; e < 4; e++) begin
        start_known_q[e] <= 1'b0;
        header_done[e] <= 1'b0;
        entry_seen_q[e] <= 1'b0;
      end
    end else if (beat_valid) begin
      start_known_q[beat_engine] <= start_known;
      header_done[beat_engine] <= record_done || record;
      entry_seen_q[beat_engine] <= entry_seen || entry;
    end
  end

  // output registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid <= 1'b0;
      record_valid <= 1'b0;
      release_engine <= 4'b0000;
    end else begin
      entry_valid <= entry;
      record_valid <= record;
      for (int e = 0; e < 4; e++) begin
        release_engine[e] <= beat_valid && !entry && (beat_engine == 2'(e));
      end
    end
  end

  // entry words load on every beat and record words on every beat up to the packet's record, so the
  // deep payload-start logic stays off their enables and the valid flags mark the load that counts
  always_ff @(posedge clk) begin
    if (beat_valid) begin
      entry_engine <= beat_engine;
      entry_data <= beat_data;
      entry_lanes <= lanes;
      entry_bytes <= beat_bytes;
      entry_sop <= !entry_seen;
      entry_eop <= beat_last;
      entry_flow <= beat_flow;
      entry_flow_start <= beat_flow_start;
      entry_zone <= beat_zone;
      entry_tag <= beat_tag;
    end
  end

  always_ff @(posedge clk) begin
    if (beat_valid && !record_done) begin
      record_engine <= beat_engine;
      record_tag <= beat_tag;
      record_flow <= beat_flow;
      record_zone <= beat_zone;
      record_ipv4 <= ipv4_whole;
      record_proto <= proto;
      record_src <= src;
      record_dst <= dst;
      record_ports <= ipv4_whole && transport_whole && (tcp || udp);
      record_sport <= ports[31:16];
      record_dport <= ports[15:0];
      record_flags_valid <= ipv4_whole && transport_whole && tcp;
      record_flags <= flags;
    end
  end

endmodule

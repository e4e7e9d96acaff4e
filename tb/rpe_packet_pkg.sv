package rpe_packet_pkg;

  import rpe_model_pkg::*;

  typedef bit [7:0] bytes_t[$];

  localparam bit [7:0] FLAG_FIN = 8'h01;
  localparam bit [7:0] FLAG_SYN = 8'h02;
  localparam bit [7:0] FLAG_ACK = 8'h10;

  function automatic bit [9:0] flow_of(int engine, int row);
    return {8'(row), 2'(engine)};
  endfunction

  function automatic bytes_t text(string characters);
    bytes_t data;
    foreach (characters[i]) data.push_back(characters[i]);
    return data;
  endfunction

  function automatic bytes_t random_bytes(int count);
    bytes_t data;
    repeat (count) data.push_back(8'($urandom()));
    return data;
  endfunction

  function automatic bytes_t same_bytes(bit [7:0] value, int count);
    bytes_t data;
    repeat (count) data.push_back(value);
    return data;
  endfunction

  function automatic bytes_t concat(bytes_t first, bytes_t second);
    bytes_t data;
    data = first;
    foreach (second[i]) data.push_back(second[i]);
    return data;
  endfunction

  // payload of random bytes with zero runs, repeated strings and pattern text mixed in
  function automatic bytes_t mixed_payload(int count);
    bytes_t data;
    bytes_t piece;
    string words[8];
    words = '{"attack", "passwd", "/etc/", "cmd.exe", "SELECT", "virus", "worm", "xyz"};
    while (data.size() < count) begin
      case ($urandom_range(9))
        0: piece = same_bytes(8'h00, 1 + $urandom_range(120));
        1: piece = same_bytes("A", 1 + $urandom_range(40));
        2: piece = text(words[$urandom_range(7)]);
        3: piece = text("attackattackattack");
        default: piece = random_bytes(1 + $urandom_range(60));
      endcase
      foreach (piece[i])
        if (data.size() < count)
          data.push_back(piece[i]);
    end
    return data;
  endfunction

  function automatic bytes_t ipv4_header(int ihl, bit [7:0] proto, bit [31:0] source, bit [31:0] destination,
                                         int total_length);
    bytes_t data;
    data = random_bytes(4 * ihl);
    data[0] = {4'd4, 4'(ihl)};
    data[2] = total_length[15:8];
    data[3] = total_length[7:0];
    data[9] = proto;
    for (int i = 0; i < 4; i++) begin
      data[12 + i] = source[31 - 8*i -: 8];
      data[16 + i] = destination[31 - 8*i -: 8];
    end
    return data;
  endfunction

  // data_offset is the field as sent; values below 5 still give a 20-byte header
  function automatic bytes_t tcp_header(bit [15:0] source_port, bit [15:0] destination_port, bit [7:0] flags,
                                        int data_offset);
    bytes_t data;
    data = random_bytes(data_offset < 5 ? 20 : 4 * data_offset);
    data[0] = source_port[15:8];
    data[1] = source_port[7:0];
    data[2] = destination_port[15:8];
    data[3] = destination_port[7:0];
    data[12] = {4'(data_offset), 4'd0};
    data[13] = flags;
    return data;
  endfunction

  function automatic bytes_t udp_header(bit [15:0] source_port, bit [15:0] destination_port);
    bytes_t data;
    data = random_bytes(8);
    data[0] = source_port[15:8];
    data[1] = source_port[7:0];
    data[2] = destination_port[15:8];
    data[3] = destination_port[7:0];
    return data;
  endfunction

  function automatic rpe_packet make_packet(bit [9:0] flow, bit [1:0] zone, bit flow_start, bytes_t data);
    rpe_packet packet;
    packet = new();
    packet.flow = flow;
    packet.zone = zone;
    packet.flow_start = flow_start;
    packet.data = data;
    return packet;
  endfunction

  function automatic rpe_packet tcp_packet(bit [9:0] flow, bit [1:0] zone, bit flow_start, bytes_t payload,
                                           bit [15:0] destination_port = 80, bit [7:0] flags = FLAG_ACK,
                                           int ihl = 5, int data_offset = 5,
                                           bit [31:0] source = 32'h0a01_0203, bit [31:0] destination = 32'hc0a8_0109,
                                           bit [15:0] source_port = 40000);
    bytes_t data;
    bytes_t transport;
    transport = tcp_header(source_port, destination_port, flags, data_offset);
    data = ipv4_header(ihl, 6, source, destination, 4 * ihl + transport.size() + payload.size());
    data = concat(concat(data, transport), payload);
    return make_packet(flow, zone, flow_start, data);
  endfunction

  function automatic rpe_packet udp_packet(bit [9:0] flow, bit [1:0] zone, bit flow_start, bytes_t payload,
                                           bit [15:0] destination_port = 53, int ihl = 5,
                                           bit [31:0] source = 32'h0a01_0203, bit [31:0] destination = 32'hc0a8_0109,
                                           bit [15:0] source_port = 5353);
    bytes_t data;
    data = ipv4_header(ihl, 17, source, destination, 4 * ihl + 8 + payload.size());
    data = concat(concat(data, udp_header(source_port, destination_port)), payload);
    return make_packet(flow, zone, flow_start, data);
  endfunction

  function automatic rpe_packet ip_packet(bit [9:0] flow, bit [1:0] zone, bit flow_start, bit [7:0] proto,
                                          bytes_t payload, int ihl = 5,
                                          bit [31:0] source = 32'h0a01_0203, bit [31:0] destination = 32'hc0a8_0109);
    bytes_t data;
    data = ipv4_header(ihl, proto, source, destination, 4 * ihl + payload.size());
    return make_packet(flow, zone, flow_start, concat(data, payload));
  endfunction

  // ICMP carries its 8 header bytes ahead of the payload
  function automatic rpe_packet icmp_packet(bit [9:0] flow, bit [1:0] zone, bit flow_start, bytes_t payload,
                                            int ihl = 5);
    bytes_t icmp;
    icmp = random_bytes(8);
    icmp[0] = 8;
    icmp[1] = 0;
    return ip_packet(flow, zone, flow_start, 1, concat(icmp, payload), ihl);
  endfunction

  function automatic rpe_packet cut_packet(rpe_packet packet, int length);
    while (packet.data.size() > length)
      void'(packet.data.pop_back());
    return packet;
  endfunction

endpackage

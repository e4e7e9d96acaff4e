module rpe_ingress #(
  parameter int QUEUE_DEPTH = 2
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         enable,
  input  logic [3:0]   skip,

  input  logic [127:0] s_axis_tdata,
  input  logic [15:0]  s_axis_tkeep,
  input  logic         s_axis_tlast,
  input  logic [13:0]  s_axis_tuser,
  input  logic         s_axis_tvalid,
  output logic         s_axis_tready,
  output logic [3:0]   s_axis_engine_ready,

  output logic         beat_valid,
  output logic [1:0]   beat_engine,
  output logic [127:0] beat_data,
  output logic [3:0]   beat_index,
  output logic         beat_last,
  output logic [4:0]   beat_bytes,
  output logic [7:0]   beat_flow,
  output logic         beat_flow_start,
  output logic [1:0]   beat_zone,
  output logic [7:0]   beat_tag,

  input  logic [3:0]   parse_release,
  input  logic [3:0]   steer_release,
  input  logic [3:0]   header_done,
  input  logic [3:0]   header_waiting,
  input  logic [3:0]   header_spare,

  output logic [3:0]   discard,
  output logic         packet_taken,
  output logic [3:0]   busy
);

  localparam int COUNT_BITS = $clog2(QUEUE_DEPTH + 1);

  // port register
  logic         port_valid;
  logic [127:0] port_data;
  logic [15:0]  port_keep;
  logic         port_last;
  logic [13:0]  port_user;
  logic [3:0]   port_index;

  logic [3:0]            next_index [4];
  logic [COUNT_BITS-1:0] queued [4];
  logic [7:0]            tag_count;
  logic [7:0]            packet_tag [4];
  logic [10:0]           packet_user [4];

  logic       incoming;
  logic [3:0] incoming_engine;
  logic [3:0] incoming_index;

  assign incoming = s_axis_tvalid && s_axis_tready;
  assign incoming_index = next_index[s_axis_tuser[1:0]];

  always_comb begin
    for (int e = 0; e < 4; e++) begin
      incoming_engine[e] = incoming && (s_axis_tuser[1:0] == 2'(e));
    end
  end

  // admission of the port register
  logic [1:0] port_engine;
  logic       port_first;
  logic       port_may_record;
  logic       port_discard;
  logic       header_room;
  logic       admit;
  logic       drop;
  logic       port_free;

  assign port_engine = port_user[1:0];
  assign port_first = (port_index == 4'd0);
  assign port_discard = discard[port_engine] && !port_user[13];

  // a beat that may finish its header needs one of its engine's two places in the matcher, counting the
  // headers of that engine on their way there. every such beat counts, though a packet records only once
  logic [3:0] header_parsing;
  logic [3:0] header_parsed;
  logic [2:0] header_count [4];

  // the parser's flag is read only once no earlier beat of the engine is still ahead of it in the parser
  assign port_may_record = !port_index[3]
                           && (port_first || header_parsing[port_engine] || !header_done[port_engine]);

  // such a beat counts through the parser and its output register whether it finishes the header or not
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      header_parsing <= 4'b0000;
      header_parsed <= 4'b0000;
    end else begin
      for (int e = 0; e < 4; e++) begin
        header_parsing[e] <= admit && port_may_record && (port_engine == 2'(e));
      end
      header_parsed <= header_parsing;
    end
  end

  always_comb begin
    for (int e = 0; e < 4; e++) begin
      header_count[e] = 3'(header_waiting[e]) + 3'(header_spare[e]) + 3'(header_parsing[e]) + 3'(header_parsed[e]);
    end
  end

  assign header_room = header_count[port_engine] < 3'd2;

  assign admit = port_valid && !port_discard && (queued[port_engine] < COUNT_BITS'(QUEUE_DEPTH))
                 && (!port_may_record || header_room);
  assign drop = port_valid && port_discard;
  assign port_free = !port_valid || admit || drop;

  // ready
  // a promised beat in the port register is admitted or dropped at once, so the register is not free
  // only while it holds a beat sent against its engine's flag. tready is low from the cycle after
  // such a beat is taken until it has moved on, so that no beat is taken behind it
  logic unpromised_next;
  logic ready_next;
  logic incoming_promised;
  logic port_promised;

  assign unpromised_next = port_free ? (incoming && !incoming_promised) : (port_valid && !port_promised);
  assign ready_next = enable && !unpromised_next;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_valid <= 1'b0;
      s_axis_tready <= 1'b0;
    end else begin
      if (port_free) begin
        port_valid <= incoming;
      end
      s_axis_tready <= ready_next;
    end
  end

  always_ff @(posedge clk) begin
    if (port_free) begin
      port_data <= s_axis_tdata;
      port_keep <= s_axis_tkeep;
      port_last <= s_axis_tlast;
      port_user <= s_axis_tuser;
      port_index <= incoming_index;
    end
  end

  // beat index per engine, counted at the port
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int e = 0; e < 4; e++) begin
        next_index[e] <= 4'd0;
      end
    end else begin
      for (int e = 0; e < 4; e++) begin
        if (incoming_engine[e]) begin
          if (s_axis_tlast) begin
            next_index[e] <= 4'd0;
          end else if (!next_index[e][3]) begin
            next_index[e] <= next_index[e] + 4'd1;
          end
        end
      end
    end
  end

  // discard after reset, up to the first beat with packet_start
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      discard <= 4'b1111;
    end else if (port_valid && port_user[13]) begin
      discard[port_engine] <= 1'b0;
    end
  end

  // packet tag and flow of the open packet
  logic [7:0] admit_tag;
  logic [10:0] admit_user;

  assign admit_tag = port_first ? tag_count : packet_tag[port_engine];
  assign admit_user = port_first ? port_user[12:2] : packet_user[port_engine];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tag_count <= 8'd0;
      packet_taken <= 1'b0;
    end else begin
      packet_taken <= admit && port_first && !skip[port_engine];
      if (admit && port_first) begin
        tag_count <= tag_count + 8'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (admit && port_first) begin
      packet_tag[port_engine] <= tag_count;
      packet_user[port_engine] <= port_user[12:2];
    end
  end

  // byte count of a last beat
  logic [4:0] keep_bytes;

  always_comb begin
    keep_bytes = 5'd0;
    for (int i = 0; i < 16; i++) begin
      if (port_keep[i]) begin
        keep_bytes = 5'(i + 1);
      end
    end
  end

  // beat to the parser
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= admit;
    end
  end

  always_ff @(posedge clk) begin
    if (admit) begin
      beat_engine <= port_engine;
      beat_data <= port_data;
      beat_index <= port_index;
      beat_last <= port_last;
      beat_bytes <= port_last ? keep_bytes : 5'd16;
      beat_flow <= admit_user[7:0];
      beat_zone <= admit_user[9:8];
      beat_flow_start <= admit_user[10];
      beat_tag <= admit_tag;
    end
  end

  // beats held downstream per engine
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int e = 0; e < 4; e++) begin
        queued[e] <= '0;
      end
    end else begin
      for (int e = 0; e < 4; e++) begin
        queued[e] <= queued[e] + COUNT_BITS'(admit && (port_engine == 2'(e)))
                     - COUNT_BITS'(parse_release[e]) - COUNT_BITS'(steer_release[e]);
      end
    end
  end

  // engine ready
  // a raised flag keeps room for a beat at each of the next two edges, because the upstream may read it
  // through a register. counts are taken before the releases of this edge, so the flag errs late by a cycle
  logic [3:0] engine_ready_next;

  always_comb begin
    for (int e = 0; e < 4; e++) begin
      logic [3:0] held;
      logic       room_with;
      logic       room_without;
      logic       done;
      logic       may_with;
      logic       may_without;
      logic [3:0] headers;
      logic       headers_with;
      logic       headers_without;

      held = 4'(queued[e]) + 4'(port_valid && (port_engine == 2'(e)));
      room_without = (held + 4'd2) <= 4'(QUEUE_DEPTH);
      room_with = (held + 4'd3) <= 4'(QUEUE_DEPTH);

      // the open packet of the engine has its header, with no first beat of the engine held back
      done = header_done[e] && !header_parsing[e] && !(port_valid && (port_engine == 2'(e)) && port_first);
      may_without = (next_index[e] < 4'd8) && ((next_index[e] == 4'd0) || !done);
      may_with = (next_index[e] < 4'd7) && ((next_index[e] == 4'd0) || !done);

      // headers held or on their way, the beat at next_index and the one behind it, which may start a packet.
      // an arriving beat adds one more, which starts a packet if the arriving beat ends one
      headers = 4'(header_count[e]) + 4'(port_valid && (port_engine == 2'(e)) && port_may_record)
                + 4'(may_without) + 4'd1;
      headers_without = headers <= 4'd2;
      headers_with = (headers + 4'((s_axis_tlast || may_with))) <= 4'd2;

      if (incoming_engine[e]) begin
        engine_ready_next[e] = ready_next && room_with && headers_with;
      end else begin
        engine_ready_next[e] = ready_next && room_without && headers_without;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s_axis_engine_ready <= 4'b0000;
    end else begin
      s_axis_engine_ready <= engine_ready_next;
    end
  end

  // beats sent while their flag was high in one of the two cycles before their edge
  logic [3:0] engine_ready_last;

  assign incoming_promised = incoming
                             && (s_axis_engine_ready[s_axis_tuser[1:0]] || engine_ready_last[s_axis_tuser[1:0]]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      engine_ready_last <= 4'b0000;
      port_promised <= 1'b0;
    end else begin
      engine_ready_last <= s_axis_engine_ready;
      if (port_free) begin
        port_promised <= incoming_promised;
      end
    end
  end

  // the assertions are armed by the reset, which writes a pattern that no start state of the
  // registers is likely to hold, so that they judge nothing before the reset has acted
  logic [15:0] check_armed;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      check_armed <= 16'h5a3c;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n && check_armed == 16'h5a3c) begin
      assert (!(port_valid && port_promised) || admit || drop);
      assert (port_free || !incoming);
    end
  end

  // engines with a packet started since reset, whose parser state may hold part of a header
  logic [3:0] started;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      started <= 4'b0000;
    end else if (admit && port_first) begin
      started[port_engine] <= 1'b1;
    end
  end

  // beats of an engine still in ingress, the parser or steering, and a header begun in the parser
  always_comb begin
    for (int e = 0; e < 4; e++) begin
      busy[e] = (port_valid && (port_engine == 2'(e))) || (queued[e] != '0) || (started[e] && !header_done[e]);
    end
  end

endmodule

module rpe_header_match #(
  parameter int ALERT_DEPTH = 4,
  parameter int CREDITS     = 3
) (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         record_valid,
  input  logic [1:0]   record_engine,
  input  logic [7:0]   record_tag,
  input  logic [7:0]   record_flow,
  input  logic [1:0]   record_zone,
  input  logic         record_ipv4,
  input  logic [7:0]   record_proto,
  input  logic [31:0]  record_src,
  input  logic [31:0]  record_dst,
  input  logic         record_ports,
  input  logic [15:0]  record_sport,
  input  logic [15:0]  record_dport,
  input  logic         record_flags_valid,
  input  logic [7:0]   record_flags,
  output logic [3:0]   header_waiting,
  output logic [3:0]   header_spare,

  input  logic [31:0]  prefix_value [8],
  input  logic [5:0]   prefix_length [8],
  input  logic [15:0]  range_low [8],
  input  logic [15:0]  range_high [8],

  input  logic         table_valid,
  input  logic         table_write,
  input  logic [1:0]   table_macro,
  input  logic [5:0]   table_row,
  input  logic [2:0]   table_word,
  input  logic [255:0] table_wdata,
  output logic [31:0]  table_rdata,

  output logic [3:0]   hdr_valid,
  output logic [3:0]   hdr_index [4],
  output logic [15:0]  hdr_slice [4],
  output logic [7:0]   hdr_tag [4],
  input  logic [3:0]   hdr_ready,

  output logic         alert_valid,
  output logic [63:0]  alert_data,
  input  logic         alert_ready,

  output logic         decision,
  output logic [3:0]   busy
);

  // comparators on the parsed header
  logic [7:0] src_hit;
  logic [7:0] dst_hit;
  logic [7:0] sport_hit;
  logic [7:0] dport_hit;

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      logic [31:0] mask;
      for (int b = 0; b < 32; b++) begin
        mask[31 - b] = (prefix_length[i] > 6'(b));
      end
      src_hit[i] = (((record_src ^ prefix_value[i]) & mask) == 32'd0);
      dst_hit[i] = (((record_dst ^ prefix_value[i]) & mask) == 32'd0);
      sport_hit[i] = (record_sport >= range_low[i]) && (record_sport <= range_high[i]);
      dport_hit[i] = (record_dport >= range_low[i]) && (record_dport <= range_high[i]);
    end
  end

  // two waiting packets per engine, the spare behind the one in line
  typedef struct packed {
    logic [7:0] tag;
    logic [7:0] flow;
    logic [1:0] zone;
    logic       ipv4;
    logic [7:0] proto;
    logic       ports;
    logic       flags_valid;
    logic [7:0] flags;
    logic [7:0] src_hit;
    logic [7:0] dst_hit;
    logic [7:0] sport_hit;
    logic [7:0] dport_hit;
  } packet_t;

  packet_t    waiting [4];
  packet_t    spare [4];
  packet_t    arriving;
  logic [3:0] taken;
  logic [3:0] arrival;
  logic [3:0] to_waiting;
  logic [3:0] to_spare;
  logic [3:0] promote;

  assign arriving = '{tag: record_tag, flow: record_flow, zone: record_zone, ipv4: record_ipv4, proto: record_proto,
                      ports: record_ports, flags_valid: record_flags_valid, flags: record_flags, src_hit: src_hit,
                      dst_hit: dst_hit, sport_hit: sport_hit, dport_hit: dport_hit};

  always_comb begin
    for (int e = 0; e < 4; e++) begin
      arrival[e] = record_valid && (record_engine == 2'(e));
      promote[e] = taken[e] && header_spare[e];
      to_waiting[e] = arrival[e] && (!header_waiting[e] || (taken[e] && !header_spare[e]));
      to_spare[e] = arrival[e] && header_waiting[e] && (!taken[e] || header_spare[e]);
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < 4; e++) begin
      if (promote[e]) begin
        waiting[e] <= spare[e];
      end else if (to_waiting[e]) begin
        waiting[e] <= arriving;
      end
      if (to_spare[e]) begin
        spare[e] <= arriving;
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

  // ingress sends no header of an engine whose two places are taken
  always_ff @(posedge clk) begin
    if (rst_n && check_armed == 16'h5a3c) begin
      assert (!record_valid || !header_spare[record_engine] || taken[record_engine]);
    end
  end

  // order of the packets in line, one bit per pair of engines, set while the lower engine of the pair came
  // first. a spare that moves up counts as arriving then, so it can go after a later packet of another engine
  localparam int PAIR [4][4] = '{'{0, 0, 1, 2}, '{0, 0, 3, 4}, '{1, 3, 0, 5}, '{2, 4, 5, 0}};

  logic [5:0] lower_first;

  always_ff @(posedge clk) begin
    for (int i = 0; i < 4; i++) begin
      for (int j = i + 1; j < 4; j++) begin
        if (to_waiting[i] || promote[i]) begin
          lower_first[PAIR[i][j]] <= 1'b0;
        end
        if (to_waiting[j] || promote[j]) begin
          lower_first[PAIR[i][j]] <= 1'b1;
        end
      end
    end
  end

  // oldest waiting packet whose engine has a vector credit
  logic [1:0] credit [4];
  logic [3:0] eligible;
  logic [3:0] pick;

  always_comb begin
    for (int e = 0; e < 4; e++) begin
      eligible[e] = header_waiting[e] && (credit[e] != 2'd0);
    end
    for (int i = 0; i < 4; i++) begin
      pick[i] = eligible[i];
      for (int j = 0; j < 4; j++) begin
        if ((j < i) && eligible[j] && lower_first[PAIR[j][i]]) begin
          pick[i] = 1'b0;
        end
        if ((j > i) && eligible[j] && !lower_first[PAIR[i][j]]) begin
          pick[i] = 1'b0;
        end
      end
    end
  end

  packet_t    picked;
  logic [1:0] picked_engine;

  always_comb begin
    picked = '0;
    picked_engine = 2'd0;
    for (int e = 0; e < 4; e++) begin
      picked = picked | (waiting[e] & {$bits(packet_t){pick[e]}});
      picked_engine = picked_engine | (2'(e) & {2{pick[e]}});
    end
  end

  // packet in the slice sequence
  logic       current_valid;
  logic [3:0] current_slice;
  packet_t    current;
  logic [1:0] current_engine;
  logic       issue;
  logic       load;
  logic       alert_room;
  logic       check_valid;
  logic       result_valid;
  logic [2:0] alert_count;

  assign alert_room = (3'(alert_count) + 3'(check_valid) + 3'(result_valid)) < 3'(ALERT_DEPTH);

  // a table access takes every macro's port for its cycle
  assign issue = current_valid && !table_valid && alert_room;

  // the next packet is loaded as the last slice issues, so decisions follow without a gap, and its
  // vector credit is taken at once
  assign load = (eligible != 4'b0000) && (!current_valid || (issue && (current_slice == 4'd15)));
  assign taken = pick & {4{load}};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      header_waiting <= 4'b0000;
      header_spare <= 4'b0000;
    end else begin
      for (int e = 0; e < 4; e++) begin
        header_waiting[e] <= (header_waiting[e] && (!taken[e] || header_spare[e])) || arrival[e];
        header_spare[e] <= (header_spare[e] && !taken[e]) || to_spare[e];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      current_valid <= 1'b0;
      current_slice <= 4'd0;
    end else begin
      if (load) begin
        current_valid <= 1'b1;
        current_slice <= 4'd0;
      end else if (issue) begin
        current_valid <= (current_slice != 4'd15);
        current_slice <= current_slice + 4'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      current <= picked;
      current_engine <= picked_engine;
    end
  end

  // vector credits
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int e = 0; e < 4; e++) begin
        credit[e] <= 2'(CREDITS);
      end
    end else begin
      for (int e = 0; e < 4; e++) begin
        credit[e] <= credit[e] - 2'(taken[e]) + 2'(hdr_ready[e]);
      end
    end
  end

  // an engine is busy here while its packet waits, one of its vectors is not yet freed, or one of its
  // header-only alerts is queued or offered to the alert merge
  logic [3:0] alert_held;

  always_comb begin
    for (int e = 0; e < 4; e++) begin
      busy[e] = header_waiting[e] || (credit[e] != 2'(CREDITS)) || alert_held[e];
    end
  end

  // check stage, aligned with the macro outputs
  packet_t    check;
  logic [1:0] check_engine;
  logic [3:0] check_slice;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      check_valid <= 1'b0;
    end else begin
      check_valid <= issue;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      check <= current;
      check_engine <= current_engine;
      check_slice <= current_slice;
    end
  end

  logic [15:0] hit;
  logic [15:0] header_only;
  logic [31:0] bank_rdata [4];

  for (genvar m = 0; m < 4; m++) begin : g_bank
    rpe_header_bank u_bank (
      .clk         (clk),
      .rst_n       (rst_n),
      .read        (issue),
      .read_row    ({current.zone, current_slice}),
      .check       (check_valid),
      .table_valid (table_valid && (table_macro == 2'(m))),
      .table_write (table_write),
      .table_row   (table_row),
      .table_word  (table_word),
      .table_wdata (table_wdata),
      .table_rdata (bank_rdata[m]),
      .ipv4        (check.ipv4),
      .proto       (check.proto),
      .ports       (check.ports),
      .flags_valid (check.flags_valid),
      .flags       (check.flags),
      .src_hit     (check.src_hit),
      .dst_hit     (check.dst_hit),
      .sport_hit   (check.sport_hit),
      .dport_hit   (check.dport_hit),
      .hit         (hit[4*m +: 4]),
      .header_only (header_only[4*m +: 4])
    );
  end

  // only the bank that was read holds a word
  assign table_rdata = bank_rdata[0] | bank_rdata[1] | bank_rdata[2] | bank_rdata[3];

  // result stage, aligned with the bank registers
  logic [1:0] result_engine;
  logic [3:0] result_slice;
  logic [7:0] result_tag;
  logic [7:0] result_flow;
  logic [1:0] result_zone;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result_valid <= 1'b0;
    end else begin
      result_valid <= check_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (check_valid) begin
      result_engine <= check_engine;
      result_slice <= check_slice;
      result_tag <= check.tag;
      result_flow <= check.flow;
      result_zone <= check.zone;
    end
  end

  // vector slices to the engines
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hdr_valid <= 4'b0000;
      decision <= 1'b0;
    end else begin
      for (int e = 0; e < 4; e++) begin
        hdr_valid[e] <= result_valid && (result_engine == 2'(e));
      end
      decision <= result_valid && (result_slice == 4'd15);
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < 4; e++) begin
      if (result_valid && (result_engine == 2'(e))) begin
        hdr_index[e] <= result_slice;
        hdr_slice[e] <= hit;
        hdr_tag[e] <= result_tag;
      end
    end
  end

  // header-only alert queue
  typedef struct packed {
    logic [15:0] mask;
    logic [3:0]  slice;
    logic [7:0]  tag;
    logic [9:0]  flow;
    logic [1:0]  zone;
  } alert_t;

  localparam int ALERT_BITS = $clog2(ALERT_DEPTH);

  alert_t                alerts [ALERT_DEPTH];
  logic [ALERT_BITS-1:0] alert_write;
  logic [ALERT_BITS-1:0] alert_read;
  logic [ALERT_BITS-1:0] alert_next;
  logic                  alert_push;
  logic                  alert_pop;
  logic                  alert_take;
  logic [15:0]           head_mask;
  logic [3:0]            alert_bit;
  logic [15:0]           alert_left;

  assign alert_push = result_valid && (header_only != 16'd0);
  assign alert_next = (alert_read == ALERT_BITS'(ALERT_DEPTH - 1)) ? '0 : alert_read + 1'b1;
  assign alert_take = (alert_count != 3'd0) && (!alert_valid || alert_ready);

  always_comb begin
    alert_bit = 4'd15;
    for (int k = 15; k >= 0; k--) begin
      if (head_mask[k]) begin
        alert_bit = 4'(k);
      end
    end
  end

  assign alert_left = head_mask & ~(16'd1 << alert_bit);
  assign alert_pop = alert_take && (alert_left == 16'd0);

  always_ff @(posedge clk) begin
    if (alert_push) begin
      alerts[alert_write] <= '{mask: header_only, slice: result_slice, tag: result_tag,
                               flow: {result_flow, result_engine}, zone: result_zone};
    end
  end

  // the head's rules not yet sent are held in a register, so the alert loop starts from flops and not
  // from the queue read, and a new head brings its mask from the queue or the arriving entry
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_mask <= 16'd0;
    end else if ((alert_count != 3'd0) && !alert_pop) begin
      if (alert_take) begin
        head_mask <= alert_left;
      end
    end else begin
      head_mask <= (alert_count > 3'd1) ? alerts[alert_next].mask : header_only;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      alert_write <= '0;
      alert_read <= '0;
      alert_count <= 3'd0;
      alert_valid <= 1'b0;
    end else begin
      if (alert_push) begin
        alert_write <= (alert_write == ALERT_BITS'(ALERT_DEPTH - 1)) ? '0 : alert_write + 1'b1;
      end
      if (alert_pop) begin
        alert_read <= alert_next;
      end
      alert_count <= alert_count + 3'(alert_push) - 3'(alert_pop);
      if (alert_take) begin
        alert_valid <= 1'b1;
      end else if (alert_ready) begin
        alert_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (alert_take) begin
      alert_data <= {16'd0, 8'd0, alerts[alert_read].tag, 4'd0, alerts[alert_read].zone, alerts[alert_read].flow,
                     7'd0, 1'b1, alerts[alert_read].slice, alert_bit};
    end
  end

  // queue entries in use, for the engines' busy flags
  logic [ALERT_DEPTH-1:0] alert_used;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      alert_used <= '0;
    end else begin
      for (int i = 0; i < ALERT_DEPTH; i++) begin
        if (alert_push && (alert_write == ALERT_BITS'(i))) begin
          alert_used[i] <= 1'b1;
        end else if (alert_pop && (alert_read == ALERT_BITS'(i))) begin
          alert_used[i] <= 1'b0;
        end
      end
    end
  end

  always_comb begin
    for (int e = 0; e < 4; e++) begin
      alert_held[e] = alert_valid && (alert_data[17:16] == 2'(e));
      for (int i = 0; i < ALERT_DEPTH; i++) begin
        if (alert_used[i] && (alerts[i].flow[1:0] == 2'(e))) begin
          alert_held[e] = 1'b1;
        end
      end
    end
  end

endmodule

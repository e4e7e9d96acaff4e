module rpe_top (
  input  logic         clk,
  input  logic         lite_clk,
  input  logic         pt_clk,
  input  logic         rst_n,
  input  logic         lite_rst_n,

  input  logic [127:0] s_axis_tdata,
  input  logic [15:0]  s_axis_tkeep,
  input  logic         s_axis_tlast,
  input  logic [13:0]  s_axis_tuser,
  input  logic         s_axis_tvalid,
  output logic         s_axis_tready,
  output logic [3:0]   s_axis_engine_ready,

  output logic [63:0]  m_axis_tdata,
  output logic         m_axis_tvalid,
  input  logic         m_axis_tready,

  input  logic [19:0]  s_axil_awaddr,
  input  logic         s_axil_awvalid,
  output logic         s_axil_awready,
  input  logic [31:0]  s_axil_wdata,
  input  logic [3:0]   s_axil_wstrb,
  input  logic         s_axil_wvalid,
  output logic         s_axil_wready,
  output logic [1:0]   s_axil_bresp,
  output logic         s_axil_bvalid,
  input  logic         s_axil_bready,
  input  logic [19:0]  s_axil_araddr,
  input  logic         s_axil_arvalid,
  output logic         s_axil_arready,
  output logic [31:0]  s_axil_rdata,
  output logic [1:0]   s_axil_rresp,
  output logic         s_axil_rvalid,
  input  logic         s_axil_rready,

  input  logic [543:0] pt_in,
  output logic [543:0] pt_out,

  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [20:0]  scan_in,
  output logic [20:0]  scan_out
);

  localparam int GROUPS      = 8;
  localparam int QUEUE_DEPTH = 2;

  // resets
  logic core_reset_sync;
  logic engine_reset_n;
  logic unit_reset_n;
  logic lite_reset_n;

  rpe_reset_sync u_core_reset (
    .clk         (clk),
    .rst_n_async (rst_n),
    .scan_mode   (scan_mode),
    .rst_n_sync  (core_reset_sync)
  );

  // engines register their reset once more, so the top's units take it one flop later to leave reset with them
  logic [2:0] unit_reset_held_n;

  always_ff @(posedge clk) begin
    engine_reset_n <= core_reset_sync;
    unit_reset_n <= engine_reset_n;
    unit_reset_held_n <= {unit_reset_held_n[1:0], unit_reset_n};
  end

  rpe_reset_sync u_lite_reset (
    .clk         (lite_clk),
    .rst_n_async (lite_rst_n),
    .scan_mode   (scan_mode),
    .rst_n_sync  (lite_reset_n)
  );

  // engine outputs into top registers
  logic [3:0]  engine_feed_ready;
  logic [3:0]  engine_hdr_ready;
  logic [3:0]  engine_cfg_ready;
  logic [3:0]  engine_cfg_rvalid;
  logic [31:0] engine_cfg_rdata [4];
  logic [3:0]  engine_alert_valid;
  logic [41:0] engine_alert_data [4];
  logic [3:0]  engine_stat_byte;

  logic [3:0]  feed_ready;
  logic [3:0]  hdr_ready;
  logic [3:0]  cfg_ready;
  logic [3:0]  cfg_rvalid;
  logic [31:0] cfg_rdata [4];
  logic [3:0]  alert_valid;
  logic [41:0] alert_data [4];
  logic [3:0]  stat_byte;

  always_ff @(posedge clk) begin
    if (!unit_reset_n) begin
      feed_ready <= 4'b0000;
      hdr_ready <= 4'b0000;
      cfg_ready <= 4'b0000;
      cfg_rvalid <= 4'b0000;
      alert_valid <= 4'b0000;
      stat_byte <= 4'b0000;
    end else begin
      feed_ready <= engine_feed_ready;
      hdr_ready <= engine_hdr_ready;
      cfg_ready <= engine_cfg_ready;
      cfg_rvalid <= engine_cfg_rvalid;
      alert_valid <= engine_alert_valid;
      stat_byte <= engine_stat_byte;
    end
  end

  always_ff @(posedge clk) begin
    cfg_rdata <= engine_cfg_rdata;
    alert_data <= engine_alert_data;
  end

  // ingress and parsing
  logic         enable;
  logic [3:0]   skip;
  logic [3:0]   discard;
  logic         packet_taken;

  logic         beat_valid;
  logic [1:0]   beat_engine;
  logic [127:0] beat_data;
  logic [3:0]   beat_index;
  logic         beat_last;
  logic [4:0]   beat_bytes;
  logic [7:0]   beat_flow;
  logic         beat_flow_start;
  logic [1:0]   beat_zone;
  logic [7:0]   beat_tag;

  logic [3:0]   parse_release;
  logic [3:0]   steer_release;
  logic [3:0]   header_done;
  logic [3:0]   header_waiting;
  logic [3:0]   header_spare;
  logic [3:0]   ingress_busy;

  logic         record_valid;
  logic [1:0]   record_engine;
  logic [7:0]   record_tag;
  logic [7:0]   record_flow;
  logic [1:0]   record_zone;
  logic         record_ipv4;
  logic [7:0]   record_proto;
  logic [31:0]  record_src;
  logic [31:0]  record_dst;
  logic         record_ports;
  logic [15:0]  record_sport;
  logic [15:0]  record_dport;
  logic         record_flags_valid;
  logic [7:0]   record_flags;

  rpe_ingress #(
    .QUEUE_DEPTH (QUEUE_DEPTH)
  ) u_ingress (
    .clk                 (clk),
    .rst_n               (unit_reset_n),
    .enable              (enable),
    .skip                (skip),
    .s_axis_tdata        (s_axis_tdata),
    .s_axis_tkeep        (s_axis_tkeep),
    .s_axis_tlast        (s_axis_tlast),
    .s_axis_tuser        (s_axis_tuser),
    .s_axis_tvalid       (s_axis_tvalid),
    .s_axis_tready       (s_axis_tready),
    .s_axis_engine_ready (s_axis_engine_ready),
    .beat_valid          (beat_valid),
    .beat_engine         (beat_engine),
    .beat_data           (beat_data),
    .beat_index          (beat_index),
    .beat_last           (beat_last),
    .beat_bytes          (beat_bytes),
    .beat_flow           (beat_flow),
    .beat_flow_start     (beat_flow_start),
    .beat_zone           (beat_zone),
    .beat_tag            (beat_tag),
    .parse_release       (parse_release),
    .steer_release       (steer_release),
    .header_done         (header_done),
    .header_waiting      (header_waiting),
    .header_spare        (header_spare),
    .discard             (discard),
    .packet_taken        (packet_taken),
    .busy                (ingress_busy)
  );

  logic         entry_valid;
  logic [1:0]   entry_engine;
  logic [127:0] entry_data;
  logic [3:0]   entry_lanes;
  logic [4:0]   entry_bytes;
  logic         entry_sop;
  logic         entry_eop;
  logic [7:0]   entry_flow;
  logic         entry_flow_start;
  logic [1:0]   entry_zone;
  logic [7:0]   entry_tag;

  rpe_parser u_parser (
    .clk                (clk),
    .rst_n              (unit_reset_n),
    .beat_valid         (beat_valid),
    .beat_engine        (beat_engine),
    .beat_data          (beat_data),
    .beat_index         (beat_index),
    .beat_last          (beat_last),
    .beat_bytes         (beat_bytes),
    .beat_flow          (beat_flow),
    .beat_flow_start    (beat_flow_start),
    .beat_zone          (beat_zone),
    .beat_tag           (beat_tag),
    .entry_valid        (entry_valid),
    .entry_engine       (entry_engine),
    .entry_data         (entry_data),
    .entry_lanes        (entry_lanes),
    .entry_bytes        (entry_bytes),
    .entry_sop          (entry_sop),
    .entry_eop          (entry_eop),
    .entry_flow         (entry_flow),
    .entry_flow_start   (entry_flow_start),
    .entry_zone         (entry_zone),
    .entry_tag          (entry_tag),
    .release_engine     (parse_release),
    .header_done        (header_done),
    .record_valid       (record_valid),
    .record_engine      (record_engine),
    .record_tag         (record_tag),
    .record_flow        (record_flow),
    .record_zone        (record_zone),
    .record_ipv4        (record_ipv4),
    .record_proto       (record_proto),
    .record_src         (record_src),
    .record_dst         (record_dst),
    .record_ports       (record_ports),
    .record_sport       (record_sport),
    .record_dport       (record_dport),
    .record_flags_valid (record_flags_valid),
    .record_flags       (record_flags)
  );

  // payload to the engines
  logic [3:0]  feed_valid;
  logic [31:0] feed_data [4];
  logic [2:0]  feed_count [4];
  logic [3:0]  feed_sop;
  logic [3:0]  feed_eop;
  logic [7:0]  feed_flow [4];
  logic [3:0]  feed_flow_start;
  logic [1:0]  feed_zone [4];
  logic [7:0]  feed_tag [4];
  logic [3:0]  steer_busy;

  rpe_steer #(
    .QUEUE_DEPTH (QUEUE_DEPTH)
  ) u_steer (
    .clk              (clk),
    .rst_n            (unit_reset_n),
    .scan_mode        (scan_mode),
    .entry_valid      (entry_valid),
    .entry_engine     (entry_engine),
    .entry_data       (entry_data),
    .entry_lanes      (entry_lanes),
    .entry_bytes      (entry_bytes),
    .entry_sop        (entry_sop),
    .entry_eop        (entry_eop),
    .entry_flow       (entry_flow),
    .entry_flow_start (entry_flow_start),
    .entry_zone       (entry_zone),
    .entry_tag        (entry_tag),
    .release_engine   (steer_release),
    .feed_valid       (feed_valid),
    .feed_data        (feed_data),
    .feed_count       (feed_count),
    .feed_sop         (feed_sop),
    .feed_eop         (feed_eop),
    .feed_flow        (feed_flow),
    .feed_flow_start  (feed_flow_start),
    .feed_zone        (feed_zone),
    .feed_tag         (feed_tag),
    .feed_ready       (feed_ready),
    .busy             (steer_busy)
  );

  // header decisions
  logic [31:0]  prefix_value [8];
  logic [5:0]   prefix_length [8];
  logic [15:0]  range_low [8];
  logic [15:0]  range_high [8];

  logic         table_valid;
  logic         table_write;
  logic [1:0]   table_macro;
  logic [5:0]   table_row;
  logic [2:0]   table_word;
  logic [255:0] table_wdata;
  logic [31:0]  table_rdata;

  logic [3:0]   hdr_valid;
  logic [3:0]   hdr_index [4];
  logic [15:0]  hdr_slice [4];
  logic [7:0]   hdr_tag [4];

  logic         header_alert_valid;
  logic [63:0]  header_alert_data;
  logic         header_alert_ready;
  logic         decision;
  logic [3:0]   header_busy;

  rpe_header_match u_header_match (
    .clk                (clk),
    .rst_n              (unit_reset_n),
    .record_valid       (record_valid),
    .record_engine      (record_engine),
    .record_tag         (record_tag),
    .record_flow        (record_flow),
    .record_zone        (record_zone),
    .record_ipv4        (record_ipv4),
    .record_proto       (record_proto),
    .record_src         (record_src),
    .record_dst         (record_dst),
    .record_ports       (record_ports),
    .record_sport       (record_sport),
    .record_dport       (record_dport),
    .record_flags_valid (record_flags_valid),
    .record_flags       (record_flags),
    .header_waiting     (header_waiting),
    .header_spare       (header_spare),
    .prefix_value       (prefix_value),
    .prefix_length      (prefix_length),
    .range_low          (range_low),
    .range_high         (range_high),
    .table_valid        (table_valid),
    .table_write        (table_write),
    .table_macro        (table_macro),
    .table_row          (table_row),
    .table_word         (table_word),
    .table_wdata        (table_wdata),
    .table_rdata        (table_rdata),
    .hdr_valid          (hdr_valid),
    .hdr_index          (hdr_index),
    .hdr_slice          (hdr_slice),
    .hdr_tag            (hdr_tag),
    .hdr_ready          (hdr_ready),
    .alert_valid        (header_alert_valid),
    .alert_data         (header_alert_data),
    .alert_ready        (header_alert_ready),
    .decision           (decision),
    .busy               (header_busy)
  );

  // alerts
  logic [3:0] alert_ready;
  logic       alert_sent;
  logic [3:0] alert_busy;

  rpe_alert_merge u_alert_merge (
    .clk           (clk),
    .rst_n         (unit_reset_n),
    .scan_mode     (scan_mode),
    .skip          (skip),
    .engine_valid  (alert_valid),
    .engine_data   (alert_data),
    .engine_ready  (alert_ready),
    .header_valid  (header_alert_valid),
    .header_data   (header_alert_data),
    .header_ready  (header_alert_ready),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tready (m_axis_tready),
    .alert_sent    (alert_sent),
    .busy          (alert_busy)
  );

  // an engine is idle when no unit holds a beat, word, header, vector or alert of it
  logic [3:0] idle;

  always_ff @(posedge clk) begin
    idle <= ~(ingress_busy | steer_busy | header_busy | alert_busy);
  end

  // register access
  logic        request;
  logic        request_write;
  logic [19:0] request_address;
  logic [31:0] request_wdata;
  logic        core_busy;
  logic        core_done;
  logic [31:0] core_rdata;
  logic        core_reset;

  // the AXI4-Lite side takes the core reset only from flops that rst_n never clears directly, because the
  // synchronizer's output falls at any moment against lite_clk. it is held three clk cycles past the units'
  // reset, so even the shortest reset spans two lite_clk edges, and the control unit takes no request
  // until the front end has answered the one it held
  assign core_reset = !(unit_reset_n && (&unit_reset_held_n));

  rpe_lite_slave u_lite_slave (
    .lite_clk        (lite_clk),
    .lite_rst_n      (lite_reset_n),
    .s_axil_awaddr   (s_axil_awaddr),
    .s_axil_awvalid  (s_axil_awvalid),
    .s_axil_awready  (s_axil_awready),
    .s_axil_wdata    (s_axil_wdata),
    .s_axil_wvalid   (s_axil_wvalid),
    .s_axil_wready   (s_axil_wready),
    .s_axil_bresp    (s_axil_bresp),
    .s_axil_bvalid   (s_axil_bvalid),
    .s_axil_bready   (s_axil_bready),
    .s_axil_araddr   (s_axil_araddr),
    .s_axil_arvalid  (s_axil_arvalid),
    .s_axil_arready  (s_axil_arready),
    .s_axil_rdata    (s_axil_rdata),
    .s_axil_rresp    (s_axil_rresp),
    .s_axil_rvalid   (s_axil_rvalid),
    .s_axil_rready   (s_axil_rready),
    .request         (request),
    .request_write   (request_write),
    .request_address (request_address),
    .request_wdata   (request_wdata),
    .core_busy       (core_busy),
    .core_done       (core_done),
    .core_rdata      (core_rdata),
    .core_reset      (core_reset)
  );

  logic core_request;

  assign core_request = request && !core_reset;

  logic [3:0]  cfg_valid;
  logic        cfg_write;
  logic [15:0] cfg_addr;
  logic [31:0] cfg_wdata;

  rpe_config #(
    .GROUPS (GROUPS)
  ) u_config (
    .clk             (clk),
    .rst_n           (unit_reset_n),
    .request         (core_request),
    .request_write   (request_write),
    .request_address (request_address),
    .request_wdata   (request_wdata),
    .core_busy       (core_busy),
    .core_done       (core_done),
    .core_rdata      (core_rdata),
    .enable          (enable),
    .skip            (skip),
    .discard         (discard),
    .idle            (idle),
    .byte_scanned    (stat_byte),
    .decision        (decision),
    .packet_taken    (packet_taken),
    .alert_sent      (alert_sent),
    .prefix_value    (prefix_value),
    .prefix_length   (prefix_length),
    .range_low       (range_low),
    .range_high      (range_high),
    .table_valid     (table_valid),
    .table_write     (table_write),
    .table_macro     (table_macro),
    .table_row       (table_row),
    .table_word      (table_word),
    .table_wdata     (table_wdata),
    .table_rdata     (table_rdata),
    .cfg_valid       (cfg_valid),
    .cfg_write       (cfg_write),
    .cfg_addr        (cfg_addr),
    .cfg_wdata       (cfg_wdata),
    .cfg_ready       (cfg_ready),
    .cfg_rvalid      (cfg_rvalid),
    .cfg_rdata       (cfg_rdata)
  );

  // scan engines
  rpe_engine u_engine_0 (
    .clk             (clk),
    .rst_n           (engine_reset_n),
    .feed_valid      (feed_valid[0]),
    .feed_data       (feed_data[0]),
    .feed_count      (feed_count[0]),
    .feed_sop        (feed_sop[0]),
    .feed_eop        (feed_eop[0]),
    .feed_flow       (feed_flow[0]),
    .feed_flow_start (feed_flow_start[0]),
    .feed_zone       (feed_zone[0]),
    .feed_tag        (feed_tag[0]),
    .feed_ready      (engine_feed_ready[0]),
    .hdr_valid       (hdr_valid[0]),
    .hdr_index       (hdr_index[0]),
    .hdr_slice       (hdr_slice[0]),
    .hdr_tag         (hdr_tag[0]),
    .hdr_ready       (engine_hdr_ready[0]),
    .cfg_valid       (cfg_valid[0]),
    .cfg_write       (cfg_write),
    .cfg_addr        (cfg_addr),
    .cfg_wdata       (cfg_wdata),
    .cfg_ready       (engine_cfg_ready[0]),
    .cfg_rvalid      (engine_cfg_rvalid[0]),
    .cfg_rdata       (engine_cfg_rdata[0]),
    .alert_valid     (engine_alert_valid[0]),
    .alert_data      (engine_alert_data[0]),
    .alert_ready     (alert_ready[0]),
    .stat_byte       (engine_stat_byte[0]),
    .scan_en         (scan_en),
    .scan_mode       (scan_mode),
    .scan_in         (scan_in[3:0]),
    .scan_out        (scan_out[3:0])
  );

  rpe_engine u_engine_1 (
    .clk             (clk),
    .rst_n           (engine_reset_n),
    .feed_valid      (feed_valid[1]),
    .feed_data       (feed_data[1]),
    .feed_count      (feed_count[1]),
    .feed_sop        (feed_sop[1]),
    .feed_eop        (feed_eop[1]),
    .feed_flow       (feed_flow[1]),
    .feed_flow_start (feed_flow_start[1]),
    .feed_zone       (feed_zone[1]),
    .feed_tag        (feed_tag[1]),
    .feed_ready      (engine_feed_ready[1]),
    .hdr_valid       (hdr_valid[1]),
    .hdr_index       (hdr_index[1]),
    .hdr_slice       (hdr_slice[1]),
    .hdr_tag         (hdr_tag[1]),
    .hdr_ready       (engine_hdr_ready[1]),
    .cfg_valid       (cfg_valid[1]),
    .cfg_write       (cfg_write),
    .cfg_addr        (cfg_addr),
    .cfg_wdata       (cfg_wdata),
    .cfg_ready       (engine_cfg_ready[1]),
    .cfg_rvalid      (engine_cfg_rvalid[1]),
    .cfg_rdata       (engine_cfg_rdata[1]),
    .alert_valid     (engine_alert_valid[1]),
    .alert_data      (engine_alert_data[1]),
    .alert_ready     (alert_ready[1]),
    .stat_byte       (engine_stat_byte[1]),
    .scan_en         (scan_en),
    .scan_mode       (scan_mode),
    .scan_in         (scan_in[7:4]),
    .scan_out        (scan_out[7:4])
  );

  rpe_engine u_engine_2 (
    .clk             (clk),
    .rst_n           (engine_reset_n),
    .feed_valid      (feed_valid[2]),
    .feed_data       (feed_data[2]),
    .feed_count      (feed_count[2]),
    .feed_sop        (feed_sop[2]),
    .feed_eop        (feed_eop[2]),
    .feed_flow       (feed_flow[2]),
    .feed_flow_start (feed_flow_start[2]),
    .feed_zone       (feed_zone[2]),
    .feed_tag        (feed_tag[2]),
    .feed_ready      (engine_feed_ready[2]),
    .hdr_valid       (hdr_valid[2]),
    .hdr_index       (hdr_index[2]),
    .hdr_slice       (hdr_slice[2]),
    .hdr_tag         (hdr_tag[2]),
    .hdr_ready       (engine_hdr_ready[2]),
    .cfg_valid       (cfg_valid[2]),
    .cfg_write       (cfg_write),
    .cfg_addr        (cfg_addr),
    .cfg_wdata       (cfg_wdata),
    .cfg_ready       (engine_cfg_ready[2]),
    .cfg_rvalid      (engine_cfg_rvalid[2]),
    .cfg_rdata       (engine_cfg_rdata[2]),
    .alert_valid     (engine_alert_valid[2]),
    .alert_data      (engine_alert_data[2]),
    .alert_ready     (alert_ready[2]),
    .stat_byte       (engine_stat_byte[2]),
    .scan_en         (scan_en),
    .scan_mode       (scan_mode),
    .scan_in         (scan_in[11:8]),
    .scan_out        (scan_out[11:8])
  );

  rpe_engine u_engine_3 (
    .clk             (clk),
    .rst_n           (engine_reset_n),
    .feed_valid      (feed_valid[3]),
    .feed_data       (feed_data[3]),
    .feed_count      (feed_count[3]),
    .feed_sop        (feed_sop[3]),
    .feed_eop        (feed_eop[3]),
    .feed_flow       (feed_flow[3]),
    .feed_flow_start (feed_flow_start[3]),
    .feed_zone       (feed_zone[3]),
    .feed_tag        (feed_tag[3]),
    .feed_ready      (engine_feed_ready[3]),
    .hdr_valid       (hdr_valid[3]),
    .hdr_index       (hdr_index[3]),
    .hdr_slice       (hdr_slice[3]),
    .hdr_tag         (hdr_tag[3]),
    .hdr_ready       (engine_hdr_ready[3]),
    .cfg_valid       (cfg_valid[3]),
    .cfg_write       (cfg_write),
    .cfg_addr        (cfg_addr),
    .cfg_wdata       (cfg_wdata),
    .cfg_ready       (engine_cfg_ready[3]),
    .cfg_rvalid      (engine_cfg_rvalid[3]),
    .cfg_rdata       (engine_cfg_rdata[3]),
    .alert_valid     (engine_alert_valid[3]),
    .alert_data      (engine_alert_data[3]),
    .alert_ready     (alert_ready[3]),
    .stat_byte       (engine_stat_byte[3]),
    .scan_en         (scan_en),
    .scan_mode       (scan_mode),
    .scan_in         (scan_in[15:12]),
    .scan_out        (scan_out[15:12])
  );

  // pass-through
  rpe_passthrough u_passthrough (
    .pt_clk (pt_clk),
    .pt_in  (pt_in),
    .pt_out (pt_out)
  );

  // top chains are stitched after placement
  assign scan_out[20:16] = 5'd0;

endmodule

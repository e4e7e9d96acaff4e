module rpe_engine #(
  parameter int GROUPS = 8
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        feed_valid,
  input  logic [31:0] feed_data,
  input  logic [2:0]  feed_count,
  input  logic        feed_sop,
  input  logic        feed_eop,
  input  logic [7:0]  feed_flow,
  input  logic        feed_flow_start,
  input  logic [1:0]  feed_zone,
  input  logic [7:0]  feed_tag,
  output logic        feed_ready,

  input  logic        hdr_valid,
  input  logic [3:0]  hdr_index,
  input  logic [15:0] hdr_slice,
  input  logic [7:0]  hdr_tag,
  output logic        hdr_ready,

  input  logic        cfg_valid,
  input  logic        cfg_write,
  input  logic [15:0] cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic        cfg_ready,
  output logic        cfg_rvalid,
  output logic [31:0] cfg_rdata,

  output logic        alert_valid,
  output logic [41:0] alert_data,
  input  logic        alert_ready,

  output logic        stat_byte,

  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic [3:0]  scan_in,
  output logic [3:0]  scan_out
);

  logic                  core_rst_n;

  logic                  alloc_request;
  logic [7:0]            alloc_flow;
  logic                  alloc_flow_start;
  logic [1:0]            alloc_zone;
  logic [7:0]            alloc_tag;
  logic                  alloc_grant;

  logic                  packet_ready;
  logic                  packet_continues;
  logic [1:0]            packet_record;
  logic [7*GROUPS-1:0]   packet_states;
  logic                  packet_start;

  logic                  class_valid;
  logic                  class_scan;
  logic                  class_first;
  logic                  class_last;
  logic                  class_restore;
  logic [1:0]            class_record;
  logic [7*GROUPS-1:0]   class_restore_states;
  logic [GROUPS-1:0]     class_cfg_bank;
  logic [31:0]           class_data;

  logic                  queue_push;
  logic [6*GROUPS+18:0]  queue_entry;
  logic                  queue_pop;
  logic [1:0]            credit_return;

  logic                  scan_end;
  logic [1:0]            scan_end_record;
  logic [7*GROUPS-1:0]   scan_end_states;

  logic [1:0]            combine_record;
  logic                  combine_continues;
  logic [63:0]           combine_bitmap;
  logic [7:0]            combine_flow;
  logic [1:0]            combine_zone;
  logic [7:0]            combine_tag;
  logic                  content_end;
  logic [1:0]            content_end_record;
  logic [63:0]           content_end_bitmap;

  logic                  candidate_push;
  logic [51:0]           candidate_entry;
  logic                  candidate_pop;

  logic                  head_complete;
  logic [7:0]            head_tag;
  logic [7:0]            lookup_rule;
  logic                  lookup_hit;
  logic                  head_pop;
  logic                  tag_error;

  logic                  table_write;
  logic [7:0]            table_row;
  logic [63:0]           narrow_wdata;
  logic [127:0]          wide_wdata;
  logic                  scan_request;
  logic                  scan_class;
  logic [2:0]            scan_group;
  logic                  scan_grant;
  logic                  class_done;
  logic                  bank_done;
  logic [64*GROUPS-1:0]  bank_rdata;
  logic                  accept_request;
  logic                  accept_grant;
  logic                  accept_done;
  logic [63:0]           accept_rdata;
  logic                  rule_request;
  logic                  rule_grant;
  logic                  rule_done;
  logic [127:0]          rule_rdata;
  logic                  context_request;
  logic                  context_grant;
  logic                  context_done;
  logic [127:0]          context_rdata;
  logic                  context_clear;

  // reset arrives registered from the top and is registered once more here
  always_ff @(posedge clk) begin
    core_rst_n <= rst_n;
  end

  rpe_feed #(
    .GROUPS (GROUPS)
  ) u_feed (
    .clk                  (clk),
    .rst_n                (core_rst_n),
    .feed_valid           (feed_valid),
    .feed_data            (feed_data),
    .feed_count           (feed_count),
    .feed_sop             (feed_sop),
    .feed_eop             (feed_eop),
    .feed_flow            (feed_flow),
    .feed_flow_start      (feed_flow_start),
    .feed_zone            (feed_zone),
    .feed_tag             (feed_tag),
    .feed_ready           (feed_ready),
    .alloc_request        (alloc_request),
    .alloc_flow           (alloc_flow),
    .alloc_flow_start     (alloc_flow_start),
    .alloc_zone           (alloc_zone),
    .alloc_tag            (alloc_tag),
    .alloc_grant          (alloc_grant),
    .packet_ready         (packet_ready),
    .packet_continues     (packet_continues),
    .packet_record        (packet_record),
    .packet_states        (packet_states),
    .packet_start         (packet_start),
    .credit_return        (credit_return),
    .cfg_request          (scan_request),
    .cfg_class            (scan_class),
    .cfg_group            (scan_group),
    .cfg_write            (table_write),
    .cfg_row              (table_row),
    .cfg_wdata            (narrow_wdata[63:32]),
    .cfg_grant            (scan_grant),
    .cfg_class_done       (class_done),
    .class_valid          (class_valid),
    .class_scan           (class_scan),
    .class_first          (class_first),
    .class_last           (class_last),
    .class_restore        (class_restore),
    .class_record         (class_record),
    .class_restore_states (class_restore_states),
    .class_cfg_bank       (class_cfg_bank),
    .class_data           (class_data)
  );

  rpe_scan #(
    .GROUPS (GROUPS)
  ) u_scan (
    .clk                  (clk),
    .rst_n                (core_rst_n),
    .class_valid          (class_valid),
    .class_scan           (class_scan),
    .class_first          (class_first),
    .class_last           (class_last),
    .class_restore        (class_restore),
    .class_record         (class_record),
    .class_restore_states (class_restore_states),
    .class_cfg_bank       (class_cfg_bank),
    .class_data           (class_data),
    .cfg_write            (table_write),
    .cfg_row              (table_row),
    .cfg_wdata            (narrow_wdata),
    .bank_rdata           (bank_rdata),
    .cfg_bank_done        (bank_done),
    .queue_push           (queue_push),
    .queue_entry          (queue_entry),
    .credit_return        (credit_return),
    .queue_pop            (queue_pop),
    .scan_end             (scan_end),
    .scan_end_record      (scan_end_record),
    .scan_end_states      (scan_end_states),
    .stat_byte            (stat_byte)
  );

  rpe_context #(
    .GROUPS (GROUPS)
  ) u_context (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .alloc_request      (alloc_request),
    .alloc_flow         (alloc_flow),
    .alloc_flow_start   (alloc_flow_start),
    .alloc_zone         (alloc_zone),
    .alloc_tag          (alloc_tag),
    .alloc_grant        (alloc_grant),
    .packet_ready       (packet_ready),
    .packet_continues   (packet_continues),
    .packet_record      (packet_record),
    .packet_states      (packet_states),
    .packet_start       (packet_start),
    .scan_end           (scan_end),
    .scan_end_record    (scan_end_record),
    .scan_end_states    (scan_end_states),
    .combine_record     (combine_record),
    .combine_continues  (combine_continues),
    .combine_bitmap     (combine_bitmap),
    .combine_flow       (combine_flow),
    .combine_zone       (combine_zone),
    .combine_tag        (combine_tag),
    .content_end        (content_end),
    .content_end_record (content_end_record),
    .content_end_bitmap (content_end_bitmap),
    .cfg_request        (context_request),
    .cfg_row            (table_row),
    .cfg_grant          (context_grant),
    .cfg_done           (context_done),
    .context_rdata      (context_rdata),
    .context_clear      (context_clear)
  );

  rpe_combine #(
    .GROUPS (GROUPS)
  ) u_combine (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .queue_push         (queue_push),
    .queue_entry        (queue_entry),
    .queue_pop          (queue_pop),
    .combine_record     (combine_record),
    .combine_continues  (combine_continues),
    .combine_bitmap     (combine_bitmap),
    .combine_flow       (combine_flow),
    .combine_zone       (combine_zone),
    .combine_tag        (combine_tag),
    .content_end        (content_end),
    .content_end_record (content_end_record),
    .content_end_bitmap (content_end_bitmap),
    .candidate_push     (candidate_push),
    .candidate_entry    (candidate_entry),
    .candidate_pop      (candidate_pop),
    .cfg_accept_request (accept_request),
    .cfg_rule_request   (rule_request),
    .cfg_write          (table_write),
    .cfg_row            (table_row),
    .cfg_accept_wdata   (narrow_wdata),
    .cfg_rule_wdata     (wide_wdata),
    .cfg_accept_grant   (accept_grant),
    .cfg_rule_grant     (rule_grant),
    .cfg_accept_done    (accept_done),
    .cfg_rule_done      (rule_done),
    .accept_rdata       (accept_rdata),
    .rule_rdata         (rule_rdata)
  );

  rpe_header_queue u_header_queue (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_mode     (scan_mode),
    .hdr_valid     (hdr_valid),
    .hdr_index     (hdr_index),
    .hdr_slice     (hdr_slice),
    .hdr_tag       (hdr_tag),
    .hdr_ready     (hdr_ready),
    .head_complete (head_complete),
    .head_tag      (head_tag),
    .lookup_rule   (lookup_rule),
    .lookup_hit    (lookup_hit),
    .head_pop      (head_pop)
  );

  rpe_alert_stage u_alert_stage (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .candidate_push  (candidate_push),
    .candidate_entry (candidate_entry),
    .candidate_pop   (candidate_pop),
    .head_complete   (head_complete),
    .head_tag        (head_tag),
    .lookup_rule     (lookup_rule),
    .lookup_hit      (lookup_hit),
    .head_pop        (head_pop),
    .alert_valid     (alert_valid),
    .alert_data      (alert_data),
    .alert_ready     (alert_ready),
    .tag_error       (tag_error)
  );

  rpe_engine_config #(
    .GROUPS (GROUPS)
  ) u_config (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .cfg_valid       (cfg_valid),
    .cfg_write       (cfg_write),
    .cfg_addr        (cfg_addr),
    .cfg_wdata       (cfg_wdata),
    .cfg_ready       (cfg_ready),
    .cfg_rvalid      (cfg_rvalid),
    .cfg_rdata       (cfg_rdata),
    .table_write     (table_write),
    .table_row       (table_row),
    .narrow_wdata    (narrow_wdata),
    .wide_wdata      (wide_wdata),
    .scan_request    (scan_request),
    .scan_class      (scan_class),
    .scan_group      (scan_group),
    .scan_grant      (scan_grant),
    .class_done      (class_done),
    .bank_done       (bank_done),
    .class_rdata     (class_data),
    .bank_rdata      (bank_rdata),
    .accept_request  (accept_request),
    .accept_grant    (accept_grant),
    .accept_done     (accept_done),
    .accept_rdata    (accept_rdata),
    .rule_request    (rule_request),
    .rule_grant      (rule_grant),
    .rule_done       (rule_done),
    .rule_rdata      (rule_rdata),
    .context_request (context_request),
    .context_grant   (context_grant),
    .context_done    (context_done),
    .context_rdata   (context_rdata),
    .context_clear   (context_clear),
    .tag_error       (tag_error)
  );

  // scan chains are stitched after placement
  assign scan_out = 4'b0000;

endmodule

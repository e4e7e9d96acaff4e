module rpe_combine #(
  parameter int GROUPS = 8
) (
  input  logic                  clk,
  input  logic                  rst_n,

  input  logic                  queue_push,
  input  logic [6*GROUPS+18:0]  queue_entry,
  output logic                  queue_pop,

  output logic [1:0]            combine_record,
  input  logic                  combine_continues,
  input  logic [63:0]           combine_bitmap,
  input  logic [7:0]            combine_flow,
  input  logic [1:0]            combine_zone,
  input  logic [7:0]            combine_tag,

  output logic                  content_end,
  output logic [1:0]            content_end_record,
  output logic [63:0]           content_end_bitmap,

  output logic                  candidate_push,
  output logic [51:0]           candidate_entry,
  input  logic                  candidate_pop,

  input  logic                  cfg_accept_request,
  input  logic                  cfg_rule_request,
  input  logic                  cfg_write,
  input  logic [7:0]            cfg_row,
  input  logic [63:0]           cfg_accept_wdata,
  input  logic [127:0]          cfg_rule_wdata,
  output logic                  cfg_accept_grant,
  output logic                  cfg_rule_grant,
  output logic                  cfg_accept_done,
  output logic                  cfg_rule_done,
  output logic [63:0]           accept_rdata,
  output logic [127:0]          rule_rdata
);

  localparam int QueueDepth = 8;
  localparam int RowDepth = 2;
  localparam int CandidateDepth = 8;

  typedef struct packed {
    logic              last;
    logic [GROUPS-1:0] hit;
    logic [5*GROUPS-1:0] state;
    logic [15:0]       offset;
    logic [1:0]        record;
  } accept_entry_t;

  typedef struct packed {
    logic        last;
    logic [3:0]  pair_valid;
    logic [3:0][5:0] content_bit;
    logic [3:0][7:0] rule;
    logic [15:0] offset;
    logic [1:0]  record;
  } row_entry_t;

  accept_entry_t    queue_head;
  logic             queue_not_empty;

  logic [GROUPS-1:0] issued;
  logic [GROUPS-1:0] pending;
  logic [GROUPS-1:0] lowest;
  logic [2:0]        lowest_group;
  logic              row_issue;
  logic              row_read;
  logic [7:0]        accept_address;
  logic [1:0]        row_credits;

  logic             fetch_valid;
  logic             fetch_read;
  logic             fetch_last;
  logic [15:0]      fetch_offset;
  logic [1:0]       fetch_record;
  row_entry_t       fetched_row;

  row_entry_t       row_head;
  logic             row_not_empty;
  logic             row_pop;
  logic [3:0]       pairs_done;
  logic [3:0]       pairs_left;
  logic [3:0]       lowest_pair;
  logic [1:0]       pair;
  logic             pair_issue;
  logic             end_issue;
  logic             token_issue;
  logic             check_issue;
  logic             packet_open;
  logic [63:0]      bitmap;
  logic [63:0]      bitmap_base;
  logic [63:0]      bitmap_next;
  logic [3:0]       candidate_credits;

  logic             check_valid;
  logic             check_pair;
  logic             check_last;
  logic [7:0]       check_rule;
  logic [15:0]      check_offset;
  logic [63:0]      check_bitmap;
  logic [7:0]       check_flow;
  logic [1:0]       check_zone;
  logic [7:0]       check_tag;
  logic             content_met;

  // accept queue
  rpe_fifo #(
    .WIDTH ($bits(accept_entry_t)),
    .DEPTH (QueueDepth)
  ) u_accept_queue (
    .clk       (clk),
    .rst_n     (rst_n),
    .push      (queue_push),
    .push_data (queue_entry),
    .pop       (queue_pop),
    .head      (queue_head),
    .not_empty (queue_not_empty)
  );

  // accept table read
  assign pending = queue_head.hit & ~issued;
  assign lowest = pending & (~pending + GROUPS'(1));

  always_comb begin
    lowest_group = '0;
    for (int g = GROUPS - 1; g >= 0; g--) begin
      if (pending[g]) begin
        lowest_group = 3'(g);
      end
    end
  end

  assign cfg_accept_grant = cfg_accept_request;
  assign row_issue = queue_not_empty & (row_credits != 2'd0) & !cfg_accept_request;
  assign row_read = row_issue & (pending != '0);
  assign queue_pop = row_issue & (pending == lowest);
  assign accept_address = cfg_accept_request ? cfg_row : {lowest_group, queue_head.state[5*lowest_group +: 5]};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issued <= '0;
    end else if (queue_pop) begin
      issued <= '0;
    end else if (row_issue) begin
      issued <= issued | lowest;
    end
  end

  rpe_sram_256x64 u_accept_table (
    .clk   (clk),
    .ce    (row_read | cfg_accept_request),
    .we    (cfg_accept_request & cfg_write),
    .addr  (accept_address),
    .wdata (cfg_accept_wdata),
    .rdata (accept_rdata)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetch_valid <= 1'b0;
      fetch_read <= 1'b0;
      fetch_last <= 1'b0;
      cfg_accept_done <= 1'b0;
    end else begin
      fetch_valid <= row_issue;
      fetch_read <= row_read;
      fetch_last <= queue_pop & queue_head.last;
      cfg_accept_done <= cfg_accept_request;
    end
  end

  always_ff @(posedge clk) begin
    fetch_offset <= queue_head.offset;
    fetch_record <= queue_head.record;
  end

  // accept row buffer
  always_comb begin
    fetched_row.last = fetch_last;
    for (int p = 0; p < 4; p++) begin
      fetched_row.pair_valid[p] = fetch_read & accept_rdata[16*p + 15];
      fetched_row.content_bit[p] = accept_rdata[16*p + 8 +: 6];
      fetched_row.rule[p] = accept_rdata[16*p +: 8];
    end
    fetched_row.offset = fetch_offset;
    fetched_row.record = fetch_record;
  end

  rpe_fifo #(
    .WIDTH ($bits(row_entry_t)),
    .DEPTH (RowDepth)
  ) u_row_buffer (
    .clk       (clk),
    .rst_n     (rst_n),
    .push      (fetch_valid),
    .push_data (fetched_row),
    .pop       (row_pop),
    .head      (row_head),
    .not_empty (row_not_empty)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      row_credits <= 2'(RowDepth);
    end else begin
      row_credits <= row_credits - 2'(row_issue) + 2'(row_pop);
    end
  end

  // pair pick
  assign pairs_left = row_head.pair_valid & ~pairs_done;
  assign lowest_pair = pairs_left & (~pairs_left + 4'd1);

  always_comb begin
    pair = '0;
    for (int p = 3; p >= 0; p--) begin
      if (pairs_left[p]) begin
        pair = 2'(p);
      end
    end
  end

  assign cfg_rule_grant = cfg_rule_request;
  assign token_issue = row_not_empty & !cfg_rule_request & (candidate_credits != 4'd0);
  assign pair_issue = token_issue & (pairs_left != 4'd0);
  assign row_pop = token_issue & (pairs_left == lowest_pair);
  assign end_issue = row_pop & row_head.last;
  assign check_issue = pair_issue | end_issue;

  assign combine_record = row_head.record;

  // content bitmap
  // a packet that follows its own flow keeps the running bitmap, because its record holds no copy of it
  assign bitmap_base = packet_open | combine_continues ? bitmap : combine_bitmap;
  always_comb begin
    for (int b = 0; b < 64; b++) begin
      bitmap_next[b] = bitmap_base[b] | (pair_issue & row_head.content_bit[pair] == 6'(b));
    end
  end

  always_ff @(posedge clk) begin
    if (token_issue) begin
      bitmap <= bitmap_next;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pairs_done <= '0;
      packet_open <= 1'b0;
    end else begin
      if (row_pop) begin
        pairs_done <= '0;
      end else if (pair_issue) begin
        pairs_done <= pairs_done | lowest_pair;
      end
      if (end_issue) begin
        packet_open <= 1'b0;
      end else if (token_issue) begin
        packet_open <= 1'b1;
      end
    end
  end

  assign content_end = end_issue;
  assign content_end_record = row_head.record;
  assign content_end_bitmap = bitmap_next;

  rpe_sram_256x128 u_rule_table (
    .clk   (clk),
    .ce    (pair_issue | cfg_rule_request),
    .we    (cfg_rule_request & cfg_write),
    .addr  (cfg_rule_request ? cfg_row : row_head.rule[pair]),
    .wdata (cfg_rule_wdata),
    .rdata (rule_rdata)
  );

  // rule check
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      check_valid <= 1'b0;
      check_pair <= 1'b0;
      check_last <= 1'b0;
      cfg_rule_done <= 1'b0;
    end else begin
      check_valid <= check_issue;
      check_pair <= pair_issue;
      check_last <= end_issue;
      cfg_rule_done <= cfg_rule_request;
    end
  end

  always_ff @(posedge clk) begin
    check_rule <= row_head.rule[pair];
    check_offset <= row_head.offset;
    check_bitmap <= bitmap_next;
    check_flow <= combine_flow;
    check_zone <= combine_zone;
    check_tag <= combine_tag;
  end

  assign content_met = check_pair & rule_rdata[72] & ((rule_rdata[63:0] & ~check_bitmap) == 64'd0);

  assign candidate_push = check_valid & (content_met | check_last);
  assign candidate_entry = {content_met, check_last, check_rule, rule_rdata[71:64], check_offset, check_flow, check_zone, check_tag};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      candidate_credits <= 4'(CandidateDepth);
    end else begin
      candidate_credits <= candidate_credits - 4'(check_issue) + 4'(candidate_pop) + 4'(check_valid & !candidate_push);
    end
  end

endmodule

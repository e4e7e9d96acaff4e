module rpe_alert_stage (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        candidate_push,
  input  logic [51:0] candidate_entry,
  output logic        candidate_pop,

  input  logic        head_complete,
  input  logic [7:0]  head_tag,
  output logic [7:0]  lookup_rule,
  input  logic        lookup_hit,
  output logic        head_pop,

  output logic        alert_valid,
  output logic [41:0] alert_data,
  input  logic        alert_ready,

  output logic        tag_error
);

  localparam int CandidateDepth = 8;
  localparam int AlertCredits = 4;

  typedef struct packed {
    logic        content_met;
    logic        last;
    logic [7:0]  rule;
    logic [7:0]  header_rule;
    logic [15:0] offset;
    logic [7:0]  flow;
    logic [1:0]  zone;
    logic [7:0]  tag;
  } candidate_t;

  candidate_t   queue_head;
  logic         not_empty;
  candidate_t   head;
  logic         head_valid;
  logic         head_load;
  logic         credit_returned;
  logic [2:0]   credits;
  logic [255:0] fired;
  logic         tag_match;
  logic         proceed;
  logic         fire;

  rpe_fifo #(
    .WIDTH ($bits(candidate_t)),
    .DEPTH (CandidateDepth)
  ) u_candidates (
    .clk       (clk),
    .rst_n     (rst_n),
    .push      (candidate_push),
    .push_data (candidate_entry),
    .pop       (candidate_pop),
    .head      (queue_head),
    .not_empty (not_empty)
  );

  // head register
  assign head_load = not_empty & (!head_valid | proceed);
  assign candidate_pop = head_load;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
    end else if (head_load) begin
      head_valid <= 1'b1;
    end else if (proceed) begin
      head_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (head_load) begin
      head <= queue_head;
    end
  end

  // header check
  // a vector whose tag is not the packet's reads as no hits
  assign lookup_rule = head.header_rule;
  assign tag_match = head_tag == head.tag;
  assign proceed = head_valid & head_complete & (!head.content_met | credits != 3'd0);
  assign fire = proceed & head.content_met & tag_match & lookup_hit & !fired[head.rule];

  assign head_pop = proceed & head.last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fired <= '0;
    end else if (head_pop) begin
      fired <= '0;
    end else if (fire) begin
      fired[head.rule] <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tag_error <= 1'b0;
    end else if (proceed & !tag_match) begin
      tag_error <= 1'b1;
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
      assert (!proceed || tag_match);
    end
  end

  // alert port
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_returned <= 1'b0;
      credits <= 3'(AlertCredits);
      alert_valid <= 1'b0;
    end else begin
      credit_returned <= alert_ready;
      credits <= credits - 3'(fire) + 3'(credit_returned);
      alert_valid <= fire;
    end
  end

  always_ff @(posedge clk) begin
    if (fire) begin
      alert_data <= {head.offset, head.tag, head.zone, head.flow, head.rule};
    end
  end

endmodule

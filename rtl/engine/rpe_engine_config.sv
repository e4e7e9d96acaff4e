module rpe_engine_config #(
  parameter int GROUPS = 8
) (
  input  logic                  clk,
  input  logic                  rst_n,

  input  logic                  cfg_valid,
  input  logic                  cfg_write,
  input  logic [15:0]           cfg_addr,
  input  logic [31:0]           cfg_wdata,
  output logic                  cfg_ready,
  output logic                  cfg_rvalid,
  output logic [31:0]           cfg_rdata,

  output logic                  table_write,
  output logic [7:0]            table_row,
  output logic [63:0]           narrow_wdata,
  output logic [127:0]          wide_wdata,

  output logic                  scan_request,
  output logic                  scan_class,
  output logic [2:0]            scan_group,
  input  logic                  scan_grant,
  input  logic                  class_done,
  input  logic                  bank_done,
  input  logic [31:0]           class_rdata,
  input  logic [64*GROUPS-1:0]  bank_rdata,

  output logic                  accept_request,
  input  logic                  accept_grant,
  input  logic                  accept_done,
  input  logic [63:0]           accept_rdata,

  output logic                  rule_request,
  input  logic                  rule_grant,
  input  logic                  rule_done,
  input  logic [127:0]          rule_rdata,

  output logic                  context_request,
  input  logic                  context_grant,
  input  logic                  context_done,
  input  logic [127:0]          context_rdata,

  output logic                  context_clear,
  input  logic                  tag_error
);

  localparam logic [3:0] TableAccept = 4'd8;
  localparam logic [3:0] TableClass = 4'd9;
  localparam logic [3:0] TableContext = 4'd10;
  localparam logic [3:0] TableRule = 4'd11;
  localparam logic [3:0] TableControl = 4'd12;

  logic        request;
  logic [31:0] request_wdata;
  logic [3:0]  table_id;
  logic [1:0]  word;
  logic [31:0] staged [3];

  logic        is_bank;
  logic        is_accept;
  logic        is_class;
  logic        is_context;
  logic        is_rule;
  logic        is_control;
  logic [1:0]  last_word;
  logic        word_present;
  logic        memory_access;
  logic        memory_done;
  logic [31:0] memory_word;
  logic [31:0] direct_word;
  logic [63:0] bank_row;

  // port registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request <= 1'b0;
    end else begin
      request <= cfg_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (cfg_valid) begin
      table_write <= cfg_write;
      table_id <= cfg_addr[15:12];
      table_row <= cfg_addr[11:4];
      word <= cfg_addr[3:2];
      request_wdata <= cfg_wdata;
    end
  end

  // decode
  assign is_bank = !table_id[3] && int'(table_id[2:0]) < GROUPS;
  assign is_accept = table_id == TableAccept;
  assign is_class = table_id == TableClass;
  assign is_context = table_id == TableContext;
  assign is_rule = table_id == TableRule;
  assign is_control = table_id == TableControl;

  always_comb begin
    last_word = 2'd0;
    if (is_bank || is_accept) begin
      last_word = 2'd1;
    end else if (is_context || is_rule) begin
      last_word = 2'd3;
    end
  end

  // a write below the last word is only staged, and the context table takes no writes
  assign word_present = (is_bank | is_accept | is_class | is_context | is_rule) & (word <= last_word);
  assign memory_access = word_present & (table_write ? (word == last_word) & !is_context : 1'b1);

  // staging
  always_ff @(posedge clk) begin
    if (request && table_write && word_present && !is_context && word != last_word) begin
      staged[word] <= request_wdata;
    end
  end

  assign narrow_wdata = {request_wdata, staged[0]};
  assign wide_wdata = {request_wdata, staged[2], staged[1], staged[0]};
  assign scan_class = is_class;
  assign scan_group = table_id[2:0];

  // memory requests
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      scan_request <= 1'b0;
      accept_request <= 1'b0;
      rule_request <= 1'b0;
      context_request <= 1'b0;
    end else begin
      scan_request <= scan_request ? !scan_grant : request & memory_access & (is_bank | is_class);
      accept_request <= accept_request ? !accept_grant : request & memory_access & is_accept;
      rule_request <= rule_request ? !rule_grant : request & memory_access & is_rule;
      context_request <= context_request ? !context_grant : request & memory_access & is_context;
    end
  end

  assign context_clear = request & table_write & is_control & table_row == 8'd0 & word == 2'd0;

  // response
  assign memory_done = class_done | bank_done | accept_done | rule_done | context_done;
  assign bank_row = bank_rdata[64*table_id[2:0] +: 64];

  always_comb begin
    memory_word = class_rdata;
    if (is_bank) begin
      memory_word = bank_row[32*word[0] +: 32];
    end else if (is_accept) begin
      memory_word = accept_rdata[32*word[0] +: 32];
    end else if (is_context) begin
      memory_word = context_rdata[32*word +: 32];
    end else if (is_rule) begin
      memory_word = rule_rdata[32*word +: 32];
    end
  end

  assign direct_word = {31'd0, is_control & table_row == 8'd0 & word == 2'd0 & tag_error};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_ready <= 1'b0;
      cfg_rvalid <= 1'b0;
    end else begin
      cfg_ready <= memory_done | (request & !memory_access);
      cfg_rvalid <= !table_write & (memory_done | (request & !memory_access));
    end
  end

  always_ff @(posedge clk) begin
    if (memory_done) begin
      cfg_rdata <= table_write ? 32'd0 : memory_word;
    end else if (request) begin
      cfg_rdata <= table_write ? 32'd0 : direct_word;
    end
  end

endmodule

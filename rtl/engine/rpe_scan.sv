module rpe_scan #(
  parameter int GROUPS = 8
) (
  input  logic                  clk,
  input  logic                  rst_n,

  input  logic                  class_valid,
  input  logic                  class_scan,
  input  logic                  class_first,
  input  logic                  class_last,
  input  logic                  class_restore,
  input  logic [1:0]            class_record,
  input  logic [7*GROUPS-1:0]   class_restore_states,
  input  logic [GROUPS-1:0]     class_cfg_bank,
  input  logic [31:0]           class_data,

  input  logic                  cfg_write,
  input  logic [7:0]            cfg_row,
  input  logic [63:0]           cfg_wdata,
  output logic [64*GROUPS-1:0]  bank_rdata,
  output logic                  cfg_bank_done,

  output logic                  queue_push,
  output logic [6*GROUPS+18:0]  queue_entry,
  output logic [1:0]            credit_return,
  input  logic                  queue_pop,

  output logic                  scan_end,
  output logic [1:0]            scan_end_record,
  output logic [7*GROUPS-1:0]   scan_end_states,

  output logic                  stat_byte
);

  logic [GROUPS-1:0]     group_accept;
  logic [7*GROUPS-1:0]   group_state;

  logic                  transition_valid;
  logic                  transition_scan;
  logic                  transition_first;
  logic                  transition_last;
  logic [1:0]            transition_record;

  logic                  accept_valid;
  logic                  accept_scan;
  logic                  accept_first;
  logic                  accept_last;
  logic [1:0]            accept_record;
  logic [GROUPS-1:0]     accept_hit;
  logic [7*GROUPS-1:0]   accept_state;

  logic [32*GROUPS-1:0]  seen;
  logic [32*GROUPS-1:0]  seen_base;
  logic [32*GROUPS-1:0]  seen_set;
  logic [GROUPS-1:0]     new_accept;
  logic [15:0]           next_offset;
  logic [15:0]           offset;
  logic [5*GROUPS-1:0]   accept_index;
  logic [31:0]           seen_group;

  // transition loops
  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    rpe_dfa_group u_group (
      .clk           (clk),
      .rst_n         (rst_n),
      .scan_read     (class_scan),
      .restore       (class_restore),
      .restore_state (class_restore_states[7*g +: 7]),
      .byte_class    (class_data[4*g +: 4]),
      .cfg_access    (class_cfg_bank[g]),
      .cfg_write     (cfg_write),
      .cfg_row       (cfg_row),
      .cfg_wdata     (cfg_wdata),
      .bank_rdata    (bank_rdata[64*g +: 64]),
      .accept        (group_accept[g]),
      .state         (group_state[7*g +: 7])
    );
  end

  // transition stage slot
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      transition_valid <= 1'b0;
      transition_scan <= 1'b0;
      transition_first <= 1'b0;
      transition_last <= 1'b0;
      cfg_bank_done <= 1'b0;
    end else begin
      transition_valid <= class_valid;
      transition_scan <= class_scan;
      transition_first <= class_first;
      transition_last <= class_last;
      cfg_bank_done <= |class_cfg_bank;
    end
  end

  always_ff @(posedge clk) begin
    transition_record <= class_record;
  end

  // accept stage
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      accept_valid <= 1'b0;
      accept_scan <= 1'b0;
      accept_first <= 1'b0;
      accept_last <= 1'b0;
      accept_hit <= '0;
    end else begin
      accept_valid <= transition_valid;
      accept_scan <= transition_scan;
      accept_first <= transition_first;
      accept_last <= transition_last;
      accept_hit <= group_accept;
    end
  end

  always_ff @(posedge clk) begin
    accept_record <= transition_record;
    accept_state <= group_state;
  end

  // seen mask
  // a packet's first slot sees an empty mask, so the clear costs no cycle between packets
  assign seen_base = accept_first ? '0 : seen;

  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      accept_index[5*g +: 5] = accept_state[7*g +: 5];
      seen_group = seen_base[32*g +: 32];
      new_accept[g] = accept_hit[g] & !seen_group[accept_index[5*g +: 5]];
      for (int s = 0; s < 32; s++) begin
        seen_set[32*g + s] = accept_hit[g] & (accept_index[5*g +: 5] == 5'(s));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      seen <= '0;
    end else if (accept_valid) begin
      seen <= seen_base | seen_set;
    end
  end

  // payload offset
  assign offset = accept_first ? 16'd0 : next_offset;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      next_offset <= '0;
    end else if (accept_valid) begin
      next_offset <= offset + 16'(accept_scan);
    end
  end

  // accept queue entry
  assign queue_push = accept_valid & (accept_last | (|new_accept));
  assign queue_entry = {accept_last, new_accept, accept_index, offset, accept_record};

  // credits go back a cycle late to keep the queue pop off the issue path
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_return <= '0;
    end else begin
      credit_return <= 2'(queue_pop) + 2'(accept_valid & !queue_push);
    end
  end

  assign scan_end = accept_valid & accept_last;
  assign scan_end_record = accept_record;
  assign scan_end_states = accept_state;

  assign stat_byte = accept_scan;

endmodule

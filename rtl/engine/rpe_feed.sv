module rpe_feed #(
  parameter int GROUPS = 8
) (
  input  logic                  clk,
  input  logic                  rst_n,

  input  logic                  feed_valid,
  input  logic [31:0]           feed_data,
  input  logic [2:0]            feed_count,
  input  logic                  feed_sop,
  input  logic                  feed_eop,
  input  logic [7:0]            feed_flow,
  input  logic                  feed_flow_start,
  input  logic [1:0]            feed_zone,
  input  logic [7:0]            feed_tag,
  output logic                  feed_ready,

  output logic                  alloc_request,
  output logic [7:0]            alloc_flow,
  output logic                  alloc_flow_start,
  output logic [1:0]            alloc_zone,
  output logic [7:0]            alloc_tag,
  input  logic                  alloc_grant,

  input  logic                  packet_ready,
  input  logic                  packet_continues,
  input  logic [1:0]            packet_record,
  input  logic [7*GROUPS-1:0]   packet_states,
  output logic                  packet_start,

  input  logic [1:0]            credit_return,

  input  logic                  cfg_request,
  input  logic                  cfg_class,
  input  logic [2:0]            cfg_group,
  input  logic                  cfg_write,
  input  logic [7:0]            cfg_row,
  input  logic [31:0]           cfg_wdata,
  output logic                  cfg_grant,
  output logic                  cfg_class_done,

  output logic                  class_valid,
  output logic                  class_scan,
  output logic                  class_first,
  output logic                  class_last,
  output logic                  class_restore,
  output logic [1:0]            class_record,
  output logic [7*GROUPS-1:0]   class_restore_states,
  output logic [GROUPS-1:0]     class_cfg_bank,
  output logic [31:0]           class_data
);

  localparam int FifoDepth = 8;
  localparam int Credits = 8;

  typedef struct packed {
    logic [31:0] data;
    logic [2:0]  count;
    logic        sop;
    logic        eop;
    logic [7:0]  flow;
    logic        flow_start;
    logic [1:0]  zone;
    logic [7:0]  tag;
  } word_t;

  word_t      in_word;
  logic       in_valid;
  word_t      fifo [FifoDepth];
  logic [3:0] write_pointer;
  logic [3:0] read_pointer;
  logic [3:0] alloc_pointer;
  logic       alloc_pending;
  logic       alloc_sop;
  logic       alloc_step;
  logic       head_available;
  logic       pop;

  logic [31:0] current_data;
  logic [2:0] current_count;
  logic       current_sop;
  logic       current_eop;
  logic       current_valid;
  logic [1:0] byte_index;
  logic [1:0] current_record;
  logic [3:0] credits;

  logic       word_empty;
  logic       word_done;
  logic       slot_first;
  logic       may_issue;
  logic       issue;
  logic       cfg_slot;
  logic [7:0] scan_byte;

  // port registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= feed_valid;
    end
  end

  always_ff @(posedge clk) begin
    in_word <= '{feed_data, feed_count, feed_sop, feed_eop, feed_flow, feed_flow_start, feed_zone, feed_tag};
  end

  // word fifo
  always_ff @(posedge clk) begin
    if (in_valid) begin
      fifo[write_pointer[2:0]] <= in_word;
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

  // a word beyond the credits would overwrite one not yet read
  always_ff @(posedge clk) begin
    if (rst_n && check_armed == 16'h5a3c) begin
      assert (!in_valid || write_pointer - read_pointer != 4'(FifoDepth));
    end
  end

  // a word leaves the fifo only after the allocation pointer has looked at it
  assign alloc_pending = alloc_pointer != write_pointer;
  assign head_available = read_pointer != alloc_pointer;
  assign alloc_sop = fifo[alloc_pointer[2:0]].sop;
  assign alloc_step = alloc_pending & (!alloc_sop | alloc_grant);

  assign alloc_request = alloc_pending & alloc_sop;
  assign alloc_flow = fifo[alloc_pointer[2:0]].flow;
  assign alloc_flow_start = fifo[alloc_pointer[2:0]].flow_start;
  assign alloc_zone = fifo[alloc_pointer[2:0]].zone;
  assign alloc_tag = fifo[alloc_pointer[2:0]].tag;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      alloc_pointer <= '0;
    end else begin
      write_pointer <= write_pointer + 4'(in_valid);
      read_pointer <= read_pointer + 4'(pop);
      alloc_pointer <= alloc_pointer + 4'(alloc_step);
    end
  end

  // byte issue
  assign word_empty = current_count == 3'd0;
  assign word_done = word_empty | ({1'b0, byte_index} == current_count - 3'd1);
  assign slot_first = current_sop & (byte_index == 2'd0);

  assign cfg_slot = cfg_request;
  assign may_issue = current_valid & (credits != 4'd0) & (!slot_first | packet_ready);
  assign issue = may_issue & !cfg_slot;
  assign cfg_grant = cfg_slot;
  assign packet_start = issue & slot_first;

  assign pop = head_available & (!current_valid | (issue & word_done));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      current_valid <= 1'b0;
      byte_index <= '0;
      feed_ready <= 1'b0;
      credits <= 4'(Credits);
    end else begin
      feed_ready <= pop;
      credits <= credits - 4'(issue) + 4'(credit_return);
      if (pop) begin
        current_valid <= 1'b1;
        byte_index <= '0;
      end else if (issue & word_done) begin
        current_valid <= 1'b0;
      end else if (issue) begin
        byte_index <= byte_index + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      current_data <= fifo[read_pointer[2:0]].data;
      current_count <= fifo[read_pointer[2:0]].count;
      current_sop <= fifo[read_pointer[2:0]].sop;
      current_eop <= fifo[read_pointer[2:0]].eop;
    end
  end

  always_ff @(posedge clk) begin
    if (packet_start) begin
      current_record <= packet_record;
    end
  end

  // class map
  assign scan_byte = current_data[8*byte_index +: 8];

  rpe_sram_256x32 u_class_map (
    .clk   (clk),
    .ce    ((issue & !word_empty) | (cfg_slot & cfg_class)),
    .we    (cfg_slot & cfg_class & cfg_write),
    .addr  (cfg_slot ? cfg_row : scan_byte),
    .wdata (cfg_wdata),
    .rdata (class_data)
  );

  // class stage slot
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      class_valid <= 1'b0;
      class_scan <= 1'b0;
      class_first <= 1'b0;
      class_last <= 1'b0;
      class_restore <= 1'b0;
      class_cfg_bank <= '0;
      cfg_class_done <= 1'b0;
    end else begin
      class_valid <= issue;
      class_scan <= issue & !word_empty;
      class_first <= issue & slot_first;
      class_last <= issue & current_eop & word_done;
      class_restore <= issue & slot_first & !packet_continues;
      for (int g = 0; g < GROUPS; g++) begin
        class_cfg_bank[g] <= cfg_slot & !cfg_class & (cfg_group == 3'(g));
      end
      cfg_class_done <= cfg_slot & cfg_class;
    end
  end

  always_ff @(posedge clk) begin
    class_record <= slot_first ? packet_record : current_record;
    class_restore_states <= packet_states;
  end

endmodule

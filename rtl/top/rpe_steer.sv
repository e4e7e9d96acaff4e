module rpe_steer #(
  parameter int QUEUE_DEPTH = 2,
  parameter int CREDITS     = 8
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_mode,

  input  logic         entry_valid,
  input  logic [1:0]   entry_engine,
  input  logic [127:0] entry_data,
  input  logic [3:0]   entry_lanes,
  input  logic [4:0]   entry_bytes,
  input  logic         entry_sop,
  input  logic         entry_eop,
  input  logic [7:0]   entry_flow,
  input  logic         entry_flow_start,
  input  logic [1:0]   entry_zone,
  input  logic [7:0]   entry_tag,
  output logic [3:0]   release_engine,

  output logic [3:0]   feed_valid,
  output logic [31:0]  feed_data [4],
  output logic [2:0]   feed_count [4],
  output logic [3:0]   feed_sop,
  output logic [3:0]   feed_eop,
  output logic [7:0]   feed_flow [4],
  output logic [3:0]   feed_flow_start,
  output logic [1:0]   feed_zone [4],
  output logic [7:0]   feed_tag [4],
  input  logic [3:0]   feed_ready,

  output logic [3:0]   busy
);

  localparam int POINTER_BITS = $clog2(QUEUE_DEPTH);
  localparam int COUNT_BITS = $clog2(QUEUE_DEPTH + 1);
  localparam int CREDIT_BITS = $clog2(CREDITS + 1);

  typedef struct packed {
    logic [127:0] data;
    logic [3:0]   lanes;
    logic [4:0]   bytes;
    logic         sop;
    logic         eop;
    logic [7:0]   flow;
    logic         flow_start;
    logic [1:0]   zone;
    logic [7:0]   tag;
  } entry_t;

  entry_t incoming;

  assign incoming = '{data: entry_data, lanes: entry_lanes, bytes: entry_bytes, sop: entry_sop,
                      eop: entry_eop, flow: entry_flow, flow_start: entry_flow_start,
                      zone: entry_zone, tag: entry_tag};

  for (genvar e = 0; e < 4; e++) begin : g_engine
    entry_t                  queue [QUEUE_DEPTH];
    logic [POINTER_BITS-1:0] write_pointer;
    logic [POINTER_BITS-1:0] read_pointer;
    logic [POINTER_BITS-1:0] behind;
    logic [COUNT_BITS-1:0]   count;
    logic [3:0]              remaining;
    logic [CREDIT_BITS-1:0]  credit;

    logic        pending_valid;
    logic [31:0] pending_data;
    logic [2:0]  pending_count;
    logic        pending_sop;
    logic        pending_eop;
    logic [7:0]  pending_flow;
    logic        pending_flow_start;
    logic [1:0]  pending_zone;
    logic [7:0]  pending_tag;

    entry_t      head;
    logic        head_valid;
    logic        have_lane;
    logic [1:0]  lane;
    logic        lane_last;
    logic [31:0] lane_data;
    logic [2:0]  lane_count;
    logic        empty_packet;
    logic        can_send;
    logic        send;
    logic        take;
    logic        pop;
    logic        push;

    assign push = entry_valid && (entry_engine == 2'(e));
    assign head = queue[read_pointer];
    assign behind = (read_pointer == POINTER_BITS'(QUEUE_DEPTH - 1)) ? '0 : read_pointer + 1'b1;
    assign head_valid = (count != '0);
    assign have_lane = head_valid && (remaining != 4'b0000);
    assign empty_packet = head_valid && (remaining == 4'b0000);
    assign can_send = (credit != '0);

    // lowest lane not yet taken
    always_comb begin
      lane = 2'd3;
      for (int l = 3; l >= 0; l--) begin
        if (remaining[l]) begin
          lane = 2'(l);
        end
      end
    end

    logic [4:0] lane_bytes;

    assign lane_last = ((remaining & ~(4'b0001 << lane)) == 4'b0000);
    assign lane_data = head.data[32*lane +: 32];
    assign lane_bytes = head.bytes - {1'b0, lane, 2'b00};
    assign lane_count = (!head.eop || (lane_bytes >= 5'd4)) ? 3'd4 : lane_bytes[2:0];

    // the last payload word of a beat waits in the pending register until the next beat of the packet
    // shows whether it ends the packet, because a last beat may carry no payload byte at all
    assign send = can_send && (pending_valid ? (pending_eop || have_lane || empty_packet) : empty_packet);
    assign take = have_lane && (!pending_valid || send);
    assign pop = (take && lane_last) || (empty_packet && send && !(pending_valid && pending_eop));

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        write_pointer <= '0;
        read_pointer <= '0;
        count <= '0;
        remaining <= 4'b0000;
        credit <= CREDIT_BITS'(CREDITS);
        pending_valid <= 1'b0;
        feed_valid[e] <= 1'b0;
        release_engine[e] <= 1'b0;
      end else begin
        if (push) begin
          write_pointer <= (write_pointer == POINTER_BITS'(QUEUE_DEPTH - 1)) ? '0 : write_pointer + 1'b1;
        end
        if (pop) begin
          read_pointer <= behind;
        end
        count <= count + COUNT_BITS'(push) - COUNT_BITS'(pop);

        // the head's untaken lanes are held in a register, so the send decision starts from flops and
        // not from the queue read, and a new head brings its lanes from the queue or the arriving entry
        if (head_valid && !pop) begin
          if (take) begin
            remaining <= remaining & ~(4'b0001 << lane);
          end
        end else begin
          remaining <= (count > COUNT_BITS'(1)) ? queue[behind].lanes : entry_lanes;
        end

        credit <= credit - CREDIT_BITS'(send) + CREDIT_BITS'(feed_ready[e]);

        if (take) begin
          pending_valid <= 1'b1;
        end else if (send) begin
          pending_valid <= 1'b0;
        end

        feed_valid[e] <= send;
        release_engine[e] <= pop;
      end
    end

    // queue entries on their own gated clocks
    for (genvar i = 0; i < QUEUE_DEPTH; i++) begin : g_entry
      logic entry_clk;

      rpe_clock_gate u_gate (
        .clk         (clk),
        .enable      (push && (write_pointer == POINTER_BITS'(i))),
        .test_enable (scan_mode),
        .gated_clk   (entry_clk)
      );

      entry_t stored;

      always_ff @(posedge entry_clk) begin
        stored <= incoming;
      end

      assign queue[i] = stored;
    end

    always_ff @(posedge clk) begin
      if (take) begin
        pending_data <= lane_data;
        pending_count <= lane_count;
        pending_sop <= head.sop && (remaining == head.lanes);
        pending_eop <= head.eop && lane_last;
        pending_flow <= head.flow;
        pending_flow_start <= head.flow_start;
        pending_zone <= head.zone;
        pending_tag <= head.tag;
      end
    end

    // a word waits here or is not yet scanned
    assign busy[e] = pending_valid || (credit != CREDIT_BITS'(CREDITS));

    // feed port registers
    always_ff @(posedge clk) begin
      if (send) begin
        if (pending_valid) begin
          feed_data[e] <= pending_data;
          feed_count[e] <= pending_count;
          feed_sop[e] <= pending_sop;
          feed_eop[e] <= pending_eop || (!have_lane && empty_packet);
          feed_flow[e] <= pending_flow;
          feed_flow_start[e] <= pending_flow_start;
          feed_zone[e] <= pending_zone;
          feed_tag[e] <= pending_tag;
        end else begin
          feed_data[e] <= 32'd0;
          feed_count[e] <= 3'd0;
          feed_sop[e] <= 1'b1;
          feed_eop[e] <= 1'b1;
          feed_flow[e] <= head.flow;
          feed_flow_start[e] <= head.flow_start;
          feed_zone[e] <= head.zone;
          feed_tag[e] <= head.tag;
        end
      end
    end
  end

endmodule

module rpe_alert_merge #(
  parameter int CREDITS = 4
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_mode,
  input  logic [3:0]  skip,

  input  logic [3:0]  engine_valid,
  input  logic [41:0] engine_data [4],
  output logic [3:0]  engine_ready,

  input  logic        header_valid,
  input  logic [63:0] header_data,
  output logic        header_ready,

  output logic        m_axis_tvalid,
  output logic [63:0] m_axis_tdata,
  input  logic        m_axis_tready,

  output logic        alert_sent,
  output logic [3:0]  busy
);

  localparam int POINTER_BITS = $clog2(CREDITS);
  localparam int COUNT_BITS = $clog2(CREDITS + 1);

  // one queue per engine, as deep as its credits
  logic [3:0]  queue_valid;
  logic [63:0] queue_alert [4];
  logic [3:0]  queue_pop;

  for (genvar e = 0; e < 4; e++) begin : g_engine
    logic [41:0]             queue [CREDITS];
    logic [POINTER_BITS-1:0] write_pointer;
    logic [POINTER_BITS-1:0] read_pointer;
    logic [COUNT_BITS-1:0]   count;
    logic [41:0]             head;

    assign head = queue[read_pointer];
    assign queue_valid[e] = (count != '0);

    // {offset, tag, zone, flow, rule} from the engine, widened with the engine number
    assign queue_alert[e] = {head[41:26], 8'd0, head[25:18], 4'd0, head[17:16], head[15:8], 2'(e), 7'd0, 1'b0,
                             head[7:0]};

    for (genvar i = 0; i < CREDITS; i++) begin : g_entry
      logic entry_clk;

      rpe_clock_gate u_gate (
        .clk         (clk),
        .enable      (engine_valid[e] && (write_pointer == POINTER_BITS'(i))),
        .test_enable (scan_mode),
        .gated_clk   (entry_clk)
      );

      logic [41:0] stored;

      always_ff @(posedge entry_clk) begin
        stored <= engine_data[e];
      end

      assign queue[i] = stored;
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        write_pointer <= '0;
        read_pointer <= '0;
        count <= '0;
        engine_ready[e] <= 1'b0;
      end else begin
        if (engine_valid[e]) begin
          write_pointer <= write_pointer + 1'b1;
        end
        if (queue_pop[e]) begin
          read_pointer <= read_pointer + 1'b1;
        end
        count <= count + COUNT_BITS'(engine_valid[e]) - COUNT_BITS'(queue_pop[e]);
        engine_ready[e] <= queue_pop[e];
      end
    end
  end

  // round robin over four engines and the header matcher
  logic [4:0] request;
  logic [4:0] grant;
  logic [4:0] last_grant;
  logic       skid_valid;
  logic       pick;

  assign request = {header_valid, queue_valid};
  assign pick = !skid_valid && (request != 5'd0);

  always_comb begin
    logic [9:0] doubled;
    logic [9:0] mask;
    logic [9:0] first;

    doubled = {request, request};
    mask = '0;
    for (int i = 0; i < 10; i++) begin
      mask[i] = 1'b1;
      for (int j = 0; j < 5; j++) begin
        if (last_grant[j] && (i <= j)) begin
          mask[i] = 1'b0;
        end
      end
    end
    first = '0;
    for (int i = 9; i >= 0; i--) begin
      if (doubled[i] && mask[i]) begin
        first = 10'd1 << i;
      end
    end
    grant = first[4:0] | first[9:5];
  end

  assign queue_pop = pick ? grant[3:0] : 4'b0000;
  assign header_ready = pick && grant[4];

  logic [63:0] picked;

  always_comb begin
    picked = header_data;
    for (int e = 0; e < 4; e++) begin
      if (grant[e]) begin
        picked = queue_alert[e];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_grant <= 5'b10000;
    end else if (pick) begin
      last_grant <= grant;
    end
  end

  // output register with a skid entry behind it
  logic        load;
  logic [63:0] skid_data;

  assign load = !m_axis_tvalid || m_axis_tready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      m_axis_tvalid <= 1'b0;
      skid_valid <= 1'b0;
      alert_sent <= 1'b0;
    end else begin
      alert_sent <= m_axis_tvalid && m_axis_tready && !skip[m_axis_tdata[17:16]];
      if (load) begin
        m_axis_tvalid <= skid_valid || pick;
        skid_valid <= 1'b0;
      end else if (pick) begin
        skid_valid <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      m_axis_tdata <= skid_valid ? skid_data : picked;
    end else if (pick) begin
      skid_data <= picked;
    end
  end

  // alerts of each engine not yet taken, header-only ones included, the output and skid registers named
  // by their engine field
  always_comb begin
    for (int e = 0; e < 4; e++) begin
      busy[e] = queue_valid[e] || (m_axis_tvalid && (m_axis_tdata[17:16] == 2'(e)))
                || (skid_valid && (skid_data[17:16] == 2'(e)));
    end
  end

endmodule

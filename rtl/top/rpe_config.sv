module rpe_config #(
  parameter int GROUPS = 8
) (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         request,
  input  logic         request_write,
  input  logic [19:0]  request_address,
  input  logic [31:0]  request_wdata,
  output logic         core_busy,
  output logic         core_done,
  output logic [31:0]  core_rdata,

  output logic         enable,
  output logic [3:0]   skip,
  input  logic [3:0]   discard,
  input  logic [3:0]   idle,
  input  logic [3:0]   byte_scanned,
  input  logic         decision,
  input  logic         packet_taken,
  input  logic         alert_sent,

  output logic [31:0]  prefix_value [8],
  output logic [5:0]   prefix_length [8],
  output logic [15:0]  range_low [8],
  output logic [15:0]  range_high [8],

  output logic         table_valid,
  output logic         table_write,
  output logic [1:0]   table_macro,
  output logic [5:0]   table_row,
  output logic [2:0]   table_word,
  output logic [255:0] table_wdata,
  input  logic [31:0]  table_rdata,

  output logic [3:0]   cfg_valid,
  output logic         cfg_write,
  output logic [15:0]  cfg_addr,
  output logic [31:0]  cfg_wdata,
  input  logic [3:0]   cfg_ready,
  input  logic [3:0]   cfg_rvalid,
  input  logic [31:0]  cfg_rdata [4]
);

  localparam logic [31:0] ID = 32'h5250_4531;
  localparam logic [31:0] REVISION = 32'd1;

  typedef enum logic [2:0] {
    IDLE,
    EXECUTE,
    TABLE_ACCESS,
    TABLE_READ,
    ENGINE_WAIT,
    COLLECT,
    DONE
  } state_t;

  state_t      state;
  logic        armed;
  logic        write;
  logic [19:0] address;
  logic [31:0] wdata;
  logic        take;

  // a request still high from before a core reset must fall once before it is taken, because the
  // AXI4-Lite side has already answered it with an error
  assign take = (state == IDLE) && request && armed;

  always_ff @(posedge clk) begin
    if (take) begin
      write <= request_write;
      address <= request_address;
      wdata <= request_wdata;
    end
  end

  // address decode
  logic       control_region;
  logic       table_region;
  logic       engine_region;
  logic [3:0] engine_mask;
  logic [2:0] word;

  assign control_region = (address[19:16] == 4'h0);
  assign table_region = (address[19:16] == 4'h1) && (address[15:13] == 3'd0);
  assign word = address[4:2];

  always_comb begin
    engine_region = 1'b0;
    engine_mask = 4'b0000;
    if (address[19:16] == 4'h2) begin
      engine_region = 1'b1;
      engine_mask = write ? 4'b1111 : 4'b0001;
    end else if (address[19:18] == 2'b01) begin
      engine_region = 1'b1;
      engine_mask = 4'b0001 << address[17:16];
    end
  end

  // counters
  logic [31:0] cycles;
  logic [31:0] bytes;
  logic [31:0] decisions;
  logic [31:0] packets;
  logic [31:0] alerts;
  logic [31:0] snap_cycles;
  logic [31:0] snap_bytes;
  logic [31:0] snap_decisions;
  logic [31:0] snap_packets;
  logic [31:0] snap_alerts;
  logic [2:0]  byte_sum;

  // the four engines' bytes are summed a cycle ahead, to keep the sum out of the counter's carry path
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      byte_sum <= 3'd0;
    end else begin
      byte_sum <= 3'(byte_scanned[0] && !skip[0]) + 3'(byte_scanned[1] && !skip[1]) + 3'(byte_scanned[2] && !skip[2])
                  + 3'(byte_scanned[3] && !skip[3]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cycles <= 32'd0;
      bytes <= 32'd0;
      decisions <= 32'd0;
      packets <= 32'd0;
      alerts <= 32'd0;
    end else begin
      cycles <= cycles + 32'd1;
      bytes <= bytes + 32'(byte_sum);
      decisions <= decisions + 32'(decision);
      packets <= packets + 32'(packet_taken);
      alerts <= alerts + 32'(alert_sent);
    end
  end

  // control register writes
  logic control_write;

  assign control_write = (state == EXECUTE) && write && control_region;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      enable <= 1'b0;
      skip <= 4'b0000;
      snap_cycles <= 32'd0;
      snap_bytes <= 32'd0;
      snap_decisions <= 32'd0;
      snap_packets <= 32'd0;
      snap_alerts <= 32'd0;
      for (int i = 0; i < 8; i++) begin
        prefix_value[i] <= 32'd0;
        prefix_length[i] <= 6'd0;
        range_low[i] <= 16'd0;
        range_high[i] <= 16'd0;
      end
    end else if (control_write) begin
      if (address[15:2] == 14'h002) begin
        enable <= wdata[0];
        skip <= wdata[7:4];
      end
      if (address[15:2] == 14'h008) begin
        snap_cycles <= cycles;
        snap_bytes <= bytes;
        snap_decisions <= decisions;
        snap_packets <= packets;
        snap_alerts <= alerts;
      end
      for (int i = 0; i < 8; i++) begin
        if (address[15:2] == 14'(14'h040 + 2 * i)) begin
          prefix_value[i] <= wdata;
        end
        if (address[15:2] == 14'(14'h041 + 2 * i)) begin
          prefix_length[i] <= wdata[5:0];
        end
        if (address[15:2] == 14'(14'h060 + i)) begin
          range_low[i] <= wdata[15:0];
          range_high[i] <= wdata[31:16];
        end
      end
    end
  end

  // control register reads
  logic [31:0] control_rdata;

  always_comb begin
    control_rdata = 32'd0;
    case (address[15:2])
      14'h000: control_rdata = ID;
      14'h001: control_rdata = {24'd0, 4'd4, 4'(GROUPS)};
      14'h002: control_rdata = {24'd0, skip, 3'd0, enable};
      14'h003: control_rdata = {24'd0, idle, discard};
      14'h005: control_rdata = REVISION;
      14'h009: control_rdata = snap_cycles;
      14'h00a: control_rdata = snap_bytes;
      14'h00b: control_rdata = snap_decisions;
      14'h00c: control_rdata = snap_packets;
      14'h00d: control_rdata = snap_alerts;
      default: control_rdata = 32'd0;
    endcase
    for (int i = 0; i < 8; i++) begin
      if (address[15:2] == 14'(14'h040 + 2 * i)) begin
        control_rdata = prefix_value[i];
      end
      if (address[15:2] == 14'(14'h041 + 2 * i)) begin
        control_rdata = {26'd0, prefix_length[i]};
      end
      if (address[15:2] == 14'(14'h060 + i)) begin
        control_rdata = {range_high[i], range_low[i]};
      end
    end
  end

  // each source's read word is registered beside it and is zero unless it answers the access, so the
  // words meet in one OR with no select across the spine
  logic [31:0] control_word;
  logic [31:0] engine_word;
  logic [31:0] engine_rdata;

  always_comb begin
    engine_rdata = 32'd0;
    for (int e = 0; e < 4; e++) begin
      engine_rdata = engine_rdata | (cfg_rdata[e] & {32{cfg_rvalid[e]}});
    end
  end

  always_ff @(posedge clk) begin
    control_word <= control_region ? control_rdata : 32'd0;
    engine_word <= engine_rdata;
  end

  // header table rows, staged until the last word
  logic [31:0] staged [7];

  always_ff @(posedge clk) begin
    if ((state == EXECUTE) && write && table_region && (word != 3'd7)) begin
      staged[word] <= wdata;
    end
  end

  always_ff @(posedge clk) begin
    if ((state == EXECUTE) && table_region) begin
      table_write <= write;
      table_macro <= address[6:5];
      table_row <= address[12:7];
      table_word <= word;
      table_wdata <= {wdata, staged[6], staged[5], staged[4], staged[3], staged[2], staged[1], staged[0]};
    end
  end

  // engine requests
  logic [3:0] engine_pending;

  always_ff @(posedge clk) begin
    if ((state == EXECUTE) && engine_region) begin
      cfg_write <= write;
      cfg_addr <= {address[15:2], 2'b00};
      cfg_wdata <= wdata;
    end
  end

  // sequence
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      armed <= 1'b0;
      core_busy <= 1'b0;
      core_done <= 1'b0;
      core_rdata <= 32'd0;
      table_valid <= 1'b0;
      cfg_valid <= 4'b0000;
      engine_pending <= 4'b0000;
    end else begin
      table_valid <= 1'b0;
      cfg_valid <= 4'b0000;
      if (!request) begin
        armed <= 1'b1;
      end

      case (state)
        IDLE: begin
          if (take) begin
            core_busy <= 1'b1;
            core_rdata <= 32'd0;
            state <= EXECUTE;
          end
        end

        EXECUTE: begin
          if (control_region) begin
            state <= write ? DONE : COLLECT;
          end else if (table_region && (!write || (word == 3'd7))) begin
            table_valid <= 1'b1;
            state <= TABLE_ACCESS;
          end else if (engine_region) begin
            cfg_valid <= engine_mask;
            engine_pending <= engine_mask;
            state <= ENGINE_WAIT;
          end else begin
            state <= DONE;
          end
        end

        TABLE_ACCESS: begin
          state <= write ? DONE : TABLE_READ;
        end

        TABLE_READ: begin
          state <= COLLECT;
        end

        ENGINE_WAIT: begin
          engine_pending <= engine_pending & ~cfg_ready;
          if ((engine_pending & ~cfg_ready) == 4'b0000) begin
            state <= write ? DONE : COLLECT;
          end
        end

        COLLECT: begin
          core_rdata <= control_word | table_rdata | engine_word;
          state <= DONE;
        end

        DONE: begin
          core_done <= 1'b1;
          if (core_done && !request) begin
            core_busy <= 1'b0;
            core_done <= 1'b0;
            state <= IDLE;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

endmodule

module rpe_lite_slave (
  input  logic        lite_clk,
  input  logic        lite_rst_n,

  input  logic [19:0] s_axil_awaddr,
  input  logic        s_axil_awvalid,
  output logic        s_axil_awready,
  input  logic [31:0] s_axil_wdata,
  input  logic        s_axil_wvalid,
  output logic        s_axil_wready,
  output logic [1:0]  s_axil_bresp,
  output logic        s_axil_bvalid,
  input  logic        s_axil_bready,
  input  logic [19:0] s_axil_araddr,
  input  logic        s_axil_arvalid,
  output logic        s_axil_arready,
  output logic [31:0] s_axil_rdata,
  output logic [1:0]  s_axil_rresp,
  output logic        s_axil_rvalid,
  input  logic        s_axil_rready,

  output logic        request,
  output logic        request_write,
  output logic [19:0] request_address,
  output logic [31:0] request_wdata,
  input  logic        core_busy,
  input  logic        core_done,
  input  logic [31:0] core_rdata,
  input  logic        core_reset
);

  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  typedef enum logic [2:0] {
    IDLE,
    TAKE_WRITE,
    TAKE_READ,
    WAIT,
    RESPOND
  } state_t;

  state_t state;

  logic open;
  logic response;
  logic response_error;

  // no access is taken while the core side is in reset or still finishing an earlier one
  assign open = !core_reset && !core_busy && !request;
  assign response = request && (core_reset || core_done);
  assign response_error = core_reset;

  always_ff @(posedge lite_clk) begin
    if (!lite_rst_n) begin
      state <= IDLE;
      s_axil_awready <= 1'b0;
      s_axil_wready <= 1'b0;
      s_axil_arready <= 1'b0;
      s_axil_bvalid <= 1'b0;
      s_axil_rvalid <= 1'b0;
      s_axil_bresp <= OKAY;
      s_axil_rresp <= OKAY;
      s_axil_rdata <= 32'd0;
      request <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (open && s_axil_awvalid && s_axil_wvalid) begin
            s_axil_awready <= 1'b1;
            s_axil_wready <= 1'b1;
            state <= TAKE_WRITE;
          end else if (open && s_axil_arvalid) begin
            s_axil_arready <= 1'b1;
            state <= TAKE_READ;
          end
        end

        TAKE_WRITE: begin
          s_axil_awready <= 1'b0;
          s_axil_wready <= 1'b0;
          request <= 1'b1;
          state <= WAIT;
        end

        TAKE_READ: begin
          s_axil_arready <= 1'b0;
          request <= 1'b1;
          state <= WAIT;
        end

        WAIT: begin
          if (response) begin
            request <= 1'b0;
            s_axil_bvalid <= request_write;
            s_axil_rvalid <= !request_write;
            s_axil_bresp <= response_error ? SLVERR : OKAY;
            s_axil_rresp <= response_error ? SLVERR : OKAY;
            s_axil_rdata <= response_error ? 32'd0 : core_rdata;
            state <= RESPOND;
          end
        end

        RESPOND: begin
          if ((s_axil_bvalid && s_axil_bready) || (s_axil_rvalid && s_axil_rready)) begin
            s_axil_bvalid <= 1'b0;
            s_axil_rvalid <= 1'b0;
            state <= IDLE;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // request data
  always_ff @(posedge lite_clk) begin
    if (state == TAKE_WRITE) begin
      request_write <= 1'b1;
      request_address <= s_axil_awaddr;
      request_wdata <= s_axil_wdata;
    end else if (state == TAKE_READ) begin
      request_write <= 1'b0;
      request_address <= s_axil_araddr;
    end
  end

endmodule

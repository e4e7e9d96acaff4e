`timescale 1ns/1ps

module reset_check_tb;

  logic clk = 0;
  logic lite_clk = 0;
  logic pt_clk = 0;
  logic rst_n = 0;
  logic lite_rst_n = 0;

  logic [127:0] s_axis_tdata = '0;
  logic [15:0] s_axis_tkeep = '0;
  logic s_axis_tlast = 0;
  logic [13:0] s_axis_tuser = '0;
  logic s_axis_tvalid = 0;
  logic s_axis_tready;
  logic [3:0] s_axis_engine_ready;
  logic [63:0] m_axis_tdata;
  logic m_axis_tvalid;
  logic m_axis_tready = 1;
  logic [19:0] s_axil_awaddr = '0;
  logic s_axil_awvalid = 0;
  logic s_axil_awready;
  logic [31:0] s_axil_wdata = '0;
  logic [3:0] s_axil_wstrb = '0;
  logic s_axil_wvalid = 0;
  logic s_axil_wready;
  logic [1:0] s_axil_bresp;
  logic s_axil_bvalid;
  logic s_axil_bready = 1;
  logic [19:0] s_axil_araddr = '0;
  logic s_axil_arvalid = 0;
  logic s_axil_arready;
  logic [31:0] s_axil_rdata;
  logic [1:0] s_axil_rresp;
  logic s_axil_rvalid;
  logic s_axil_rready = 1;
  logic [543:0] pt_in = '0;
  logic [543:0] pt_out;
  logic scan_en = 0;
  logic scan_mode = 0;
  logic [20:0] scan_in = '0;
  logic [20:0] scan_out;

  rpe_top dut (.*);

  // clk and lite_clk rise together, pt_clk runs on its own
  always begin
    #0.625 clk = 1;
    lite_clk = !lite_clk;
    #0.625 clk = 0;
  end

  always begin
    #0.5 pt_clk = !pt_clk;
  end

  // control outputs, checked at every falling clk edge once both resets have acted
  localparam int OUTPUTS = 11;
  string names [OUTPUTS] = '{"s_axis_tready", "s_axis_engine_ready[0]", "s_axis_engine_ready[1]",
                             "s_axis_engine_ready[2]", "s_axis_engine_ready[3]", "m_axis_tvalid",
                             "s_axil_awready", "s_axil_wready", "s_axil_bvalid", "s_axil_arready",
                             "s_axil_rvalid"};
  logic [OUTPUTS-1:0] controls;
  assign controls = {s_axil_rvalid, s_axil_arready, s_axil_bvalid, s_axil_wready, s_axil_awready,
                     m_axis_tvalid, s_axis_engine_ready, s_axis_tready};

  localparam int FIRST_CHECKED = 9;
  int cycle = 0;
  int checked = 0;
  int unknown_cycles [OUTPUTS];
  int first_unknown [OUTPUTS];
  string phase = "reset";

  initial
    foreach (first_unknown[i])
      first_unknown[i] = -1;

  always @(negedge clk) begin
    cycle++;
    if (cycle >= FIRST_CHECKED) begin
      checked++;
      for (int i = 0; i < OUTPUTS; i++) begin
        if (controls[i] !== 1'b0 && controls[i] !== 1'b1) begin
          if (first_unknown[i] < 0) begin
            first_unknown[i] = cycle;
            $display("cycle %0d (%s): %s is unknown", cycle, phase, names[i]);
          end
          unknown_cycles[i]++;
        end
      end
    end
  end

  // register access on lite_clk: inputs change at the falling clk edge before a lite_clk rise
  task automatic lite_edge();
    do
      @(negedge clk);
    while (lite_clk !== 1'b0);
  endtask

  task automatic lite_write(input logic [19:0] address, input logic [31:0] data);
    int waited = 0;
    lite_edge();
    s_axil_awaddr = address;
    s_axil_wdata = data;
    s_axil_wstrb = 4'hf;
    s_axil_awvalid = 1;
    s_axil_wvalid = 1;
    while ((s_axil_awvalid || s_axil_wvalid || s_axil_bvalid !== 1'b1) && waited < 200) begin
      @(posedge lite_clk);
      #0.1;
      if (s_axil_awready === 1'b1)
        s_axil_awvalid = 0;
      if (s_axil_wready === 1'b1)
        s_axil_wvalid = 0;
      waited++;
    end
    s_axil_awvalid = 0;
    s_axil_wvalid = 0;
    if (waited >= 200)
      $display("write to 0x%05h not answered", address);
  endtask

  task automatic lite_read(input logic [19:0] address);
    int waited = 0;
    lite_edge();
    s_axil_araddr = address;
    s_axil_arvalid = 1;
    while ((s_axil_arvalid || s_axil_rvalid !== 1'b1) && waited < 200) begin
      @(posedge lite_clk);
      #0.1;
      if (s_axil_arready === 1'b1)
        s_axil_arvalid = 0;
      waited++;
    end
    s_axil_arvalid = 0;
    if (waited >= 200)
      $display("read of 0x%05h not answered", address);
    else
      $display("read 0x%05h: 0x%08h", address, s_axil_rdata);
  endtask

  task automatic idle(int cycles);
    repeat (cycles) @(negedge clk);
  endtask

  // both resets, ingress enabled, then each reset alone
  initial begin
    idle(16);
    lite_edge();
    rst_n = 1;
    lite_rst_n = 1;
    phase = "after both resets";
    idle(20);

    phase = "CTRL.enable";
    lite_read(20'h00000);
    lite_write(20'h00008, 32'h1);
    lite_read(20'h0000c);
    idle(40);

    phase = "core reset alone";
    rst_n = 0;
    idle(12);
    rst_n = 1;
    idle(20);
    lite_write(20'h00008, 32'h1);
    idle(20);

    phase = "AXI4-Lite reset alone";
    lite_edge();
    lite_rst_n = 0;
    idle(12);
    lite_edge();
    lite_rst_n = 1;
    idle(12);
    lite_read(20'h0000c);
    lite_write(20'h00008, 32'h1);
    idle(40);

    $display("%0d cycles checked from cycle %0d", checked, FIRST_CHECKED);
    for (int i = 0; i < OUTPUTS; i++)
      $display("%s unknown in %0d cycles, first at cycle %0d", names[i], unknown_cycles[i], first_unknown[i]);
    if (unknown_cycles.sum() > 0)
      $error("a control output was unknown after both resets had acted");
    $display("RESET CHECK DONE");
    $finish;
  end

endmodule

module fakeram7_256x32 (
  input  wire clk,
  input  wire ce_in,
  input  wire we_in,
  input  wire [7:0] addr_in,
  input  wire [31:0] wd_in,
  output reg  [31:0] rd_out
);

  reg [31:0] mem [0:255];

  integer i;

  // an unknown enable or address may have hit any row, so the whole array is lost
  always @(posedge clk) begin
    if (ce_in === 1'b0) begin
      rd_out <= {32{1'bx}};
    end else if (ce_in !== 1'b1 || $isunknown(addr_in)) begin
      for (i = 0; i < 256; i = i + 1)
        mem[i] <= {32{1'bx}};
      rd_out <= {32{1'bx}};
    end else if (we_in === 1'b1) begin
      mem[addr_in] <= wd_in;
      rd_out <= mem[addr_in];
    end else if (we_in === 1'b0) begin
      rd_out <= mem[addr_in];
    end else begin
      mem[addr_in] <= {32{1'bx}};
      rd_out <= {32{1'bx}};
    end
  end

endmodule

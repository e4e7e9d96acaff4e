module fakeram7_64x256 (
  input  wire clk,
  input  wire ce_in,
  input  wire we_in,
  input  wire [5:0] addr_in,
  input  wire [255:0] wd_in,
  output reg  [255:0] rd_out
);

  reg [255:0] mem [0:63];

  integer i;

  // an unknown enable or address may have hit any row, so the whole array is lost
  always @(posedge clk) begin
    if (ce_in === 1'b0) begin
      rd_out <= {256{1'bx}};
    end else if (ce_in !== 1'b1 || $isunknown(addr_in)) begin
      for (i = 0; i < 64; i = i + 1)
        mem[i] <= {256{1'bx}};
      rd_out <= {256{1'bx}};
    end else if (we_in === 1'b1) begin
      mem[addr_in] <= wd_in;
      rd_out <= mem[addr_in];
    end else if (we_in === 1'b0) begin
      rd_out <= mem[addr_in];
    end else begin
      mem[addr_in] <= {256{1'bx}};
      rd_out <= {256{1'bx}};
    end
  end

endmodule

module rpe_passthrough (
  input  logic         pt_clk,
  input  logic [543:0] pt_in,
  output logic [543:0] pt_out
);

  logic [543:0] first_stage;

  always_ff @(posedge pt_clk) begin
    first_stage <= pt_in;
    pt_out <= first_stage;
  end

endmodule

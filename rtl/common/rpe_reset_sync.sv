module rpe_reset_sync (
  input  logic clk,
  input  logic rst_n_async,
  input  logic scan_mode,
  output logic rst_n_sync
);

  logic [1:0] stages;
  logic       mission_mode;

  // asynchronous assert, synchronous release
  always_ff @(posedge clk or negedge rst_n_async) begin
    if (!rst_n_async) begin
      stages <= 2'b00;
    end else begin
      stages <= {stages[0], 1'b1};
    end
  end

  // the tester drives reset straight from the pin in scan mode
  // the bypass is built from kit cells so that synthesis can't fold the pin into the
  // synchronized path, where case analysis on scan_mode would no longer cut it off
  INVx1_ASAP7_75t_R u_mode_inverter (
    .A  (scan_mode),
    .Y  (mission_mode)
  );

  AO22x1_ASAP7_75t_R u_bypass (
    .A1 (scan_mode),
    .A2 (rst_n_async),
    .B1 (mission_mode),
    .B2 (stages[1]),
    .Y  (rst_n_sync)
  );

endmodule

module rpe_dfa_group (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        scan_read,
  input  logic        restore,
  input  logic [6:0]  restore_state,
  input  logic [3:0]  byte_class,

  input  logic        cfg_access,
  input  logic        cfg_write,
  input  logic [7:0]  cfg_row,
  input  logic [63:0] cfg_wdata,
  output logic [63:0] bank_rdata,

  output logic        accept,
  output logic [6:0]  state
);

  logic       read_valid;
  logic [7:0] entry_select;
  logic [6:0] held_state;
  logic [7:0] entry;
  logic [6:0] next_state;
  logic       take_loop;
  logic [6:0] side_state;
  logic [7:0] bank_address;

  // transition stage registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= scan_read;
    end
  end

  always_ff @(posedge clk) begin
    entry_select <= 8'b1 << byte_class[2:0];
  end

  // entry select
  always_comb begin
    entry = 8'b0;
    for (int k = 0; k < 8; k++) begin
      entry = entry | (bank_rdata[8*k +: 8] & {8{entry_select[k]}});
    end
  end

  assign next_state = entry[6:0];
  assign accept = read_valid & entry[7];
  assign state = read_valid ? next_state : held_state;

  always_ff @(posedge clk) begin
    if (restore) begin
      held_state <= restore_state;
    end else begin
      held_state <= state;
    end
  end

  // loop back to the bank
  // every alternative to the loop comes from registers, so the bank output passes a single mux here
  assign take_loop = read_valid & ~restore & ~cfg_access;
  assign side_state = cfg_access ? cfg_row[7:1] : restore ? restore_state : held_state;
  assign bank_address[7:1] = take_loop ? next_state : side_state;
  assign bank_address[0] = cfg_access ? cfg_row[0] : byte_class[3];

  rpe_sram_256x64 u_bank (
    .clk   (clk),
    .ce    (scan_read | cfg_access),
    .we    (cfg_access & cfg_write),
    .addr  (bank_address),
    .wdata (cfg_wdata),
    .rdata (bank_rdata)
  );

endmodule

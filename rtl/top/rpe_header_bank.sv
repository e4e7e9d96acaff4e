module rpe_header_bank (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         read,
  input  logic [5:0]   read_row,
  input  logic         check,

  input  logic         table_valid,
  input  logic         table_write,
  input  logic [5:0]   table_row,
  input  logic [2:0]   table_word,
  input  logic [255:0] table_wdata,
  output logic [31:0]  table_rdata,

  input  logic         ipv4,
  input  logic [7:0]   proto,
  input  logic         ports,
  input  logic         flags_valid,
  input  logic [7:0]   flags,
  input  logic [7:0]   src_hit,
  input  logic [7:0]   dst_hit,
  input  logic [7:0]   sport_hit,
  input  logic [7:0]   dport_hit,

  output logic [3:0]   hit,
  output logic [3:0]   header_only
);

  logic         ce;
  logic [5:0]   address;
  logic [255:0] row;

  assign ce = read || table_valid;
  assign address = table_valid ? table_row : read_row;

  rpe_sram_64x256 u_table (
    .clk   (clk),
    .ce    (ce),
    .we    (table_valid && table_write),
    .addr  (address),
    .wdata (table_wdata),
    .rdata (row)
  );

  // four rule checks at the macro pins
  logic [3:0] rule_hit;
  logic [3:0] rule_header_only;

  for (genvar k = 0; k < 4; k++) begin : g_rule
    rpe_rule_check u_check (
      .rule        (row[64*k +: 64]),
      .ipv4        (ipv4),
      .proto       (proto),
      .ports       (ports),
      .flags_valid (flags_valid),
      .flags       (flags),
      .src_hit     (src_hit),
      .dst_hit     (dst_hit),
      .sport_hit   (sport_hit),
      .dport_hit   (dport_hit),
      .hit         (rule_hit[k]),
      .header_only (rule_header_only[k])
    );
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hit <= 4'b0000;
      header_only <= 4'b0000;
    end else if (check) begin
      hit <= rule_hit;
      header_only <= rule_hit & rule_header_only;
    end
  end

  // configuration read, one word of the row
  logic [2:0] word;
  logic       table_read;

  always_ff @(posedge clk) begin
    if (table_valid) begin
      word <= table_word;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      table_read <= 1'b0;
    end else begin
      table_read <= table_valid && !table_write;
    end
  end

  // the word is registered at the macro and is zero in every other cycle, so the matcher can OR the
  // four banks together
  always_ff @(posedge clk) begin
    table_rdata <= table_read ? row[32*word +: 32] : 32'd0;
  end

endmodule

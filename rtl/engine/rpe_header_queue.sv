module rpe_header_queue (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_mode,

  input  logic        hdr_valid,
  input  logic [3:0]  hdr_index,
  input  logic [15:0] hdr_slice,
  input  logic [7:0]  hdr_tag,
  output logic        hdr_ready,

  output logic        head_complete,
  output logic [7:0]  head_tag,
  input  logic [7:0]  lookup_rule,
  output logic        lookup_hit,
  input  logic        head_pop
);

  localparam int Slots = 3;

  logic        slice_valid;
  logic [3:0]  slice_index;
  logic [15:0] slice_bits;
  logic [7:0]  slice_tag;

  logic [Slots-1:0] write_slot;
  logic [Slots-1:0] read_slot;
  logic [Slots-1:0] complete;
  logic        vector_done;

  logic [Slots-1:0][255:0] vector;
  logic [Slots-1:0][7:0]   tag;
  logic [Slots-1:0] slot_hit;

  // port registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slice_valid <= 1'b0;
    end else begin
      slice_valid <= hdr_valid;
    end
  end

  always_ff @(posedge clk) begin
    slice_index <= hdr_index;
    slice_bits <= hdr_slice;
    slice_tag <= hdr_tag;
  end

  // one-hot slot pointers
  assign vector_done = slice_valid && slice_index == 4'd15;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_slot <= Slots'(1);
      read_slot <= Slots'(1);
      complete <= '0;
      hdr_ready <= 1'b0;
    end else begin
      hdr_ready <= head_pop;
      if (vector_done) begin
        write_slot <= {write_slot[Slots-2:0], write_slot[Slots-1]};
      end
      if (head_pop) begin
        read_slot <= {read_slot[Slots-2:0], read_slot[Slots-1]};
      end
      complete <= (complete & ~(read_slot & {Slots{head_pop}})) | (write_slot & {Slots{vector_done}});
    end
  end

  // gated vector bank
  for (genvar s = 0; s < Slots; s++) begin : g_slot
    for (genvar i = 0; i < 16; i++) begin : g_slice
      logic        gated_clk;
      logic [15:0] bits;

      rpe_clock_gate u_gate (
        .clk         (clk),
        .enable      (slice_valid && slice_index == 4'(i) && write_slot[s]),
        .test_enable (scan_mode),
        .gated_clk   (gated_clk)
      );

      always_ff @(posedge gated_clk) begin
        bits <= slice_bits;
      end

      assign vector[s][16*i +: 16] = bits;

      if (i == 0) begin : g_tag
        logic [7:0] slot_tag;

        always_ff @(posedge gated_clk) begin
          slot_tag <= slice_tag;
        end

        assign tag[s] = slot_tag;
      end
    end

    assign slot_hit[s] = vector[s][lookup_rule];
  end

  always_comb begin
    head_complete = |(complete & read_slot);
    lookup_hit = |(slot_hit & read_slot);
    head_tag = '0;
    for (int s = 0; s < Slots; s++) begin
      head_tag = head_tag | (tag[s] & {8{read_slot[s]}});
    end
  end

endmodule

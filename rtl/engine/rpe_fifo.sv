module rpe_fifo #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 4
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,
  output logic [WIDTH-1:0] head,
  output logic             not_empty
);

  localparam int PointerWidth = $clog2(DEPTH);

  logic [WIDTH-1:0]        entries [DEPTH];
  logic [PointerWidth:0]   write_pointer;
  logic [PointerWidth:0]   read_pointer;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
    end else begin
      write_pointer <= write_pointer + (PointerWidth+1)'(push);
      read_pointer <= read_pointer + (PointerWidth+1)'(pop);
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      entries[write_pointer[PointerWidth-1:0]] <= push_data;
    end
  end

  assign head = entries[read_pointer[PointerWidth-1:0]];
  assign not_empty = write_pointer != read_pointer;

  // the assertions are armed by the reset, which writes a pattern that no start state of the
  // registers is likely to hold, so that they judge nothing before the reset has acted
  logic [15:0] check_armed;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      check_armed <= 16'h5a3c;
    end
  end

  // writers hold a credit for every entry, and readers check for one
  always_ff @(posedge clk) begin
    if (rst_n && check_armed == 16'h5a3c) begin
      assert (!push || write_pointer - read_pointer != (PointerWidth+1)'(DEPTH));
      assert (!pop || not_empty);
    end
  end

endmodule

// Small synchronous FIFO in flops, read data shown ahead
module fifo #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 4
) (
  input  logic                       clk,
  input  logic                       rst,
  input  logic                       push,
  input  logic [WIDTH-1:0]           push_data,
  input  logic                       pop,
  output logic [WIDTH-1:0]           pop_data,
  output logic                       full,
  output logic                       empty,
  output logic [$clog2(DEPTH+1)-1:0] count
);

  localparam int POINTER_WIDTH = DEPTH > 1 ? $clog2(DEPTH) : 1;
  localparam int COUNT_WIDTH = $clog2(DEPTH + 1);

  logic [WIDTH-1:0]         entry_q [DEPTH];
  logic [POINTER_WIDTH-1:0] write_pointer_q;
  logic [POINTER_WIDTH-1:0] read_pointer_q;
  logic [COUNT_WIDTH-1:0]   count_q;
  logic                     do_push;
  logic                     do_pop;

  assign full = count_q == COUNT_WIDTH'(DEPTH);
  assign empty = count_q == '0;
  assign count = count_q;
  assign pop_data = entry_q[read_pointer_q];

  // A push into a full FIFO and a pop from an empty one are ignored
  assign do_push = push & !full;
  assign do_pop = pop & !empty;

  // Storage
  always_ff @(posedge clk) begin
    if (do_push) begin
      entry_q[write_pointer_q] <= push_data;
    end
  end

  // Pointers and count
  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer_q <= '0;
      read_pointer_q <= '0;
      count_q <= '0;
    end else begin
      if (do_push) begin
        write_pointer_q <= write_pointer_q == POINTER_WIDTH'(DEPTH - 1) ? '0 : write_pointer_q + 1'b1;
      end
      if (do_pop) begin
        read_pointer_q <= read_pointer_q == POINTER_WIDTH'(DEPTH - 1) ? '0 : read_pointer_q + 1'b1;
      end
      if (do_push != do_pop) begin
        count_q <= do_push ? count_q + 1'b1 : count_q - 1'b1;
      end
    end
  end

endmodule

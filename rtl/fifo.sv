// Small synchronous FIFO in flops, read data shown ahead
//
// With REGISTERED_HEAD set, the head entry is also kept in a register of its
// own, so pop_data comes from flops instead of the read multiplexer. The
// register is loaded from the entry after the head one cycle ahead, and the
// ports behave exactly as without it.
module fifo #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 4,
  parameter bit REGISTERED_HEAD = 1'b0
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
  logic [POINTER_WIDTH-1:0] read_select;
  logic [WIDTH-1:0]         read_entry;

  assign full = count_q == COUNT_WIDTH'(DEPTH);
  assign empty = count_q == '0;
  assign count = count_q;

  // A push into a full FIFO and a pop from an empty one are ignored
  assign do_push = push & !full;
  assign do_pop = pop & !empty;

  // Entry read. The pointers wrap at DEPTH, but synthesis cannot see that,
  // and where DEPTH is not a power of two an indexed read would give x past
  // the last entry. The AND-OR form gives zero there in every tool.
  if (DEPTH == 2 ** POINTER_WIDTH) begin : gen_read_index
    assign read_entry = entry_q[read_select];
  end else begin : gen_read_select
    always_comb begin
      read_entry = '0;
      for (int i = 0; i < DEPTH; i++) begin
        read_entry = read_entry | entry_q[i] & {WIDTH{read_select == POINTER_WIDTH'(i)}};
      end
    end
  end

  // Head of the queue
  if (REGISTERED_HEAD) begin : gen_head
    logic [WIDTH-1:0]         head_q;
    logic [POINTER_WIDTH-1:0] next_pointer_q;
    logic [WIDTH-1:0]         head_next;

    // On a pop the entry behind the head moves up, or the pushed one where
    // the FIFO held a single entry. An empty FIFO takes the pushed entry.
    always_comb begin
      head_next = head_q;
      if (do_pop) begin
        head_next = do_push && write_pointer_q == next_pointer_q ? push_data : read_entry;
      end else if (empty) begin
        head_next = push_data;
      end
    end

    always_ff @(posedge clk) begin
      head_q <= head_next;
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        next_pointer_q <= POINTER_WIDTH'(DEPTH > 1 ? 1 : 0);
      end else if (do_pop) begin
        next_pointer_q <= next_pointer_q == POINTER_WIDTH'(DEPTH - 1) ? '0 : next_pointer_q + 1'b1;
      end
    end

    assign read_select = next_pointer_q;
    assign pop_data = head_q;
  end else begin : gen_head_mux
    assign read_select = read_pointer_q;
    assign pop_data = read_entry;
  end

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

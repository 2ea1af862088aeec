// Two-entry skid buffer for one AXI channel
//
// The output register holds the beat on the far side, and the skid register
// catches the beat that arrives while that one waits. The skid register loads
// whenever it is empty, so its data path has no enable logic, and both valid
// flags are kept in one copy for each group of data bits to keep their
// fan-out short across a wide channel. The lowest CONTROL bits (a LAST
// flag) are reset in the output register and load 0 with an empty beat, so
// they are never unknown on the port. While drop is high the skid register's
// beat is discarded instead of moving up, and no beat is taken in. GATE_IN
// and GATE_OUT give the sides whose handshake drops with rst.
module axi_skid #(
  parameter int WIDTH = 8,
  parameter int CONTROL = 0,
  parameter bit GATE_IN = 1'b1,
  parameter bit GATE_OUT = 1'b1
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             drop,
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data,
  output logic             out_load
);

  localparam int GROUP = 32;
  localparam int GROUPS = (WIDTH + GROUP - 1) / GROUP;

  logic              out_valid_q;
  logic [WIDTH-1:0]  out_data_q;
  logic              skid_valid_q;
  logic [WIDTH-1:0]  skid_data_q;
  logic [GROUPS-1:0] out_valid_copy_q;
  logic [GROUPS-1:0] skid_valid_copy_q;
  logic              in_take;
  logic              out_free;
  logic              out_valid_next;
  logic              skid_valid_next;
  logic              skid_keep;

  // VALID and READY drop with the asynchronous assertion of rst, one edge
  // before the synchronous reset clears the flops behind them. A side that
  // faces logic outside the reset is left ungated, so that the assertion
  // reaches no flop there through gates.
  assign in_ready = !skid_valid_q & !drop & !(GATE_IN & rst);
  assign out_valid = out_valid_q & !(GATE_OUT & rst);
  assign out_data = out_data_q;

  assign in_take = in_valid & !skid_valid_q & !drop;
  assign skid_keep = skid_valid_q & !drop;
  assign out_free = !out_valid_q | out_ready;
  assign out_valid_next = out_free ? (skid_keep | in_take) : out_valid_q;
  assign skid_valid_next = out_free ? 1'b0 : (skid_keep | in_take);
  assign out_load = out_free & (skid_keep | in_take);

  // Valid flags and their copies
  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid_q <= 1'b0;
      skid_valid_q <= 1'b0;
      out_valid_copy_q <= '0;
      skid_valid_copy_q <= '0;
    end else begin
      out_valid_q <= out_valid_next;
      skid_valid_q <= skid_valid_next;
      out_valid_copy_q <= {GROUPS{out_valid_next}};
      skid_valid_copy_q <= {GROUPS{skid_valid_next}};
    end
  end

  // Data, one group at a time
  for (genvar index = 0; index < WIDTH; index++) begin : gen_bit
    localparam int COPY = index / GROUP;

    // The input word is unknown between beats, so a control bit takes it
    // only together with in_valid.
    if (index < CONTROL) begin : gen_control
      always_ff @(posedge clk) begin
        if (rst) begin
          out_data_q[index] <= 1'b0;
        end else if (!out_valid_copy_q[COPY] | out_ready) begin
          out_data_q[index] <= skid_valid_copy_q[COPY] ? skid_data_q[index] : in_valid & in_data[index];
        end
      end
    end else begin : gen_data
      always_ff @(posedge clk) begin
        if (!out_valid_copy_q[COPY] | out_ready) begin
          out_data_q[index] <= skid_valid_copy_q[COPY] ? skid_data_q[index] : in_data[index];
        end
      end
    end

    always_ff @(posedge clk) begin
      if (!skid_valid_copy_q[COPY]) begin
        skid_data_q[index] <= in_data[index];
      end
    end
  end

endmodule

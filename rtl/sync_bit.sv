// Two-flop synchronizer for one bit
module sync_bit #(
  parameter logic RESET_VALUE = 1'b0
) (
  input  logic clk,
  input  logic rst,
  input  logic in,
  output logic out
);

  logic sync_q0;
  logic sync_q1;

  always_ff @(posedge clk) begin
    if (rst) begin
      sync_q0 <= RESET_VALUE;
      sync_q1 <= RESET_VALUE;
    end else begin
      sync_q0 <= in;
      sync_q1 <= sync_q0;
    end
  end

  assign out = sync_q1;

endmodule

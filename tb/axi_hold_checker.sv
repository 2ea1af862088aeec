// VALID held, with its payload stable, until READY
module axi_hold_checker #(
  parameter string NAME = "",
  parameter int WIDTH = 1
) (
  input logic             clk,
  input logic             enable,
  input logic             valid,
  input logic             ready,
  input logic [WIDTH-1:0] payload
);

  int error_count;
  logic waiting;
  logic [WIDTH-1:0] held;

  initial begin
    error_count = 0;
    waiting = 1'b0;
  end

  always @(posedge clk) begin
    if (!enable) begin
      waiting <= 1'b0;
    end else begin
      if (waiting && !valid) begin
        $display("ERROR: %s VALID fell before READY at %0t", NAME, $time);
        error_count++;
      end else if (waiting && payload !== held) begin
        $display("ERROR: %s payload changed while VALID waited for READY at %0t", NAME, $time);
        error_count++;
      end
      waiting <= valid && !ready;
      held <= payload;
    end
  end

endmodule

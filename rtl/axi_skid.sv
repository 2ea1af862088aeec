// Two-entry skid buffer for one AXI channel
module axi_skid #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  logic             out_valid_q;
  logic [WIDTH-1:0] out_data_q;
  logic             skid_valid_q;
  logic [WIDTH-1:0] skid_data_q;
  logic             in_take;
  logic             out_free;

  // VALID and READY drop with the asynchronous assertion of rst, one edge
  // before the synchronous reset clears the flops behind them.
  assign in_ready = !skid_valid_q & !rst;
  assign out_valid = out_valid_q & !rst;
  assign out_data = out_data_q;

  assign in_take = in_valid & !skid_valid_q;
  assign out_free = !out_valid_q | out_ready;

  // Output register
  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid_q <= 1'b0;
    end else if (out_free) begin
      out_valid_q <= skid_valid_q | in_take;
    end
  end

  always_ff @(posedge clk) begin
    if (out_free) begin
      out_data_q <= skid_valid_q ? skid_data_q : in_data;
    end
  end

  // Skid register
  always_ff @(posedge clk) begin
    if (rst) begin
      skid_valid_q <= 1'b0;
    end else if (out_free) begin
      skid_valid_q <= 1'b0;
    end else if (in_take) begin
      skid_valid_q <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (in_take && !out_free) begin
      skid_data_q <= in_data;
    end
  end

endmodule

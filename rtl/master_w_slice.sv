// NoC W slice, a two-entry skid buffer that can clear its waiting strobes
//
// The beat in the output register is on the port and is held as it is. A
// beat waiting behind it has not been offered yet, so when the core is reset
// in the middle of a burst its strobes are cleared and it finishes the burst
// like the beats that follow.
module master_w_slice (
  input  logic         clk,
  input  logic         rst,
  input  logic         strobe_clear,
  input  logic         in_valid,
  output logic         in_ready,
  input  logic [288:0] in_data,
  output logic         out_valid,
  input  logic         out_ready,
  output logic [288:0] out_data
);

  logic         out_valid_q;
  logic [288:0] out_data_q;
  logic         skid_valid_q;
  logic [288:0] skid_data_q;
  logic         in_take;
  logic         out_free;

  // VALID and READY drop with the asynchronous assertion of rst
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

  // Skid register, strobes in bits 32:1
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
    end else if (strobe_clear) begin
      skid_data_q[32:1] <= 32'd0;
    end
  end

endmodule

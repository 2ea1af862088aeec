// NoC link through the slot, two register stages
module link_pipe (
  input  logic         clk,
  input  logic [287:0] in_data,
  output logic [287:0] out_data
);

  logic [287:0] stage1_q;
  logic [287:0] stage2_q;

  // Stage 1 sits at the west edge and stage 2 at the east edge, so neither
  // has a reset or an enable.
  always_ff @(posedge clk) begin
    stage1_q <= in_data;
    stage2_q <= stage1_q;
  end

  assign out_data = stage2_q;

endmodule

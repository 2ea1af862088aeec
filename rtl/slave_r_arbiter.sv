// Codec R beat arbiter between bypass data and the output sequencer
module slave_r_arbiter (
  input  logic         clk,
  input  logic         rst,

  // bypass beats from the NoC side
  input  logic         bypass_valid,
  output logic         bypass_ready,
  input  logic [5:0]   bypass_id,
  input  logic [255:0] bypass_data,
  input  logic [1:0]   bypass_resp,
  input  logic         bypass_last,

  // sequencer beats
  input  logic         sequence_valid,
  output logic         sequence_ready,
  input  logic [5:0]   sequence_id,
  input  logic [255:0] sequence_data,
  input  logic [1:0]   sequence_resp,
  input  logic         sequence_last,
  input  logic         sequence_hit,
  input  logic [3:0]   sequence_index,

  // codec R slice
  output logic         r_valid,
  input  logic         r_ready,
  output logic [264:0] r_beat,

  // burst ends
  output logic         done_valid,
  output logic [5:0]   done_id,
  output logic         busy_dec_valid,
  output logic [3:0]   busy_dec_index
);

  logic favor_bypass_q;
  logic pick_bypass;
  logic transfer;

  // Alternate when both wait, so neither source holds the other off
  assign pick_bypass = bypass_valid & (!sequence_valid | favor_bypass_q);
  assign r_valid = bypass_valid | sequence_valid;
  assign transfer = r_valid & r_ready;
  assign bypass_ready = r_ready & pick_bypass;
  assign sequence_ready = r_ready & !pick_bypass;

  always_ff @(posedge clk) begin
    if (rst) begin
      favor_bypass_q <= 1'b0;
    end else if (transfer) begin
      favor_bypass_q <= !pick_bypass;
    end
  end

  always_comb begin
    if (pick_bypass) begin
      r_beat = {bypass_id, bypass_data, bypass_resp, bypass_last};
    end else begin
      r_beat = {sequence_id, sequence_data, sequence_resp, sequence_last};
    end
  end

  assign done_valid = transfer & (pick_bypass ? bypass_last : sequence_last);
  assign done_id = pick_bypass ? bypass_id : sequence_id;
  assign busy_dec_valid = transfer & !pick_bypass & sequence_last & sequence_hit;
  assign busy_dec_index = sequence_index;

endmodule

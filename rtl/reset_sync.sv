// Reset synchronizer, asserted asynchronously and released on clk
module reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst_out,
  output logic rst_synced
);

  logic sync_q0;
  logic sync_q1;

  // These two flops are the only asynchronous ones in the design. They are
  // not scan flops, and test mode takes the raw reset around them.
  always_ff @(posedge clk or negedge rst_n_in) begin
    if (!rst_n_in) begin
      sync_q0 <= 1'b1;
      sync_q1 <= 1'b1;
    end else begin
      sync_q0 <= 1'b0;
      sync_q1 <= sync_q0;
    end
  end

  assign rst_out = test_mode ? !rst_n_in : sync_q1;

  // The flop alone, for a synchronizer in another domain, so that the raw
  // reset of the test-mode select never reaches that synchronizer
  assign rst_synced = sync_q1;

endmodule

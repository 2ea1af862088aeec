// Core half of the busy and enable snapshot handshake
module status_snapshot (
  input  logic        clk,
  input  logic        rst,
  input  logic        snapshot_request,
  input  logic [15:0] busy,
  input  logic [15:0] enable_seen,
  output logic        snapshot_acknowledge,
  output logic [15:0] snapshot_busy,
  output logic [15:0] snapshot_enable
);

  logic        request_sync;
  logic        acknowledge_q;
  logic [15:0] busy_hold_q;
  logic [15:0] enable_hold_q;

  sync_bit u_request_sync (
    .clk (clk),
    .rst (rst),
    .in  (snapshot_request),
    .out (request_sync)
  );

  // The holding register changes only in the cycle the acknowledge
  // toggles, so it is stable whenever the ring side samples it.
  always_ff @(posedge clk) begin
    if (request_sync != acknowledge_q) begin
      busy_hold_q <= busy;
      enable_hold_q <= enable_seen;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      acknowledge_q <= 1'b0;
    end else begin
      acknowledge_q <= request_sync;
    end
  end

  assign snapshot_acknowledge = acknowledge_q;
  assign snapshot_busy = busy_hold_q;
  assign snapshot_enable = enable_hold_q;

endmodule

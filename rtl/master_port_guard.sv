// NoC port guard
//
// The guard counts NoC writes and reads from their handshake on the port
// until their last response leaves its slice, and it is reset only together
// with the NoC side. From the synchronized core reset on it absorbs: responses
// are taken and dropped, open W bursts finish with zero strobes and no new
// request leaves, until every request has been answered and none waits on
// the port.
module master_port_guard (
  input  logic clk,
  input  logic guard_rst,
  input  logic core_rst_synced,

  input  logic aw_accept,
  input  logic b_pop,
  input  logic ar_accept,
  input  logic r_last_pop,
  input  logic order_empty,
  input  logic request_waiting,

  output logic absorbing,
  output logic draining,
  output logic write_block,
  output logic read_block
);

  logic [7:0] writes_q;
  logic [7:0] reads_q;
  logic       absorbing_q;

  always_ff @(posedge clk) begin
    if (guard_rst) begin
      writes_q <= 8'd0;
      reads_q <= 8'd0;
    end else begin
      if (aw_accept != b_pop) begin
        writes_q <= aw_accept ? writes_q + 1'b1 : writes_q - 1'b1;
      end
      if (ar_accept != r_last_pop) begin
        reads_q <= ar_accept ? reads_q + 1'b1 : reads_q - 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (guard_rst) begin
      absorbing_q <= 1'b0;
    end else if (core_rst_synced) begin
      absorbing_q <= 1'b1;
    end else if (order_empty && !request_waiting && writes_q == 8'd0 && reads_q == 8'd0) begin
      absorbing_q <= 1'b0;
    end
  end

  assign absorbing = absorbing_q | core_rst_synced;
  assign draining = absorbing_q;

  // Two requests can wait in a slice uncounted, so the counts stop two short
  // of their top
  assign write_block = absorbing | writes_q >= 8'd253;
  assign read_block = absorbing | reads_q >= 8'd253;

  // Every response was asked for
  always_ff @(posedge clk) begin
    if (!guard_rst) begin
      assert (!(b_pop && !aw_accept && writes_q == 8'd0))
        else $error("master_port_guard: NoC B with no write outstanding");
      assert (!(r_last_pop && !ar_accept && reads_q == 8'd0))
        else $error("master_port_guard: NoC R last beat with no read outstanding");
      assert (!(aw_accept && writes_q == 8'hff))
        else $error("master_port_guard: write counter overflow");
      assert (!(ar_accept && reads_q == 8'hff))
        else $error("master_port_guard: read counter overflow");
    end
  end

endmodule

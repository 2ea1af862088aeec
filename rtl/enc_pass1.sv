// Encoder pass 1: residual sums and Rice parameter of every split
module enc_pass1 (
  input  logic        clk,
  input  logic [39:0] chunk,
  input  logic [3:0]  index,
  output logic [39:0] k_select
);

  logic [9:0] previous;
  logic       first_pair, last_pair;
  logic       first_quad, last_quad;
  logic       last_acc;

  always_ff @(posedge clk) begin
    previous <= chunk[39:30];
    first_pair <= index == 4'd0;
    last_pair <= index == 4'd15;
    first_quad <= first_pair;
    last_quad <= last_pair;
    last_acc <= last_quad;
  end

  for (genvar w = 1; w <= 10; w++) begin : g_width
    logic [w-1:0]  residual [4];
    logic [w-1:0]  mapped [4];
    logic [w:0]    pair [2];
    logic [11:0]   quad;
    logic [7:0]    acc_low, acc_high;
    logic          acc_carry;
    logic [15:0]   total;
    logic [3:0]    k_value;
    logic [3:0]    k_next;

    // Mapped residuals of the top w bits
    for (genvar j = 0; j < 4; j++) begin : g_sample
      logic [w-1:0] current, left;
      logic [w:0]   doubled;
      assign current = chunk[10*j+9 -: w];
      if (j == 0) begin : g_left_previous
        assign left = previous[9 -: w];
      end else begin : g_left_chunk
        assign left = chunk[10*j-1 -: w];
      end
      assign residual[j] = current - left;
      assign doubled = {residual[j], 1'b0};
      assign mapped[j] = j == 0 && index == 4'd0 ? '0 : doubled[w-1:0] ^ {w{residual[j][w-1]}};
    end

    // Adder tree and split accumulator
    always_ff @(posedge clk) begin
      pair[0] <= mapped[0] + mapped[1];
      pair[1] <= mapped[2] + mapped[3];
      quad <= 12'(pair[0]) + 12'(pair[1]);
      if (first_quad) begin
        acc_low <= quad[7:0];
        acc_carry <= 1'b0;
        acc_high <= {4'd0, quad[11:8]};
      end else begin
        {acc_carry, acc_low} <= acc_low + quad[7:0];
        acc_high <= acc_high + {4'd0, quad[11:8]} + {7'd0, acc_carry};
      end
      if (last_acc) begin
        k_value <= k_next;
      end
    end

    // k_sel counts the thresholds 63 << k below the sum. The pending carry
    // adds 256, so each threshold is compared both ways and the carry picks
    // one, which keeps the increment off the path.
    assign total = {acc_high, acc_low};

    always_comb begin
      k_next = 4'd0;
      for (int k = 0; k < w - 1; k++) begin
        if (acc_carry ? (63 << k) < 256 || total > 16'((63 << k) - 256) : total > 16'(63 << k)) begin
          k_next = 4'(k + 1);
        end
      end
    end

    assign k_select[4*w-1 -: 4] = k_value;
  end

endmodule

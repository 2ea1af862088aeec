// Encoder pass 2: code lengths of every split and split selection
module enc_pass2 (
  input  logic        clk,
  input  logic        rst,
  input  logic [39:0] chunk,
  input  logic [3:0]  index,
  input  logic        valid,
  input  logic [39:0] k_select,
  input  logic        depth10,
  input  logic [1:0]  budget,
  output logic        select_done,
  output logic [3:0]  select_width,
  output logic [15:0] select_header,
  output logic [5:0]  select_bytes,
  output logic [1:0]  select_budget
);

  logic [9:0]  previous;
  logic [39:0] k_stage;
  logic [39:0] k_block;
  logic        first_u, last_u;
  logic        first_pair, last_pair;
  logic        valid_u, valid_pair, valid_acc, valid_fit;
  logic        last_acc, last_fit;
  logic        last_pick, valid_pick;
  logic [8:0]  budget_bits;
  logic        fits [11];
  logic [10:0] best [11];
  logic [3:0]  best_k [11];

  always_ff @(posedge clk) begin
    previous <= chunk[39:30];
    k_stage <= k_select;
    first_u <= index == 4'd0;
    last_u <= index == 4'd15;
    first_pair <= first_u;
    last_pair <= last_u;
    valid_u <= valid;
    valid_pair <= valid_u;
    valid_acc <= valid_pair;
    if (last_u) begin
      k_block <= k_stage;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      last_acc <= 1'b0;
      last_fit <= 1'b0;
      last_pick <= 1'b0;
    end else begin
      last_acc <= last_pair;
      last_fit <= last_acc;
      last_pick <= last_fit;
    end
  end

  always_ff @(posedge clk) begin
    if (last_acc) begin
      valid_fit <= valid_acc;
    end
    if (last_fit) begin
      valid_pick <= valid_fit;
    end
  end

  assign budget_bits = 9'd256 + {1'b0, budget, 6'd0};


  // Split d has no MSB section and always fits
  assign fits[0] = 1'b1;
  assign best[0] = '0;
  assign best_k[0] = '0;

  for (genvar w = 1; w <= 10; w++) begin : g_width
    logic [w-1:0] mapped [4];
    logic [4:0]   length_k [4];
    logic [4:0]   length_0 [4];
    logic [5:0]   pair_k [2];
    logic [5:0]   pair_0 [2];
    logic [6:0]   low_k, low_0;
    logic         carry_k, carry_0;
    logic [3:0]   high_k, high_0;
    logic [10:0]  sum_k, sum_0;
    logic [3:0]   k_value;
    logic [3:0]   k_code;

    assign k_value = k_stage[4*w-1 -: 4];
    assign k_code = k_block[4*w-1 -: 4];

    for (genvar j = 0; j < 4; j++) begin : g_sample
      logic [w-1:0] current, left, residual;
      logic [w:0]   doubled;
      logic [w-1:0] quotient;
      assign current = chunk[10*j+9 -: w];
      if (j == 0) begin : g_left_previous
        assign left = previous[9 -: w];
      end else begin : g_left_chunk
        assign left = chunk[10*j-1 -: w];
      end
      assign residual = current - left;
      assign doubled = {residual, 1'b0};
      assign quotient = mapped[j] >> k_value;

      always_ff @(posedge clk) begin
        mapped[j] <= doubled[w-1:0] ^ {w{residual[w-1]}};
      end

      // Sample 0 has no code
      always_comb begin
        if (j == 0 && first_u) begin
          length_k[j] = '0;
          length_0[j] = '0;
        end else begin
          if (16'(quotient) >= 16'd12) begin
            length_k[j] = 5'(13 + w);
          end else begin
            length_k[j] = 5'(quotient) + 5'd1 + {1'b0, k_value};
          end
          if (16'(mapped[j]) >= 16'd12) begin
            length_0[j] = 5'(13 + w);
          end else begin
            length_0[j] = 5'(mapped[j]) + 5'd1;
          end
        end
      end
    end

    always_ff @(posedge clk) begin
      pair_k[0] <= 6'(length_k[0]) + 6'(length_k[1]);
      pair_k[1] <= 6'(length_k[2]) + 6'(length_k[3]);
      pair_0[0] <= 6'(length_0[0]) + 6'(length_0[1]);
      pair_0[1] <= 6'(length_0[2]) + 6'(length_0[3]);
      // The carry into the high bits waits a cycle
      if (first_pair) begin
        low_k <= 7'(pair_k[0]) + 7'(pair_k[1]);
        low_0 <= 7'(pair_0[0]) + 7'(pair_0[1]);
        carry_k <= 1'b0;
        carry_0 <= 1'b0;
        high_k <= '0;
        high_0 <= '0;
      end else begin
        {carry_k, low_k} <= {1'b0, low_k} + 8'(pair_k[0]) + 8'(pair_k[1]);
        {carry_0, low_0} <= {1'b0, low_0} + 8'(pair_0[0]) + 8'(pair_0[1]);
        high_k <= high_k + 4'(carry_k);
        high_0 <= high_0 + 4'(carry_0);
      end
    end

    // k = 0 wins a tie, and the MSB section fits if L <= B - w
    logic [9:0]  room;
    logic        zero_wins;
    logic        fit_now;

    assign sum_k = {high_k + 4'(carry_k), low_k};
    assign sum_0 = {high_0 + 4'(carry_0), low_0};
    assign room = {1'b0, budget_bits} - 10'(w);
    assign zero_wins = sum_0 <= sum_k;
    assign fit_now = zero_wins ? sum_0 <= 11'(room) : sum_k <= 11'(room);

    always_ff @(posedge clk) begin
      if (last_acc) begin
        fits[w] <= fit_now && (w <= 8 || depth10);
        best[w] <= zero_wins ? sum_0 : sum_k;
        best_k[w] <= zero_wins ? 4'd0 : k_code;
      end
    end
  end

  // Widest MSB section that fits, so the fewest LSB planes
  logic [3:0]  width;
  logic [3:0]  pick_width;
  logic [3:0]  pick_split;
  logic [4:0]  pick_round;
  logic [10:0] pick_best;
  logic [3:0]  pick_k;

  always_comb begin
    width = 4'd0;
    for (int w = 1; w <= 10; w++) begin
      if (fits[w]) begin
        width = 4'(w);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (last_fit) begin
      pick_width <= width;
      pick_split <= (depth10 ? 4'd10 : 4'd8) - width;
      pick_round <= 5'(width) + 5'd7;
      pick_best <= best[width];
      pick_k <= best_k[width];
    end
  end

  // Bytes of the MSB section, and of the block if nothing were cut
  logic [10:0] msb_round;
  logic [7:0]  msb_bytes;
  logic [7:0]  lossless_bytes;
  logic [7:0]  select_lossless;

  assign msb_round = pick_best + 11'(pick_round);
  assign msb_bytes = 8'(msb_round >> 3);
  assign lossless_bytes = msb_bytes + {1'b0, pick_split, 3'd0};

  always_ff @(posedge clk) begin
    if (last_pick) begin
      select_width <= pick_width;
      select_header <= {2'b01, msb_bytes[5:0], pick_k, pick_split};
      select_lossless <= lossless_bytes;
      select_budget <= budget;
    end
  end

  // Block bytes, cut to the budget a cycle after the sums
  logic [5:0] select_limit;

  assign select_limit = 6'd32 + {1'b0, select_budget, 3'd0};
  assign select_bytes = select_lossless <= 8'(select_limit) ? select_lossless[5:0] : select_limit;

  always_ff @(posedge clk) begin
    if (rst) begin
      select_done <= 1'b0;
    end else begin
      select_done <= last_pick && valid_pick;
    end
  end

endmodule

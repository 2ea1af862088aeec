// Range table in the core domain.
// Each descriptor's enable arrives through its own synchronizer, and the
// other fields are read straight from the ring registers, which hold still
// while the enable is set. A lookup compares the address with every enabled
// descriptor in its first stage and picks the lowest numbered match in the
// second, so its answer comes exactly two cycles after the request. The
// busy counters count compressed transactions from classification to the
// last codec response.
module range_table #(
  parameter int COUNT_WIDTH = 8
) (
  input  logic         clk,
  input  logic         rst,

  input  logic [15:0]  desc_enable,
  input  logic [15:0]  desc_depth10,
  input  logic [31:0]  desc_budget,
  input  logic [527:0] desc_base,
  input  logic [527:0] desc_limit,
  input  logic [559:0] desc_header_base,

  input  logic         aw_req_valid,
  input  logic [39:0]  aw_req_addr,
  output logic         aw_rsp_valid,
  output logic         aw_rsp_hit,
  output logic [3:0]   aw_rsp_index,
  output logic [39:7]  aw_rsp_base,
  output logic [39:7]  aw_rsp_limit,
  output logic [39:5]  aw_rsp_header_base,
  output logic         aw_rsp_depth10,
  output logic [1:0]   aw_rsp_budget,

  input  logic         ar_req_valid,
  input  logic [39:0]  ar_req_addr,
  output logic         ar_rsp_valid,
  output logic         ar_rsp_hit,
  output logic [3:0]   ar_rsp_index,
  output logic [39:7]  ar_rsp_base,
  output logic [39:7]  ar_rsp_limit,
  output logic [39:5]  ar_rsp_header_base,
  output logic         ar_rsp_depth10,
  output logic [1:0]   ar_rsp_budget,

  input  logic         write_inc_valid,
  input  logic [3:0]   write_inc_index,
  input  logic         read_inc_valid,
  input  logic [3:0]   read_inc_index,
  input  logic         write_dec_valid,
  input  logic [3:0]   write_dec_index,
  input  logic         read_dec_valid,
  input  logic [3:0]   read_dec_index,
  output logic [15:0]  busy,

  output logic [15:0]  enable_synced,
  output logic         enable_pulse
);

  // Port 0 is AW, port 1 is AR
  logic [1:0]        request_valid;
  logic [39:7]       request_address [2];
  logic [1:0]        stage1_valid_q;
  logic [15:0]       stage1_match_q [2];
  logic [15:0]       lowest_match [2];
  logic [3:0]        select_index [2];
  logic [32:0]       select_base [2];
  logic [32:0]       select_limit [2];
  logic [34:0]       select_header_base [2];
  logic [1:0]        select_depth10;
  logic [1:0]        select_budget [2];
  logic [1:0]        response_valid_q;
  logic [1:0]        response_hit_q;
  logic [3:0]        response_index_q [2];
  logic [32:0]       response_base_q [2];
  logic [32:0]       response_limit_q [2];
  logic [34:0]       response_header_base_q [2];
  logic [1:0]        response_depth10_q;
  logic [1:0]        response_budget_q [2];

  logic [15:0]       enable_previous_q;
  logic              enable_pulse_q;

  logic [3:0]        count_valid_q;
  logic [3:0]        count_index_q [4];
  logic [COUNT_WIDTH-1:0] count_q [16];

  // Enable synchronizers
  // They are not reset by the core reset, because the configuration is kept
  // and a lookup in the first cycle after the reset must see it.
  for (genvar n = 0; n < 16; n++) begin : g_enable
    sync_bit u_enable_sync (
      .clk (clk),
      .rst (1'b0),
      .in  (desc_enable[n]),
      .out (enable_synced[n])
    );
  end

  always_ff @(posedge clk) begin
    enable_previous_q <= enable_synced;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      enable_pulse_q <= 1'b0;
    end else begin
      enable_pulse_q <= |(enable_synced & ~enable_previous_q);
    end
  end

  assign enable_pulse = enable_pulse_q;

  // Stage 1: compare with every enabled descriptor
  assign request_valid = {ar_req_valid, aw_req_valid};
  assign request_address[0] = aw_req_addr[39:7];
  assign request_address[1] = ar_req_addr[39:7];

  always_ff @(posedge clk) begin
    if (rst) begin
      stage1_valid_q <= '0;
    end else begin
      stage1_valid_q <= request_valid;
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < 2; p++) begin
      for (int n = 0; n < 16; n++) begin
        stage1_match_q[p][n] <= enable_synced[n] & (request_address[p] >= desc_base[33*n +: 33]) & (request_address[p] < desc_limit[33*n +: 33]);
      end
    end
  end

  // Stage 2: lowest numbered match
  always_comb begin
    for (int p = 0; p < 2; p++) begin
      for (int n = 0; n < 16; n++) begin
        lowest_match[p][n] = stage1_match_q[p][n] & !(|(stage1_match_q[p] & ((16'd1 << n) - 16'd1)));
      end
    end
  end

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      select_index[p] = '0;
      select_base[p] = '0;
      select_limit[p] = '0;
      select_header_base[p] = '0;
      select_depth10[p] = 1'b0;
      select_budget[p] = '0;
      for (int n = 0; n < 16; n++) begin
        select_index[p] = select_index[p] | ({4{lowest_match[p][n]}} & 4'(n));
        select_base[p] = select_base[p] | ({33{lowest_match[p][n]}} & desc_base[33*n +: 33]);
        select_limit[p] = select_limit[p] | ({33{lowest_match[p][n]}} & desc_limit[33*n +: 33]);
        select_header_base[p] = select_header_base[p] | ({35{lowest_match[p][n]}} & desc_header_base[35*n +: 35]);
        select_depth10[p] = select_depth10[p] | (lowest_match[p][n] & desc_depth10[n]);
        select_budget[p] = select_budget[p] | ({2{lowest_match[p][n]}} & desc_budget[2*n +: 2]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      response_valid_q <= '0;
    end else begin
      response_valid_q <= stage1_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < 2; p++) begin
      response_hit_q[p] <= |stage1_match_q[p];
      response_index_q[p] <= select_index[p];
      response_base_q[p] <= select_base[p];
      response_limit_q[p] <= select_limit[p];
      response_header_base_q[p] <= select_header_base[p];
      response_depth10_q[p] <= select_depth10[p];
      response_budget_q[p] <= select_budget[p];
    end
  end

  assign aw_rsp_valid = response_valid_q[0];
  assign aw_rsp_hit = response_hit_q[0];
  assign aw_rsp_index = response_index_q[0];
  assign aw_rsp_base = response_base_q[0];
  assign aw_rsp_limit = response_limit_q[0];
  assign aw_rsp_header_base = response_header_base_q[0];
  assign aw_rsp_depth10 = response_depth10_q[0];
  assign aw_rsp_budget = response_budget_q[0];

  assign ar_rsp_valid = response_valid_q[1];
  assign ar_rsp_hit = response_hit_q[1];
  assign ar_rsp_index = response_index_q[1];
  assign ar_rsp_base = response_base_q[1];
  assign ar_rsp_limit = response_limit_q[1];
  assign ar_rsp_header_base = response_header_base_q[1];
  assign ar_rsp_depth10 = response_depth10_q[1];
  assign ar_rsp_budget = response_budget_q[1];

  // Busy counters
  // The count requests are registered first, so the decode and the add
  // have a cycle of their own whatever drives them.
  always_ff @(posedge clk) begin
    if (rst) begin
      count_valid_q <= '0;
    end else begin
      count_valid_q <= {read_dec_valid, write_dec_valid, read_inc_valid, write_inc_valid};
    end
  end

  always_ff @(posedge clk) begin
    count_index_q[0] <= write_inc_index;
    count_index_q[1] <= read_inc_index;
    count_index_q[2] <= write_dec_index;
    count_index_q[3] <= read_dec_index;
  end

  for (genvar n = 0; n < 16; n++) begin : g_count
    logic [3:0] hit;
    logic [2:0] step;

    always_comb begin
      for (int c = 0; c < 4; c++) begin
        hit[c] = count_valid_q[c] & (count_index_q[c] == 4'(n));
      end
    end

    assign step = 3'(hit[0]) + 3'(hit[1]) - 3'(hit[2]) - 3'(hit[3]);

    always_ff @(posedge clk) begin
      if (rst) begin
        count_q[n] <= '0;
      end else begin
        count_q[n] <= count_q[n] + {{(COUNT_WIDTH-3){step[2]}}, step};
      end
    end

    assign busy[n] = |count_q[n];
  end

endmodule

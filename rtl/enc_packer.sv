// Encoder pass 3: packs one group of codes a cycle into the payload
// register. The group length is summed one stage ahead of the write pointer,
// so the pointer loop is a single 9-bit add. The LSB planes go straight into
// the same register, one nibble of each plane a cycle at 8 * msb_bytes, and
// nibbles at or past the budget are never written.
module enc_packer (
  input  logic         clk,
  input  logic         rst,
  input  logic         valid,
  input  logic [3:0]   index,
  input  logic [39:0]  chunk,
  input  logic [9:0]   next_sample,
  input  logic [3:0]   width,
  input  logic [3:0]   k,
  input  logic [5:0]   msb_bytes,
  input  logic [1:0]   budget,
  input  logic [15:0]  header,
  input  logic [5:0]   used_bytes,
  output logic         done,
  output logic [383:0] payload,
  output logic [15:0]  done_header,
  output logic [5:0]   done_bytes
);

  // Residuals of the selected split
  logic [9:0] samples [5];
  logic [9:0] top_mask;
  logic [3:0] low_planes;

  assign samples[0] = chunk[9:0];
  assign samples[1] = chunk[19:10];
  assign samples[2] = chunk[29:20];
  assign samples[3] = chunk[39:30];
  assign samples[4] = next_sample;
  assign low_planes = 4'd10 - width;
  assign top_mask = 10'h3ff << low_planes;

  logic [9:0]  mapped_u [4];
  logic [9:0]  first_msb_u;
  logic [23:0] lsb_u;
  logic [3:0]  width_u, k_u, index_u;
  logic [3:0]  msb_shift_u, quotient_shift_u;
  logic [5:0]  msb_bytes_u;
  logic [1:0]  budget_u;
  logic        valid_u;

  logic [23:0] lsb_next;

  // Mapped residuals stay aligned at the top until the next stage
  for (genvar j = 0; j < 4; j++) begin : g_residual
    logic [9:0] difference, zigzag;
    logic [9:0] shifted;
    assign difference = (samples[j+1] & top_mask) - (samples[j] & top_mask);
    assign zigzag = ({difference[8:0], 1'b0} ^ {10{difference[9]}}) & top_mask;
    assign shifted = samples[j] << width;
    for (genvar plane = 0; plane < 6; plane++) begin : g_plane
      assign lsb_next[4*plane+j] = shifted[9-plane];
    end
    always_ff @(posedge clk) begin
      mapped_u[j] <= zigzag;
    end
  end

  always_ff @(posedge clk) begin
    lsb_u <= lsb_next;
    first_msb_u <= samples[0] & top_mask;
    width_u <= width;
    k_u <= k;
    msb_shift_u <= low_planes;
    quotient_shift_u <= low_planes + k;
    index_u <= index;
    msb_bytes_u <= msb_bytes;
    budget_u <= budget;
  end

  // Rice codes
  logic [3:0]  prefix_c [4];
  logic [9:0]  remainder_c [4];
  logic [3:0]  remainder_length_c [4];
  logic [9:0]  first_msb_c;
  logic [23:0] lsb_c;
  logic [3:0]  width_c, index_c;
  logic [5:0]  msb_bytes_c;
  logic [1:0]  budget_c;
  logic        valid_c;

  for (genvar j = 0; j < 4; j++) begin : g_code
    logic [9:0] value;
    logic [9:0] quotient;
    logic       escape;
    logic       present;
    assign value = mapped_u[j] >> msb_shift_u;
    assign quotient = mapped_u[j] >> quotient_shift_u;
    assign escape = quotient >= 10'd12;
    // Group 15 holds three codes
    assign present = width_u != 4'd0 && !(j == 3 && index_u == 4'd15);
    always_ff @(posedge clk) begin
      if (!present) begin
        prefix_c[j] <= '0;
        remainder_c[j] <= '0;
        remainder_length_c[j] <= '0;
      end else if (escape) begin
        prefix_c[j] <= 4'd13;
        remainder_c[j] <= value;
        remainder_length_c[j] <= width_u;
      end else begin
        prefix_c[j] <= quotient[3:0] + 4'd1;
        remainder_c[j] <= value & ~(10'h3ff << k_u);
        remainder_length_c[j] <= k_u;
      end
    end
  end

  always_ff @(posedge clk) begin
    first_msb_c <= first_msb_u >> msb_shift_u;
    lsb_c <= lsb_u;
    width_c <= width_u;
    index_c <= index_u;
    msb_bytes_c <= msb_bytes_u;
    budget_c <= budget_u;
  end

  // Field offsets inside the group
  logic [5:0]  prefix_end [4];
  logic [5:0]  remainder_offset [4];
  logic [5:0]  remainder_total;
  logic [9:0]  remainder_s [4];
  logic [9:0]  first_msb_s;
  logic [23:0] lsb_s;
  logic [3:0]  width_s, index_s;
  logic [5:0]  msb_bytes_s;
  logic [1:0]  budget_s;
  logic        valid_s;

  always_ff @(posedge clk) begin
    prefix_end[0] <= 6'(prefix_c[0]);
    prefix_end[1] <= 6'(prefix_c[0]) + 6'(prefix_c[1]);
    prefix_end[2] <= 6'(prefix_c[0]) + 6'(prefix_c[1]) + 6'(prefix_c[2]);
    prefix_end[3] <= 6'(prefix_c[0]) + 6'(prefix_c[1]) + (6'(prefix_c[2]) + 6'(prefix_c[3]));
    remainder_offset[0] <= '0;
    remainder_offset[1] <= 6'(remainder_length_c[0]);
    remainder_offset[2] <= 6'(remainder_length_c[0]) + 6'(remainder_length_c[1]);
    remainder_offset[3] <= 6'(remainder_length_c[0]) + 6'(remainder_length_c[1])
                           + 6'(remainder_length_c[2]);
    remainder_total <= 6'(remainder_length_c[0]) + 6'(remainder_length_c[1])
                       + (6'(remainder_length_c[2]) + 6'(remainder_length_c[3]));
    remainder_s <= remainder_c;
    first_msb_s <= first_msb_c;
    lsb_s <= lsb_c;
    width_s <= width_c;
    index_s <= index_c;
    msb_bytes_s <= msb_bytes_c;
    budget_s <= budget_c;
  end

  // Prefix and remainder fields
  logic [51:0] prefix_field;
  logic [39:0] remainder_field;
  logic [51:0] prefix_g;
  logic [39:0] remainder_g;
  logic [5:0]  prefix_length_g;
  logic [6:0]  group_length_g;
  logic [9:0]  first_msb_g;
  logic [23:0] lsb_g;
  logic [3:0]  width_g, index_g;
  logic [5:0]  msb_bytes_g;
  logic [1:0]  budget_g;
  logic        valid_g;

  always_comb begin
    for (int n = 0; n < 52; n++) begin
      prefix_field[n] = 6'(n) < prefix_end[3]
                        && 6'(n + 1) != prefix_end[0]
                        && 6'(n + 1) != prefix_end[1]
                        && 6'(n + 1) != prefix_end[2]
                        && 6'(n + 1) != prefix_end[3];
    end
    remainder_field = '0;
    for (int j = 0; j < 4; j++) begin
      remainder_field = remainder_field | (40'(remainder_s[j]) << remainder_offset[j]);
    end
  end

  always_ff @(posedge clk) begin
    prefix_g <= prefix_field;
    remainder_g <= remainder_field;
    prefix_length_g <= prefix_end[3];
    group_length_g <= 7'(prefix_end[3]) + 7'(remainder_total);
    first_msb_g <= first_msb_s;
    lsb_g <= lsb_s;
    width_g <= width_s;
    index_g <= index_s;
    msb_bytes_g <= msb_bytes_s;
    budget_g <= budget_s;
  end

  // Group field and write pointer
  logic [8:0]  write_pointer;
  logic [8:0]  group_start;
  logic [91:0] group_p;
  logic [8:0]  start_p;
  logic [9:0]  first_msb_p;
  logic [23:0] lsb_p;
  logic [3:0]  index_p;
  logic [5:0]  msb_bytes_p;
  logic [1:0]  budget_p;
  logic        valid_p;

  assign group_start = index_g == 4'd0 ? {5'd0, width_g} : write_pointer;

  always_ff @(posedge clk) begin
    write_pointer <= group_start + {2'd0, group_length_g};
    group_p <= {40'd0, prefix_g} | (92'(remainder_g) << prefix_length_g);
    start_p <= group_start;
    first_msb_p <= first_msb_g;
    lsb_p <= lsb_g;
    index_p <= index_g;
    msb_bytes_p <= msb_bytes_g;
    budget_p <= budget_g;
  end

  // Bit alignment of the group and LSB nibble selection
  logic [6:0]   lsb_base;
  logic [2:0]   lsb_row;
  logic [127:0] group_a;
  logic [3:0]   word_a;
  logic [15:0]  column_a;
  logic [23:0]  rows_a;
  logic [9:0]   first_msb_a;
  logic [3:0]   index_a;
  logic [1:0]   budget_a;
  logic         valid_a;

  assign lsb_base = {msb_bytes_p, 1'b0} + {3'd0, index_p};
  assign lsb_row = lsb_base[6:4];

  always_ff @(posedge clk) begin
    group_a <= 128'(group_p) << start_p[4:0];
    word_a <= start_p[8:5];
    column_a <= valid_p ? 16'd1 << lsb_base[3:0] : 16'd0;
    rows_a <= lsb_p << {lsb_row, 2'b00};
    first_msb_a <= first_msb_p;
    index_a <= index_p;
    budget_a <= budget_p;
  end

  // Group valid along the pipeline
  always_ff @(posedge clk) begin
    if (rst) begin
      valid_u <= 1'b0;
      valid_c <= 1'b0;
      valid_s <= 1'b0;
      valid_g <= 1'b0;
      valid_p <= 1'b0;
      valid_a <= 1'b0;
    end else begin
      valid_u <= valid;
      valid_c <= valid_u;
      valid_s <= valid_c;
      valid_g <= valid_s;
      valid_p <= valid_g;
      valid_a <= valid_p;
    end
  end

  // Payload register
  logic [383:0] packed_bits;
  logic [383:0] merged;
  logic [383:0] msb_bits;
  logic [383:0] lsb_bits;
  logic [6:0]   nibble_limit;

  assign nibble_limit = 7'd64 + {1'b0, budget_a, 4'd0};

  always_comb begin
    for (int m = 0; m < 12; m++) begin
      msb_bits[32*m +: 32] = '0;
      for (int offset = 0; offset < 4; offset++) begin
        if (valid_a && 4'(m) == word_a + 4'(offset)) begin
          msb_bits[32*m +: 32] = group_a[32*offset +: 32];
        end
      end
    end
    for (int n = 0; n < 96; n++) begin
      if (column_a[n % 16] && 7'(n) < nibble_limit) begin
        lsb_bits[4*n +: 4] = rows_a[4*(n / 16) +: 4];
      end else begin
        lsb_bits[4*n +: 4] = '0;
      end
    end
  end

  // Between blocks nothing is merged in, so the finished payload stays
  // here until the output register takes it.
  logic first_a;

  assign first_a = valid_a && index_a == 4'd0;
  assign merged = (first_a ? {374'd0, first_msb_a} : packed_bits) | msb_bits | lsb_bits;
  assign done = valid_a && index_a == 4'd15;
  assign payload = packed_bits;

  always_ff @(posedge clk) begin
    packed_bits <= merged;
    if (first_a) begin
      done_header <= header;
      done_bytes <= used_bytes;
    end
  end

endmodule

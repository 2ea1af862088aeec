// LSB planes of five neighbouring samples, missing planes filled mid-range

module dec_lsb (
  input  logic [383:0]     stream,
  input  logic [8:0]       offset,
  input  logic [1:0]       budget,
  output logic [4:0][6:0]  planes
);

  // Plane j of sample t sits at offset + 64j + t. The offset is a
  // multiple of four, so we pick the five columns out of every 64-bit row
  // first and then the rows, which is far smaller than a 384-bit shifter.
  logic [63:0]      row [0:7];
  logic [4:0]       column [0:7];
  logic [3:0]       column_select;
  logic [2:0]       row_select;
  logic [5:0][4:0]  bits;
  logic [5:0]       present [0:4];
  logic [9:0]       budget_bits;

  assign column_select = offset[5:2];
  assign row_select = offset[8:6];

  always_comb begin
    for (int r = 0; r < 8; r++) begin
      row[r] = (r < 6) ? stream[64 * r +: 64] : 64'd0;
    end
    for (int r = 0; r < 8; r++) begin
      for (int t = 0; t < 5; t++) begin
        if (4 * int'(column_select) + t < 64) begin
          column[r][t] = row[r][6'(4 * column_select + 6'(t))];
        end else if (r < 7) begin
          column[r][t] = row[r + 1][0];
        end else begin
          column[r][t] = 1'b0;
        end
      end
    end
    for (int j = 0; j < 6; j++) begin
      bits[j] = '0;
      for (int r = 0; r < 8; r++) begin
        if ((r >= j) && (3'(r - j) == row_select)) begin
          bits[j] = column[r];
        end
      end
    end
  end

  // The first absent plane gets the fill bit, and the shift by the split in
  // the merge drops the planes past the split. Plane j goes to bit 6-j, and
  // bit 0 is the fill bit below a sixth plane.
  always_comb begin
    budget_bits = (budget == 2'd0) ? 10'd256 : (budget == 2'd1) ? 10'd320 : 10'd384;
    for (int t = 0; t < 5; t++) begin
      for (int j = 0; j < 6; j++) begin
        present[t][j] = (10'(offset) + 10'(64 * j + t)) < budget_bits;
      end
      for (int j = 0; j < 6; j++) begin
        if (present[t][j]) begin
          planes[t][6 - j] = bits[j][t];
        end else if (j == 0) begin
          planes[t][6 - j] = 1'b1;
        end else begin
          planes[t][6 - j] = present[t][j - 1];
        end
      end
      planes[t][0] = present[t][5];
    end
  end

endmodule

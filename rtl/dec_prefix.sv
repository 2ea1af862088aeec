// Prefix field of one group: four capped unary prefixes from bit 0

module dec_prefix (
  input  logic [51:0]      bits,
  output logic [3:0][3:0]  q,
  output logic [3:0]       escape,
  output logic [5:0]       length3,
  output logic [5:0]       length4
);

  // Run of ones from every start, capped at 12, one-hot in the run length.
  // A run of twelve ends the prefix whatever the next bit holds.
  logic [12:0] run [0:39];
  logic [3:0]  run_binary [0:39];

  always_comb begin
    for (int a = 0; a < 40; a++) begin
      for (int n = 0; n < 12; n++) begin
        run[a][n] = (&(bits[a +: 12] | (12'hfff << n))) & ~bits[a + n];
      end
      run[a][12] = &bits[a +: 12];
    end
  end

  always_comb begin
    for (int a = 0; a < 40; a++) begin
      run_binary[a] = '0;
      for (int n = 0; n < 13; n++) begin
        run_binary[a] = run_binary[a] | (run[a][n] ? n[3:0] : 4'd0);
      end
    end
  end

  // Chain of prefix starts, one-hot over the window
  logic [52:0] start [0:4];

  always_comb begin
    start[0] = 53'd1;
    for (int i = 0; i < 4; i++) begin
      start[i + 1] = '0;
      q[i] = '0;
      escape[i] = 1'b0;
      for (int a = 0; a < 40; a++) begin
        for (int n = 0; n < 13; n++) begin
          if (a + n + 1 < 53) begin
            start[i + 1][a + n + 1] = start[i + 1][a + n + 1] | (start[i][a] & run[a][n]);
          end
        end
        q[i] = q[i] | (start[i][a] ? run_binary[a] : 4'd0);
        escape[i] = escape[i] | (start[i][a] & run[a][12]);
      end
    end
  end

  // Field lengths for three and four codes
  always_comb begin
    length3 = '0;
    length4 = '0;
    for (int t = 0; t < 53; t++) begin
      length3 = length3 | (start[3][t] ? t[5:0] : 6'd0);
      length4 = length4 | (start[4][t] ? t[5:0] : 6'd0);
    end
  end

endmodule

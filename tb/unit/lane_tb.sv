// Lane testbench: encodes the model's block cases, decodes them and the decode cases
module lane_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int MaxCases = 1024;

  logic clk = 1'b0;
  logic rst = 1'b1;
  always #0.357 clk = ~clk;

  // Vectors
  string        cases_dir;
  logic [31:0]  count_word [1];
  logic [7:0]   case_cfg [MaxCases];
  logic [1023:0] case_raw [MaxCases];
  logic [15:0]  case_header [MaxCases];
  logic [7:0]   case_bytes [MaxCases];
  logic [383:0] case_payload [MaxCases];
  logic [1023:0] case_decoded [MaxCases];
  int           case_count;

  // Decode set: either the block cases or the decode cases
  logic [7:0]   decode_cfg [MaxCases];
  logic [15:0]  decode_header [MaxCases];
  logic [7:0]   decode_beats [MaxCases];
  logic [383:0] decode_payload [MaxCases];
  logic [1023:0] decode_decoded [MaxCases];
  logic [0:0]   decode_error [MaxCases];
  int           decode_count;
  real          rate;

  // Lane ports
  logic         enc_in_valid = 1'b0;
  logic         enc_in_ready;
  logic [255:0] enc_in_data = '0;
  logic         enc_in_last = 1'b0;
  logic         enc_in_depth10 = 1'b0;
  logic [1:0]   enc_in_budget = '0;
  logic         enc_out_valid;
  logic         enc_out_ready = 1'b0;
  logic [255:0] enc_out_data;
  logic         enc_out_last;
  logic [15:0]  enc_out_header;
  logic [5:0]   enc_out_bytes;
  logic         dec_cmd_valid = 1'b0;
  logic         dec_cmd_ready;
  logic [15:0]  dec_cmd_header = '0;
  logic         dec_cmd_depth10 = 1'b0;
  logic [1:0]   dec_cmd_budget = '0;
  logic [3:0]   dec_cmd_slot = '0;
  logic         dec_cmd_zero = 1'b0;
  logic         dec_data_valid = 1'b0;
  logic         dec_data_ready;
  logic         dec_data_used;
  logic [255:0] dec_data = '0;
  logic         dec_data_last = 1'b0;
  logic [63:0]  rs_done;
  logic [15:0]  rs_error;
  logic         rs_rd_valid = 1'b0;
  logic         rs_rd_ready;
  logic [3:0]   rs_rd_slot = '0;
  logic [1:0]   rs_rd_beat = '0;
  logic [255:0] rs_rd_data;
  logic         rs_rd_data_valid;
  logic         rs_free_valid = 1'b0;
  logic [3:0]   rs_free_slot = '0;

  lane dut (.*);

  int  errors = 0;
  longint cycle = 0;
  always @(posedge clk) cycle <= cycle + 1;

  function automatic int beats_of(input int bytes);
    return bytes > 32 ? 2 : 1;
  endfunction

  // Inputs change at the falling edge and handshakes are judged just after
  // it, so every transfer happens at the following rising edge.
  task automatic settle();
    @(negedge clk);
    #0.1;
  endtask

  // Raw blocks in, back to back
  task automatic send_blocks(input int first, input int last, input bit gaps);
    for (int n = first; n <= last; n++) begin
      if (gaps && $urandom_range(0, 3) == 0) begin
        @(negedge clk);
        enc_in_valid = 1'b0;
        repeat ($urandom_range(1, 40)) @(negedge clk);
      end
      for (int b = 0; b < 4; b++) begin
        @(negedge clk);
        enc_in_valid = 1'b1;
        enc_in_data = case_raw[n][256*b +: 256];
        enc_in_last = b == 3;
        enc_in_depth10 = case_cfg[n][2];
        enc_in_budget = case_cfg[n][1:0];
        #0.1;
        while (!enc_in_ready) settle();
      end
    end
    @(negedge clk);
    enc_in_valid = 1'b0;
    enc_in_last = 1'b0;
  endtask

  // Payloads out, compared beat by beat
  longint first_out_cycle, last_out_cycle;

  task automatic check_blocks(input int first, input int last, input bit throttle);
    for (int n = first; n <= last; n++) begin
      int beats = beats_of(int'(case_bytes[n]));
      for (int b = 0; b < beats; b++) begin
        do begin
          @(negedge clk);
          enc_out_ready = throttle ? 1'($urandom_range(0, 1)) : 1'b1;
          #0.1;
        end while (!(enc_out_valid && enc_out_ready));
        if (n == first && b == 0) first_out_cycle = cycle;
        if (n == last && b == 0) last_out_cycle = cycle;
        if (enc_out_header !== case_header[n] || enc_out_bytes !== 6'(case_bytes[n])) begin
          if (errors < 10)
            $display("FAIL encode case %0d: header %h bytes %0d, expected %h %0d",
                     n, enc_out_header, enc_out_bytes, case_header[n], case_bytes[n]);
          errors++;
        end
        if (enc_out_data !== 256'(case_payload[n] >> (256 * b))) begin
          if (errors < 10)
            $display("FAIL encode case %0d beat %0d: payload %h, expected %h",
                     n, b, enc_out_data, 256'(case_payload[n] >> (256 * b)));
          errors++;
        end
        if (enc_out_last !== (b == beats - 1)) begin
          if (errors < 10) $display("FAIL encode case %0d beat %0d: last %b", n, b, enc_out_last);
          errors++;
        end
      end
    end
    @(negedge clk);
    enc_out_ready = 1'b0;
  endtask

  // Decode through the lane and read back from read staging
  int slots_used = 0;

  // The control reads no payload for a zero or malformed header and sends
  // the command with dec_cmd_zero set, so the bench does the same.
  function automatic bit well_formed(input logic [15:0] header, input logic [7:0] cfg);
    int depth = cfg[2] ? 10 : 8;
    int split = int'(header[3:0]);
    int k_max = depth - split > 1 ? depth - split - 1 : 0;
    int budget_bits = 256 + 64 * int'(cfg[1:0]);
    return header[14] && !header[15] && split <= depth && int'(header[7:4]) <= k_max
           && 8 * int'(header[13:8]) <= budget_bits && (header[13:8] != 6'd0 || split == depth);
  endfunction

  task automatic send_commands(input string set);
    for (int n = 0; n < decode_count; n++) begin
      int beats = int'(decode_beats[n]);
      bit zero = decode_header[n] == 16'd0 || !well_formed(decode_header[n], decode_cfg[n]);
      if (zero != (beats == 0)) begin
        $display("FAIL %s case %0d: header %h with %0d payload beats", set, n, decode_header[n], beats);
        errors++;
      end
      while (slots_used >= 16) @(negedge clk);
      slots_used++;
      @(negedge clk);
      dec_cmd_valid = 1'b1;
      dec_cmd_header = decode_header[n];
      dec_cmd_depth10 = decode_cfg[n][2];
      dec_cmd_budget = decode_cfg[n][1:0];
      dec_cmd_slot = 4'(n);
      dec_cmd_zero = zero;
      #0.1;
      while (!dec_cmd_ready) settle();
      @(negedge clk);
      dec_cmd_valid = 1'b0;
      for (int b = 0; b < beats; b++) begin
        dec_data_valid = 1'b1;
        dec_data = 256'(decode_payload[n] >> (256 * b));
        dec_data_last = b == beats - 1;
        #0.1;
        while (!dec_data_ready) settle();
        @(negedge clk);
      end
      dec_data_valid = 1'b0;
      dec_data_last = 1'b0;
    end
  endtask

  task automatic read_back(input string set);
    for (int n = 0; n < decode_count; n++) begin
      logic [3:0] slot = 4'(n);
      int timeout = 0;
      settle();
      while (rs_done[4*slot +: 4] !== 4'hf) begin
        settle();
        timeout++;
        if (timeout > 2000) begin
          $display("FAIL %s case %0d: slot %0d never done", set, n, slot);
          errors++;
          return;
        end
      end
      if (rs_error[slot] !== decode_error[n][0]) begin
        if (errors < 10)
          $display("FAIL %s case %0d: error flag %b, expected %b", set, n, rs_error[slot], decode_error[n]);
        errors++;
      end
      for (int b = 0; b < 4; b++) begin
        rs_rd_valid = 1'b1;
        rs_rd_slot = slot;
        rs_rd_beat = 2'(b);
        #0.1;
        while (!rs_rd_ready) settle();
        @(negedge clk);
        rs_rd_valid = 1'b0;
        @(negedge clk);
        if (!rs_rd_data_valid) begin
          $display("FAIL %s case %0d beat %0d: no read data two cycles after the read", set, n, b);
          errors++;
        end else if (rs_rd_data !== decode_decoded[n][256*b +: 256]) begin
          if (errors < 10)
            $display("FAIL %s case %0d beat %0d: %h, expected %h",
                     set, n, b, rs_rd_data, decode_decoded[n][256*b +: 256]);
          errors++;
        end
      end
      rs_free_valid = 1'b1;
      rs_free_slot = slot;
      @(negedge clk);
      rs_free_valid = 1'b0;
      slots_used--;
    end
  endtask

  task automatic run_decode(input string set);
    fork
      send_commands(set);
      read_back(set);
    join
    $display("%s cases %0d decoded and read back", set, decode_count);
  endtask

  initial begin
    if (!$value$plusargs("cases=%s", cases_dir)) cases_dir = "tests/cases";
    count_word[0] = '0;
    $readmemh({cases_dir, "/blocks_count.hex"}, count_word);
    case_count = int'(count_word[0]);
    if (case_count == 0 || case_count > MaxCases) begin
      $display("FAIL no block cases in %s", cases_dir);
      $finish;
    end
    $readmemh({cases_dir, "/blocks_cfg.hex"}, case_cfg, 0, case_count - 1);
    $readmemh({cases_dir, "/blocks_raw.hex"}, case_raw, 0, case_count - 1);
    $readmemh({cases_dir, "/blocks_header.hex"}, case_header, 0, case_count - 1);
    $readmemh({cases_dir, "/blocks_bytes.hex"}, case_bytes, 0, case_count - 1);
    $readmemh({cases_dir, "/blocks_payload.hex"}, case_payload, 0, case_count - 1);
    $readmemh({cases_dir, "/blocks_decoded.hex"}, case_decoded, 0, case_count - 1);

    repeat (4) @(negedge clk);
    rst = 1'b0;
    repeat (2) @(negedge clk);

    // Latency of one block into an idle lane
    begin
      longint start;
      start = cycle;
      fork
        send_blocks(0, 0, 1'b0);
        check_blocks(0, 0, 1'b0);
      join
      $display("FIGURE encode_latency_cycles %0d", first_out_cycle - start);
    end

    // All cases back to back at full rate
    fork
      send_blocks(0, case_count - 1, 1'b0);
      check_blocks(0, case_count - 1, 1'b0);
    join
    rate = real'(last_out_cycle - first_out_cycle) / real'(case_count - 1);
    $display("FIGURE encode_cycles_per_block %0.3f over %0d blocks", rate, case_count);
    if (rate > 16.0) begin
      $display("FAIL encode rate above 16 cycles a block");
      errors++;
    end
    // Again with gaps between raw blocks and a throttled output
    fork
      send_blocks(0, case_count - 1, 1'b1);
      check_blocks(0, case_count - 1, 1'b1);
    join

    // Decode the encoded blocks, then the model's decode cases
    decode_count = case_count;
    for (int n = 0; n < case_count; n++) begin
      decode_cfg[n] = case_cfg[n];
      decode_header[n] = case_header[n];
      decode_beats[n] = 8'(beats_of(int'(case_bytes[n])));
      decode_payload[n] = case_payload[n];
      decode_decoded[n] = case_decoded[n];
      decode_error[n] = 1'b0;
    end
    run_decode("blocks");

    count_word[0] = '0;
    $readmemh({cases_dir, "/decode_count.hex"}, count_word);
    decode_count = int'(count_word[0]);
    if (decode_count == 0 || decode_count > MaxCases) begin
      $display("FAIL no decode cases in %s", cases_dir);
      errors++;
    end else begin
      $readmemh({cases_dir, "/decode_cfg.hex"}, decode_cfg, 0, decode_count - 1);
      $readmemh({cases_dir, "/decode_header.hex"}, decode_header, 0, decode_count - 1);
      $readmemh({cases_dir, "/decode_beats.hex"}, decode_beats, 0, decode_count - 1);
      $readmemh({cases_dir, "/decode_payload.hex"}, decode_payload, 0, decode_count - 1);
      $readmemh({cases_dir, "/decode_decoded.hex"}, decode_decoded, 0, decode_count - 1);
      $readmemh({cases_dir, "/decode_error.hex"}, decode_error, 0, decode_count - 1);
      run_decode("decode");
    end

    if (errors == 0) $display("PASS lane_tb");
    else $display("FAIL lane_tb: %0d errors", errors);
    $finish;
  end

  initial begin
    #200000;
    $display("FAIL lane_tb: time-out");
    $finish;
  end

endmodule

// Unit testbench of lane_decoder against the model's vectors

module decoder_tb;

  localparam int MAX_BLOCKS = 2048;
  localparam int MAX_DECODES = 1024;
  localparam int MAX_ITEMS = 8192;
  localparam int RATE_LIMIT = 16;
  localparam int LATENCY_LIMIT = 12;

  logic          clk = 1'b0;
  logic          rst = 1'b1;
  logic          dec_cmd_valid = 1'b0;
  logic          dec_cmd_ready;
  logic [15:0]   dec_cmd_header = '0;
  logic          dec_cmd_depth10 = 1'b0;
  logic [1:0]    dec_cmd_budget = '0;
  logic [3:0]    dec_cmd_slot = '0;
  logic          dec_cmd_zero = 1'b0;
  logic          dec_data_valid = 1'b0;
  logic          dec_data_ready;
  logic [255:0]  dec_data = '0;
  logic          dec_data_last = 1'b0;
  logic          wr_valid;
  logic [3:0]    wr_slot;
  logic [1:0]    wr_beat;
  logic [255:0]  wr_data;
  logic          wr_error;

  always #1 clk = ~clk;

  lane_decoder dut (.*);

  // Vectors
  logic [31:0]    blocks_count [0:0];
  logic [7:0]     blocks_cfg [0:MAX_BLOCKS-1];
  logic [15:0]    blocks_header [0:MAX_BLOCKS-1];
  logic [7:0]     blocks_bytes [0:MAX_BLOCKS-1];
  logic [383:0]   blocks_payload [0:MAX_BLOCKS-1];
  logic [1023:0]  blocks_decoded [0:MAX_BLOCKS-1];
  logic [31:0]    decode_count [0:0];
  logic [7:0]     decode_cfg [0:MAX_DECODES-1];
  logic [15:0]    decode_header [0:MAX_DECODES-1];
  logic [7:0]     decode_beats [0:MAX_DECODES-1];
  logic [383:0]   decode_payload [0:MAX_DECODES-1];
  logic [1023:0]  decode_decoded [0:MAX_DECODES-1];
  logic [0:0]     decode_error [0:MAX_DECODES-1];

  // Cases: blocks first, then decode-only cases
  int             case_count;
  int             block_cases;
  logic [7:0]     case_cfg [0:MAX_BLOCKS+MAX_DECODES-1];
  logic [15:0]    case_header [0:MAX_BLOCKS+MAX_DECODES-1];
  int             case_beats [0:MAX_BLOCKS+MAX_DECODES-1];
  logic [383:0]   case_payload [0:MAX_BLOCKS+MAX_DECODES-1];
  logic [1023:0]  case_decoded [0:MAX_BLOCKS+MAX_DECODES-1];
  logic           case_error [0:MAX_BLOCKS+MAX_DECODES-1];

  // Items of one run: a case, the zero flag and the beats sent
  int             item_count;
  int             item_case [0:MAX_ITEMS-1];
  logic           item_zero [0:MAX_ITEMS-1];
  int             item_beats [0:MAX_ITEMS-1];
  int             item_first_data [0:MAX_ITEMS-1];
  int             item_first_write [0:MAX_ITEMS-1];
  int             gap_max;

  int             cycle = 0;
  int             errors = 0;
  int             items_done;
  logic           slot_busy [0:15];
  int             slot_item [0:15];
  int             slot_next_beat [0:15];

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  function automatic void load_file(string name, output int lines);
    int fd;
    string text;
    fd = $fopen(name, "r");
    lines = 0;
    if (fd == 0) begin
      $display("FAIL missing vector file %s", name);
      $fatal(1);
    end
    while ($fgets(text, fd) != 0) begin
      if ((text.len() > 1) && (text.substr(0, 1) != "//")) begin
        lines++;
      end
    end
    $fclose(fd);
  endfunction

  task automatic load_vectors(string dir);
    int lines;
    int n;
    load_file({dir, "/blocks_count.hex"}, lines);
    $readmemh({dir, "/blocks_count.hex"}, blocks_count);
    n = blocks_count[0];
    if ((n <= 0) || (n > MAX_BLOCKS)) begin
      $display("FAIL block count %0d", n);
      $fatal(1);
    end
    foreach (blocks_cfg[i]) begin
      blocks_cfg[i] = 'x;
    end
    check_lines({dir, "/blocks_cfg.hex"}, n);
    check_lines({dir, "/blocks_header.hex"}, n);
    check_lines({dir, "/blocks_bytes.hex"}, n);
    check_lines({dir, "/blocks_payload.hex"}, n);
    check_lines({dir, "/blocks_decoded.hex"}, n);
    $readmemh({dir, "/blocks_cfg.hex"}, blocks_cfg, 0, n - 1);
    $readmemh({dir, "/blocks_header.hex"}, blocks_header, 0, n - 1);
    $readmemh({dir, "/blocks_bytes.hex"}, blocks_bytes, 0, n - 1);
    $readmemh({dir, "/blocks_payload.hex"}, blocks_payload, 0, n - 1);
    $readmemh({dir, "/blocks_decoded.hex"}, blocks_decoded, 0, n - 1);
    for (int i = 0; i < n; i++) begin
      case_cfg[i] = blocks_cfg[i];
      case_header[i] = blocks_header[i];
      case_beats[i] = (int'(blocks_bytes[i]) + 31) / 32;
      case_payload[i] = blocks_payload[i];
      case_decoded[i] = blocks_decoded[i];
      case_error[i] = 1'b0;
      if ((case_beats[i] < 1) || (case_beats[i] > 2)) begin
        $display("FAIL block %0d used_bytes %0d", i, blocks_bytes[i]);
        $fatal(1);
      end
    end
    block_cases = n;

    load_file({dir, "/decode_count.hex"}, lines);
    $readmemh({dir, "/decode_count.hex"}, decode_count);
    n = decode_count[0];
    if ((n <= 0) || (n > MAX_DECODES)) begin
      $display("FAIL decode count %0d", n);
      $fatal(1);
    end
    check_lines({dir, "/decode_cfg.hex"}, n);
    check_lines({dir, "/decode_header.hex"}, n);
    check_lines({dir, "/decode_beats.hex"}, n);
    check_lines({dir, "/decode_payload.hex"}, n);
    check_lines({dir, "/decode_decoded.hex"}, n);
    check_lines({dir, "/decode_error.hex"}, n);
    $readmemh({dir, "/decode_cfg.hex"}, decode_cfg, 0, n - 1);
    $readmemh({dir, "/decode_header.hex"}, decode_header, 0, n - 1);
    $readmemh({dir, "/decode_beats.hex"}, decode_beats, 0, n - 1);
    $readmemh({dir, "/decode_payload.hex"}, decode_payload, 0, n - 1);
    $readmemh({dir, "/decode_decoded.hex"}, decode_decoded, 0, n - 1);
    $readmemh({dir, "/decode_error.hex"}, decode_error, 0, n - 1);
    for (int i = 0; i < n; i++) begin
      case_cfg[block_cases + i] = decode_cfg[i];
      case_header[block_cases + i] = decode_header[i];
      case_beats[block_cases + i] = int'(decode_beats[i]);
      case_payload[block_cases + i] = decode_payload[i];
      case_decoded[block_cases + i] = decode_decoded[i];
      case_error[block_cases + i] = decode_error[i][0];
      if (case_beats[block_cases + i] > 2) begin
        $display("FAIL decode case %0d beats %0d", i, case_beats[block_cases + i]);
        $fatal(1);
      end
    end
    case_count = block_cases + n;
  endtask

  task automatic check_lines(string name, int expected);
    int lines;
    load_file(name, lines);
    if (lines != expected) begin
      $display("FAIL %s has %0d lines, expected %0d", name, lines, expected);
      $fatal(1);
    end
  endtask

  // Commands in order, each waiting for its read-staging slot
  task automatic drive_commands();
    int slot;
    slot = 0;
    for (int i = 0; i < item_count; i++) begin
      @(negedge clk);
      while (slot_busy[slot]) begin
        @(negedge clk);
      end
      if (gap_max > 0) begin
        repeat ($urandom_range(gap_max)) @(negedge clk);
      end
      slot_busy[slot] = 1'b1;
      slot_item[slot] = i;
      slot_next_beat[slot] = 0;
      dec_cmd_valid = 1'b1;
      dec_cmd_header = case_header[item_case[i]];
      dec_cmd_depth10 = case_cfg[item_case[i]][2];
      dec_cmd_budget = case_cfg[item_case[i]][1:0];
      dec_cmd_slot = 4'(slot);
      dec_cmd_zero = item_zero[i];
      do begin
        @(posedge clk);
      end while (!dec_cmd_ready);
      @(negedge clk);
      dec_cmd_valid = 1'b0;
      dec_cmd_header = 'x;
      slot = (slot + 1) % 16;
    end
  endtask

  task automatic drive_data();
    for (int i = 0; i < item_count; i++) begin
      for (int b = 0; b < item_beats[i]; b++) begin
        if (gap_max > 0) begin
          repeat ($urandom_range(gap_max)) @(negedge clk);
        end
        dec_data_valid = 1'b1;
        dec_data = (b == 0) ? case_payload[item_case[i]][255:0] : {128'd0, case_payload[item_case[i]][383:256]};
        dec_data_last = (b == item_beats[i] - 1);
        do begin
          @(posedge clk);
        end while (!dec_data_ready);
        if (b == 0) begin
          item_first_data[i] = cycle;
        end
        @(negedge clk);
        dec_data_valid = 1'b0;
        dec_data = 'x;
        dec_data_last = 1'b0;
      end
    end
  endtask

  // Every written beat against the model
  always @(posedge clk) begin
    if (!rst && wr_valid) begin
      automatic int item = slot_item[wr_slot];
      automatic int id = item_case[item];
      automatic logic [255:0] expected;
      automatic logic expected_error = case_error[id];
      expected = item_zero[item] ? '0 : case_decoded[id][256 * wr_beat +: 256];
      if (!slot_busy[wr_slot]) begin
        $display("ERROR cycle %0d write to idle slot %0d", cycle, wr_slot);
        errors++;
      end else begin
        if (wr_beat != 2'(slot_next_beat[wr_slot])) begin
          $display("ERROR cycle %0d case %0d beat %0d out of order, expected %0d", cycle, id, wr_beat, slot_next_beat[wr_slot]);
          errors++;
        end
        if ((wr_data !== expected) || (wr_error !== expected_error)) begin
          $display("ERROR cycle %0d case %0d header %h beat %0d error %0d/%0d", cycle, id, case_header[id], wr_beat, wr_error, expected_error);
          $display("  got      %h", wr_data);
          $display("  expected %h", expected);
          errors++;
        end
        if (wr_beat == 2'd0) begin
          item_first_write[item] = cycle;
        end
        slot_next_beat[wr_slot] = slot_next_beat[wr_slot] + 1;
        if (wr_beat == 2'd3) begin
          slot_busy[wr_slot] = 1'b0;
          items_done++;
        end
      end
    end
  end

  task automatic run(string name, int gaps);
    int start;
    int limit;
    gap_max = gaps;
    items_done = 0;
    start = cycle;
    limit = 64 * item_count * (gaps + 2) + 1000;
    fork
      drive_commands();
      drive_data();
    join_none
    while ((items_done < item_count) && (cycle - start < limit)) begin
      @(posedge clk);
    end
    disable fork;
    if (items_done != item_count) begin
      $display("ERROR run %s timed out with %0d of %0d blocks", name, items_done, item_count);
      errors++;
    end
    $display("run %-12s %0d blocks in %0d cycles", name, item_count, cycle - start);
  endtask

  function automatic void add_item(int id, logic zero, int beats);
    item_case[item_count] = id;
    item_zero[item_count] = zero;
    item_beats[item_count] = beats;
    item_first_data[item_count] = -1;
    item_first_write[item_count] = -1;
    item_count++;
  endfunction

  string dir;
  int    latency_min;
  int    latency_max;
  int    latency;
  int    span;
  real   rate;
  logic  malformed;

  initial begin
    if (!$value$plusargs("cases=%s", dir)) begin
      dir = "tests/cases";
    end
    load_vectors(dir);
    $display("loaded %0d block cases and %0d decode cases from %s", block_cases, case_count - block_cases, dir);
    foreach (slot_busy[s]) begin
      slot_busy[s] = 1'b0;
    end
    repeat (4) @(posedge clk);
    @(negedge clk);
    rst = 1'b0;

    // Latency, one block at a time, second beat a cycle after the first
    latency_min = 1 << 30;
    latency_max = 0;
    for (int i = 0; i < block_cases; i++) begin
      item_count = 0;
      add_item(i, 1'b0, case_beats[i]);
      run("latency", 0);
      latency = item_first_write[0] - item_first_data[0];
      latency_min = (latency < latency_min) ? latency : latency_min;
      latency_max = (latency > latency_max) ? latency : latency_max;
      repeat (40) @(posedge clk);
    end

    // Sustained rate, every block case back to back
    item_count = 0;
    for (int i = 0; i < block_cases; i++) begin
      add_item(i, 1'b0, case_beats[i]);
    end
    run("rate", 0);
    span = item_first_write[item_count - 1] - item_first_write[0];
    rate = real'(span) / real'(item_count - 1);

    // Every case back to back, then with random gaps; malformed headers get
    // either the zero flag or one or two beats to drop, and some good blocks
    // are read with the zero flag.
    for (int pass = 0; pass < 2; pass++) begin
      item_count = 0;
      for (int i = 0; i < case_count; i++) begin
        malformed = case_error[i];
        if (malformed) begin
          if ($urandom_range(2) == 0) begin
            add_item(i, 1'b1, 0);
          end else begin
            add_item(i, 1'b0, 1 + $urandom_range(1));
          end
        end else if ((case_header[i] != 16'd0) && ($urandom_range(15) == 0)) begin
          add_item(i, 1'b1, 0);
        end else begin
          add_item(i, 1'b0, case_beats[i]);
        end
      end
      run(pass == 0 ? "all" : "all-gaps", pass == 0 ? 0 : 3);
    end

    $display("FIGURE decoder_latency_cycles %0d (min %0d, from payload beat accepted to beat 0 written)", latency_max, latency_min);
    $display("FIGURE decoder_cycles_per_block %0.2f (no gaps)", rate);
    if (rate > real'(RATE_LIMIT)) begin
      $display("ERROR rate %0.2f cycles a block over %0d", rate, RATE_LIMIT);
      errors++;
    end
    if (latency_max > LATENCY_LIMIT) begin
      $display("ERROR latency %0d over %0d cycles", latency_max, LATENCY_LIMIT);
      errors++;
    end
    if (errors == 0) begin
      $display("PASS");
      $finish;
    end else begin
      $display("FAIL %0d errors", errors);
      $fatal(1);
    end
  end

endmodule

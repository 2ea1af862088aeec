// Block encoder of a lane. Pass 1 (residual sums) reads a block from write
// staging, one beat every four cycles, and its samples move four a cycle
// along a short chain to pass 2 (code lengths and split selection), whose
// result waits in a small queue. Pass 3 reads the block a second time and
// packs it. Nothing in the encoder stalls: a block enters pass 1 only with
// room in the queue, and pass 3 only with room at the output.
module lane_encoder (
  input  logic         clk,
  input  logic         rst,

  input  logic         block_ready,
  input  logic         block_depth10,
  input  logic [1:0]   block_budget,
  output logic         front_read,
  output logic [1:0]   front_beat,
  output logic         pack_read,
  output logic [1:0]   pack_beat,
  input  logic [255:0] read_data,

  output logic         enc_out_valid,
  input  logic         enc_out_ready,
  output logic [255:0] enc_out_data,
  output logic         enc_out_last,
  output logic [15:0]  enc_out_header,
  output logic [5:0]   enc_out_bytes
);

  // Pass 1 reads at phases 0, 4, 8 and 12 and sees chunk 0 at phase 3. Pass 2
  // sees it 19 cycles later, when pass 1 has just set k_sel.
  localparam int Pass2Tap = 18;
  localparam logic [3:0] Pass1Phase = 4'd3;
  localparam logic [3:0] Pass2Phase = 4'd6;

  logic [3:0] phase;
  logic       enter;
  logic       fetch;
  logic [2:0] queued_blocks;
  logic       queue_pop;

  assign enter = phase == 4'd15 && block_ready && queued_blocks != 3'd4;
  assign front_read = fetch && phase[1:0] == 2'd0;
  assign front_beat = phase[3:2];

  always_ff @(posedge clk) begin
    if (rst) begin
      phase <= '0;
      fetch <= 1'b0;
    end else begin
      phase <= phase + 4'd1;
      if (phase == 4'd15) begin
        fetch <= enter;
      end
    end
  end

  // Landing beats, four chunks each
  logic         front_landing_1, front_landing_2;
  logic         front_depth10;
  logic [1:0]   fetch_delay;
  logic         chunk_valid;
  logic [159:0] front_samples;
  logic [159:0] front_shift;

  always_ff @(posedge clk) begin
    if (rst) begin
      front_landing_1 <= 1'b0;
      front_landing_2 <= 1'b0;
      fetch_delay <= '0;
      chunk_valid <= 1'b0;
    end else begin
      front_landing_1 <= front_read;
      front_landing_2 <= front_landing_1;
      fetch_delay <= {fetch_delay[0], fetch};
      chunk_valid <= fetch_delay[1];
    end
  end

  always_ff @(posedge clk) begin
    if (enter) begin
      front_depth10 <= block_depth10;
    end
  end

  // Container bits above the depth are dropped, and 8-bit samples are
  // scaled to 10 bits so that a split keeps the top bits at either depth.
  for (genvar i = 0; i < 16; i++) begin : g_normalize
    assign front_samples[10*i +: 10] = front_depth10 ? read_data[16*i +: 10]
                                                     : {read_data[16*i +: 8], 2'b00};
  end

  always_ff @(posedge clk) begin
    if (front_landing_2) begin
      front_shift <= front_samples;
    end else begin
      front_shift <= {40'd0, front_shift[159:40]};
    end
  end

  // Block parameters until selection
  logic [2:0] meta [4];
  logic [1:0] meta_write;
  logic [1:0] meta_read;
  logic       select_done;
  logic [1:0] entry_budget;

  // Code 3 is taken as 384 bits here, so that passes 2 and 3 never see it.
  // The decoder reads it as 384 too, and a larger MSB section would be
  // refused there as malformed.
  assign entry_budget = block_budget == 2'd3 ? 2'd2 : block_budget;

  always_ff @(posedge clk) begin
    if (rst) begin
      meta_write <= '0;
      meta_read <= '0;
    end else begin
      if (enter) begin
        meta_write <= meta_write + 2'd1;
      end
      if (select_done) begin
        meta_read <= meta_read + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (enter) begin
      meta[meta_write] <= {block_depth10, entry_budget};
    end
  end

  // Chunk chain to pass 2
  logic [39:0] chain [Pass2Tap + 1];
  logic        chain_valid [Pass2Tap + 1];

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int n = 0; n <= Pass2Tap; n++) begin
        chain_valid[n] <= 1'b0;
      end
    end else begin
      chain_valid[0] <= chunk_valid;
      for (int n = 1; n <= Pass2Tap; n++) begin
        chain_valid[n] <= chain_valid[n-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    chain[0] <= front_shift[39:0];
    for (int n = 1; n <= Pass2Tap; n++) begin
      chain[n] <= chain[n-1];
    end
  end

  // Passes 1 and 2
  logic [39:0]  k_select;
  logic [3:0]   select_width;
  logic [15:0]  select_header;
  logic [5:0]   select_bytes;
  logic [1:0]   select_budget;

  enc_pass1 u_pass1 (
    .clk      (clk),
    .chunk    (front_shift[39:0]),
    .index    (phase - Pass1Phase),
    .k_select (k_select)
  );

  enc_pass2 u_pass2 (
    .clk              (clk),
    .rst              (rst),
    .chunk            (chain[Pass2Tap]),
    .index            (phase - Pass2Phase),
    .valid            (chain_valid[Pass2Tap]),
    .k_select         (k_select),
    .depth10          (meta[meta_read][2]),
    .budget           (meta[meta_read][1:0]),
    .select_done      (select_done),
    .select_width     (select_width),
    .select_header    (select_header),
    .select_bytes     (select_bytes),
    .select_budget    (select_budget)
  );

  // Selection queue, counted from entry to pass 1 until pass 3 takes it.
  // The pointers carry one bit more than the index, so that four waiting
  // selections read as full, not empty.
  logic [26:0] queue [4];
  logic [2:0]  queue_write;
  logic [2:0]  queue_read;
  logic [26:0] queue_head;

  always_ff @(posedge clk) begin
    if (rst) begin
      queue_write <= '0;
      queue_read <= '0;
      queued_blocks <= '0;
    end else begin
      if (select_done) begin
        queue_write <= queue_write + 3'd1;
      end
      if (queue_pop) begin
        queue_read <= queue_read + 3'd1;
      end
      queued_blocks <= queued_blocks + 3'(enter) - 3'(queue_pop);
    end
  end

  always_ff @(posedge clk) begin
    if (select_done) begin
      queue[queue_write[1:0]] <= {meta[meta_read][2], select_budget, select_bytes,
                                     select_header[13:0], select_width};
    end
  end

  assign queue_head = queue[queue_read[1:0]];

  // Pass 3 reads, one beat every four cycles, always at phase 2
  logic       pack_busy;
  logic [3:0] pack_cycle;
  logic       pack_start;
  logic [1:0] out_blocks;
  logic       selection_ready;

  assign selection_ready = queue_write != queue_read;
  assign pack_start = phase[1:0] == 2'd1 && selection_ready && out_blocks != 2'd2
                      && (!pack_busy || pack_cycle == 4'd15);
  assign pack_read = pack_busy && pack_cycle[1:0] == 2'd0;
  assign pack_beat = pack_cycle[3:2];

  always_ff @(posedge clk) begin
    if (rst) begin
      pack_busy <= 1'b0;
      pack_cycle <= '0;
    end else begin
      if (pack_start) begin
        pack_busy <= 1'b1;
      end else if (pack_cycle == 4'd15) begin
        pack_busy <= 1'b0;
      end
      if (pack_start) begin
        pack_cycle <= '0;
      end else if (pack_busy) begin
        pack_cycle <= pack_cycle + 4'd1;
      end
    end
  end

  // Landing beats, four chunks each
  logic         pack_landing_1, pack_landing_2;
  logic         pack_first_1, pack_first_2;
  logic         pack_depth10;
  logic [159:0] pack_samples;
  logic [159:0] pack_shift;
  logic [3:0]   pack_index;
  logic         pack_valid;
  logic [3:0]   pack_width;
  logic [15:0]  pack_header;
  logic [5:0]   pack_bytes;
  logic [1:0]   pack_budget;

  assign queue_pop = pack_landing_2 && pack_first_2;

  always_ff @(posedge clk) begin
    if (rst) begin
      pack_landing_1 <= 1'b0;
      pack_landing_2 <= 1'b0;
      pack_valid <= 1'b0;
    end else begin
      pack_landing_1 <= pack_read;
      pack_landing_2 <= pack_landing_1;
      if (queue_pop) begin
        pack_valid <= 1'b1;
      end else if (pack_index == 4'd15) begin
        pack_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    pack_first_1 <= pack_read && pack_beat == 2'd0;
    pack_first_2 <= pack_first_1;
    if (queue_pop) begin
      pack_index <= '0;
    end else begin
      pack_index <= pack_index + 4'd1;
    end
    if (queue_pop) begin
      {pack_depth10, pack_budget, pack_bytes, pack_header[13:0], pack_width} <= queue_head;
    end
  end

  assign pack_header[15:14] = 2'b01;

  // The depth of a block in pass 3 comes with its selection, which is taken
  // in the cycle its first beat lands.
  logic pack_landing_depth10;

  assign pack_landing_depth10 = pack_first_2 ? queue_head[26] : pack_depth10;

  for (genvar i = 0; i < 16; i++) begin : g_pack_normalize
    assign pack_samples[10*i +: 10] = pack_landing_depth10 ? read_data[16*i +: 10]
                                                           : {read_data[16*i +: 8], 2'b00};
  end

  always_ff @(posedge clk) begin
    if (pack_landing_2) begin
      pack_shift <= pack_samples;
    end else begin
      pack_shift <= {40'd0, pack_shift[159:40]};
    end
  end

  // Pass 3
  logic         done;
  logic [383:0] payload;
  logic [15:0]  done_header;
  logic [5:0]   done_bytes;
  logic [9:0]   next_sample;

  // The last chunk of a beat takes its right neighbour from the next beat,
  // which lands in that cycle.
  assign next_sample = pack_index[1:0] == 2'd3 ? pack_samples[9:0] : pack_shift[49:40];

  enc_packer u_packer (
    .clk         (clk),
    .rst         (rst),
    .valid       (pack_valid),
    .index       (pack_index),
    .chunk       (pack_shift[39:0]),
    .next_sample (next_sample),
    .width       (pack_width),
    .k           (pack_header[7:4]),
    .msb_bytes   (pack_header[13:8]),
    .budget      (pack_budget),
    .header      (pack_header),
    .used_bytes  (pack_bytes),
    .done        (done),
    .payload     (payload),
    .done_header (done_header),
    .done_bytes  (done_bytes)
  );

  // Output register. A finished payload waits in the packer until the
  // register is empty, and pass 3 starts a block only while fewer than two
  // are between its start and the output.
  logic         packed_full;
  logic         move;
  logic [383:0] out_payload;
  logic         out_beat;
  logic         out_leave;

  assign move = packed_full && !enc_out_valid;
  assign out_leave = enc_out_valid && enc_out_ready && enc_out_last;

  always_ff @(posedge clk) begin
    if (rst) begin
      packed_full <= 1'b0;
      enc_out_valid <= 1'b0;
      out_beat <= 1'b0;
      out_blocks <= '0;
    end else begin
      if (done) begin
        packed_full <= 1'b1;
      end else if (move) begin
        packed_full <= 1'b0;
      end
      if (move) begin
        enc_out_valid <= 1'b1;
        out_beat <= 1'b0;
      end else if (enc_out_valid && enc_out_ready) begin
        if (enc_out_last) begin
          enc_out_valid <= 1'b0;
        end
        out_beat <= !enc_out_last;
      end
      out_blocks <= out_blocks + 2'(pack_start) - 2'(out_leave);
    end
  end

  always_ff @(posedge clk) begin
    if (move) begin
      out_payload <= payload;
      enc_out_header <= done_header;
    end
  end

  // Reset so that enc_out_last is known from reset on
  always_ff @(posedge clk) begin
    if (rst) begin
      enc_out_bytes <= '0;
    end else if (move) begin
      enc_out_bytes <= done_bytes;
    end
  end

  assign enc_out_last = enc_out_bytes <= 6'd32 || out_beat;
  assign enc_out_data = out_beat ? {128'd0, out_payload[383:256]} : out_payload[255:0];

endmodule

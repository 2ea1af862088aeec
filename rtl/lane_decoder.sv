// Lane decoder: expands compressed blocks into read-staging beats.
// Two blocks share the parse loop, which aligns a group in stage A and parses
// its prefixes in stage B, so each block advances a group every two cycles
// while the lane parses a group a cycle. Three more stages extract the
// remainders, run inverse DPCM with the LSB merge, and write each beat as
// soon as its 16 samples are known.

module lane_decoder (
  input  logic         clk,
  input  logic         rst,
  input  logic         dec_cmd_valid,
  output logic         dec_cmd_ready,
  input  logic [15:0]  dec_cmd_header,
  input  logic         dec_cmd_depth10,
  input  logic [1:0]   dec_cmd_budget,
  input  logic [3:0]   dec_cmd_slot,
  input  logic         dec_cmd_zero,
  input  logic         dec_data_valid,
  output logic         dec_data_ready,
  input  logic [255:0] dec_data,
  input  logic         dec_data_last,
  output logic         wr_valid,
  output logic [3:0]   wr_slot,
  output logic [1:0]   wr_beat,
  output logic [255:0] wr_data,
  output logic         wr_error
);

  typedef struct packed {
    logic [3:0]       split;
    logic [3:0]       k;
    logic [3:0]       width;
    logic             depth10;
    logic             zero;
    logic             error;
    logic [3:0]       slot;
    logic [5:0]       msb_bytes;
    logic [1:0]       budget;
    logic [4:0]       lsb_late;
  } block_t;

  // Waiting command, registered as it arrives
  logic        pend_valid;
  logic [15:0] pend_header;
  logic        pend_depth10;
  logic [1:0]  pend_budget;
  logic [3:0]  pend_slot;
  logic        pend_zero;

  always_ff @(posedge clk) begin
    if (dec_cmd_valid && !pend_valid) begin
      pend_header <= dec_cmd_header;
      pend_depth10 <= dec_cmd_depth10;
      pend_budget <= dec_cmd_budget;
      pend_slot <= dec_cmd_slot;
      pend_zero <= dec_cmd_zero;
    end
  end

  assign dec_cmd_ready = !pend_valid;

  // Header check and block constants
  block_t             pend_block;
  logic [3:0]         pend_depth;
  logic [8:0]         pend_budget_bits;
  logic [3:0]         pend_kmax;
  logic [8:0]         pend_msb_bits;
  logic               pend_malformed;
  logic               pend_wants_data;
  logic signed [9:0]  pend_late;

  always_comb begin
    pend_depth = pend_depth10 ? 4'd10 : 4'd8;
    pend_budget_bits = (pend_budget == 2'd0) ? 9'd256 : (pend_budget == 2'd1) ? 9'd320 : 9'd384;
    pend_msb_bits = {pend_header[13:8], 3'b000};
    pend_block.split = pend_header[3:0];
    pend_block.k = pend_header[7:4];
    pend_block.width = pend_depth - pend_header[3:0];
    pend_kmax = (pend_block.width == 4'd0) ? 4'd0 : pend_block.width - 4'd1;

    pend_malformed = 1'b0;
    if (pend_header != 16'd0) begin
      pend_malformed = !pend_header[14] || pend_header[15] || (pend_header[3:0] > pend_depth) || (pend_header[7:4] > pend_kmax) || (pend_msb_bits > pend_budget_bits) || ((pend_header[3:0] < pend_depth) && (pend_header[13:8] == 6'd0));
    end
    pend_wants_data = !pend_zero && (pend_header != 16'd0);

    pend_block.depth10 = pend_depth10;
    pend_block.zero = pend_zero || (pend_header == 16'd0) || pend_malformed;
    pend_block.error = pend_malformed;
    pend_block.slot = pend_slot;
    pend_block.msb_bytes = pend_header[13:8];
    pend_block.budget = pend_budget;

    // Group g reads LSBs up to 8*msb_bytes + 64*s - 60 + 4g, which lies in
    // the second beat from group 79 - 2*msb_bytes - 16*s on.
    pend_late = 10'sd79 - 10'(signed'({1'b0, pend_header[13:8], 1'b0})) - 10'(signed'({1'b0, pend_header[3:0], 4'd0}));
    if (pend_header[3:0] == 4'd0) begin
      pend_block.lsb_late = 5'd16;
    end else if (pend_late < 0) begin
      pend_block.lsb_late = 5'd0;
    end else if (pend_late > 10'sd16) begin
      pend_block.lsb_late = 5'd16;
    end else begin
      pend_block.lsb_late = 5'(pend_late);
    end
  end

  // Context state
  block_t        ctx_block [0:1];
  block_t        ctx_block_inverted [0:1];
  logic [1:0]    ctx_busy;
  logic [1:0]    ctx_wanting;
  logic [1:0]    ctx_beats [0:1];
  logic [4:0]    ctx_group [0:1];
  logic [10:0]   ctx_pointer [0:1];
  logic          ctx_older;

  // The two streams are held by slot, not by context: stream_a belongs to
  // the context in stage A and stream_b to the other one, and they swap when
  // stage A changes hands. Neither shifter then needs a context multiplexer.
  // The library's flops have an inverted output only, so the wide registers
  // that feed logic are stored inverted, which saves an inverter a bit.
  logic [383:0]  stream_a;
  logic [383:0]  stream_b;
  logic [383:0]  stream_a_inverted;
  logic [383:0]  stream_b_inverted;

  // Parse loop registers
  logic          a_valid;
  logic          a_ctx;
  logic          a_go;
  logic          b_valid;
  logic          b_ctx;
  logic [10:0]   b_next_pointer;
  logic          result_valid;
  logic          result_ctx;
  logic [10:0]   result_pointer;

  assign ctx_block[0] = ~ctx_block_inverted[0];
  assign ctx_block[1] = ~ctx_block_inverted[1];

  // Context progress
  logic [4:0]    ctx_group_d [0:1];
  logic [4:0]    ctx_end [0:1];
  logic [1:0]    ctx_done;
  logic [1:0]    ctx_free;
  logic          load;
  logic          load_ctx;

  always_comb begin
    for (int c = 0; c < 2; c++) begin
      ctx_end[c] = ctx_block[c].zero ? 5'd4 : 5'd16;
      ctx_group_d[c] = ctx_group[c];
      if (b_valid && (b_ctx == 1'(c))) begin
        ctx_group_d[c] = ctx_group[c] + 5'd1;
      end
      ctx_done[c] = ctx_busy[c] && !ctx_wanting[c] && (ctx_group_d[c] == ctx_end[c]);
      ctx_free[c] = !ctx_busy[c] || ctx_done[c];
    end
    load = pend_valid && (ctx_free[0] || ctx_free[1]);
    load_ctx = !ctx_free[0];
  end

  // Payload beats go to the oldest block that still waits for some. A block
  // that takes over a context in the cycle the old one finishes may take its
  // first beat at once, because stage B has made its last read of the old
  // stream. An idle context waits a cycle for it and aligns the beat as it
  // arrives, which is no slower.
  logic [1:0]    data_to_ctx;
  logic          data_to_load;
  logic          data_fire;
  logic [1:0]    write_ctx;
  logic [1:0]    write_first;

  always_comb begin
    data_to_ctx = '0;
    data_to_load = 1'b0;
    if (ctx_busy[ctx_older] && ctx_wanting[ctx_older]) begin
      data_to_ctx[ctx_older] = 1'b1;
    end else if (ctx_busy[!ctx_older] && ctx_wanting[!ctx_older]) begin
      data_to_ctx[!ctx_older] = 1'b1;
    end else if (load && pend_wants_data && ctx_busy[load_ctx]) begin
      data_to_load = 1'b1;
    end
  end

  assign dec_data_ready = data_to_ctx[0] || data_to_ctx[1] || data_to_load;
  assign data_fire = dec_data_valid && dec_data_ready;

  always_comb begin
    for (int c = 0; c < 2; c++) begin
      write_first[c] = data_to_load || (ctx_beats[c] == 2'd0);
      write_ctx[c] = data_fire && (data_to_ctx[c] || (data_to_load && (load_ctx == 1'(c)))) && (write_first[c] || (ctx_beats[c] == 2'd1));
    end
  end

  // Next state of every context
  logic [1:0]    ctx_wanting_d;
  logic [1:0]    ctx_beats_d [0:1];
  logic [1:0]    ctx_busy_d;
  logic [1:0]    ctx_ready_d;
  logic [1:0]    ctx_working_d;
  logic          ctx_older_d;
  logic          load_beat;

  always_comb begin
    load_beat = data_fire && data_to_load;
    for (int c = 0; c < 2; c++) begin
      ctx_wanting_d[c] = ctx_wanting[c];
      ctx_beats_d[c] = ctx_beats[c];
      if (data_fire && data_to_ctx[c]) begin
        if (ctx_beats[c] != 2'd2) begin
          ctx_beats_d[c] = ctx_beats[c] + 2'd1;
        end
        if (dec_data_last) begin
          ctx_wanting_d[c] = 1'b0;
        end
      end
      ctx_busy_d[c] = ctx_busy[c] && !ctx_done[c];
    end

    ctx_older_d = ctx_older;
    if (load) begin
      ctx_busy_d[load_ctx] = 1'b1;
      ctx_wanting_d[load_ctx] = pend_wants_data && !(load_beat && dec_data_last);
      ctx_beats_d[load_ctx] = load_beat ? 2'd1 : 2'd0;
      ctx_older_d = ctx_busy_d[!load_ctx] ? !load_ctx : load_ctx;
    end

    for (int c = 0; c < 2; c++) begin
      if (load && (load_ctx == 1'(c))) begin
        ctx_ready_d[c] = 1'b1;
        ctx_working_d[c] = pend_block.zero || load_beat;
      end else begin
        ctx_ready_d[c] = ctx_busy_d[c] && (ctx_group_d[c] != ctx_end[c]);
        ctx_working_d[c] = ctx_ready_d[c] && (ctx_block[c].zero || (ctx_beats_d[c] != 2'd0));
      end
    end
  end

  // Stage A issue: the context that sits in stage A now is in stage B next
  // cycle, so the other one gets stage A. A squashed group leaves stage B
  // empty, so its context may retry at once.
  logic          a_valid_d;
  logic          a_ctx_d;
  logic          swap;

  always_comb begin
    if (a_valid && a_go) begin
      a_ctx_d = !a_ctx;
      a_valid_d = ctx_ready_d[!a_ctx];
    end else if (ctx_working_d[ctx_older_d]) begin
      a_ctx_d = ctx_older_d;
      a_valid_d = 1'b1;
    end else if (ctx_working_d[!ctx_older_d]) begin
      a_ctx_d = !ctx_older_d;
      a_valid_d = 1'b1;
    end else begin
      a_ctx_d = ctx_ready_d[ctx_older_d] ? ctx_older_d : !ctx_older_d;
      a_valid_d = ctx_ready_d[0] || ctx_ready_d[1];
    end
    swap = (a_ctx_d != a_ctx);
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      pend_valid <= 1'b0;
      ctx_busy <= '0;
      ctx_wanting <= '0;
      ctx_older <= 1'b0;
      a_valid <= 1'b0;
      a_ctx <= 1'b0;
    end else begin
      if (load) begin
        pend_valid <= 1'b0;
      end else if (dec_cmd_valid) begin
        pend_valid <= 1'b1;
      end
      ctx_busy <= ctx_busy_d;
      ctx_wanting <= ctx_wanting_d;
      ctx_older <= ctx_older_d;
      a_valid <= a_valid_d;
      a_ctx <= a_ctx_d;
    end
  end

  // The new read pointer goes into a plain register and is forwarded to
  // stage A, so the loop ends without the context's enable and load
  // multiplexers. The context copy follows a cycle later. A result for a
  // context that takes a new block is dropped.
  always_ff @(posedge clk) begin
    if (rst) begin
      result_valid <= 1'b0;
    end else begin
      result_valid <= b_valid && !(load && (load_ctx == b_ctx));
    end
  end

  always_ff @(posedge clk) begin
    result_ctx <= b_ctx;
    result_pointer <= b_next_pointer;
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < 2; c++) begin
      ctx_beats[c] <= ctx_beats_d[c];
      ctx_group[c] <= ctx_group_d[c];
      if (result_valid && (result_ctx == 1'(c))) begin
        ctx_pointer[c] <= result_pointer;
      end
    end
    if (load) begin
      ctx_block_inverted[load_ctx] <= ~pend_block;
      ctx_group[load_ctx] <= 5'd0;
      ctx_pointer[load_ctx] <= 11'(pend_block.width);
    end
  end

  // Stream writes: the first beat clears the upper part, so bits past the
  // beats read are zero.
  logic [127:0]  upper_data;
  logic [383:0]  stream_a_written;
  logic [383:0]  stream_b_written;

  always_comb begin
    upper_data = write_first[a_ctx] ? 128'd0 : dec_data[127:0];
    stream_a_written = stream_a;
    if (write_ctx[a_ctx]) begin
      stream_a_written[383:256] = upper_data;
      if (write_first[a_ctx]) begin
        stream_a_written[255:0] = dec_data;
      end
    end
    stream_b_written = stream_b;
    if (write_ctx[!a_ctx]) begin
      stream_b_written[383:256] = write_first[!a_ctx] ? 128'd0 : dec_data[127:0];
      if (write_first[!a_ctx]) begin
        stream_b_written[255:0] = dec_data;
      end
    end
  end

  always_ff @(posedge clk) begin
    stream_a_inverted <= ~(swap ? stream_b_written : stream_a_written);
    stream_b_inverted <= ~(swap ? stream_a_written : stream_b_written);
  end

  assign stream_a = ~stream_a_inverted;
  assign stream_b = ~stream_b_inverted;

  // Stage A: align the window at the read pointer
  block_t        a_block;
  logic [10:0]   a_pointer;
  logic [4:0]    a_group;
  logic          a_last;
  logic          a_beat_now;
  logic          a_window_ok;
  logic          a_lsb_ok;
  logic [383:0]  a_stream;
  logic [383:0]  a_shifted;
  logic [91:0]   a_window;

  always_comb begin
    a_block = ctx_block[a_ctx];
    a_pointer = (result_valid && (result_ctx == a_ctx)) ? result_pointer : ctx_pointer[a_ctx];
    a_group = ctx_group[a_ctx];
    a_last = (a_group == 5'd15);
    a_beat_now = data_fire && data_to_ctx[a_ctx];

    // The window must lie in the beats already held. The LSBs are read in
    // stage B, so a beat that arrives now is in time for them.
    a_window_ok = (a_pointer <= 11'd164) || !ctx_wanting[a_ctx];
    a_lsb_ok = (a_group < a_block.lsb_late) || !ctx_wanting_d[a_ctx] || (ctx_beats_d[a_ctx] == 2'd2);
    a_go = a_block.zero || (((ctx_beats[a_ctx] != 2'd0) || a_beat_now) && a_window_ok && a_lsb_ok);

    a_stream = (ctx_beats[a_ctx] == 2'd0) ? {128'd0, dec_data} : stream_a;
    a_shifted = a_stream >> a_pointer[8:0];
    a_window = (a_pointer[10:9] == 2'd0) ? a_shifted[91:0] : '0;
  end

  // Stage A to B registers
  logic [91:0]       b_window;
  logic [91:0]       b_window_inverted;
  logic [4:0][10:0]  b_sum;
  logic              b_last;
  logic [4:0]        b_group;
  logic [9:0]        b_first_sample;
  logic [3:0]        b_split;
  logic [3:0]        b_k;
  logic [3:0]        b_width;
  logic              b_depth10;
  logic              b_zero;
  logic              b_error;
  logic [3:0]        b_slot;
  logic [5:0]        b_msb_bytes;
  logic [1:0]        b_budget;

  always_ff @(posedge clk) begin
    if (rst) begin
      b_valid <= 1'b0;
    end else begin
      b_valid <= a_valid && a_go;
    end
  end

  always_ff @(posedge clk) begin
    b_ctx <= a_ctx;
    b_window_inverted <= ~a_window;
    b_last <= a_last;
    b_group <= a_group;
    b_first_sample <= a_stream[9:0];
    b_split <= a_block.split;
    b_k <= a_block.k;
    b_width <= a_block.width;
    b_depth10 <= a_block.depth10;
    b_zero <= a_block.zero;
    b_error <= a_block.error;
    b_slot <= a_block.slot;
    b_msb_bytes <= a_block.msb_bytes;
    b_budget <= a_block.budget;
    for (int n = 0; n < 5; n++) begin
      b_sum[n] <= a_pointer + 11'(n * a_block.width) + 11'(((a_last && (n < 4)) ? 3 - n : 4 - n) * a_block.k);
    end
  end

  // Stage B: prefixes, group length and the next read pointer
  assign b_window = ~b_window_inverted;

  logic [3:0][3:0]  b_q;
  logic [3:0]       b_escape;
  logic [5:0]       b_length3;
  logic [5:0]       b_length4;
  logic [5:0]       b_prefix_length;
  logic [2:0]       b_escapes;
  logic [4:0][6:0]  b_planes;

  dec_prefix u_prefix (
    .bits    (b_window[51:0]),
    .q       (b_q),
    .escape  (b_escape),
    .length3 (b_length3),
    .length4 (b_length4)
  );

  always_comb begin
    b_prefix_length = b_last ? b_length3 : b_length4;
    b_escapes = 3'(b_escape[0]) + 3'(b_escape[1]) + 3'(b_escape[2]) + 3'(b_escape[3] && !b_last);
    b_next_pointer = b_sum[b_escapes] + 11'(b_prefix_length);
  end

  dec_lsb u_lsb (
    .stream (stream_b),
    .offset ({b_msb_bytes, 3'b000} + 9'({b_group, 2'b00})),
    .budget (b_budget),
    .planes (b_planes)
  );

  // Stage C1: remainder fields
  logic              c1_valid;
  logic              c1_ctx;
  logic [91:0]       c1_window;
  logic [5:0]        c1_prefix_length;
  logic [3:0][3:0]   c1_q;
  logic [3:0]        c1_escape;
  logic [4:0]        c1_group;
  logic [9:0]        c1_first_sample;
  logic [4:0][6:0]   c1_planes;
  logic [3:0]        c1_split;
  logic [3:0]        c1_k;
  logic [3:0]        c1_width;
  logic              c1_depth10;
  logic              c1_zero;
  logic              c1_error;
  logic [3:0]        c1_slot;

  always_ff @(posedge clk) begin
    if (rst) begin
      c1_valid <= 1'b0;
    end else begin
      c1_valid <= b_valid;
    end
  end

  always_ff @(posedge clk) begin
    c1_ctx <= b_ctx;
    c1_window <= b_window;
    c1_prefix_length <= b_prefix_length;
    c1_q <= b_q;
    c1_escape <= b_escape;
    c1_group <= b_group;
    c1_first_sample <= b_first_sample;
    c1_planes <= b_planes;
    c1_split <= b_split;
    c1_k <= b_k;
    c1_width <= b_width;
    c1_depth10 <= b_depth10;
    c1_zero <= b_zero;
    c1_error <= b_error;
    c1_slot <= b_slot;
  end

  logic [39:0]       c1_remainders;
  logic [3:0][3:0]   c1_field_length;
  logic [3:0][4:0]   c1_field_offset;
  logic [3:0][9:0]   c1_field;
  logic [3:0][10:0]  c1_code;
  logic [39:0]       c1_moved [0:3];

  always_comb begin
    c1_remainders = 40'(c1_window >> c1_prefix_length);
    for (int i = 0; i < 4; i++) begin
      c1_field_length[i] = c1_escape[i] ? c1_width : c1_k;
    end
    c1_field_offset[0] = 5'd0;
    c1_field_offset[1] = 5'(c1_field_length[0]);
    c1_field_offset[2] = 5'(c1_field_length[0]) + 5'(c1_field_length[1]);
    c1_field_offset[3] = 5'(c1_field_length[0]) + 5'(c1_field_length[1]) + 5'(c1_field_length[2]);
    for (int i = 0; i < 4; i++) begin
      c1_moved[i] = c1_remainders >> c1_field_offset[i];
      c1_field[i] = c1_moved[i][9:0] & ~(10'h3ff << c1_field_length[i]);
      c1_code[i] = c1_escape[i] ? 11'(c1_field[i]) : ((11'(c1_q[i]) << c1_k) | 11'(c1_field[i]));
    end
  end

  // Stage C2: residuals, reduced to two operands a sample
  logic              c2_valid;
  logic              c2_ctx;
  logic [3:0][10:0]  c2_code;
  logic [4:0]        c2_group;
  logic [4:0][6:0]   c2_planes_inverted;
  logic [3:0]        c2_split;
  logic              c2_depth10;
  logic              c2_zero;
  logic              c2_error;
  logic [3:0]        c2_slot;
  logic [9:0]        carry_sample [0:1];

  always_ff @(posedge clk) begin
    if (rst) begin
      c2_valid <= 1'b0;
    end else begin
      c2_valid <= c1_valid;
    end
  end

  always_ff @(posedge clk) begin
    c2_ctx <= c1_ctx;
    c2_code <= c1_code;
    c2_group <= c1_group;
    c2_planes_inverted <= ~c1_planes;
    c2_split <= c1_split;
    c2_depth10 <= c1_depth10;
    c2_zero <= c1_zero;
    c2_error <= c1_error;
    c2_slot <= c1_slot;
  end

  function automatic logic [19:0] compress(input logic [9:0] x, input logic [9:0] y, input logic [9:0] z);
    logic [9:0] sum;
    logic [9:0] carry;
    sum = x ^ y ^ z;
    carry = (x & y) | (x & z) | (y & z);
    return {sum, carry[8:0], 1'b0};
  endfunction

  logic [9:0]        c2_residual [0:3];
  logic [9:0]        c2_base;
  logic [19:0]       c2_level2;
  logic [19:0]       c2_level3;
  logic [19:0]       c2_level4a;
  logic [19:0]       c2_level4b;
  logic [3:0][19:0]  c2_operands;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      c2_residual[i] = c2_code[i][10:1] ^ {10{c2_code[i][0]}};
    end
    c2_base = carry_sample[c2_ctx];

    c2_level2 = compress(c2_base, c2_residual[0], c2_residual[1]);
    c2_level3 = compress(c2_level2[19:10], c2_level2[9:0], c2_residual[2]);
    c2_level4a = compress(c2_residual[2], c2_residual[3], c2_level2[19:10]);
    c2_level4b = compress(c2_level4a[19:10], c2_level4a[9:0], c2_level2[9:0]);

    c2_operands[0] = {c2_base, c2_residual[0]};
    c2_operands[1] = c2_level2;
    c2_operands[2] = c2_level3;
    c2_operands[3] = c2_level4b;
  end

  // Stage C3: samples, LSB merge and beat assembly
  logic              c3_valid;
  logic              c3_ctx;
  logic [3:0][19:0]  c3_operands;
  logic [4:0]        c3_group;
  logic [4:0][6:0]   c3_planes;
  logic [3:0]        c3_split;
  logic              c3_depth10;
  logic              c3_zero;
  logic              c3_error;
  logic [3:0]        c3_slot;

  always_ff @(posedge clk) begin
    if (rst) begin
      c3_valid <= 1'b0;
    end else begin
      c3_valid <= c2_valid;
    end
  end

  always_ff @(posedge clk) begin
    c3_ctx <= c2_ctx;
    c3_operands <= c2_operands;
    c3_group <= c2_group;
    c3_planes <= ~c2_planes_inverted;
    c3_split <= c2_split;
    c3_depth10 <= c2_depth10;
    c3_zero <= c2_zero;
    c3_error <= c2_error;
    c3_slot <= c2_slot;
  end

  function automatic logic [9:0] merge(input logic [9:0] msb, input logic [6:0] planes, input logic [3:0] split, input logic depth10);
    logic [19:0] joined;
    joined = {msb, planes, 3'b000} >> (4'd10 - split);
    return depth10 ? joined[9:0] : {2'b00, joined[7:0]};
  endfunction

  logic [3:0][9:0]   c3_msb;
  logic [4:0][9:0]   c3_sample;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      c3_msb[i] = c3_operands[i][19:10] + c3_operands[i][9:0];
    end
    c3_sample[0] = merge(c3_operands[0][19:10], c3_planes[0], c3_split, c3_depth10);
    for (int i = 0; i < 4; i++) begin
      c3_sample[i + 1] = merge(c3_msb[i], c3_planes[i + 1], c3_split, c3_depth10);
    end
  end

  // Inverse DPCM carry. The first sample of a block is put in at stage C1,
  // which wins over stage C3's write of the old block's last group.
  always_ff @(posedge clk) begin
    if (c3_valid && !c3_zero) begin
      carry_sample[c3_ctx] <= c3_msb[3];
    end
    if (c1_valid && !c1_zero && (c1_group == 5'd0)) begin
      carry_sample[c1_ctx] <= c1_first_sample;
    end
  end

  // Samples 0 to 12 of the beat being built, per context, and the last three
  // of the beat that is written. The beat is driven from these registers, so
  // sample 16 waits in first_next until the context's next group.
  logic [12:0][9:0]  held_inverted [0:1];
  logic [9:0]        first_next_inverted [0:1];
  logic [2:0][9:0]   tail_inverted;
  logic [12:0][9:0]  held [0:1];
  logic [2:0][9:0]   tail;

  always_ff @(posedge clk) begin
    if (c3_valid && !c3_zero) begin
      case (c3_group[1:0])
        2'd0: begin
          held_inverted[c3_ctx][0] <= (c3_group == 5'd0) ? ~c3_sample[0] : first_next_inverted[c3_ctx];
          held_inverted[c3_ctx][4:1] <= ~c3_sample[4:1];
        end
        2'd1: begin
          held_inverted[c3_ctx][8:5] <= ~c3_sample[4:1];
        end
        2'd2: begin
          held_inverted[c3_ctx][12:9] <= ~c3_sample[4:1];
        end
        default: begin
          tail_inverted <= ~c3_sample[3:1];
          first_next_inverted[c3_ctx] <= ~c3_sample[4];
        end
      endcase
    end
  end

  assign held[0] = ~held_inverted[0];
  assign held[1] = ~held_inverted[1];
  assign tail = ~tail_inverted;

  // Output beat
  logic  out_ctx;
  logic  out_zero;

  always_ff @(posedge clk) begin
    if (rst) begin
      wr_valid <= 1'b0;
    end else begin
      wr_valid <= c3_valid && (c3_zero || (c3_group[1:0] == 2'd3));
    end
  end

  always_ff @(posedge clk) begin
    wr_slot <= c3_slot;
    wr_error <= c3_error;
    wr_beat <= c3_zero ? c3_group[1:0] : c3_group[3:2];
    out_ctx <= c3_ctx;
    out_zero <= c3_zero;
  end

  always_comb begin
    for (int j = 0; j < 16; j++) begin
      if (out_zero) begin
        wr_data[16 * j +: 16] = 16'd0;
      end else if (j < 13) begin
        wr_data[16 * j +: 16] = {6'd0, held[out_ctx][j]};
      end else begin
        wr_data[16 * j +: 16] = {6'd0, tail[j - 13]};
      end
    end
  end

endmodule

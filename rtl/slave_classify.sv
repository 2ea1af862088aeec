// Range lookup and classification of one codec address channel
//
// A request is looked up in the range table and classified as bypass,
// compressed or refused, and a compressed one also gets the header address
// of its first block. The lookup has a fixed latency and no backpressure, so
// the pipeline never stalls and a request is taken only while the output
// FIFOs have a slot for it that no earlier request has claimed.
module slave_classify #(
  parameter int DEPTH = 4
) (
  input  logic         clk,
  input  logic         rst,

  input  logic         in_valid,
  output logic         in_ready,
  input  logic [70:0]  in_request,

  output logic         lookup_valid,
  output logic [39:0]  lookup_addr,
  input  logic         lookup_rsp_valid,
  input  logic         lookup_hit,
  input  logic [3:0]   lookup_index,
  input  logic [39:7]  lookup_base,
  input  logic [39:7]  lookup_limit,
  input  logic [39:5]  lookup_header_base,
  input  logic         lookup_depth10,
  input  logic [1:0]   lookup_budget,

  output logic         out_valid,
  input  logic         out_ready,
  output logic [70:0]  out_request,
  output logic [1:0]   out_kind,
  output logic         out_hit,
  output logic [3:0]   out_index,
  output logic         out_depth10,
  output logic [1:0]   out_budget,
  output logic [39:1]  out_header_addr,

  // busy counter, counted from classification on
  output logic         busy_inc_valid,
  output logic [3:0]   busy_inc_index
);

  localparam logic [1:0] KIND_BYPASS = 2'd0;
  localparam logic [1:0] KIND_COMPRESSED = 2'd1;
  localparam logic [1:0] KIND_REFUSED = 2'd2;
  localparam int SLOT_WIDTH = $clog2(DEPTH + 1);
  localparam int RESULT_WIDTH = 2 + 1 + 4 + 1 + 2 + 39;

  logic [SLOT_WIDTH-1:0]   slots_q;
  logic                    take;
  logic                    push;
  logic [RESULT_WIDTH-1:0] push_result;
  logic [RESULT_WIDTH-1:0] pop_result;
  logic                    result_empty;
  logic                    result_full;
  logic [SLOT_WIDTH-1:0]   result_count;
  logic                    request_empty;
  logic                    request_full;
  logic [SLOT_WIDTH-1:0]   request_count;

  // Request fields
  logic [39:0] in_addr;
  logic [7:0]  in_len;
  logic [2:0]  in_size;
  logic [1:0]  in_burst;
  logic        in_lock;

  assign in_addr = in_request[45:6];
  assign in_len = in_request[53:46];
  assign in_size = in_request[56:54];
  assign in_burst = in_request[58:57];
  assign in_lock = in_request[59];

  // Slot accounting
  assign in_ready = slots_q != '0;
  assign take = in_valid & in_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      slots_q <= SLOT_WIDTH'(DEPTH);
    end else if (take != (out_valid & out_ready)) begin
      slots_q <= take ? slots_q - 1'b1 : slots_q + 1'b1;
    end
  end

  assign lookup_valid = take;
  assign lookup_addr = in_addr;

  // Stage 1: burst rules and low part of the end address
  logic        valid1_q;
  logic [39:7] block1_q;
  logic        rules1_q;
  logic [7:0]  end_low1_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid1_q <= 1'b0;
    end else begin
      valid1_q <= take;
    end
  end

  always_ff @(posedge clk) begin
    block1_q <= in_addr[39:7];
    rules1_q <= in_burst == 2'b01 && in_size == 3'd5 && in_addr[6:0] == 7'd0 && in_len[1:0] == 2'b11 && !in_lock;
    end_low1_q <= {1'b0, in_addr[13:7]} + {2'b00, in_len[7:2]} + 8'd1;
  end

  // Stage 2: end block address, range response arrives
  logic        valid2_q;
  logic [39:7] block2_q;
  logic        rules2_q;
  logic [39:7] end2_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid2_q <= 1'b0;
    end else begin
      valid2_q <= valid1_q;
    end
  end

  always_ff @(posedge clk) begin
    block2_q <= block1_q;
    rules2_q <= rules1_q;
    end2_q <= {block1_q[39:14] + {25'd0, end_low1_q[7]}, end_low1_q[6:0]};
  end

  // Stage 3: limit compare and offset in two halves
  logic        valid3_q;
  logic        rules3_q;
  logic        hit3_q;
  logic [3:0]  index3_q;
  logic        depth10_3_q;
  logic [1:0]  budget3_q;
  logic [39:5] header_base3_q;
  logic        high_less3_q;
  logic        high_equal3_q;
  logic        low_within3_q;
  logic [17:0] offset_low3_q;
  logic [15:0] offset_high3_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid3_q <= 1'b0;
    end else begin
      valid3_q <= valid2_q;
    end
  end

  always_ff @(posedge clk) begin
    rules3_q <= rules2_q;
    hit3_q <= lookup_hit;
    index3_q <= lookup_index;
    depth10_3_q <= lookup_depth10;
    budget3_q <= lookup_budget;
    header_base3_q <= lookup_header_base;
    high_less3_q <= end2_q[39:24] < lookup_limit[39:24];
    high_equal3_q <= end2_q[39:24] == lookup_limit[39:24];
    low_within3_q <= end2_q[23:7] <= lookup_limit[23:7];
    offset_low3_q <= {1'b0, block2_q[23:7]} - {1'b0, lookup_base[23:7]};
    offset_high3_q <= block2_q[39:24] - lookup_base[39:24];
  end

  // Stage 4: kind and block offset
  logic        valid4_q;
  logic [1:0]  kind4_q;
  logic        hit4_q;
  logic [3:0]  index4_q;
  logic        depth10_4_q;
  logic [1:0]  budget4_q;
  logic [39:5] header_base4_q;
  logic [32:0] offset4_q;
  logic        within3;

  assign within3 = high_less3_q | (high_equal3_q & low_within3_q);

  always_ff @(posedge clk) begin
    if (rst) begin
      valid4_q <= 1'b0;
    end else begin
      valid4_q <= valid3_q;
    end
  end

  always_ff @(posedge clk) begin
    hit4_q <= hit3_q;
    index4_q <= index3_q;
    depth10_4_q <= depth10_3_q;
    budget4_q <= budget3_q;
    header_base4_q <= header_base3_q;
    offset4_q <= {offset_high3_q - {15'd0, offset_low3_q[17]}, offset_low3_q[16:0]};
    if (!hit3_q) begin
      kind4_q <= KIND_BYPASS;
    end else if (rules3_q && within3) begin
      kind4_q <= KIND_COMPRESSED;
    end else begin
      kind4_q <= KIND_REFUSED;
    end
  end

  // Stage 5: header address, low half
  logic        valid5_q;
  logic [1:0]  kind5_q;
  logic        hit5_q;
  logic [3:0]  index5_q;
  logic        depth10_5_q;
  logic [1:0]  budget5_q;
  logic [9:0]  header_low5_q;
  logic [8:0]  header_middle5_q;
  logic [17:0] header_high5_q;
  logic [3:0]  header_lsb5_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid5_q <= 1'b0;
    end else begin
      valid5_q <= valid4_q;
    end
  end

  always_ff @(posedge clk) begin
    kind5_q <= kind4_q;
    hit5_q <= hit4_q;
    index5_q <= index4_q;
    depth10_5_q <= depth10_4_q;
    budget5_q <= budget4_q;
    header_low5_q <= {1'b0, header_base4_q[13:5]} + {1'b0, offset4_q[12:4]};
    header_middle5_q <= {1'b0, header_base4_q[21:14]} + {1'b0, offset4_q[20:13]};
    header_high5_q <= header_base4_q[39:22] + {6'd0, offset4_q[32:21]};
    header_lsb5_q <= offset4_q[3:0];
  end

  // Stage 6: header address carries, into the result FIFO
  // The low sum is split in two so that no ripple passes 9 bits. The middle
  // part can carry out either from its own sum or from the low carry, never
  // from both, so the high part takes one increment.
  logic [8:0]  header_middle6;
  logic [39:1] header_addr5;

  assign header_middle6 = {1'b0, header_middle5_q[7:0]} + {8'd0, header_low5_q[9]};
  assign header_addr5 = {header_high5_q + {17'd0, header_middle5_q[8] | header_middle6[8]}, header_middle6[7:0], header_low5_q[8:0], header_lsb5_q};
  assign push = valid5_q;
  assign busy_inc_valid = valid5_q & hit5_q;
  assign busy_inc_index = index5_q;
  assign push_result = {kind5_q, hit5_q, index5_q, depth10_5_q, budget5_q, header_addr5};

  // Requests wait in their own FIFO, so the stages carry only what the
  // lookup needs. Results come back in request order.
  fifo #(
    .WIDTH (71),
    .DEPTH (DEPTH),
    .REGISTERED_HEAD (1'b1)
  ) u_request_fifo (
    .clk       (clk),
    .rst       (rst),
    .push      (take),
    .push_data (in_request),
    .pop       (out_valid & out_ready),
    .pop_data  (out_request),
    .full      (request_full),
    .empty     (request_empty),
    .count     (request_count)
  );

  fifo #(
    .WIDTH (RESULT_WIDTH),
    .DEPTH (DEPTH)
  ) u_result_fifo (
    .clk       (clk),
    .rst       (rst),
    .push      (push),
    .push_data (push_result),
    .pop       (out_valid & out_ready),
    .pop_data  (pop_result),
    .full      (result_full),
    .empty     (result_empty),
    .count     (result_count)
  );

  assign out_valid = !result_empty;
  assign {out_kind, out_hit, out_index, out_depth10, out_budget, out_header_addr} = pop_result;

  // Output FIFO never overflows, lookup answers on time
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (lookup_rsp_valid == valid2_q)
        else $error("slave_classify: range lookup answer out of step");
      assert (!(push && result_full) && !(take && request_full))
        else $error("slave_classify: FIFO overflow");
    end
  end

endmodule

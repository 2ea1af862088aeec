// NoC AW and W arbitration
//
// Bypass writes, payload writes and header writes share the NoC AW channel
// in round robin. Each AW leaves a record in the order FIFO as it reaches the
// AW slice's output register, and the W channel serves the records in that
// order, so NoC write data always follows NoC AW order and never belongs to
// an AW that the slice drops. A payload AW is granted only when its lane's
// encoded block is at the lane output and no earlier payload of that lane
// still has beats to send, so the burst length is known and the data is
// ready. The order FIFO and its beat counter are on the guard reset, because
// after a core reset alone they are what finishes the open bursts with zero
// strobes.
module master_write_arbiter #(
  parameter int LANES = 4,
  parameter int TAG_WIDTH = 4
) (
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 guard_rst,
  input  logic                 absorbing,
  input  logic                 write_block,

  // bypass writes from the codec side
  input  logic                 bypass_aw_valid,
  output logic                 bypass_aw_ready,
  input  logic [70:0]          bypass_aw_request,
  input  logic                 bypass_w_valid,
  output logic                 bypass_w_ready,
  input  logic [255:0]         bypass_w_data,
  input  logic [31:0]          bypass_w_strb,
  input  logic                 bypass_w_last,

  // write blocks in dispatch order
  input  logic                 block_valid,
  output logic                 block_ready,
  input  logic [5:0]           block_entry,
  input  logic [39:7]          block_addr,
  input  logic [1:0]           block_lane,
  input  logic                 block_drop,
  input  logic [TAG_WIDTH-1:0] block_tag,

  // lane encoder outputs
  input  logic [LANES-1:0]     enc_out_valid,
  output logic [LANES-1:0]     enc_out_ready,
  input  logic [256*LANES-1:0] enc_out_data,
  input  logic [LANES-1:0]     enc_out_last,
  input  logic [16*LANES-1:0]  enc_out_header,
  input  logic [6*LANES-1:0]   enc_out_bytes,

  // header writes
  input  logic                 hw_valid,
  output logic                 hw_ready,
  input  logic [5:0]           hw_entry,
  input  logic [39:1]          hw_addr,
  input  logic [15:0]          hw_value,

  // dropped blocks
  input  logic                 retire_busy,
  output logic                 drop_done_valid,
  output logic [TAG_WIDTH-1:0] drop_done_tag,
  output logic [5:0]           drop_done_entry,

  // entry table
  output logic                 table_write,
  output logic [5:0]           table_entry,
  output logic [TAG_WIDTH-1:0] table_tag,
  output logic [15:0]          table_header,
  input  logic                 header_slot_free,

  // NoC AW and W slices
  output logic                 aw_valid,
  input  logic                 aw_ready,
  output logic [72:0]          aw_request,
  input  logic                 aw_load,
  output logic                 w_valid,
  input  logic                 w_ready,
  output logic [288:0]         w_beat,
  output logic                 order_empty
);

  localparam logic [1:0] SOURCE_BYPASS = 2'd0;
  localparam logic [1:0] SOURCE_PAYLOAD = 2'd1;
  localparam logic [1:0] SOURCE_HEADER = 2'd2;
  localparam logic [3:0] CACHE_COMPRESSED = 4'b0011;
  localparam int LANE_WIDTH = LANES > 1 ? $clog2(LANES) : 1;
  localparam int ORDER_WIDTH = 2 + LANE_WIDTH + 6 + 8 + 16 + 4;

  // Payload writer
  logic [LANES-1:0] pending_q;
  logic [LANE_WIDTH-1:0] block_lane_index;
  logic             lane_valid;
  logic             lane_pending;
  logic             block_start;
  logic             payload_request;
  logic             drop_beat;
  logic [5:0]       lane_bytes;
  logic [15:0]      lane_header;

  assign block_lane_index = block_lane[LANE_WIDTH-1:0];
  assign lane_valid = enc_out_valid[block_lane_index];
  assign lane_pending = pending_q[block_lane_index];
  assign lane_bytes = enc_out_bytes[6 * block_lane_index +: 6];
  assign lane_header = enc_out_header[16 * block_lane_index +: 16];
  assign block_start = block_valid & lane_valid & !lane_pending;
  assign payload_request = block_start & !block_drop & header_slot_free;

  // A dropped block is drained from its lane here. Its last beat waits for
  // a cycle in which the response router does not retire an entry, because
  // both share the header cache's retire port.
  assign drop_beat = block_start & block_drop & !(enc_out_last[block_lane_index] & retire_busy);
  assign drop_done_valid = drop_beat & enc_out_last[block_lane_index];

  // The drain's ready is formed lane by lane from that lane's own valid,
  // pending and last, so that no path runs from one lane's outputs into
  // another lane's enc_out_ready across the spine.
  logic [LANES-1:0] drop_lane;

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      drop_lane[l] = block_valid & block_drop & block_lane_index == LANE_WIDTH'(l) & enc_out_valid[l]
                   & !pending_q[l] & !(enc_out_last[l] & retire_busy);
    end
  end
  assign drop_done_tag = block_tag;
  assign drop_done_entry = block_entry;

  // AW round robin
  logic [2:0] requests;
  logic [2:0] grant;
  logic [1:0] last_source_q;
  logic       order_full;
  logic       aw_open;
  logic       granted;

  assign requests = {hw_valid, payload_request, bypass_aw_valid};
  assign aw_open = aw_ready & !order_full & !write_block;

  always_comb begin
    grant = 3'b000;
    case (last_source_q)
      SOURCE_BYPASS: grant = requests[1] ? 3'b010 : requests[2] ? 3'b100 : requests[0] ? 3'b001 : 3'b000;
      SOURCE_PAYLOAD: grant = requests[2] ? 3'b100 : requests[0] ? 3'b001 : requests[1] ? 3'b010 : 3'b000;
      default: grant = requests[0] ? 3'b001 : requests[1] ? 3'b010 : requests[2] ? 3'b100 : 3'b000;
    endcase
    if (!aw_open) begin
      grant = 3'b000;
    end
  end

  assign granted = |grant;
  assign aw_valid = granted;
  assign bypass_aw_ready = grant[0];
  assign hw_ready = grant[2];
  assign block_ready = grant[1] | drop_done_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      last_source_q <= SOURCE_BYPASS;
    end else if (granted) begin
      last_source_q <= grant[1] ? SOURCE_PAYLOAD : grant[2] ? SOURCE_HEADER : SOURCE_BYPASS;
    end
  end

  // AW fields: {qos, prot, cache, lock, burst, size, len, addr, id}
  logic [7:0] payload_len;

  assign payload_len = lane_bytes > 6'd32 ? 8'd1 : 8'd0;

  always_comb begin
    if (grant[1]) begin
      aw_request = {4'd0, 3'd0, CACHE_COMPRESSED, 1'b0, 2'b01, 3'd5, payload_len, block_addr, 7'd0, 2'b10, block_entry};
    end else if (grant[2]) begin
      aw_request = {4'd0, 3'd0, CACHE_COMPRESSED, 1'b0, 2'b01, 3'd1, 8'd0, hw_addr, 1'b0, 2'b11, hw_entry};
    end else begin
      aw_request = {bypass_aw_request[70:6], 2'b00, bypass_aw_request[5:0]};
    end
  end

  assign table_write = grant[1];
  assign table_entry = block_entry;
  assign table_tag = block_tag;
  assign table_header = lane_header;

  // Order FIFO: {source, lane, bytes, len, header value, header offset}
  logic                   order_push;
  logic [ORDER_WIDTH-1:0] order_record;
  logic [ORDER_WIDTH-1:0] waiting_record_q;
  logic [ORDER_WIDTH-1:0] order_push_data;
  logic [ORDER_WIDTH-1:0] order_head;
  logic                   order_pop;
  logic [3:0]             order_count;
  logic [1:0]             head_source;
  logic [LANE_WIDTH-1:0]  head_lane;
  logic [5:0]             head_bytes;
  logic [7:0]             head_len;
  logic [15:0]            head_value;
  logic [3:0]             head_offset;
  logic [7:0]             order_len;
  logic                   order_empty_raw;

  always_comb begin
    if (grant[1]) begin
      order_len = payload_len;
    end else if (grant[2]) begin
      order_len = 8'd0;
    end else begin
      order_len = bypass_aw_request[53:46];
    end
  end

  assign order_record = {grant[1] ? SOURCE_PAYLOAD : grant[2] ? SOURCE_HEADER : SOURCE_BYPASS, block_lane_index, lane_bytes, order_len, hw_value, hw_addr[4:1]};

  // A granted AW that the slice cannot pass straight to its output register
  // waits in its skid entry, and its record here. Grants stop while it waits,
  // so one record is enough, and the FIFO had room for it at the grant.
  always_ff @(posedge clk) begin
    if (granted && !aw_load) begin
      waiting_record_q <= order_record;
    end
  end

  assign order_push = aw_load;
  assign order_push_data = granted ? order_record : waiting_record_q;

  fifo #(
    .WIDTH (ORDER_WIDTH),
    .DEPTH (8)
  ) u_order_fifo (
    .clk       (clk),
    .rst       (guard_rst),
    .push      (order_push),
    .push_data (order_push_data),
    .pop       (order_pop),
    .pop_data  (order_head),
    .full      (order_full),
    .empty     (order_empty_raw),
    .count     (order_count)
  );

  assign order_empty = order_empty_raw;
  assign {head_source, head_lane, head_bytes, head_len, head_value, head_offset} = order_head;

  // W beats in order
  logic [7:0]   beat_q;
  logic         head_last;
  logic         source_valid;
  logic [255:0] source_data;
  logic [31:0]  source_strb;
  logic [5:0]   strobe_limit;
  logic         w_take;

  assign head_last = beat_q == head_len;
  assign strobe_limit = beat_q[0] ? head_bytes - 6'd32 : head_bytes;

  always_comb begin
    source_valid = 1'b0;
    source_data = '0;
    source_strb = '0;
    case (head_source)
      SOURCE_BYPASS: begin
        source_valid = bypass_w_valid;
        source_data = bypass_w_data;
        source_strb = bypass_w_strb;
      end
      SOURCE_PAYLOAD: begin
        source_valid = enc_out_valid[head_lane];
        source_data = enc_out_data[256 * head_lane +: 256];
        for (int j = 0; j < 32; j++) begin
          source_strb[j] = head_bytes[5] & !beat_q[0] ? 1'b1 : 6'(j) < strobe_limit;
        end
      end
      default: begin
        source_valid = 1'b1;
        source_data = {240'd0, head_value} << {head_offset, 4'd0};
        source_strb = 32'd3 << {head_offset, 1'b0};
      end
    endcase
  end

  // While absorbing, every open burst is finished with zero strobes
  assign w_valid = !order_empty_raw & (absorbing | source_valid);
  assign w_beat = absorbing ? {256'd0, 32'd0, head_last} : {source_data, source_strb, head_last};
  assign w_take = w_valid & w_ready;
  assign order_pop = w_take & head_last;

  always_ff @(posedge clk) begin
    if (guard_rst) begin
      beat_q <= 8'd0;
    end else if (w_take) begin
      beat_q <= head_last ? 8'd0 : beat_q + 1'b1;
    end
  end

  assign bypass_w_ready = !order_empty_raw & !absorbing & head_source == SOURCE_BYPASS & w_ready;

  always_comb begin
    enc_out_ready = drop_lane;
    if (!order_empty_raw && !absorbing && head_source == SOURCE_PAYLOAD && w_ready) begin
      enc_out_ready[head_lane] = 1'b1;
    end
  end

  // Lanes with payload beats still to send
  always_ff @(posedge clk) begin
    if (rst) begin
      pending_q <= '0;
    end else begin
      for (int l = 0; l < LANES; l++) begin
        if (grant[1] && block_lane_index == LANE_WIDTH'(l)) begin
          pending_q[l] <= 1'b1;
        end else if (w_take && head_last && !absorbing && head_source == SOURCE_PAYLOAD && head_lane == LANE_WIDTH'(l)) begin
          pending_q[l] <= 1'b0;
        end
      end
    end
  end

  // W data follows AW order and the lanes agree on burst ends
  always_ff @(posedge clk) begin
    if (!rst && !absorbing) begin
      assert (!(w_take && head_source == SOURCE_BYPASS && bypass_w_last != head_last))
        else $error("master_write_arbiter: bypass WLAST does not match its AW");
      assert (!(w_take && head_source == SOURCE_PAYLOAD && enc_out_last[head_lane] != head_last))
        else $error("master_write_arbiter: payload beat count does not match its AW");
      assert (!(drop_beat && pending_q[block_lane_index]))
        else $error("master_write_arbiter: drop drained from a lane with payload beats pending");
      assert (drop_lane == (drop_beat ? LANES'(1) << block_lane_index : '0))
        else $error("master_write_arbiter: lane drain ready differs from the drained lane");
    end
  end

  always_ff @(posedge clk) begin
    if (!guard_rst) begin
      assert (!(order_push && order_full))
        else $error("master_write_arbiter: order FIFO overflow");
    end
  end

endmodule

// Codec-side AXI4 slave
//
// Every codec channel is registered in a skid buffer, whose VALID and READY
// outputs on the codec port drop with the asynchronous assertion of the core
// reset. AW and AR are classified through the range table. Writes are split
// into bypass bursts, compressed blocks and refused bursts on the W channel,
// with codec B responses in AW order from the write tracker. Reads go to the
// NoC side, the header cache or the refusal path, and the codec R channel
// takes bypass data and output sequencer beats in turn, beat by beat.
module axi_slave #(
  parameter int LANES = 4,
  parameter int TRACKER_ENTRIES = 16 * 2 ** $clog2(LANES)
) (
  input  logic                  clk,
  input  logic                  rst,

  // codec AXI4 slave
  input  logic [5:0]            s_axi_awid,
  input  logic [39:0]           s_axi_awaddr,
  input  logic [7:0]            s_axi_awlen,
  input  logic [2:0]            s_axi_awsize,
  input  logic [1:0]            s_axi_awburst,
  input  logic                  s_axi_awlock,
  input  logic [3:0]            s_axi_awcache,
  input  logic [2:0]            s_axi_awprot,
  input  logic [3:0]            s_axi_awqos,
  input  logic                  s_axi_awvalid,
  output logic                  s_axi_awready,
  input  logic [255:0]          s_axi_wdata,
  input  logic [31:0]           s_axi_wstrb,
  input  logic                  s_axi_wlast,
  input  logic                  s_axi_wvalid,
  output logic                  s_axi_wready,
  output logic [5:0]            s_axi_bid,
  output logic [1:0]            s_axi_bresp,
  output logic                  s_axi_bvalid,
  input  logic                  s_axi_bready,
  input  logic [5:0]            s_axi_arid,
  input  logic [39:0]           s_axi_araddr,
  input  logic [7:0]            s_axi_arlen,
  input  logic [2:0]            s_axi_arsize,
  input  logic [1:0]            s_axi_arburst,
  input  logic                  s_axi_arlock,
  input  logic [3:0]            s_axi_arcache,
  input  logic [2:0]            s_axi_arprot,
  input  logic [3:0]            s_axi_arqos,
  input  logic                  s_axi_arvalid,
  output logic                  s_axi_arready,
  output logic [5:0]            s_axi_rid,
  output logic [255:0]          s_axi_rdata,
  output logic [1:0]            s_axi_rresp,
  output logic                  s_axi_rlast,
  output logic                  s_axi_rvalid,
  input  logic                  s_axi_rready,

  // range table
  output logic                  aw_lookup_valid,
  output logic [39:0]           aw_lookup_addr,
  input  logic                  aw_lookup_rsp_valid,
  input  logic                  aw_lookup_hit,
  input  logic [3:0]            aw_lookup_index,
  input  logic [39:7]           aw_lookup_base,
  input  logic [39:7]           aw_lookup_limit,
  input  logic [39:5]           aw_lookup_header_base,
  input  logic                  aw_lookup_depth10,
  input  logic [1:0]            aw_lookup_budget,
  output logic                  ar_lookup_valid,
  output logic [39:0]           ar_lookup_addr,
  input  logic                  ar_lookup_rsp_valid,
  input  logic                  ar_lookup_hit,
  input  logic [3:0]            ar_lookup_index,
  input  logic [39:7]           ar_lookup_base,
  input  logic [39:7]           ar_lookup_limit,
  input  logic [39:5]           ar_lookup_header_base,
  input  logic                  ar_lookup_depth10,
  input  logic [1:0]            ar_lookup_budget,
  output logic                  write_inc_valid,
  output logic [3:0]            write_inc_index,
  output logic                  read_inc_valid,
  output logic [3:0]            read_inc_index,
  output logic                  write_dec_valid,
  output logic [3:0]            write_dec_index,
  output logic                  read_dec_valid,
  output logic [3:0]            read_dec_index,

  // header cache
  output logic                  wr_ins_valid,
  input  logic                  wr_ins_ready,
  output logic [39:7]           wr_ins_block_addr,
  output logic [39:1]           wr_ins_header_addr,
  input  logic [5:0]            wr_ins_entry,
  output logic                  rd_req_valid,
  input  logic                  rd_req_ready,
  output logic [39:7]           rd_req_block_addr,
  output logic [39:1]           rd_req_header_addr,
  output logic                  rd_req_depth10,
  output logic [1:0]            rd_req_budget,
  output logic [1:0]            rd_req_lane,
  output logic [3:0]            rd_req_slot,
  input  logic [2*16*LANES-1:0] slot_resp,
  output logic                  slot_free_valid,
  output logic [1:0]            slot_free_lane,
  output logic [3:0]            slot_free_slot,

  // lanes
  output logic [LANES-1:0]      enc_in_valid,
  input  logic [LANES-1:0]      enc_in_ready,
  output logic [255:0]          enc_in_data,
  output logic                  enc_in_last,
  output logic                  enc_in_depth10,
  output logic [1:0]            enc_in_budget,
  input  logic [64*LANES-1:0]   rs_done,
  input  logic [16*LANES-1:0]   rs_error,
  output logic [LANES-1:0]      rs_rd_valid,
  input  logic [LANES-1:0]      rs_rd_ready,
  output logic [3:0]            rs_rd_slot,
  output logic [1:0]            rs_rd_beat,
  input  logic [256*LANES-1:0]  rs_rd_data,
  input  logic [LANES-1:0]      rs_rd_data_valid,
  output logic [LANES-1:0]      rs_free_valid,
  output logic [3:0]            rs_free_slot,

  // NoC side: bypass writes
  output logic                  bypass_aw_valid,
  input  logic                  bypass_aw_ready,
  output logic [70:0]           bypass_aw_request,
  output logic                  bypass_w_valid,
  input  logic                  bypass_w_ready,
  output logic [255:0]          bypass_w_data,
  output logic [31:0]           bypass_w_strb,
  output logic                  bypass_w_last,

  // NoC side: write blocks for the payload writer
  output logic                  block_valid,
  input  logic                  block_ready,
  output logic [5:0]            block_entry,
  output logic [39:7]           block_addr,
  output logic [1:0]            block_lane,
  output logic                  block_drop,
  output logic [$clog2(TRACKER_ENTRIES)-1:0] block_tag,

  // NoC side: write completions
  input  logic                  block_done_valid,
  input  logic [$clog2(TRACKER_ENTRIES)-1:0] block_done_tag,
  input  logic [1:0]            block_done_resp,
  input  logic                  drop_done_valid,
  input  logic [$clog2(TRACKER_ENTRIES)-1:0] drop_done_tag,
  input  logic                  bypass_b_valid,
  input  logic [5:0]            bypass_b_id,
  input  logic [1:0]            bypass_b_resp,

  // NoC side: bypass reads
  output logic                  bypass_ar_valid,
  input  logic                  bypass_ar_ready,
  output logic [70:0]           bypass_ar_request,
  input  logic                  bypass_r_valid,
  output logic                  bypass_r_ready,
  input  logic [5:0]            bypass_r_id,
  input  logic [255:0]          bypass_r_data,
  input  logic [1:0]            bypass_r_resp,
  input  logic                  bypass_r_last
);

  localparam int TAG_WIDTH = $clog2(TRACKER_ENTRIES);
  localparam int ITEM_WIDTH = 73 + TAG_WIDTH;

  // Channel slices. Their inner handshakes keep to the clock at a core reset,
  // because they reach the NoC side, which takes the reset later.
  logic         aw_valid;
  logic         aw_ready;
  logic [70:0]  aw_request;
  logic         w_valid;
  logic         w_ready;
  logic [255:0] w_data;
  logic [31:0]  w_strb;
  logic         w_last;
  logic         b_valid;
  logic         b_ready;
  logic [5:0]   b_id;
  logic [1:0]   b_resp;
  logic         ar_valid;
  logic         ar_ready;
  logic [70:0]  ar_request;
  logic         r_valid;
  logic         r_ready;
  logic [264:0] r_beat;

  axi_skid #(
    .WIDTH    (71),
    .GATE_OUT (1'b0)
  ) u_aw_slice (
    .clk       (clk),
    .rst       (rst),
    .drop      (1'b0),
    .in_valid  (s_axi_awvalid),
    .in_ready  (s_axi_awready),
    .in_data   ({s_axi_awqos, s_axi_awprot, s_axi_awcache, s_axi_awlock, s_axi_awburst, s_axi_awsize, s_axi_awlen, s_axi_awaddr, s_axi_awid}),
    .out_valid (aw_valid),
    .out_ready (aw_ready),
    .out_data  (aw_request),
    .out_load  ()
  );

  axi_skid #(
    .WIDTH    (289),
    .GATE_OUT (1'b0)
  ) u_w_slice (
    .clk       (clk),
    .rst       (rst),
    .drop      (1'b0),
    .in_valid  (s_axi_wvalid),
    .in_ready  (s_axi_wready),
    .in_data   ({s_axi_wdata, s_axi_wstrb, s_axi_wlast}),
    .out_valid (w_valid),
    .out_ready (w_ready),
    .out_data  ({w_data, w_strb, w_last}),
    .out_load  ()
  );

  axi_skid #(
    .WIDTH   (8),
    .GATE_IN (1'b0)
  ) u_b_slice (
    .clk       (clk),
    .rst       (rst),
    .drop      (1'b0),
    .in_valid  (b_valid),
    .in_ready  (b_ready),
    .in_data   ({b_id, b_resp}),
    .out_valid (s_axi_bvalid),
    .out_ready (s_axi_bready),
    .out_data  ({s_axi_bid, s_axi_bresp}),
    .out_load  ()
  );

  axi_skid #(
    .WIDTH    (71),
    .GATE_OUT (1'b0)
  ) u_ar_slice (
    .clk       (clk),
    .rst       (rst),
    .drop      (1'b0),
    .in_valid  (s_axi_arvalid),
    .in_ready  (s_axi_arready),
    .in_data   ({s_axi_arqos, s_axi_arprot, s_axi_arcache, s_axi_arlock, s_axi_arburst, s_axi_arsize, s_axi_arlen, s_axi_araddr, s_axi_arid}),
    .out_valid (ar_valid),
    .out_ready (ar_ready),
    .out_data  (ar_request),
    .out_load  ()
  );

  axi_skid #(
    .WIDTH   (265),
    .CONTROL (1),
    .GATE_IN (1'b0)
  ) u_r_slice (
    .clk       (clk),
    .rst       (rst),
    .drop      (1'b0),
    .in_valid  (r_valid),
    .in_ready  (r_ready),
    .in_data   (r_beat),
    .out_valid (s_axi_rvalid),
    .out_ready (s_axi_rready),
    .out_data  ({s_axi_rid, s_axi_rdata, s_axi_rresp, s_axi_rlast}),
    .out_load  ()
  );

  // Write classification
  logic         aw_class_valid;
  logic         aw_class_ready;
  logic [70:0]  aw_class_request;
  logic [1:0]   aw_class_kind;
  logic         aw_class_hit;
  logic [3:0]   aw_class_index;
  logic         aw_class_depth10;
  logic [1:0]   aw_class_budget;
  logic [39:1]  aw_class_header_addr;

  slave_classify #(
    .DEPTH (4)
  ) u_aw_classify (
    .clk                (clk),
    .rst                (rst),
    .in_valid           (aw_valid),
    .in_ready           (aw_ready),
    .in_request         (aw_request),
    .lookup_valid       (aw_lookup_valid),
    .lookup_addr        (aw_lookup_addr),
    .lookup_rsp_valid   (aw_lookup_rsp_valid),
    .lookup_hit         (aw_lookup_hit),
    .lookup_index       (aw_lookup_index),
    .lookup_base        (aw_lookup_base),
    .lookup_limit       (aw_lookup_limit),
    .lookup_header_base (aw_lookup_header_base),
    .lookup_depth10     (aw_lookup_depth10),
    .lookup_budget      (aw_lookup_budget),
    .out_valid          (aw_class_valid),
    .out_ready          (aw_class_ready),
    .out_request        (aw_class_request),
    .out_kind           (aw_class_kind),
    .out_hit            (aw_class_hit),
    .out_index          (aw_class_index),
    .out_depth10        (aw_class_depth10),
    .out_budget         (aw_class_budget),
    .out_header_addr    (aw_class_header_addr),
    .busy_inc_valid     (write_inc_valid),
    .busy_inc_index     (write_inc_index)
  );

  // Write split and tracker
  logic         alloc_valid;
  logic         alloc_ready;
  logic [5:0]   alloc_id;
  logic         alloc_bypass;
  logic [6:0]   alloc_count;
  logic         alloc_hit;
  logic [3:0]   alloc_index;
  logic [TAG_WIDTH-1:0]  alloc_tag;
  logic                  item_valid;
  logic                  item_ready;
  logic [ITEM_WIDTH-1:0] item;
  logic                  refused_valid;
  logic [TAG_WIDTH-1:0]  refused_tag;

  slave_write_split #(
    .LANES     (LANES),
    .TAG_WIDTH (TAG_WIDTH)
  ) u_write_split (
    .clk                (clk),
    .rst                (rst),
    .aw_valid           (aw_class_valid),
    .aw_ready           (aw_class_ready),
    .aw_request         (aw_class_request),
    .aw_kind            (aw_class_kind),
    .aw_hit             (aw_class_hit),
    .aw_index           (aw_class_index),
    .aw_depth10         (aw_class_depth10),
    .aw_budget          (aw_class_budget),
    .aw_header_addr     (aw_class_header_addr),
    .alloc_valid        (alloc_valid),
    .alloc_ready        (alloc_ready),
    .alloc_id           (alloc_id),
    .alloc_bypass       (alloc_bypass),
    .alloc_count        (alloc_count),
    .alloc_hit          (alloc_hit),
    .alloc_index        (alloc_index),
    .alloc_tag          (alloc_tag),
    .wr_ins_valid       (wr_ins_valid),
    .wr_ins_ready       (wr_ins_ready),
    .wr_ins_block_addr  (wr_ins_block_addr),
    .wr_ins_header_addr (wr_ins_header_addr),
    .wr_ins_entry       (wr_ins_entry),
    .item_valid         (item_valid),
    .item_ready         (item_ready),
    .item               (item)
  );

  // One entry for each codec write burst from its AW to its B. Single-block
  // bursts hold one for about 194 cycles, which 16 cover at one lane's
  // block every 16 cycles, so the tracker grows with the lanes.
  slave_write_tracker #(
    .ENTRIES (TRACKER_ENTRIES)
  ) u_write_tracker (
    .clk            (clk),
    .rst            (rst),
    .alloc_valid    (alloc_valid),
    .alloc_ready    (alloc_ready),
    .alloc_id       (alloc_id),
    .alloc_bypass   (alloc_bypass),
    .alloc_count    (alloc_count),
    .alloc_hit      (alloc_hit),
    .alloc_index    (alloc_index),
    .alloc_tag      (alloc_tag),
    .done_a_valid   (block_done_valid),
    .done_a_tag     (block_done_tag),
    .done_a_resp    (block_done_resp),
    .done_b_valid   (drop_done_valid),
    .done_b_tag     (drop_done_tag),
    .done_b_resp    (2'b10),
    .done_c_valid   (refused_valid),
    .done_c_tag     (refused_tag),
    .done_c_resp    (2'b10),
    .bypass_valid   (bypass_b_valid),
    .bypass_id      (bypass_b_id),
    .bypass_resp    (bypass_b_resp),
    .b_valid        (b_valid),
    .b_ready        (b_ready),
    .b_id           (b_id),
    .b_resp         (b_resp),
    .busy_dec_valid (write_dec_valid),
    .busy_dec_index (write_dec_index)
  );

  // W channel steering
  slave_write_steer #(
    .LANES     (LANES),
    .TAG_WIDTH (TAG_WIDTH)
  ) u_write_steer (
    .clk               (clk),
    .rst               (rst),
    .item_valid        (item_valid),
    .item_ready        (item_ready),
    .item              (item),
    .w_valid           (w_valid),
    .w_ready           (w_ready),
    .w_data            (w_data),
    .w_strb            (w_strb),
    .w_last            (w_last),
    .bypass_aw_valid   (bypass_aw_valid),
    .bypass_aw_ready   (bypass_aw_ready),
    .bypass_aw_request (bypass_aw_request),
    .bypass_w_valid    (bypass_w_valid),
    .bypass_w_ready    (bypass_w_ready),
    .bypass_w_data     (bypass_w_data),
    .bypass_w_strb     (bypass_w_strb),
    .bypass_w_last     (bypass_w_last),
    .enc_in_valid      (enc_in_valid),
    .enc_in_ready      (enc_in_ready),
    .enc_in_data       (enc_in_data),
    .enc_in_last       (enc_in_last),
    .enc_in_depth10    (enc_in_depth10),
    .enc_in_budget     (enc_in_budget),
    .refused_valid     (refused_valid),
    .refused_tag       (refused_tag),
    .block_valid       (block_valid),
    .block_ready       (block_ready),
    .block_entry       (block_entry),
    .block_addr        (block_addr),
    .block_lane        (block_lane),
    .block_drop        (block_drop),
    .block_tag         (block_tag)
  );

  // Read classification
  logic         ar_class_valid;
  logic         ar_class_ready;
  logic [70:0]  ar_class_request;
  logic [1:0]   ar_class_kind;
  logic         ar_class_hit;
  logic [3:0]   ar_class_index;
  logic         ar_class_depth10;
  logic [1:0]   ar_class_budget;
  logic [39:1]  ar_class_header_addr;

  slave_classify #(
    .DEPTH (4)
  ) u_ar_classify (
    .clk                (clk),
    .rst                (rst),
    .in_valid           (ar_valid),
    .in_ready           (ar_ready),
    .in_request         (ar_request),
    .lookup_valid       (ar_lookup_valid),
    .lookup_addr        (ar_lookup_addr),
    .lookup_rsp_valid   (ar_lookup_rsp_valid),
    .lookup_hit         (ar_lookup_hit),
    .lookup_index       (ar_lookup_index),
    .lookup_base        (ar_lookup_base),
    .lookup_limit       (ar_lookup_limit),
    .lookup_header_base (ar_lookup_header_base),
    .lookup_depth10     (ar_lookup_depth10),
    .lookup_budget      (ar_lookup_budget),
    .out_valid          (ar_class_valid),
    .out_ready          (ar_class_ready),
    .out_request        (ar_class_request),
    .out_kind           (ar_class_kind),
    .out_hit            (ar_class_hit),
    .out_index          (ar_class_index),
    .out_depth10        (ar_class_depth10),
    .out_budget         (ar_class_budget),
    .out_header_addr    (ar_class_header_addr),
    .busy_inc_valid     (read_inc_valid),
    .busy_inc_index     (read_inc_index)
  );

  // Read split
  logic         read_done_valid;
  logic [5:0]   read_done_id;
  logic         sequence_in_valid;
  logic         sequence_in_ready;
  logic [19:0]  sequence_burst;
  logic         release_valid;
  logic [1:0]   release_lane;

  slave_read_split #(
    .LANES (LANES)
  ) u_read_split (
    .clk                (clk),
    .rst                (rst),
    .ar_valid           (ar_class_valid),
    .ar_ready           (ar_class_ready),
    .ar_request         (ar_class_request),
    .ar_kind            (ar_class_kind),
    .ar_hit             (ar_class_hit),
    .ar_index           (ar_class_index),
    .ar_depth10         (ar_class_depth10),
    .ar_budget          (ar_class_budget),
    .ar_header_addr     (ar_class_header_addr),
    .done_valid         (read_done_valid),
    .done_id            (read_done_id),
    .bypass_ar_valid    (bypass_ar_valid),
    .bypass_ar_ready    (bypass_ar_ready),
    .bypass_ar_request  (bypass_ar_request),
    .sequence_valid     (sequence_in_valid),
    .sequence_ready     (sequence_in_ready),
    .sequence_burst     (sequence_burst),
    .release_valid      (release_valid),
    .release_lane       (release_lane),
    .rd_req_valid       (rd_req_valid),
    .rd_req_ready       (rd_req_ready),
    .rd_req_block_addr  (rd_req_block_addr),
    .rd_req_header_addr (rd_req_header_addr),
    .rd_req_depth10     (rd_req_depth10),
    .rd_req_budget      (rd_req_budget),
    .rd_req_lane        (rd_req_lane),
    .rd_req_slot        (rd_req_slot)
  );

  // Output sequencer
  logic         sequence_beat_valid;
  logic         sequence_beat_ready;
  logic [5:0]   sequence_beat_id;
  logic [255:0] sequence_beat_data;
  logic [1:0]   sequence_beat_resp;
  logic         sequence_beat_last;
  logic         sequence_beat_hit;
  logic [3:0]   sequence_beat_index;

  slave_sequencer #(
    .LANES (LANES)
  ) u_sequencer (
    .clk              (clk),
    .rst              (rst),
    .sequence_valid   (sequence_in_valid),
    .sequence_ready   (sequence_in_ready),
    .sequence_burst   (sequence_burst),
    .rs_done          (rs_done),
    .rs_error         (rs_error),
    .rs_rd_valid      (rs_rd_valid),
    .rs_rd_ready      (rs_rd_ready),
    .rs_rd_slot       (rs_rd_slot),
    .rs_rd_beat       (rs_rd_beat),
    .rs_rd_data       (rs_rd_data),
    .rs_rd_data_valid (rs_rd_data_valid),
    .rs_free_valid    (rs_free_valid),
    .rs_free_slot     (rs_free_slot),
    .slot_resp        (slot_resp),
    .slot_free_valid  (slot_free_valid),
    .slot_free_lane   (slot_free_lane),
    .slot_free_slot   (slot_free_slot),
    .release_valid    (release_valid),
    .release_lane     (release_lane),
    .beat_valid       (sequence_beat_valid),
    .beat_ready       (sequence_beat_ready),
    .beat_id          (sequence_beat_id),
    .beat_data        (sequence_beat_data),
    .beat_resp        (sequence_beat_resp),
    .beat_last        (sequence_beat_last),
    .beat_hit         (sequence_beat_hit),
    .beat_index       (sequence_beat_index)
  );

  // Codec R arbiter
  slave_r_arbiter u_r_arbiter (
    .clk            (clk),
    .rst            (rst),
    .bypass_valid   (bypass_r_valid),
    .bypass_ready   (bypass_r_ready),
    .bypass_id      (bypass_r_id),
    .bypass_data    (bypass_r_data),
    .bypass_resp    (bypass_r_resp),
    .bypass_last    (bypass_r_last),
    .sequence_valid (sequence_beat_valid),
    .sequence_ready (sequence_beat_ready),
    .sequence_id    (sequence_beat_id),
    .sequence_data  (sequence_beat_data),
    .sequence_resp  (sequence_beat_resp),
    .sequence_last  (sequence_beat_last),
    .sequence_hit   (sequence_beat_hit),
    .sequence_index (sequence_beat_index),
    .r_valid        (r_valid),
    .r_ready        (r_ready),
    .r_beat         (r_beat),
    .done_valid     (read_done_valid),
    .done_id        (read_done_id),
    .busy_dec_valid (read_dec_valid),
    .busy_dec_index (read_dec_index)
  );

  // Codec VALID held until READY, with its payload
  // Concurrent properties are left out of synthesis
`ifndef SYNTHESIS
  property held(logic valid, logic ready, logic [264:0] payload);
    @(posedge clk) disable iff (rst) valid && !ready |=> valid && $stable(payload);
  endproperty

  assert property (held(s_axi_bvalid, s_axi_bready, 265'({s_axi_bid, s_axi_bresp})))
    else $error("axi_slave: BVALID or B payload changed before BREADY");
  assert property (held(s_axi_rvalid, s_axi_rready, {s_axi_rid, s_axi_rdata, s_axi_rresp, s_axi_rlast}))
    else $error("axi_slave: RVALID or R payload changed before RREADY");
`endif

endmodule

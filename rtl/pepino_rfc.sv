// Pepino-RFC top level
module pepino_rfc #(
  parameter int LANES = 1,
  // Each lane as the hardened pepino_lane block, for the four-lane top
  parameter bit HARDENED_LANES = 1'b0
) (
  input  logic         clk,
  input  logic         rst_n,

  // codec AXI4 slave
  input  logic [5:0]   s_axi_awid,
  input  logic [39:0]  s_axi_awaddr,
  input  logic [7:0]   s_axi_awlen,
  input  logic [2:0]   s_axi_awsize,
  input  logic [1:0]   s_axi_awburst,
  input  logic         s_axi_awlock,
  input  logic [3:0]   s_axi_awcache,
  input  logic [2:0]   s_axi_awprot,
  input  logic [3:0]   s_axi_awqos,
  input  logic         s_axi_awvalid,
  output logic         s_axi_awready,
  input  logic [255:0] s_axi_wdata,
  input  logic [31:0]  s_axi_wstrb,
  input  logic         s_axi_wlast,
  input  logic         s_axi_wvalid,
  output logic         s_axi_wready,
  output logic [5:0]   s_axi_bid,
  output logic [1:0]   s_axi_bresp,
  output logic         s_axi_bvalid,
  input  logic         s_axi_bready,
  input  logic [5:0]   s_axi_arid,
  input  logic [39:0]  s_axi_araddr,
  input  logic [7:0]   s_axi_arlen,
  input  logic [2:0]   s_axi_arsize,
  input  logic [1:0]   s_axi_arburst,
  input  logic         s_axi_arlock,
  input  logic [3:0]   s_axi_arcache,
  input  logic [2:0]   s_axi_arprot,
  input  logic [3:0]   s_axi_arqos,
  input  logic         s_axi_arvalid,
  output logic         s_axi_arready,
  output logic [5:0]   s_axi_rid,
  output logic [255:0] s_axi_rdata,
  output logic [1:0]   s_axi_rresp,
  output logic         s_axi_rlast,
  output logic         s_axi_rvalid,
  input  logic         s_axi_rready,

  // NoC AXI4 master
  output logic [7:0]   m_axi_awid,
  output logic [39:0]  m_axi_awaddr,
  output logic [7:0]   m_axi_awlen,
  output logic [2:0]   m_axi_awsize,
  output logic [1:0]   m_axi_awburst,
  output logic         m_axi_awlock,
  output logic [3:0]   m_axi_awcache,
  output logic [2:0]   m_axi_awprot,
  output logic [3:0]   m_axi_awqos,
  output logic         m_axi_awvalid,
  input  logic         m_axi_awready,
  output logic [255:0] m_axi_wdata,
  output logic [31:0]  m_axi_wstrb,
  output logic         m_axi_wlast,
  output logic         m_axi_wvalid,
  input  logic         m_axi_wready,
  input  logic [7:0]   m_axi_bid,
  input  logic [1:0]   m_axi_bresp,
  input  logic         m_axi_bvalid,
  output logic         m_axi_bready,
  output logic [7:0]   m_axi_arid,
  output logic [39:0]  m_axi_araddr,
  output logic [7:0]   m_axi_arlen,
  output logic [2:0]   m_axi_arsize,
  output logic [1:0]   m_axi_arburst,
  output logic         m_axi_arlock,
  output logic [3:0]   m_axi_arcache,
  output logic [2:0]   m_axi_arprot,
  output logic [3:0]   m_axi_arqos,
  output logic         m_axi_arvalid,
  input  logic         m_axi_arready,
  input  logic [7:0]   m_axi_rid,
  input  logic [255:0] m_axi_rdata,
  input  logic [1:0]   m_axi_rresp,
  input  logic         m_axi_rlast,
  input  logic         m_axi_rvalid,
  output logic         m_axi_rready,

  // NoC link
  input  logic [287:0] link_in_data,
  output logic [287:0] link_out_data,

  // register ring
  input  logic         ring_clk,
  input  logic         ring_rst_n,
  input  logic         ring_in_valid,
  input  logic [15:0]  ring_in_data,
  output logic         ring_out_valid,
  output logic [15:0]  ring_out_data,

  // test
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  // Scan chains through the top's own flops are stitched in the layout.
  // With hardened lanes, chains 4i to 4i+3 run through lane i.
  localparam int LANE_CHAINS = HARDENED_LANES ? 4 * LANES : 0;

  logic [15:0] lane_scan_out;

  assign scan_out = lane_scan_out;

  for (genvar chain = LANE_CHAINS; chain < 16; chain++) begin : gen_scan_tie
    assign lane_scan_out[chain] = 1'b0;
  end

  if (LANE_CHAINS > 16) begin : gen_scan_check
    $error("pepino_rfc: hardened lanes need four scan chains each, at most 16 in all");
  end

  // Resets
  logic core_rst;
  logic ring_rst;
  logic core_rst_flop;
  logic ring_rst_flop;
  logic guard_rst;

  reset_sync u_core_reset_sync (
    .clk        (clk),
    .rst_n_in   (rst_n),
    .test_mode  (test_mode),
    .rst_out    (core_rst),
    .rst_synced (core_rst_flop)
  );

  reset_sync u_ring_reset_sync (
    .clk        (ring_clk),
    .rst_n_in   (ring_rst_n),
    .test_mode  (test_mode),
    .rst_out    (ring_rst),
    .rst_synced (ring_rst_flop)
  );

  // NoC-side reset. The NoC is not reset with the core, so the NoC slices,
  // the W order and the port guard are reset only once both resets, each
  // synchronized into clk, have been held together for 1,024 cycles, and
  // they are released with either. A shorter overlap leaves the NoC side
  // running, so the guard can take the responses that the NoC still owes.
  // The count has no reset and is cleared whenever the two are not both
  // asserted.
  logic       core_rst_synced;
  logic       ring_rst_synced;
  logic       both_rst;
  logic [9:0] both_count_q;
  logic       noc_rst_q;

  sync_bit u_core_reset_noc_sync (
    .clk (clk),
    .rst (1'b0),
    .in  (core_rst_flop),
    .out (core_rst_synced)
  );

  sync_bit u_ring_reset_noc_sync (
    .clk (clk),
    .rst (1'b0),
    .in  (ring_rst_flop),
    .out (ring_rst_synced)
  );

  assign both_rst = core_rst_synced & ring_rst_synced;

  always_ff @(posedge clk) begin
    if (!both_rst) begin
      both_count_q <= 10'd0;
    end else if (both_count_q != 10'd1023) begin
      both_count_q <= both_count_q + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    noc_rst_q <= both_rst & both_count_q == 10'd1023;
  end

  // The reset register is a scan flop, so test mode controls the NoC side's
  // reset through it and no raw reset reaches the NoC side
  assign guard_rst = noc_rst_q;

  // Link
  link_pipe u_link_pipe (
    .clk      (clk),
    .in_data  (link_in_data),
    .out_data (link_out_data)
  );

  // Ring and range table
  logic [15:0]  desc_enable;
  logic [15:0]  desc_depth10;
  logic [31:0]  desc_budget;
  logic [527:0] desc_base;
  logic [527:0] desc_limit;
  logic [559:0] desc_header_base;
  logic         snapshot_request;
  logic         snapshot_acknowledge;
  logic [15:0]  snapshot_busy;
  logic [15:0]  snapshot_enable;
  logic [15:0]  busy;
  logic [15:0]  enable_synced;
  logic         enable_pulse;

  ring_node u_ring_node (
    .ring_clk             (ring_clk),
    .ring_rst             (ring_rst),
    .ring_in_valid        (ring_in_valid),
    .ring_in_data         (ring_in_data),
    .ring_out_valid       (ring_out_valid),
    .ring_out_data        (ring_out_data),
    .desc_enable          (desc_enable),
    .desc_depth10         (desc_depth10),
    .desc_budget          (desc_budget),
    .desc_base            (desc_base),
    .desc_limit           (desc_limit),
    .desc_header_base     (desc_header_base),
    .snapshot_request     (snapshot_request),
    .snapshot_acknowledge (snapshot_acknowledge),
    .snapshot_busy        (snapshot_busy),
    .snapshot_enable      (snapshot_enable)
  );

  status_snapshot u_status_snapshot (
    .clk                  (clk),
    .rst                  (core_rst),
    .snapshot_request     (snapshot_request),
    .busy                 (busy),
    .enable_seen          (enable_synced),
    .snapshot_acknowledge (snapshot_acknowledge),
    .snapshot_busy        (snapshot_busy),
    .snapshot_enable      (snapshot_enable)
  );

  logic         aw_lookup_valid;
  logic [39:0]  aw_lookup_addr;
  logic         aw_lookup_rsp_valid;
  logic         aw_lookup_hit;
  logic [3:0]   aw_lookup_index;
  logic [39:7]  aw_lookup_base;
  logic [39:7]  aw_lookup_limit;
  logic [39:5]  aw_lookup_header_base;
  logic         aw_lookup_depth10;
  logic [1:0]   aw_lookup_budget;
  logic         ar_lookup_valid;
  logic [39:0]  ar_lookup_addr;
  logic         ar_lookup_rsp_valid;
  logic         ar_lookup_hit;
  logic [3:0]   ar_lookup_index;
  logic [39:7]  ar_lookup_base;
  logic [39:7]  ar_lookup_limit;
  logic [39:5]  ar_lookup_header_base;
  logic         ar_lookup_depth10;
  logic [1:0]   ar_lookup_budget;
  logic         write_inc_valid;
  logic [3:0]   write_inc_index;
  logic         read_inc_valid;
  logic [3:0]   read_inc_index;
  logic         write_dec_valid;
  logic [3:0]   write_dec_index;
  logic         read_dec_valid;
  logic [3:0]   read_dec_index;

  range_table u_range_table (
    .clk                (clk),
    .rst                (core_rst),
    .desc_enable        (desc_enable),
    .desc_depth10       (desc_depth10),
    .desc_budget        (desc_budget),
    .desc_base          (desc_base),
    .desc_limit         (desc_limit),
    .desc_header_base   (desc_header_base),
    .aw_req_valid       (aw_lookup_valid),
    .aw_req_addr        (aw_lookup_addr),
    .aw_rsp_valid       (aw_lookup_rsp_valid),
    .aw_rsp_hit         (aw_lookup_hit),
    .aw_rsp_index       (aw_lookup_index),
    .aw_rsp_base        (aw_lookup_base),
    .aw_rsp_limit       (aw_lookup_limit),
    .aw_rsp_header_base (aw_lookup_header_base),
    .aw_rsp_depth10     (aw_lookup_depth10),
    .aw_rsp_budget      (aw_lookup_budget),
    .ar_req_valid       (ar_lookup_valid),
    .ar_req_addr        (ar_lookup_addr),
    .ar_rsp_valid       (ar_lookup_rsp_valid),
    .ar_rsp_hit         (ar_lookup_hit),
    .ar_rsp_index       (ar_lookup_index),
    .ar_rsp_base        (ar_lookup_base),
    .ar_rsp_limit       (ar_lookup_limit),
    .ar_rsp_header_base (ar_lookup_header_base),
    .ar_rsp_depth10     (ar_lookup_depth10),
    .ar_rsp_budget      (ar_lookup_budget),
    .write_inc_valid    (write_inc_valid),
    .write_inc_index    (write_inc_index),
    .read_inc_valid     (read_inc_valid),
    .read_inc_index     (read_inc_index),
    .write_dec_valid    (write_dec_valid),
    .write_dec_index    (write_dec_index),
    .read_dec_valid     (read_dec_valid),
    .read_dec_index     (read_dec_index),
    .busy               (busy),
    .enable_synced      (enable_synced),
    .enable_pulse       (enable_pulse)
  );

  // Header cache interface
  logic                  wr_ins_valid;
  logic                  wr_ins_ready;
  logic [39:7]           wr_ins_block_addr;
  logic [39:1]           wr_ins_header_addr;
  logic [5:0]            wr_ins_entry;
  logic                  wr_retire_valid;
  logic [5:0]            wr_retire_entry;
  logic                  hdr_req_valid;
  logic                  hdr_req_ready;
  logic [5:0]            hdr_req_entry;
  logic [15:0]           hdr_req_value;
  logic                  hw_valid;
  logic                  hw_ready;
  logic [5:0]            hw_entry;
  logic [39:1]           hw_addr;
  logic [15:0]           hw_value;
  logic                  hwb_valid;
  logic [5:0]            hwb_entry;
  logic [1:0]            hwb_resp;
  logic                  rd_req_valid;
  logic                  rd_req_ready;
  logic [39:7]           rd_req_block_addr;
  logic [39:1]           rd_req_header_addr;
  logic                  rd_req_depth10;
  logic [1:0]            rd_req_budget;
  logic [1:0]            rd_req_lane;
  logic [3:0]            rd_req_slot;
  logic                  pr_valid;
  logic                  pr_ready;
  logic [39:7]           pr_addr;
  logic                  pr_len;
  logic [1:0]            pr_lane;
  logic [LANES-1:0]      dec_cmd_valid;
  logic [LANES-1:0]      dec_cmd_ready;
  logic [16*LANES-1:0]   dec_cmd_header;
  logic [LANES-1:0]      dec_cmd_depth10;
  logic [2*LANES-1:0]    dec_cmd_budget;
  logic [4*LANES-1:0]    dec_cmd_slot;
  logic [LANES-1:0]      dec_cmd_zero;
  logic                  pd_valid;
  logic [1:0]            pd_lane;
  logic [1:0]            pd_resp;
  logic                  pd_last;
  logic                  fill_valid;
  logic                  fill_ready;
  logic [39:5]           fill_addr;
  logic [1:0]            fill_index;
  logic                  fill_r_valid;
  logic [1:0]            fill_r_index;
  logic [255:0]          fill_r_data;
  logic [1:0]            fill_r_resp;
  logic [2*16*LANES-1:0] slot_resp;
  logic                  slot_free_valid;
  logic [1:0]            slot_free_lane;
  logic [3:0]            slot_free_slot;

  // Lane interface
  logic [LANES-1:0]      enc_in_valid;
  logic [LANES-1:0]      enc_in_ready;
  logic [255:0]          enc_in_data;
  logic                  enc_in_last;
  logic                  enc_in_depth10;
  logic [1:0]            enc_in_budget;
  logic [LANES-1:0]      enc_out_valid;
  logic [LANES-1:0]      enc_out_ready;
  logic [256*LANES-1:0]  enc_out_data;
  logic [LANES-1:0]      enc_out_last;
  logic [16*LANES-1:0]   enc_out_header;
  logic [6*LANES-1:0]    enc_out_bytes;
  logic [LANES-1:0]      dec_data_valid;
  logic [LANES-1:0]      dec_data_ready;
  logic [LANES-1:0]      dec_data_used;
  logic [255:0]          dec_data;
  logic                  dec_data_last;
  logic [64*LANES-1:0]   rs_done;
  logic [16*LANES-1:0]   rs_error;
  logic [LANES-1:0]      rs_rd_valid;
  logic [LANES-1:0]      rs_rd_ready;
  logic [3:0]            rs_rd_slot;
  logic [1:0]            rs_rd_beat;
  logic [256*LANES-1:0]  rs_rd_data;
  logic [LANES-1:0]      rs_rd_data_valid;
  logic [LANES-1:0]      rs_free_valid;
  logic [3:0]            rs_free_slot;

  // Codec write bursts from AW to B, 16 a lane. The tracker's pointers wrap,
  // so its size is a power of two.
  localparam int TRACKER_ENTRIES = 16 * 2 ** $clog2(LANES);
  localparam int TAG_WIDTH = $clog2(TRACKER_ENTRIES);

  // Codec-side to NoC-side interface
  logic         bypass_aw_valid;
  logic         bypass_aw_ready;
  logic [70:0]  bypass_aw_request;
  logic         bypass_w_valid;
  logic         bypass_w_ready;
  logic [255:0] bypass_w_data;
  logic [31:0]  bypass_w_strb;
  logic         bypass_w_last;
  logic         block_valid;
  logic         block_ready;
  logic [5:0]   block_entry;
  logic [39:7]  block_addr;
  logic [1:0]   block_lane;
  logic         block_drop;
  logic [TAG_WIDTH-1:0] block_tag;
  logic         block_done_valid;
  logic [TAG_WIDTH-1:0] block_done_tag;
  logic [1:0]   block_done_resp;
  logic         drop_done_valid;
  logic [TAG_WIDTH-1:0] drop_done_tag;
  logic         bypass_b_valid;
  logic [5:0]   bypass_b_id;
  logic [1:0]   bypass_b_resp;
  logic         bypass_ar_valid;
  logic         bypass_ar_ready;
  logic [70:0]  bypass_ar_request;
  logic         bypass_r_valid;
  logic         bypass_r_ready;
  logic [5:0]   bypass_r_id;
  logic [255:0] bypass_r_data;
  logic [1:0]   bypass_r_resp;
  logic         bypass_r_last;

  axi_slave #(
    .LANES           (LANES),
    .TRACKER_ENTRIES (TRACKER_ENTRIES)
  ) u_axi_slave (
    .clk                   (clk),
    .rst                   (core_rst),
    .s_axi_awid            (s_axi_awid),
    .s_axi_awaddr          (s_axi_awaddr),
    .s_axi_awlen           (s_axi_awlen),
    .s_axi_awsize          (s_axi_awsize),
    .s_axi_awburst         (s_axi_awburst),
    .s_axi_awlock          (s_axi_awlock),
    .s_axi_awcache         (s_axi_awcache),
    .s_axi_awprot          (s_axi_awprot),
    .s_axi_awqos           (s_axi_awqos),
    .s_axi_awvalid         (s_axi_awvalid),
    .s_axi_awready         (s_axi_awready),
    .s_axi_wdata           (s_axi_wdata),
    .s_axi_wstrb           (s_axi_wstrb),
    .s_axi_wlast           (s_axi_wlast),
    .s_axi_wvalid          (s_axi_wvalid),
    .s_axi_wready          (s_axi_wready),
    .s_axi_bid             (s_axi_bid),
    .s_axi_bresp           (s_axi_bresp),
    .s_axi_bvalid          (s_axi_bvalid),
    .s_axi_bready          (s_axi_bready),
    .s_axi_arid            (s_axi_arid),
    .s_axi_araddr          (s_axi_araddr),
    .s_axi_arlen           (s_axi_arlen),
    .s_axi_arsize          (s_axi_arsize),
    .s_axi_arburst         (s_axi_arburst),
    .s_axi_arlock          (s_axi_arlock),
    .s_axi_arcache         (s_axi_arcache),
    .s_axi_arprot          (s_axi_arprot),
    .s_axi_arqos           (s_axi_arqos),
    .s_axi_arvalid         (s_axi_arvalid),
    .s_axi_arready         (s_axi_arready),
    .s_axi_rid             (s_axi_rid),
    .s_axi_rdata           (s_axi_rdata),
    .s_axi_rresp           (s_axi_rresp),
    .s_axi_rlast           (s_axi_rlast),
    .s_axi_rvalid          (s_axi_rvalid),
    .s_axi_rready          (s_axi_rready),
    .aw_lookup_valid       (aw_lookup_valid),
    .aw_lookup_addr        (aw_lookup_addr),
    .aw_lookup_rsp_valid (aw_lookup_rsp_valid),
    .aw_lookup_hit         (aw_lookup_hit),
    .aw_lookup_index       (aw_lookup_index),
    .aw_lookup_base        (aw_lookup_base),
    .aw_lookup_limit       (aw_lookup_limit),
    .aw_lookup_header_base (aw_lookup_header_base),
    .aw_lookup_depth10     (aw_lookup_depth10),
    .aw_lookup_budget      (aw_lookup_budget),
    .ar_lookup_valid       (ar_lookup_valid),
    .ar_lookup_addr        (ar_lookup_addr),
    .ar_lookup_rsp_valid (ar_lookup_rsp_valid),
    .ar_lookup_hit         (ar_lookup_hit),
    .ar_lookup_index       (ar_lookup_index),
    .ar_lookup_base        (ar_lookup_base),
    .ar_lookup_limit       (ar_lookup_limit),
    .ar_lookup_header_base (ar_lookup_header_base),
    .ar_lookup_depth10     (ar_lookup_depth10),
    .ar_lookup_budget      (ar_lookup_budget),
    .write_inc_valid       (write_inc_valid),
    .write_inc_index       (write_inc_index),
    .read_inc_valid        (read_inc_valid),
    .read_inc_index        (read_inc_index),
    .write_dec_valid       (write_dec_valid),
    .write_dec_index       (write_dec_index),
    .read_dec_valid        (read_dec_valid),
    .read_dec_index        (read_dec_index),
    .wr_ins_valid          (wr_ins_valid),
    .wr_ins_ready          (wr_ins_ready),
    .wr_ins_block_addr     (wr_ins_block_addr),
    .wr_ins_header_addr    (wr_ins_header_addr),
    .wr_ins_entry          (wr_ins_entry),
    .rd_req_valid          (rd_req_valid),
    .rd_req_ready          (rd_req_ready),
    .rd_req_block_addr     (rd_req_block_addr),
    .rd_req_header_addr    (rd_req_header_addr),
    .rd_req_depth10        (rd_req_depth10),
    .rd_req_budget         (rd_req_budget),
    .rd_req_lane           (rd_req_lane),
    .rd_req_slot           (rd_req_slot),
    .slot_resp             (slot_resp),
    .slot_free_valid       (slot_free_valid),
    .slot_free_lane        (slot_free_lane),
    .slot_free_slot        (slot_free_slot),
    .enc_in_valid          (enc_in_valid),
    .enc_in_ready          (enc_in_ready),
    .enc_in_data           (enc_in_data),
    .enc_in_last           (enc_in_last),
    .enc_in_depth10        (enc_in_depth10),
    .enc_in_budget         (enc_in_budget),
    .rs_done               (rs_done),
    .rs_error              (rs_error),
    .rs_rd_valid           (rs_rd_valid),
    .rs_rd_ready           (rs_rd_ready),
    .rs_rd_slot            (rs_rd_slot),
    .rs_rd_beat            (rs_rd_beat),
    .rs_rd_data            (rs_rd_data),
    .rs_rd_data_valid      (rs_rd_data_valid),
    .rs_free_valid         (rs_free_valid),
    .rs_free_slot          (rs_free_slot),
    .bypass_aw_valid       (bypass_aw_valid),
    .bypass_aw_ready       (bypass_aw_ready),
    .bypass_aw_request     (bypass_aw_request),
    .bypass_w_valid        (bypass_w_valid),
    .bypass_w_ready        (bypass_w_ready),
    .bypass_w_data         (bypass_w_data),
    .bypass_w_strb         (bypass_w_strb),
    .bypass_w_last         (bypass_w_last),
    .block_valid           (block_valid),
    .block_ready           (block_ready),
    .block_entry           (block_entry),
    .block_addr            (block_addr),
    .block_lane            (block_lane),
    .block_drop            (block_drop),
    .block_tag             (block_tag),
    .block_done_valid      (block_done_valid),
    .block_done_tag        (block_done_tag),
    .block_done_resp       (block_done_resp),
    .drop_done_valid       (drop_done_valid),
    .drop_done_tag         (drop_done_tag),
    .bypass_b_valid        (bypass_b_valid),
    .bypass_b_id           (bypass_b_id),
    .bypass_b_resp         (bypass_b_resp),
    .bypass_ar_valid       (bypass_ar_valid),
    .bypass_ar_ready       (bypass_ar_ready),
    .bypass_ar_request     (bypass_ar_request),
    .bypass_r_valid        (bypass_r_valid),
    .bypass_r_ready        (bypass_r_ready),
    .bypass_r_id           (bypass_r_id),
    .bypass_r_data         (bypass_r_data),
    .bypass_r_resp         (bypass_r_resp),
    .bypass_r_last         (bypass_r_last)
  );

  // Payload beats buffered in each lane. A payload read comes back about 46
  // cycles after its issue (40 of them in the NoC), and a lane takes up to
  // two beats every 16 cycles, so six beats cover the round trip.
  localparam int PAYLOAD_BEATS = 6;

  // Conflict-table entries. A write block holds its entry for about 180
  // cycles plus its wait in the nine-block queue ahead of the lane, up to 15
  // entries at one lane, and reads need the rest of 24.
  localparam int TABLE_ENTRIES = 24 * LANES > 64 ? 64 : 24 * LANES;

  // The entry number travels in six bits of the NoC ID, so above two lanes
  // the table stops at 64 and the writes would take nearly all of it. Their
  // entries are then capped so that the reads keep 16, of which they may use
  // 15. With the header prefetch a read's fill is hidden and it holds its
  // entry about 66 cycles, so 15 carry the reads, and the writes, which hold
  // theirs about 190 cycles, need the 48. Below that the cap cannot bind.
  localparam int WRITE_ENTRIES = 24 * LANES > 64 ? TABLE_ENTRIES - 16 : TABLE_ENTRIES;

  header_cache #(
    .LANES         (LANES),
    .PAYLOAD_BEATS (PAYLOAD_BEATS),
    .TABLE_ENTRIES (TABLE_ENTRIES),
    .WRITE_ENTRIES (WRITE_ENTRIES)
  ) u_header_cache (
    .clk                (clk),
    .rst                (core_rst),
    .invalidate         (enable_pulse),
    .wr_ins_valid       (wr_ins_valid),
    .wr_ins_ready       (wr_ins_ready),
    .wr_ins_block_addr  (wr_ins_block_addr),
    .wr_ins_header_addr (wr_ins_header_addr),
    .wr_ins_entry       (wr_ins_entry),
    .wr_retire_valid    (wr_retire_valid),
    .wr_retire_entry    (wr_retire_entry),
    .hdr_req_valid      (hdr_req_valid),
    .hdr_req_ready      (hdr_req_ready),
    .hdr_req_entry      (hdr_req_entry),
    .hdr_req_value      (hdr_req_value),
    .hw_valid           (hw_valid),
    .hw_ready           (hw_ready),
    .hw_entry           (hw_entry),
    .hw_addr            (hw_addr),
    .hw_value           (hw_value),
    .hwb_valid          (hwb_valid),
    .hwb_entry          (hwb_entry),
    .hwb_resp           (hwb_resp),
    .rd_req_valid       (rd_req_valid),
    .rd_req_ready       (rd_req_ready),
    .rd_req_block_addr  (rd_req_block_addr),
    .rd_req_header_addr (rd_req_header_addr),
    .rd_req_depth10     (rd_req_depth10),
    .rd_req_budget      (rd_req_budget),
    .rd_req_lane        (rd_req_lane),
    .rd_req_slot        (rd_req_slot),
    .pr_valid           (pr_valid),
    .pr_ready           (pr_ready),
    .pr_addr            (pr_addr),
    .pr_len             (pr_len),
    .pr_lane            (pr_lane),
    .dec_cmd_valid      (dec_cmd_valid),
    .dec_cmd_ready      (dec_cmd_ready),
    .dec_cmd_header     (dec_cmd_header),
    .dec_cmd_depth10    (dec_cmd_depth10),
    .dec_cmd_budget     (dec_cmd_budget),
    .dec_cmd_slot       (dec_cmd_slot),
    .dec_cmd_zero       (dec_cmd_zero),
    .payload_used       (dec_data_used),
    .pd_valid           (pd_valid),
    .pd_lane            (pd_lane),
    .pd_resp            (pd_resp),
    .pd_last            (pd_last),
    .fill_valid         (fill_valid),
    .fill_ready         (fill_ready),
    .fill_addr          (fill_addr),
    .fill_index         (fill_index),
    .fill_r_valid       (fill_r_valid),
    .fill_r_index       (fill_r_index),
    .fill_r_data        (fill_r_data),
    .fill_r_resp        (fill_r_resp),
    .slot_resp          (slot_resp),
    .slot_free_valid    (slot_free_valid),
    .slot_free_lane     (slot_free_lane),
    .slot_free_slot     (slot_free_slot),
    .walking            ()
  );

  // Lanes. Only one of the two loops runs, so that the flat lanes keep
  // their released names. Above one lane the flat lanes hold decoder writes
  // as the hardened block does, since the sequencer reads the lanes' staging
  // in turn.
  for (genvar i = 0; i < (HARDENED_LANES ? 0 : LANES); i++) begin : gen_lane
    lane #(
      .PAYLOAD_BEATS (PAYLOAD_BEATS),
      .HOLD_WRITES   (LANES > 1 ? 2 : 0)
    ) u_lane (
      .clk              (clk),
      .rst              (core_rst),
      .enc_in_valid     (enc_in_valid[i]),
      .enc_in_ready     (enc_in_ready[i]),
      .enc_in_data      (enc_in_data),
      .enc_in_last      (enc_in_last),
      .enc_in_depth10   (enc_in_depth10),
      .enc_in_budget    (enc_in_budget),
      .enc_out_valid    (enc_out_valid[i]),
      .enc_out_ready    (enc_out_ready[i]),
      .enc_out_data     (enc_out_data[256*i +: 256]),
      .enc_out_last     (enc_out_last[i]),
      .enc_out_header   (enc_out_header[16*i +: 16]),
      .enc_out_bytes    (enc_out_bytes[6*i +: 6]),
      .dec_cmd_valid    (dec_cmd_valid[i]),
      .dec_cmd_ready    (dec_cmd_ready[i]),
      .dec_cmd_header   (dec_cmd_header[16*i +: 16]),
      .dec_cmd_depth10  (dec_cmd_depth10[i]),
      .dec_cmd_budget   (dec_cmd_budget[2*i +: 2]),
      .dec_cmd_slot     (dec_cmd_slot[4*i +: 4]),
      .dec_cmd_zero     (dec_cmd_zero[i]),
      .dec_data_valid   (dec_data_valid[i]),
      .dec_data_ready   (dec_data_ready[i]),
      .dec_data         (dec_data),
      .dec_data_last    (dec_data_last),
      .dec_data_used    (dec_data_used[i]),
      .rs_done          (rs_done[64*i +: 64]),
      .rs_error         (rs_error[16*i +: 16]),
      .rs_rd_valid      (rs_rd_valid[i]),
      .rs_rd_ready      (rs_rd_ready[i]),
      .rs_rd_slot       (rs_rd_slot),
      .rs_rd_beat       (rs_rd_beat),
      .rs_rd_data       (rs_rd_data[256*i +: 256]),
      .rs_rd_data_valid (rs_rd_data_valid[i]),
      .rs_free_valid    (rs_free_valid[i]),
      .rs_free_slot     (rs_free_slot)
    );
  end

  // Hardened lanes
  for (genvar i = 0; i < (HARDENED_LANES ? LANES : 0); i++) begin : gen_lane_block
    pepino_lane u_lane (
      .clk              (clk),
      .rst              (core_rst),
      .enc_in_valid     (enc_in_valid[i]),
      .enc_in_ready     (enc_in_ready[i]),
      .enc_in_data      (enc_in_data),
      .enc_in_last      (enc_in_last),
      .enc_in_depth10   (enc_in_depth10),
      .enc_in_budget    (enc_in_budget),
      .enc_out_valid    (enc_out_valid[i]),
      .enc_out_ready    (enc_out_ready[i]),
      .enc_out_data     (enc_out_data[256*i +: 256]),
      .enc_out_last     (enc_out_last[i]),
      .enc_out_header   (enc_out_header[16*i +: 16]),
      .enc_out_bytes    (enc_out_bytes[6*i +: 6]),
      .dec_cmd_valid    (dec_cmd_valid[i]),
      .dec_cmd_ready    (dec_cmd_ready[i]),
      .dec_cmd_header   (dec_cmd_header[16*i +: 16]),
      .dec_cmd_depth10  (dec_cmd_depth10[i]),
      .dec_cmd_budget   (dec_cmd_budget[2*i +: 2]),
      .dec_cmd_slot     (dec_cmd_slot[4*i +: 4]),
      .dec_cmd_zero     (dec_cmd_zero[i]),
      .dec_data_valid   (dec_data_valid[i]),
      .dec_data_ready   (dec_data_ready[i]),
      .dec_data         (dec_data),
      .dec_data_last    (dec_data_last),
      .dec_data_used    (dec_data_used[i]),
      .rs_done          (rs_done[64*i +: 64]),
      .rs_error         (rs_error[16*i +: 16]),
      .rs_rd_valid      (rs_rd_valid[i]),
      .rs_rd_ready      (rs_rd_ready[i]),
      .rs_rd_slot       (rs_rd_slot),
      .rs_rd_beat       (rs_rd_beat),
      .rs_rd_data       (rs_rd_data[256*i +: 256]),
      .rs_rd_data_valid (rs_rd_data_valid[i]),
      .rs_free_valid    (rs_free_valid[i]),
      .rs_free_slot     (rs_free_slot),
      .scan_en          (scan_en),
      .scan_in          (scan_in[4*i +: 4]),
      .scan_out         (lane_scan_out[4*i +: 4])
    );
  end

  axi_master #(
    .LANES           (LANES),
    .TABLE_ENTRIES   (TABLE_ENTRIES),
    .TRACKER_ENTRIES (TRACKER_ENTRIES)
  ) u_axi_master (
    .clk               (clk),
    .rst               (core_rst),
    .guard_rst         (guard_rst),
    .core_rst_synced   (core_rst_synced),
    .m_axi_awid        (m_axi_awid),
    .m_axi_awaddr      (m_axi_awaddr),
    .m_axi_awlen       (m_axi_awlen),
    .m_axi_awsize      (m_axi_awsize),
    .m_axi_awburst     (m_axi_awburst),
    .m_axi_awlock      (m_axi_awlock),
    .m_axi_awcache     (m_axi_awcache),
    .m_axi_awprot      (m_axi_awprot),
    .m_axi_awqos       (m_axi_awqos),
    .m_axi_awvalid     (m_axi_awvalid),
    .m_axi_awready     (m_axi_awready),
    .m_axi_wdata       (m_axi_wdata),
    .m_axi_wstrb       (m_axi_wstrb),
    .m_axi_wlast       (m_axi_wlast),
    .m_axi_wvalid      (m_axi_wvalid),
    .m_axi_wready      (m_axi_wready),
    .m_axi_bid         (m_axi_bid),
    .m_axi_bresp       (m_axi_bresp),
    .m_axi_bvalid      (m_axi_bvalid),
    .m_axi_bready      (m_axi_bready),
    .m_axi_arid        (m_axi_arid),
    .m_axi_araddr      (m_axi_araddr),
    .m_axi_arlen       (m_axi_arlen),
    .m_axi_arsize      (m_axi_arsize),
    .m_axi_arburst     (m_axi_arburst),
    .m_axi_arlock      (m_axi_arlock),
    .m_axi_arcache     (m_axi_arcache),
    .m_axi_arprot      (m_axi_arprot),
    .m_axi_arqos       (m_axi_arqos),
    .m_axi_arvalid     (m_axi_arvalid),
    .m_axi_arready     (m_axi_arready),
    .m_axi_rid         (m_axi_rid),
    .m_axi_rdata       (m_axi_rdata),
    .m_axi_rresp       (m_axi_rresp),
    .m_axi_rlast       (m_axi_rlast),
    .m_axi_rvalid      (m_axi_rvalid),
    .m_axi_rready      (m_axi_rready),
    .bypass_aw_valid   (bypass_aw_valid),
    .bypass_aw_ready   (bypass_aw_ready),
    .bypass_aw_request (bypass_aw_request),
    .bypass_w_valid    (bypass_w_valid),
    .bypass_w_ready    (bypass_w_ready),
    .bypass_w_data     (bypass_w_data),
    .bypass_w_strb     (bypass_w_strb),
    .bypass_w_last     (bypass_w_last),
    .block_valid       (block_valid),
    .block_ready       (block_ready),
    .block_entry       (block_entry),
    .block_addr        (block_addr),
    .block_lane        (block_lane),
    .block_drop        (block_drop),
    .block_tag         (block_tag),
    .block_done_valid  (block_done_valid),
    .block_done_tag    (block_done_tag),
    .block_done_resp   (block_done_resp),
    .drop_done_valid   (drop_done_valid),
    .drop_done_tag     (drop_done_tag),
    .bypass_b_valid    (bypass_b_valid),
    .bypass_b_id       (bypass_b_id),
    .bypass_b_resp     (bypass_b_resp),
    .bypass_ar_valid   (bypass_ar_valid),
    .bypass_ar_ready   (bypass_ar_ready),
    .bypass_ar_request (bypass_ar_request),
    .bypass_r_valid    (bypass_r_valid),
    .bypass_r_ready    (bypass_r_ready),
    .bypass_r_id       (bypass_r_id),
    .bypass_r_data     (bypass_r_data),
    .bypass_r_resp     (bypass_r_resp),
    .bypass_r_last     (bypass_r_last),
    .wr_retire_valid   (wr_retire_valid),
    .wr_retire_entry   (wr_retire_entry),
    .hdr_req_valid     (hdr_req_valid),
    .hdr_req_ready     (hdr_req_ready),
    .hdr_req_entry     (hdr_req_entry),
    .hdr_req_value     (hdr_req_value),
    .hw_valid          (hw_valid),
    .hw_ready          (hw_ready),
    .hw_entry          (hw_entry),
    .hw_addr           (hw_addr),
    .hw_value          (hw_value),
    .hwb_valid         (hwb_valid),
    .hwb_entry         (hwb_entry),
    .hwb_resp          (hwb_resp),
    .pr_valid          (pr_valid),
    .pr_ready          (pr_ready),
    .pr_addr           (pr_addr),
    .pr_len            (pr_len),
    .pr_lane           (pr_lane),
    .pd_valid          (pd_valid),
    .pd_lane           (pd_lane),
    .pd_resp           (pd_resp),
    .pd_last           (pd_last),
    .fill_valid        (fill_valid),
    .fill_ready        (fill_ready),
    .fill_addr         (fill_addr),
    .fill_index        (fill_index),
    .fill_r_valid      (fill_r_valid),
    .fill_r_index      (fill_r_index),
    .fill_r_data       (fill_r_data),
    .fill_r_resp       (fill_r_resp),
    .enc_out_valid     (enc_out_valid),
    .enc_out_ready     (enc_out_ready),
    .enc_out_data      (enc_out_data),
    .enc_out_last      (enc_out_last),
    .enc_out_header    (enc_out_header),
    .enc_out_bytes     (enc_out_bytes),
    .dec_data_valid    (dec_data_valid),
    .dec_data_ready    (dec_data_ready),
    .dec_data          (dec_data),
    .dec_data_last     (dec_data_last)
  );

endmodule

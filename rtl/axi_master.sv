// NoC-side AXI4 master
//
// The five NoC channels are registered in skid buffers that, with the port
// guard and the W order, are reset only once the core and ring resets have
// been held together for a long time, so a NoC VALID never falls before its
// READY, and they see the core reset only through its synchronized copy.
// Writes and reads from the codec side, the payload writer and the header
// cache are arbitrated onto the NoC with their own ID ranges, and the
// responses are routed back by ID.
module axi_master #(
  parameter int LANES = 4,
  parameter int TABLE_ENTRIES = 24 * LANES > 64 ? 64 : 24 * LANES,
  parameter int TRACKER_ENTRIES = 16 * 2 ** $clog2(LANES)
) (
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 guard_rst,
  input  logic                 core_rst_synced,

  // NoC AXI4 master
  output logic [7:0]           m_axi_awid,
  output logic [39:0]          m_axi_awaddr,
  output logic [7:0]           m_axi_awlen,
  output logic [2:0]           m_axi_awsize,
  output logic [1:0]           m_axi_awburst,
  output logic                 m_axi_awlock,
  output logic [3:0]           m_axi_awcache,
  output logic [2:0]           m_axi_awprot,
  output logic [3:0]           m_axi_awqos,
  output logic                 m_axi_awvalid,
  input  logic                 m_axi_awready,
  output logic [255:0]         m_axi_wdata,
  output logic [31:0]          m_axi_wstrb,
  output logic                 m_axi_wlast,
  output logic                 m_axi_wvalid,
  input  logic                 m_axi_wready,
  input  logic [7:0]           m_axi_bid,
  input  logic [1:0]           m_axi_bresp,
  input  logic                 m_axi_bvalid,
  output logic                 m_axi_bready,
  output logic [7:0]           m_axi_arid,
  output logic [39:0]          m_axi_araddr,
  output logic [7:0]           m_axi_arlen,
  output logic [2:0]           m_axi_arsize,
  output logic [1:0]           m_axi_arburst,
  output logic                 m_axi_arlock,
  output logic [3:0]           m_axi_arcache,
  output logic [2:0]           m_axi_arprot,
  output logic [3:0]           m_axi_arqos,
  output logic                 m_axi_arvalid,
  input  logic                 m_axi_arready,
  input  logic [7:0]           m_axi_rid,
  input  logic [255:0]         m_axi_rdata,
  input  logic [1:0]           m_axi_rresp,
  input  logic                 m_axi_rlast,
  input  logic                 m_axi_rvalid,
  output logic                 m_axi_rready,

  // codec side: bypass writes
  input  logic                 bypass_aw_valid,
  output logic                 bypass_aw_ready,
  input  logic [70:0]          bypass_aw_request,
  input  logic                 bypass_w_valid,
  output logic                 bypass_w_ready,
  input  logic [255:0]         bypass_w_data,
  input  logic [31:0]          bypass_w_strb,
  input  logic                 bypass_w_last,

  // codec side: write blocks
  input  logic                 block_valid,
  output logic                 block_ready,
  input  logic [5:0]           block_entry,
  input  logic [39:7]          block_addr,
  input  logic [1:0]           block_lane,
  input  logic                 block_drop,
  input  logic [$clog2(TRACKER_ENTRIES)-1:0] block_tag,

  // codec side: write completions
  output logic                 block_done_valid,
  output logic [$clog2(TRACKER_ENTRIES)-1:0] block_done_tag,
  output logic [1:0]           block_done_resp,
  output logic                 drop_done_valid,
  output logic [$clog2(TRACKER_ENTRIES)-1:0] drop_done_tag,
  output logic                 bypass_b_valid,
  output logic [5:0]           bypass_b_id,
  output logic [1:0]           bypass_b_resp,

  // codec side: bypass reads
  input  logic                 bypass_ar_valid,
  output logic                 bypass_ar_ready,
  input  logic [70:0]          bypass_ar_request,
  output logic                 bypass_r_valid,
  input  logic                 bypass_r_ready,
  output logic [5:0]           bypass_r_id,
  output logic [255:0]         bypass_r_data,
  output logic [1:0]           bypass_r_resp,
  output logic                 bypass_r_last,

  // header cache
  output logic                 wr_retire_valid,
  output logic [5:0]           wr_retire_entry,
  output logic                 hdr_req_valid,
  input  logic                 hdr_req_ready,
  output logic [5:0]           hdr_req_entry,
  output logic [15:0]          hdr_req_value,
  input  logic                 hw_valid,
  output logic                 hw_ready,
  input  logic [5:0]           hw_entry,
  input  logic [39:1]          hw_addr,
  input  logic [15:0]          hw_value,
  output logic                 hwb_valid,
  output logic [5:0]           hwb_entry,
  output logic [1:0]           hwb_resp,
  input  logic                 pr_valid,
  output logic                 pr_ready,
  input  logic [39:7]          pr_addr,
  input  logic                 pr_len,
  input  logic [1:0]           pr_lane,
  output logic                 pd_valid,
  output logic [1:0]           pd_lane,
  output logic [1:0]           pd_resp,
  output logic                 pd_last,
  input  logic                 fill_valid,
  output logic                 fill_ready,
  input  logic [39:5]          fill_addr,
  input  logic [1:0]           fill_index,
  output logic                 fill_r_valid,
  output logic [1:0]           fill_r_index,
  output logic [255:0]         fill_r_data,
  output logic [1:0]           fill_r_resp,

  // lanes
  input  logic [LANES-1:0]     enc_out_valid,
  output logic [LANES-1:0]     enc_out_ready,
  input  logic [256*LANES-1:0] enc_out_data,
  input  logic [LANES-1:0]     enc_out_last,
  input  logic [16*LANES-1:0]  enc_out_header,
  input  logic [6*LANES-1:0]   enc_out_bytes,
  output logic [LANES-1:0]     dec_data_valid,
  input  logic [LANES-1:0]     dec_data_ready,
  output logic [255:0]         dec_data,
  output logic                 dec_data_last
);

  localparam int TAG_WIDTH = $clog2(TRACKER_ENTRIES);

  // Guard state
  logic absorbing;
  logic draining;
  logic write_block;
  logic read_block;
  logic order_empty;

  // Channel slices on the guard reset
  logic         aw_valid;
  logic         aw_ready;
  logic [72:0]  aw_request;
  logic         aw_load;
  logic         w_valid;
  logic         w_ready;
  logic [288:0] w_beat;
  logic         b_valid;
  logic         b_ready;
  logic [7:0]   b_id;
  logic [1:0]   b_resp;
  logic         ar_valid;
  logic         ar_ready;
  logic [72:0]  ar_request;
  logic         r_valid;
  logic         r_ready;
  logic [7:0]   r_id;
  logic [255:0] r_data;
  logic [1:0]   r_resp;
  logic         r_last;

  axi_skid #(
    .WIDTH (73)
  ) u_aw_slice (
    .clk       (clk),
    .rst       (guard_rst),
    .drop      (absorbing),
    .in_valid  (aw_valid),
    .in_ready  (aw_ready),
    .in_data   (aw_request),
    .out_valid (m_axi_awvalid),
    .out_ready (m_axi_awready),
    .out_data  ({m_axi_awqos, m_axi_awprot, m_axi_awcache, m_axi_awlock, m_axi_awburst, m_axi_awsize, m_axi_awlen, m_axi_awaddr, m_axi_awid}),
    .out_load  (aw_load)
  );

  master_w_slice u_w_slice (
    .clk          (clk),
    .rst          (guard_rst),
    .strobe_clear (absorbing),
    .in_valid     (w_valid),
    .in_ready     (w_ready),
    .in_data      (w_beat),
    .out_valid    (m_axi_wvalid),
    .out_ready    (m_axi_wready),
    .out_data     ({m_axi_wdata, m_axi_wstrb, m_axi_wlast})
  );

  axi_skid #(
    .WIDTH (10)
  ) u_b_slice (
    .clk       (clk),
    .rst       (guard_rst),
    .drop      (1'b0),
    .in_valid  (m_axi_bvalid),
    .in_ready  (m_axi_bready),
    .in_data   ({m_axi_bid, m_axi_bresp}),
    .out_valid (b_valid),
    .out_ready (b_ready),
    .out_data  ({b_id, b_resp}),
    .out_load  ()
  );

  axi_skid #(
    .WIDTH (73)
  ) u_ar_slice (
    .clk       (clk),
    .rst       (guard_rst),
    .drop      (absorbing),
    .in_valid  (ar_valid),
    .in_ready  (ar_ready),
    .in_data   (ar_request),
    .out_valid (m_axi_arvalid),
    .out_ready (m_axi_arready),
    .out_data  ({m_axi_arqos, m_axi_arprot, m_axi_arcache, m_axi_arlock, m_axi_arburst, m_axi_arsize, m_axi_arlen, m_axi_araddr, m_axi_arid}),
    .out_load  ()
  );

  axi_skid #(
    .WIDTH (267)
  ) u_r_slice (
    .clk       (clk),
    .rst       (guard_rst),
    .drop      (1'b0),
    .in_valid  (m_axi_rvalid),
    .in_ready  (m_axi_rready),
    .in_data   ({m_axi_rid, m_axi_rdata, m_axi_rresp, m_axi_rlast}),
    .out_valid (r_valid),
    .out_ready (r_ready),
    .out_data  ({r_id, r_data, r_resp, r_last}),
    .out_load  ()
  );

  // Port guard. Requests count at the port, and responses once the router
  // takes them from their slice, so that none is still queued when the guard
  // goes idle.
  master_port_guard u_port_guard (
    .clk             (clk),
    .guard_rst       (guard_rst),
    .core_rst_synced (core_rst_synced),
    .aw_accept       (m_axi_awvalid & m_axi_awready),
    .b_pop           (b_valid & b_ready),
    .ar_accept       (m_axi_arvalid & m_axi_arready),
    .r_last_pop      (r_valid & r_ready & r_last),
    .order_empty     (order_empty),
    .request_waiting (m_axi_awvalid | m_axi_arvalid),
    .absorbing       (absorbing),
    .draining        (draining),
    .write_block     (write_block),
    .read_block      (read_block)
  );

  // Writes
  logic        retire_busy;
  logic        router_retire_valid;
  logic [5:0]  router_retire_entry;
  logic [5:0]  drop_done_entry;
  logic        table_write;
  logic [5:0]  table_entry;
  logic [TAG_WIDTH-1:0] table_tag;
  logic [15:0] table_header;
  logic        header_slot_free;

  master_write_arbiter #(
    .LANES     (LANES),
    .TAG_WIDTH (TAG_WIDTH)
  ) u_write_arbiter (
    .clk               (clk),
    .rst               (rst),
    .guard_rst         (guard_rst),
    .absorbing         (absorbing),
    .write_block       (write_block),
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
    .enc_out_valid     (enc_out_valid),
    .enc_out_ready     (enc_out_ready),
    .enc_out_data      (enc_out_data),
    .enc_out_last      (enc_out_last),
    .enc_out_header    (enc_out_header),
    .enc_out_bytes     (enc_out_bytes),
    .hw_valid          (hw_valid),
    .hw_ready          (hw_ready),
    .hw_entry          (hw_entry),
    .hw_addr           (hw_addr),
    .hw_value          (hw_value),
    .retire_busy       (retire_busy),
    .drop_done_valid   (drop_done_valid),
    .drop_done_tag     (drop_done_tag),
    .drop_done_entry   (drop_done_entry),
    .table_write       (table_write),
    .table_entry       (table_entry),
    .table_tag         (table_tag),
    .table_header      (table_header),
    .header_slot_free  (header_slot_free),
    .aw_valid          (aw_valid),
    .aw_ready          (aw_ready),
    .aw_request        (aw_request),
    .aw_load           (aw_load),
    .w_valid           (w_valid),
    .w_ready           (w_ready),
    .w_beat            (w_beat),
    .order_empty       (order_empty)
  );

  // The header cache has one retire port for failed payloads and drops
  assign retire_busy = router_retire_valid;
  assign wr_retire_valid = router_retire_valid | drop_done_valid;
  assign wr_retire_entry = router_retire_valid ? router_retire_entry : drop_done_entry;

  // Reads
  master_read_arbiter u_read_arbiter (
    .clk               (clk),
    .rst               (rst),
    .read_block        (read_block),
    .bypass_ar_valid   (bypass_ar_valid),
    .bypass_ar_ready   (bypass_ar_ready),
    .bypass_ar_request (bypass_ar_request),
    .pr_valid          (pr_valid),
    .pr_ready          (pr_ready),
    .pr_addr           (pr_addr),
    .pr_len            (pr_len),
    .pr_lane           (pr_lane),
    .fill_valid        (fill_valid),
    .fill_ready        (fill_ready),
    .fill_addr         (fill_addr),
    .fill_index        (fill_index),
    .ar_valid          (ar_valid),
    .ar_ready          (ar_ready),
    .ar_request        (ar_request)
  );

  // Responses. A header slot is held from the payload AW until the header
  // cache takes the update, the NoC latency and 7 cycles, against one payload
  // every 16 cycles a lane. Six a lane cover a NoC of up to 89 cycles.
  master_response_router #(
    .LANES     (LANES),
    .ENTRIES   (TABLE_ENTRIES),
    .HEADERS   (6 * LANES),
    .TAG_WIDTH (TAG_WIDTH)
  ) u_response_router (
    .clk              (clk),
    .rst              (rst),
    .absorbing        (absorbing),
    .draining         (draining),
    .table_write      (table_write),
    .table_entry      (table_entry),
    .table_tag        (table_tag),
    .table_header     (table_header),
    .header_slot_free (header_slot_free),
    .b_valid          (b_valid),
    .b_ready          (b_ready),
    .b_id             (b_id),
    .b_resp           (b_resp),
    .bypass_b_valid   (bypass_b_valid),
    .bypass_b_id      (bypass_b_id),
    .bypass_b_resp    (bypass_b_resp),
    .block_done_valid (block_done_valid),
    .block_done_tag   (block_done_tag),
    .block_done_resp  (block_done_resp),
    .retire_valid     (router_retire_valid),
    .retire_entry     (router_retire_entry),
    .hwb_valid        (hwb_valid),
    .hwb_entry        (hwb_entry),
    .hwb_resp         (hwb_resp),
    .hdr_req_valid    (hdr_req_valid),
    .hdr_req_ready    (hdr_req_ready),
    .hdr_req_entry    (hdr_req_entry),
    .hdr_req_value    (hdr_req_value),
    .r_valid          (r_valid),
    .r_ready          (r_ready),
    .r_id             (r_id),
    .r_data           (r_data),
    .r_resp           (r_resp),
    .r_last           (r_last),
    .bypass_r_valid   (bypass_r_valid),
    .bypass_r_ready   (bypass_r_ready),
    .bypass_r_id      (bypass_r_id),
    .bypass_r_data    (bypass_r_data),
    .bypass_r_resp    (bypass_r_resp),
    .bypass_r_last    (bypass_r_last),
    .dec_data_valid   (dec_data_valid),
    .dec_data_ready   (dec_data_ready),
    .dec_data         (dec_data),
    .dec_data_last    (dec_data_last),
    .pd_valid         (pd_valid),
    .pd_lane          (pd_lane),
    .pd_resp          (pd_resp),
    .pd_last          (pd_last),
    .fill_r_valid     (fill_r_valid),
    .fill_r_index     (fill_r_index),
    .fill_r_data      (fill_r_data),
    .fill_r_resp      (fill_r_resp)
  );

  // NoC VALID held until READY, with its payload
  // Concurrent properties are left out of synthesis
`ifndef SYNTHESIS
  property held(logic valid, logic ready, logic [288:0] payload);
    @(posedge clk) disable iff (guard_rst) valid && !ready |=> valid && $stable(payload);
  endproperty

  assert property (held(m_axi_awvalid, m_axi_awready, 289'({m_axi_awid, m_axi_awaddr, m_axi_awlen, m_axi_awsize, m_axi_awburst, m_axi_awlock, m_axi_awcache, m_axi_awprot, m_axi_awqos})))
    else $error("axi_master: AWVALID or AW payload changed before AWREADY");
  assert property (held(m_axi_wvalid, m_axi_wready, {m_axi_wdata, m_axi_wstrb, m_axi_wlast}))
    else $error("axi_master: WVALID or W payload changed before WREADY");
  assert property (held(m_axi_arvalid, m_axi_arready, 289'({m_axi_arid, m_axi_araddr, m_axi_arlen, m_axi_arsize, m_axi_arburst, m_axi_arlock, m_axi_arcache, m_axi_arprot, m_axi_arqos})))
    else $error("axi_master: ARVALID or AR payload changed before ARREADY");
`endif

endmodule

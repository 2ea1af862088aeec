// NoC side of the block across a core reset: requests queued in the slices,
// the guard's counts and the core reset's arrival at the NoC-side flops
`timescale 1ps/1ps

module noc_side_tb;

  localparam int LANES = 1;
  localparam int TRACKER_ENTRIES = 16;
  localparam int TAG_WIDTH = $clog2(TRACKER_ENTRIES);
  localparam int HALF = 357;

  logic clk = 1'b0;
  logic rst = 1'b1;
  logic guard_rst = 1'b1;
  logic core_rst_synced;

  always #(HALF) clk = !clk;

  // The top's synchronizer of the core reset into the NoC side
  sync_bit u_core_reset_noc_sync (
    .clk (clk),
    .rst (1'b0),
    .in  (rst),
    .out (core_rst_synced)
  );

  // NoC port
  logic [7:0]   m_axi_awid;
  logic [39:0]  m_axi_awaddr;
  logic [7:0]   m_axi_awlen;
  logic [2:0]   m_axi_awsize;
  logic [1:0]   m_axi_awburst;
  logic         m_axi_awlock;
  logic [3:0]   m_axi_awcache;
  logic [2:0]   m_axi_awprot;
  logic [3:0]   m_axi_awqos;
  logic         m_axi_awvalid;
  logic         m_axi_awready = 1'b0;
  logic [255:0] m_axi_wdata;
  logic [31:0]  m_axi_wstrb;
  logic         m_axi_wlast;
  logic         m_axi_wvalid;
  logic         m_axi_wready = 1'b0;
  logic [7:0]   m_axi_bid = '0;
  logic [1:0]   m_axi_bresp = '0;
  logic         m_axi_bvalid = 1'b0;
  logic         m_axi_bready;
  logic [7:0]   m_axi_arid;
  logic [39:0]  m_axi_araddr;
  logic [7:0]   m_axi_arlen;
  logic [2:0]   m_axi_arsize;
  logic [1:0]   m_axi_arburst;
  logic         m_axi_arlock;
  logic [3:0]   m_axi_arcache;
  logic [2:0]   m_axi_arprot;
  logic [3:0]   m_axi_arqos;
  logic         m_axi_arvalid;
  logic         m_axi_arready = 1'b0;
  logic [7:0]   m_axi_rid = '0;
  logic [255:0] m_axi_rdata = '0;
  logic [1:0]   m_axi_rresp = '0;
  logic         m_axi_rlast = 1'b0;
  logic         m_axi_rvalid = 1'b0;
  logic         m_axi_rready;

  // Codec side: bypass traffic, the rest idle
  logic         bypass_aw_valid = 1'b0;
  logic         bypass_aw_ready;
  logic [70:0]  bypass_aw_request = '0;
  logic         bypass_w_valid = 1'b0;
  logic         bypass_w_ready;
  logic [255:0] bypass_w_data = '0;
  logic [31:0]  bypass_w_strb = '0;
  logic         bypass_w_last = 1'b0;
  logic         bypass_b_valid;
  logic [5:0]   bypass_b_id;
  logic [1:0]   bypass_b_resp;
  logic         bypass_ar_valid = 1'b0;
  logic         bypass_ar_ready;
  logic [70:0]  bypass_ar_request = '0;
  logic         bypass_r_valid;
  logic         bypass_r_ready = 1'b0;
  logic [5:0]   bypass_r_id;
  logic [255:0] bypass_r_data;
  logic [1:0]   bypass_r_resp;
  logic         bypass_r_last;
  logic         block_valid = 1'b0;
  logic         block_ready;
  logic [5:0]   block_entry = '0;
  logic [39:7]  block_addr = '0;
  logic [1:0]   block_lane = '0;
  logic         block_drop = 1'b0;
  logic [TAG_WIDTH-1:0] block_tag = '0;
  logic         block_done_valid;
  logic [TAG_WIDTH-1:0] block_done_tag;
  logic [1:0]   block_done_resp;
  logic         drop_done_valid;
  logic [TAG_WIDTH-1:0] drop_done_tag;
  logic         wr_retire_valid;
  logic [5:0]   wr_retire_entry;
  logic         hdr_req_valid;
  logic         hdr_req_ready = 1'b1;
  logic [5:0]   hdr_req_entry;
  logic [15:0]  hdr_req_value;
  logic         hw_valid = 1'b0;
  logic         hw_ready;
  logic [5:0]   hw_entry = '0;
  logic [39:1]  hw_addr = '0;
  logic [15:0]  hw_value = '0;
  logic         hwb_valid;
  logic [5:0]   hwb_entry;
  logic [1:0]   hwb_resp;
  logic         pr_valid = 1'b0;
  logic         pr_ready;
  logic [39:7]  pr_addr = '0;
  logic         pr_len = 1'b0;
  logic [1:0]   pr_lane = '0;
  logic         pd_valid;
  logic [1:0]   pd_lane;
  logic [1:0]   pd_resp;
  logic         pd_last;
  logic         fill_valid = 1'b0;
  logic         fill_ready;
  logic [39:5]  fill_addr = '0;
  logic [1:0]   fill_index = '0;
  logic         fill_r_valid;
  logic [1:0]   fill_r_index;
  logic [255:0] fill_r_data;
  logic [1:0]   fill_r_resp;
  logic [LANES-1:0]     enc_out_valid = '0;
  logic [LANES-1:0]     enc_out_ready;
  logic [256*LANES-1:0] enc_out_data = '0;
  logic [LANES-1:0]     enc_out_last = '0;
  logic [16*LANES-1:0]  enc_out_header = '0;
  logic [6*LANES-1:0]   enc_out_bytes = '0;
  logic [LANES-1:0]     dec_data_valid;
  logic [LANES-1:0]     dec_data_ready = '0;
  logic [255:0]         dec_data;
  logic                 dec_data_last;

  axi_master #(
    .LANES           (LANES),
    .TABLE_ENTRIES   (24),
    .TRACKER_ENTRIES (TRACKER_ENTRIES)
  ) dut (.*);

  // Skew of the R handshake in the layout: the R slice sees the router's
  // RREADY 10 ps after it changes, and the guard's read count 50 ps after.
  // Both are harmless while RREADY changes only after clock edges.
  wire #10 r_ready_at_slice = dut.r_ready;
  wire #50 r_last_pop_at_guard = dut.r_valid & dut.r_ready & dut.r_last;

  // A forced port keeps its first value in Verilator, so there the
  // handshake runs without the skew
`ifndef VERILATOR
  initial begin
    force dut.u_r_slice.out_ready = r_ready_at_slice;
    force dut.u_port_guard.r_last_pop = r_last_pop_at_guard;
  end
`endif

  int errors = 0;
  longint cycle = 0;

  always @(posedge clk) cycle <= cycle + 1;

  task automatic check(bit condition, string message);
    if (!condition) begin
      errors++;
      $display("FAIL %0t ps cycle %0d: %s", $time, cycle, message);
    end
  endtask

  // NoC model: logs of accepted requests, W beats, and responses queued
  // until their slice takes them
  typedef struct {
    bit [7:0] id;
    bit [7:0] len;
  } request_t;

  request_t aw_log [$];
  request_t ar_log [$];
  bit [31:0] w_strobes [$];
  int w_bursts = 0;
  bit [7:0] b_due [$];
  request_t r_due [$];
  int r_beat = 0;
  bit r_hold = 1'b0;

  always @(posedge clk) begin
    if (m_axi_awvalid === 1'b1 && m_axi_awready) aw_log.push_back('{m_axi_awid, m_axi_awlen});
    if (m_axi_arvalid === 1'b1 && m_axi_arready) begin
      ar_log.push_back('{m_axi_arid, m_axi_arlen});
      r_due.push_back('{m_axi_arid, m_axi_arlen});
    end
    if (m_axi_wvalid === 1'b1 && m_axi_wready) begin
      w_strobes.push_back(m_axi_wstrb);
      if (m_axi_wlast) w_bursts++;
    end
  end

  // B once both the AW and its last W beat are in
  int b_sent = 0;
  always @(posedge clk) begin
    bit taken;

    taken = m_axi_bvalid && m_axi_bready === 1'b1;
    #1;
    if (taken) m_axi_bvalid = 1'b0;
    if (!m_axi_bvalid && b_sent < aw_log.size() && b_sent < w_bursts) begin
      m_axi_bvalid = 1'b1;
      m_axi_bid = aw_log[b_sent].id;
      b_sent++;
    end
  end

  // R beats in AR order, held until RREADY
  always @(posedge clk) begin
    bit taken;

    taken = m_axi_rvalid && m_axi_rready === 1'b1;
    #1;
    if (taken) begin
      m_axi_rvalid = 1'b0;
      if (m_axi_rlast) begin
        void'(r_due.pop_front());
        r_beat = 0;
      end else begin
        r_beat++;
      end
    end
    if (!m_axi_rvalid && !r_hold && r_due.size() > 0) begin
      m_axi_rvalid = 1'b1;
      m_axi_rid = r_due[0].id;
      m_axi_rdata = {8{32'(r_beat) + 32'hD0D0_0000}};
      m_axi_rlast = r_beat == int'(r_due[0].len);
    end
  end

  // Codec side: queued bypass requests and W beats, dropped at a core reset
  typedef struct {
    bit [255:0] data;
    bit [31:0] strobes;
    bit last;
  } beat_t;

  request_t aw_queue [$];
  request_t ar_queue [$];
  beat_t w_queue [$];
  bit [5:0] b_seen [$];
  bit [5:0] r_last_seen [$];

  function automatic logic [70:0] request(bit [5:0] id, bit [7:0] len, bit [39:0] addr);
    // {qos, prot, cache, lock, burst, size, len, addr, id}
    return {4'd0, 3'd0, 4'd0, 1'b0, 2'b01, 3'd5, len, addr, id};
  endfunction

  task automatic send_write(bit [5:0] id, bit [7:0] len);
    aw_queue.push_back('{8'(id), len});
    for (int b = 0; b <= int'(len); b++) w_queue.push_back('{{8{32'h5A00_0000 | 32'(id)}}, '1, b == len});
  endtask

  task automatic send_read(bit [5:0] id, bit [7:0] len);
    ar_queue.push_back('{8'(id), len});
  endtask

  always @(posedge clk) begin
    bit aw_taken;
    bit ar_taken;
    bit w_taken;

    if (bypass_b_valid === 1'b1) b_seen.push_back(bypass_b_id);
    if (bypass_r_valid === 1'b1 && bypass_r_ready && bypass_r_last) r_last_seen.push_back(bypass_r_id);
    aw_taken = bypass_aw_valid && bypass_aw_ready === 1'b1;
    ar_taken = bypass_ar_valid && bypass_ar_ready === 1'b1;
    w_taken = bypass_w_valid && bypass_w_ready === 1'b1;
    #1;
    if (rst !== 1'b0) begin
      aw_queue.delete();
      ar_queue.delete();
      w_queue.delete();
    end else begin
      if (aw_taken) void'(aw_queue.pop_front());
      if (ar_taken) void'(ar_queue.pop_front());
      if (w_taken) void'(w_queue.pop_front());
    end
    bypass_aw_valid = rst === 1'b0 && aw_queue.size() > 0;
    bypass_aw_request = aw_queue.size() > 0 ? request(aw_queue[0].id[5:0], aw_queue[0].len, 40'h10_0000) : '0;
    bypass_ar_valid = rst === 1'b0 && ar_queue.size() > 0;
    bypass_ar_request = ar_queue.size() > 0 ? request(ar_queue[0].id[5:0], ar_queue[0].len, 40'h20_0000) : '0;
    bypass_w_valid = rst === 1'b0 && w_queue.size() > 0;
    if (w_queue.size() > 0) begin
      bypass_w_data = w_queue[0].data;
      bypass_w_strb = w_queue[0].strobes;
      bypass_w_last = w_queue[0].last;
    end
  end

  // The core reset, asserted between edges and released between edges. In
  // four states the reset input is unknown for the edge after its
  // assertion, which models its arrival at some flops before the edge and
  // at others after it. The synchronizer's first flop then settles to 0 or
  // 1 from the seed, as a real one resolves.
  int seed = 1;
  bit resolved;

  task automatic core_reset(int before_edge_ps, bit unknown_edge, int cycles);
    @(posedge clk);
    #(2 * HALF - before_edge_ps);
    rst = unknown_edge ? 1'bx : 1'b1;
    @(posedge clk);
    #1;
    if ($isunknown(u_core_reset_noc_sync.sync_q0)) begin
      resolved = 1'($urandom_range(1));
      $display("synchronizer's first flop unknown at cycle %0d, settles to %0d", cycle, resolved);
      force u_core_reset_noc_sync.sync_q0 = resolved;
      #1;
      release u_core_reset_noc_sync.sync_q0;
    end
    rst = 1'b1;
    repeat (cycles) @(posedge clk);
    #(HALF / 2);
    rst = 1'b0;
  endtask

  task automatic wait_idle(int limit, string when);
    int count = 0;
    while (count < limit && (aw_queue.size() > 0 || ar_queue.size() > 0 || w_queue.size() > 0 || r_due.size() > 0
                             || b_sent < aw_log.size() || m_axi_bvalid || dut.u_port_guard.absorbing !== 1'b0)) begin
      @(posedge clk);
      count++;
    end
    repeat (4) @(posedge clk);
    #1;
    check(dut.u_port_guard.absorbing === 1'b0, $sformatf("guard still absorbing %s", when));
    check(dut.u_port_guard.writes_q === 8'd0 && dut.u_port_guard.reads_q === 8'd0,
          $sformatf("guard counts %0d writes and %0d reads outstanding %s, none due", dut.u_port_guard.writes_q,
                    dut.u_port_guard.reads_q, when));
  endtask

  // Traffic after a reset: every kind of access leaves and is answered
  task automatic traffic_after(string when, bit [5:0] first_id);
    int aws = aw_log.size();
    int ars = ar_log.size();
    b_seen.delete();
    r_last_seen.delete();
    m_axi_awready = 1'b1;
    m_axi_wready = 1'b1;
    m_axi_arready = 1'b1;
    bypass_r_ready = 1'b1;
    send_write(first_id, 8'd1);
    send_read(first_id + 6'd1, 8'd1);
    send_write(first_id + 6'd2, 8'd0);
    send_read(first_id + 6'd3, 8'd0);
    wait_idle(400, when);
    check(aw_log.size() == aws + 2 && ar_log.size() == ars + 2,
          $sformatf("%0d AWs and %0d ARs left %s, want 2 each", aw_log.size() - aws, ar_log.size() - ars, when));
    check(b_seen.size() == 2 && r_last_seen.size() == 2,
          $sformatf("%0d B and %0d R bursts reached the core %s, want 2 each", b_seen.size(), r_last_seen.size(),
                    when));
  endtask

  // Case 1: an AW and an AR on the port and a second of each queued behind
  // them when the NoC side takes the core reset. Only the ones on the port
  // leave; the open burst's later beats carry no strobes.
  task automatic queued_requests();
    int strobe_beats;
    int first_beat;

    m_axi_awready = 1'b0;
    m_axi_arready = 1'b0;
    m_axi_wready = 1'b0;
    send_write(6'h02, 8'd0);
    send_write(6'h03, 8'd1);
    send_read(6'h04, 8'd0);
    send_read(6'h05, 8'd1);
    repeat (8) @(posedge clk);
    #1;
    check(m_axi_awvalid === 1'b1 && m_axi_awid == 8'h02, "AW 0x02 not on the port");
    check(m_axi_arvalid === 1'b1 && m_axi_arid == 8'h04, "AR 0x04 not on the port");
    check(!bypass_aw_valid && !bypass_ar_valid, "second AW or AR not queued in its slice");

    first_beat = w_strobes.size();
    core_reset(200, 1'b0, 10);
    m_axi_wready = 1'b1;
    repeat (2) @(posedge clk);
    #1;
    m_axi_awready = 1'b1;
    m_axi_arready = 1'b1;
    bypass_r_ready = 1'b1;
    wait_idle(400, "after the core reset with requests queued");

    check(aw_log.size() == 1 && aw_log[0].id == 8'h02,
          $sformatf("%0d AWs left across the core reset, want AW 0x02 alone", aw_log.size()));
    check(ar_log.size() == 1 && ar_log[0].id == 8'h04,
          $sformatf("%0d ARs left across the core reset, want AR 0x04 alone", ar_log.size()));
    foreach (aw_log[i]) if (aw_log[i].id != 8'h02) check(1'b0, $sformatf("AW 0x%h left after the core reset", aw_log[i].id));
    foreach (ar_log[i]) if (ar_log[i].id != 8'h04) check(1'b0, $sformatf("AR 0x%h left after the core reset", ar_log[i].id));
    check(w_bursts == aw_log.size(), $sformatf("%0d W bursts for %0d AWs", w_bursts, aw_log.size()));
    strobe_beats = 0;
    for (int i = first_beat; i < w_strobes.size(); i++) if (w_strobes[i] != 0) strobe_beats++;
    check(strobe_beats <= 1, $sformatf("%0d W beats with strobes after the core reset", strobe_beats));

    traffic_after("after the core reset with requests queued", 6'h10);
  endtask

  // Case 2: a read's last R beat waits in the R slice for the core, which
  // does not take it, and the core reset arrives just before an edge
  task automatic late_r_beat(int before_edge_ps, bit unknown_edge);
    int ars = ar_log.size();

    bypass_r_ready = 1'b0;
    m_axi_arready = 1'b1;
    send_read(6'h21, 8'd0);
    for (int i = 0; i < 40 && !(dut.r_valid === 1'b1 && dut.r_last === 1'b1 && r_due.size() == 0); i++) begin
      @(posedge clk);
      #2;
    end
    check(dut.r_valid === 1'b1 && dut.r_last === 1'b1 && dut.r_ready === 1'b0, "last R beat not waiting in the R slice");
    check(ar_log.size() == ars + 1, "read not on the NoC");

    core_reset(before_edge_ps, unknown_edge, 8);
    wait_idle(200, $sformatf("after a core reset %0d ps before an edge", before_edge_ps));
    check(!$isunknown({m_axi_awvalid, m_axi_wvalid, m_axi_arvalid, m_axi_bready, m_axi_rready}),
          "NoC handshake unknown after the core reset");
    traffic_after($sformatf("after a core reset %0d ps before an edge", before_edge_ps), 6'h30);
  endtask

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));

    // Power-up: the core reset, then the NoC side's
    repeat (4) @(posedge clk);
    #(HALF / 2);
    guard_rst = 1'b0;
    rst = 1'b0;
    repeat (4) @(posedge clk);

    queued_requests();
    late_r_beat(30, 1'b0);
    late_r_beat(30, 1'b1);
    late_r_beat(100, 1'b0);

    if (errors == 0) $display("PASS noc_side_tb");
    else $display("FAIL noc_side_tb: %0d errors", errors);
    $finish;
  end

  initial begin
    #(5000 * 2 * HALF);
    $display("FAIL noc_side_tb: time-out");
    $finish;
  end

endmodule

// Testbench body of the Pepino-RFC tops, included inside each top module

  localparam bit [39:0] BUFFER_BASE = 40'h10_0000_0000;
  localparam bit [39:0] BUFFER_STRIDE = 40'h100_0000;
  localparam bit [39:0] BUFFER_SIZE = 40'h10_0000;
  localparam bit [39:0] HEADER_BASE = 40'h40_0000_0000;
  localparam bit [39:0] HEADER_STRIDE = 40'h1_0000;
  localparam bit [39:0] BYPASS_BASE = 40'h20_0000_0000;
  localparam int MAX_BLOCK_CASES = 1024;
  localparam int MAX_DECODE_CASES = 512;
  localparam int WATCHDOG_CYCLES = 8000;
  localparam real MIN_SAMPLES_PER_CYCLE = 3.8;
  localparam int MAX_DECODE_LATENCY = 18;

  // Run options
  string test_name;
  string cases_dir;
  int seed;
  int lanes;
  real period_ns;

  // Clocks and resets
  logic clk;
  logic ring_clk;
  logic rst_n;
  logic ring_rst_n;
  longint cycle = 0;
  longint ring_cycle = 0;

  // The NoC side is reset only once both resets have been held together for
  // NOC_RESET_CYCLES. Its VALIDs may be low only after that and a short
  // synchronizer delay.
  localparam int NOC_RESET_CYCLES = 1024;
  localparam int NOC_RESET_DONE = NOC_RESET_CYCLES + 8;
  longint both_low_cycles = 0;
  bit noc_side_live = 1'b0;

  // Codec port
  logic [5:0]   s_axi_awid;
  logic [39:0]  s_axi_awaddr;
  logic [7:0]   s_axi_awlen;
  logic [2:0]   s_axi_awsize;
  logic [1:0]   s_axi_awburst;
  logic         s_axi_awlock;
  logic [3:0]   s_axi_awcache;
  logic [2:0]   s_axi_awprot;
  logic [3:0]   s_axi_awqos;
  logic         s_axi_awvalid;
  logic         s_axi_awready;
  logic [255:0] s_axi_wdata;
  logic [31:0]  s_axi_wstrb;
  logic         s_axi_wlast;
  logic         s_axi_wvalid;
  logic         s_axi_wready;
  logic [5:0]   s_axi_bid;
  logic [1:0]   s_axi_bresp;
  logic         s_axi_bvalid;
  logic         s_axi_bready;
  logic [5:0]   s_axi_arid;
  logic [39:0]  s_axi_araddr;
  logic [7:0]   s_axi_arlen;
  logic [2:0]   s_axi_arsize;
  logic [1:0]   s_axi_arburst;
  logic         s_axi_arlock;
  logic [3:0]   s_axi_arcache;
  logic [2:0]   s_axi_arprot;
  logic [3:0]   s_axi_arqos;
  logic         s_axi_arvalid;
  logic         s_axi_arready;
  logic [5:0]   s_axi_rid;
  logic [255:0] s_axi_rdata;
  logic [1:0]   s_axi_rresp;
  logic         s_axi_rlast;
  logic         s_axi_rvalid;
  logic         s_axi_rready;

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
  logic         m_axi_awready;
  logic [255:0] m_axi_wdata;
  logic [31:0]  m_axi_wstrb;
  logic         m_axi_wlast;
  logic         m_axi_wvalid;
  logic         m_axi_wready;
  logic [7:0]   m_axi_bid;
  logic [1:0]   m_axi_bresp;
  logic         m_axi_bvalid;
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
  logic         m_axi_arready;
  logic [7:0]   m_axi_rid;
  logic [255:0] m_axi_rdata;
  logic [1:0]   m_axi_rresp;
  logic         m_axi_rlast;
  logic         m_axi_rvalid;
  logic         m_axi_rready;

  // Link, ring and test
  logic [287:0] link_in_data = '0;
  logic [287:0] link_out_data;
  logic         ring_in_valid = 1'b0;
  logic [15:0]  ring_in_data = '0;
  logic         ring_out_valid;
  logic [15:0]  ring_out_data;
  logic         scan_en;
  logic         test_mode;
  logic [SCAN_CHAINS-1:0] scan_in;
  logic [SCAN_CHAINS-1:0] scan_out;

  codec_master codec (
    .clk      (clk),
    .rst_n    (rst_n),
    .awid     (s_axi_awid),
    .awaddr   (s_axi_awaddr),
    .awlen    (s_axi_awlen),
    .awsize   (s_axi_awsize),
    .awburst  (s_axi_awburst),
    .awlock   (s_axi_awlock),
    .awcache  (s_axi_awcache),
    .awprot   (s_axi_awprot),
    .awqos    (s_axi_awqos),
    .awvalid  (s_axi_awvalid),
    .awready  (s_axi_awready),
    .wdata    (s_axi_wdata),
    .wstrb    (s_axi_wstrb),
    .wlast    (s_axi_wlast),
    .wvalid   (s_axi_wvalid),
    .wready   (s_axi_wready),
    .bid      (s_axi_bid),
    .bresp    (s_axi_bresp),
    .bvalid   (s_axi_bvalid),
    .bready   (s_axi_bready),
    .arid     (s_axi_arid),
    .araddr   (s_axi_araddr),
    .arlen    (s_axi_arlen),
    .arsize   (s_axi_arsize),
    .arburst  (s_axi_arburst),
    .arlock   (s_axi_arlock),
    .arcache  (s_axi_arcache),
    .arprot   (s_axi_arprot),
    .arqos    (s_axi_arqos),
    .arvalid  (s_axi_arvalid),
    .arready  (s_axi_arready),
    .rid      (s_axi_rid),
    .rdata    (s_axi_rdata),
    .rresp    (s_axi_rresp),
    .rlast    (s_axi_rlast),
    .rvalid   (s_axi_rvalid),
    .rready   (s_axi_rready)
  );

  noc_memory noc (
    .clk      (clk),
    .awid     (m_axi_awid),
    .awaddr   (m_axi_awaddr),
    .awlen    (m_axi_awlen),
    .awsize   (m_axi_awsize),
    .awburst  (m_axi_awburst),
    .awlock   (m_axi_awlock),
    .awcache  (m_axi_awcache),
    .awprot   (m_axi_awprot),
    .awqos    (m_axi_awqos),
    .awvalid  (m_axi_awvalid),
    .awready  (m_axi_awready),
    .wdata    (m_axi_wdata),
    .wstrb    (m_axi_wstrb),
    .wlast    (m_axi_wlast),
    .wvalid   (m_axi_wvalid),
    .wready   (m_axi_wready),
    .bid      (m_axi_bid),
    .bresp    (m_axi_bresp),
    .bvalid   (m_axi_bvalid),
    .bready   (m_axi_bready),
    .arid     (m_axi_arid),
    .araddr   (m_axi_araddr),
    .arlen    (m_axi_arlen),
    .arsize   (m_axi_arsize),
    .arburst  (m_axi_arburst),
    .arlock   (m_axi_arlock),
    .arcache  (m_axi_arcache),
    .arprot   (m_axi_arprot),
    .arqos    (m_axi_arqos),
    .arvalid  (m_axi_arvalid),
    .arready  (m_axi_arready),
    .rid      (m_axi_rid),
    .rdata    (m_axi_rdata),
    .rresp    (m_axi_rresp),
    .rlast    (m_axi_rlast),
    .rvalid   (m_axi_rvalid),
    .rready   (m_axi_rready)
  );

  // AXI handshake rules on both ports. The codec side may drop VALID in a
  // core reset; the NoC side only once it is reset with both resets.
  axi_hold_checker #(.NAME("s_axi_b"), .WIDTH(8)) check_s_b (
    .clk(clk), .enable(rst_n), .valid(s_axi_bvalid), .ready(s_axi_bready),
    .payload({s_axi_bid, s_axi_bresp}));
  axi_hold_checker #(.NAME("s_axi_r"), .WIDTH(265)) check_s_r (
    .clk(clk), .enable(rst_n), .valid(s_axi_rvalid), .ready(s_axi_rready),
    .payload({s_axi_rid, s_axi_rdata, s_axi_rresp, s_axi_rlast}));
  axi_hold_checker #(.NAME("m_axi_aw"), .WIDTH(72)) check_m_aw (
    .clk(clk), .enable(noc_side_live), .valid(m_axi_awvalid), .ready(m_axi_awready),
    .payload({m_axi_awid, m_axi_awaddr, m_axi_awlen, m_axi_awsize, m_axi_awburst, m_axi_awlock, m_axi_awcache,
              m_axi_awprot, m_axi_awqos}));
  axi_hold_checker #(.NAME("m_axi_w"), .WIDTH(289)) check_m_w (
    .clk(clk), .enable(noc_side_live), .valid(m_axi_wvalid), .ready(m_axi_wready),
    .payload({m_axi_wdata, m_axi_wstrb, m_axi_wlast}));
  axi_hold_checker #(.NAME("m_axi_ar"), .WIDTH(72)) check_m_ar (
    .clk(clk), .enable(noc_side_live), .valid(m_axi_arvalid), .ready(m_axi_arready),
    .payload({m_axi_arid, m_axi_araddr, m_axi_arlen, m_axi_arsize, m_axi_arburst, m_axi_arlock, m_axi_arcache,
              m_axi_arprot, m_axi_arqos}));

  // Errors and progress

  int errors;
  longint progress_cycle;

  function automatic void fail(string message);
    errors++;
    if (errors <= 60)
      $display("ERROR: %s (cycle %0d)", message, cycle);
  endfunction

  function automatic int total_errors();
    return errors + codec.error_count + noc.error_count + check_s_b.error_count + check_s_r.error_count
           + check_m_aw.error_count + check_m_w.error_count + check_m_ar.error_count;
  endfunction

  function automatic void note_progress();
    progress_cycle = cycle;
  endfunction

  // Vectors from the model

  logic [31:0] block_count_word [0:0];
  logic [7:0] block_cfg [0:MAX_BLOCK_CASES-1];
  logic [1023:0] block_raw [0:MAX_BLOCK_CASES-1];
  logic [15:0] block_header [0:MAX_BLOCK_CASES-1];
  logic [7:0] block_bytes [0:MAX_BLOCK_CASES-1];
  logic [383:0] block_payload [0:MAX_BLOCK_CASES-1];
  logic [1023:0] block_decoded [0:MAX_BLOCK_CASES-1];
  logic [31:0] decode_count_word [0:0];
  logic [7:0] decode_cfg [0:MAX_DECODE_CASES-1];
  logic [15:0] decode_header [0:MAX_DECODE_CASES-1];
  logic [7:0] decode_beats [0:MAX_DECODE_CASES-1];
  logic [383:0] decode_payload [0:MAX_DECODE_CASES-1];
  logic [1023:0] decode_decoded [0:MAX_DECODE_CASES-1];
  logic [0:0] decode_error [0:MAX_DECODE_CASES-1];
  int block_cases;
  int decode_cases;

  task automatic load_vectors();
    block_count_word[0] = '0;
    decode_count_word[0] = '0;
    $readmemh({cases_dir, "/blocks_count.hex"}, block_count_word);
    $readmemh({cases_dir, "/blocks_cfg.hex"}, block_cfg);
    $readmemh({cases_dir, "/blocks_raw.hex"}, block_raw);
    $readmemh({cases_dir, "/blocks_header.hex"}, block_header);
    $readmemh({cases_dir, "/blocks_bytes.hex"}, block_bytes);
    $readmemh({cases_dir, "/blocks_payload.hex"}, block_payload);
    $readmemh({cases_dir, "/blocks_decoded.hex"}, block_decoded);
    $readmemh({cases_dir, "/decode_count.hex"}, decode_count_word);
    $readmemh({cases_dir, "/decode_cfg.hex"}, decode_cfg);
    $readmemh({cases_dir, "/decode_header.hex"}, decode_header);
    $readmemh({cases_dir, "/decode_beats.hex"}, decode_beats);
    $readmemh({cases_dir, "/decode_payload.hex"}, decode_payload);
    $readmemh({cases_dir, "/decode_decoded.hex"}, decode_decoded);
    $readmemh({cases_dir, "/decode_error.hex"}, decode_error);
    block_cases = int'(block_count_word[0]);
    decode_cases = int'(decode_count_word[0]);
    if (block_cases <= 0 || block_cases > MAX_BLOCK_CASES || decode_cases <= 0 || decode_cases > MAX_DECODE_CASES)
      fail($sformatf("vectors in %s unreadable: %0d block and %0d decode cases", cases_dir, block_cases,
                     decode_cases));
    for (int i = 0; i < block_cases; i++)
      if ($isunknown({block_cfg[i], block_raw[i], block_header[i], block_bytes[i], block_payload[i],
                      block_decoded[i]}))
        fail($sformatf("block case %0d incomplete in %s", i, cases_dir));
    for (int i = 0; i < decode_cases; i++)
      if ($isunknown({decode_cfg[i], decode_header[i], decode_beats[i], decode_payload[i], decode_decoded[i],
                      decode_error[i]}))
        fail($sformatf("decode case %0d incomplete in %s", i, cases_dir));
  endtask

  // Block cases of one configuration (bit 2 depth 10, bits 1:0 budget code)
  function automatic void cases_of(bit [2:0] config_code, ref int list[$]);
    list.delete();
    for (int i = 0; i < block_cases; i++)
      if (block_cfg[i][2:0] == config_code)
        list.push_back(i);
  endfunction

  // Clocks, link and reset checks

  // The design's assertions stay off until the power-on reset has reached
  // its registers. From a random start the state before that reset is not
  // the design's, and an invariant read from it would fail at time 0.
  initial begin
    $assertoff;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("lanes=%d", lanes))
      lanes = 4;
    if (!$value$plusargs("cases=%s", cases_dir))
      cases_dir = "tests/cases";
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.714;
    void'($urandom(seed));
    clk = 1'b0;
    forever #(period_ns * 0.5 * 1ns) clk = ~clk;
  end

  // Asynchronous to clk: 10 ns with an offset
  initial begin
    ring_clk = 1'b0;
    #(3.3ns);
    forever #(5ns) ring_clk = ~ring_clk;
  end

  always @(posedge clk)
    cycle <= cycle + 1;

  always @(posedge ring_clk)
    ring_cycle <= ring_cycle + 1;

  // Link: random data every cycle, out equals in of two edges before
  logic [287:0] link_history [0:1];
  longint link_edges = 0;

  function automatic logic [287:0] random_link_word();
    logic [287:0] word;
    for (int i = 0; i < 9; i++)
      word[32*i +: 32] = $urandom();
    return word;
  endfunction

  always @(posedge clk) begin
    if (link_edges >= 2 && link_out_data !== link_history[1])
      fail($sformatf("link_out_data %h, want %h", link_out_data[63:0], link_history[1][63:0]));
    link_history[1] <= link_history[0];
    link_history[0] <= link_in_data;
    link_edges <= link_edges + 1;
    link_in_data <= random_link_word();
  end

  // No codec handshake while the core is in reset, and every codec VALID and
  // READY output low from the assertion on
  function automatic void check_codec_port_quiet(string when);
    if (s_axi_awready || s_axi_wready || s_axi_arready || s_axi_bvalid || s_axi_rvalid)
      fail($sformatf("s_axi VALID or READY high %s: awready %b wready %b arready %b bvalid %b rvalid %b", when,
                     s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid));
  endfunction

  function automatic void check_noc_port_quiet();
    if (m_axi_awvalid || m_axi_wvalid || m_axi_arvalid)
      fail($sformatf("m_axi VALID high with both resets held for %0d cycles", both_low_cycles));
  endfunction

  always @(negedge rst_n) begin
    #(1ps);
    check_codec_port_quiet("just after rst_n fell");
  end

  // Power-on starts with both resets low, and the first edges let the reset
  // synchronizers settle from a random start in gate-level runs
  always @(posedge clk or negedge clk) begin
    if (!rst_n && cycle > 2)
      check_codec_port_quiet("while rst_n is low");
    if (both_low_cycles >= NOC_RESET_DONE)
      check_noc_port_quiet();
  end

  always @(posedge clk) begin
    both_low_cycles <= !rst_n && !ring_rst_n ? both_low_cycles + 1 : 0;
    if (both_low_cycles >= NOC_RESET_DONE)
      noc.live <= 1'b1;
  end

  // NoC-side rules: IDs, attributes and bypass pass-through

  typedef struct {
    bit [7:0] id;
    bit [39:0] addr;
    bit [7:0] len;
    bit [2:0] size;
    bit [1:0] burst;
    bit lock;
    bit [3:0] cache;
    bit [2:0] prot;
    bit [3:0] qos;
    longint cycle;
  } request_t;

  request_t bypass_aw_seen [$];
  request_t bypass_ar_seen [$];
  bit [39:0] header_write_group [bit [7:0]];
  longint payload_r_cycles [$];
  longint codec_r_cycles [$];
  longint payload_writes;
  longint fill_beats;

  function automatic void check_compressed_attributes(string channel, bit [7:0] id, bit [2:0] size,
                                                      bit [1:0] burst, bit lock, bit [3:0] cache, bit [2:0] prot,
                                                      bit [3:0] qos);
    if (burst != INCR || lock || cache != 4'b0011 || prot != 3'b000 || qos != 4'd0)
      fail($sformatf("noc %s id %h: burst %0d lock %0d cache %h prot %h qos %h, want INCR 0 3 0 0", channel, id,
                     burst, lock, cache, prot, qos));
  endfunction

  function automatic request_t capture(bit [7:0] id, bit [39:0] addr, bit [7:0] len, bit [2:0] size,
                                       bit [1:0] burst, bit lock, bit [3:0] cache, bit [2:0] prot, bit [3:0] qos);
    request_t request;
    request.id = id;
    request.addr = addr;
    request.len = len;
    request.size = size;
    request.burst = burst;
    request.lock = lock;
    request.cache = cache;
    request.prot = prot;
    request.qos = qos;
    request.cycle = cycle;
    return request;
  endfunction

  // Bypass requests are matched one cycle late, after the codec master has
  // recorded the requests it had accepted
  function automatic void match_bypass();
    codec_write write;
    codec_read read;
    request_t seen;

    while (bypass_aw_seen.size() > 0 && bypass_aw_seen[0].cycle < cycle) begin
      seen = bypass_aw_seen.pop_front();
      if (codec.bypass_aw[seen.id[5:0]].size() == 0) begin
        fail($sformatf("unexpected bypass AW id %h addr %h", seen.id, seen.addr));
      end else begin
        write = codec.bypass_aw[seen.id[5:0]].pop_front();
        if (seen.addr != write.addr || seen.len != write.len || seen.size != write.size || seen.burst != write.burst
            || seen.lock != write.lock || seen.cache != write.cache || seen.prot != write.prot || seen.qos != write.qos)
          fail($sformatf("bypass AW id %h addr %h len %0d differs from the codec's (addr %h len %0d)", seen.id,
                         seen.addr, seen.len, write.addr, write.len));
      end
    end
    while (bypass_ar_seen.size() > 0 && bypass_ar_seen[0].cycle < cycle) begin
      seen = bypass_ar_seen.pop_front();
      if (codec.bypass_ar[seen.id[5:0]].size() == 0) begin
        fail($sformatf("unexpected bypass AR id %h addr %h", seen.id, seen.addr));
      end else begin
        read = codec.bypass_ar[seen.id[5:0]].pop_front();
        if (seen.addr != read.addr || seen.len != read.len || seen.size != read.size || seen.burst != read.burst
            || seen.lock != read.lock || seen.cache != read.cache || seen.prot != read.prot || seen.qos != read.qos)
          fail($sformatf("bypass AR id %h addr %h len %0d differs from the codec's (addr %h len %0d)", seen.id,
                         seen.addr, seen.len, read.addr, read.len));
      end
    end
  endfunction

  always @(posedge clk) begin
    match_bypass();

    if (m_axi_awvalid && m_axi_awready) begin
      case (m_axi_awid[7:6])
        2'b00: bypass_aw_seen.push_back(capture(m_axi_awid, m_axi_awaddr, m_axi_awlen, m_axi_awsize, m_axi_awburst,
                                                m_axi_awlock, m_axi_awcache, m_axi_awprot, m_axi_awqos));
        2'b10: begin
          payload_writes++;
          check_compressed_attributes("payload AW", m_axi_awid, m_axi_awsize, m_axi_awburst, m_axi_awlock,
                                      m_axi_awcache, m_axi_awprot, m_axi_awqos);
          if (m_axi_awaddr[6:0] != 0 || m_axi_awlen > 1 || m_axi_awsize != 3'd5)
            fail($sformatf("payload AW addr %h len %0d size %0d", m_axi_awaddr, m_axi_awlen, m_axi_awsize));
        end
        2'b11: begin
          check_compressed_attributes("header AW", m_axi_awid, m_axi_awsize, m_axi_awburst, m_axi_awlock,
                                      m_axi_awcache, m_axi_awprot, m_axi_awqos);
          if (m_axi_awaddr[0] != 0 || m_axi_awlen != 0)
            fail($sformatf("header AW addr %h len %0d", m_axi_awaddr, m_axi_awlen));
          header_write_group[m_axi_awid] = m_axi_awaddr & ~40'h1F;
        end
        default: fail($sformatf("NoC AW with id %h of no traffic kind", m_axi_awid));
      endcase
    end

    if (m_axi_arvalid && m_axi_arready) begin
      case (m_axi_arid[7:6])
        2'b00: bypass_ar_seen.push_back(capture(m_axi_arid, m_axi_araddr, m_axi_arlen, m_axi_arsize, m_axi_arburst,
                                                m_axi_arlock, m_axi_arcache, m_axi_arprot, m_axi_arqos));
        2'b10: begin
          check_compressed_attributes("payload AR", m_axi_arid, m_axi_arsize, m_axi_arburst, m_axi_arlock,
                                      m_axi_arcache, m_axi_arprot, m_axi_arqos);
          if (m_axi_arid[5:2] != 0 || int'(m_axi_arid[1:0]) >= lanes || m_axi_araddr[6:0] != 0
              || m_axi_arlen > 1 || m_axi_arsize != 3'd5)
            fail($sformatf("payload AR id %h addr %h len %0d size %0d", m_axi_arid, m_axi_araddr, m_axi_arlen,
                           m_axi_arsize));
        end
        2'b11: begin
          check_compressed_attributes("fill AR", m_axi_arid, m_axi_arsize, m_axi_arburst, m_axi_arlock,
                                      m_axi_arcache, m_axi_arprot, m_axi_arqos);
          if (m_axi_arid[5:2] != 0 || m_axi_araddr[4:0] != 0 || m_axi_arlen != 0 || m_axi_arsize != 3'd5)
            fail($sformatf("fill AR id %h addr %h len %0d size %0d", m_axi_arid, m_axi_araddr, m_axi_arlen,
                           m_axi_arsize));

          // A fill waits for the B of every header write of its group
          foreach (header_write_group[id])
            if (header_write_group[id] == m_axi_araddr)
              fail($sformatf("fill of header group %h issued while header write id %h to it waits for its B",
                             m_axi_araddr, id));
        end
        default: fail($sformatf("NoC AR with id %h of no traffic kind", m_axi_arid));
      endcase
    end


    if (m_axi_bvalid && m_axi_bready && m_axi_bid[7:6] == 2'b11)
      header_write_group.delete(m_axi_bid);

    if (m_axi_rvalid && m_axi_rready && m_axi_rid[7:6] == 2'b10)
      payload_r_cycles.push_back(cycle);
    if (m_axi_rvalid && m_axi_rready && m_axi_rid[7:6] == 2'b11)
      fill_beats++;
    if (s_axi_rvalid && s_axi_rready)
      codec_r_cycles.push_back(cycle);
  end

  // NoC port through a core reset. The NoC side takes the reset in the
  // cycle that begins at the second clk edge after rst_n falls. The AW, AR
  // and W beat offered in that cycle complete, every later W beat carries
  // WSTRB 0, and no other AW or AR leaves until every B and R due has been
  // taken and every open burst finished. The monitor counts these from the
  // port's own handshakes, and the NoC side's reset with both resets clears
  // them.
  bit port_checks_on;
  int port_writes;
  int port_reads;
  int port_bursts;
  bit [7:0] port_burst_ids[$];
  int reset_edges = -1;
  bit port_draining;
  bit held_aw;
  bit held_ar;
  bit held_w;
  int core_resets_taken;

  // A header beat offered in the take cycle with a payload AW behind it,
  // and the beats seen after such a header beat
  bit header_beat_held;
  bit header_beat_done;
  int header_cases;

  function automatic bit port_idle();
    return port_writes == 0 && port_reads == 0 && port_bursts == 0 && !held_aw && !held_ar && !held_w;
  endfunction

  always @(negedge rst_n) begin
    if (port_checks_on) begin
      reset_edges = 0;
      port_draining = 1'b1;
    end
  end

  always @(posedge clk) begin
    bit take;

    noc_side_live <= port_checks_on && both_low_cycles + 1 < NOC_RESET_CYCLES;
    take = 1'b0;
    if (reset_edges >= 0 && !rst_n) begin
      reset_edges++;
      if (reset_edges == 3) begin
        take = 1'b1;
        reset_edges = -1;
        core_resets_taken++;
      end
    end

    // Requests and beats of the take cycle complete at this edge or later
    if (take) begin
      held_aw = m_axi_awvalid && !m_axi_awready;
      held_ar = m_axi_arvalid && !m_axi_arready;
      held_w = m_axi_wvalid && !m_axi_wready;
      if (m_axi_wvalid && m_axi_wlast && port_burst_ids.size() > 0 && port_burst_ids[0][7:6] == 2'b11
          && m_axi_awvalid && m_axi_awid[7:6] == 2'b10) begin
        header_beat_held = 1'b1;
        header_beat_done = 1'b0;
      end
    end else if (port_draining && reset_edges < 0) begin
      if (m_axi_awvalid && m_axi_awready) begin
        if (held_aw)
          held_aw = 1'b0;
        else
          fail($sformatf("NoC AW id %h addr %h len %0d left after the core reset while the port still drains (%0d writes, %0d reads, %0d bursts open)",
                         m_axi_awid, m_axi_awaddr, m_axi_awlen, port_writes, port_reads, port_bursts));
      end
      if (m_axi_arvalid && m_axi_arready) begin
        if (held_ar)
          held_ar = 1'b0;
        else
          fail($sformatf("NoC AR id %h addr %h len %0d left after the core reset while the port still drains (%0d writes, %0d reads, %0d bursts open)",
                         m_axi_arid, m_axi_araddr, m_axi_arlen, port_writes, port_reads, port_bursts));
      end
      if (m_axi_wvalid && m_axi_wready) begin
        if (held_w) begin
          held_w = 1'b0;
        end else begin
          if (m_axi_wstrb != '0)
            fail($sformatf("NoC W beat after the core reset's take cycle has WSTRB %h (burst id %h)", m_axi_wstrb,
                           port_burst_ids.size() > 0 ? port_burst_ids[0] : 8'hxx));
          if (header_beat_done) begin
            header_cases++;
            header_beat_done = 1'b0;
          end
        end
      end
    end
    if (header_beat_held && m_axi_wvalid && m_axi_wready && m_axi_wlast) begin
      header_beat_held = 1'b0;
      header_beat_done = 1'b1;
    end

    // Own counts of what the port owes
    if (m_axi_awvalid && m_axi_awready) begin
      port_writes++;
      port_bursts++;
      port_burst_ids.push_back(m_axi_awid);
    end
    if (m_axi_wvalid && m_axi_wready && m_axi_wlast) begin
      port_bursts--;
      if (port_burst_ids.size() > 0)
        void'(port_burst_ids.pop_front());
    end
    if (m_axi_bvalid && m_axi_bready)
      port_writes--;
    if (m_axi_arvalid && m_axi_arready)
      port_reads++;
    if (m_axi_rvalid && m_axi_rready && m_axi_rlast)
      port_reads--;
    if (port_checks_on && (port_writes < 0 || port_reads < 0))
      fail($sformatf("NoC response with nothing outstanding: %0d writes, %0d reads", port_writes, port_reads));

    if (port_draining && reset_edges < 0 && port_idle())
      port_draining = 1'b0;

    // The NoC side is reset with both resets held long enough
    if (!port_checks_on || both_low_cycles + 1 >= NOC_RESET_CYCLES) begin
      port_writes = 0;
      port_reads = 0;
      port_bursts = 0;
      port_burst_ids.delete();
      held_aw = 1'b0;
      held_ar = 1'b0;
      held_w = 1'b0;
      header_beat_held = 1'b0;
      header_beat_done = 1'b0;
      port_draining = 1'b0;
      reset_edges = -1;
    end
  end

  // Wait until the port has drained after a core reset
  task automatic wait_port_drained(int limit, string when);
    for (int i = 0; i < limit && port_draining; i++)
      @(posedge clk);
    if (port_draining)
      fail($sformatf("NoC port not drained %s: %0d writes, %0d reads, %0d bursts open, held AW %0d AR %0d W %0d",
                     when, port_writes, port_reads, port_bursts, held_aw, held_ar, held_w));
  endtask


  // Lane turns

  // The n-th compressed write block and the n-th compressed read block since
  // the core reset go to lane n mod LANES, each direction counted apart.
  // Payload writes leave in block order and a payload read carries its lane
  // in the NoC ID, so both turns show at the NoC port. The monitor follows
  // them and counts each lane's work for the figures and the reset runs. It
  // checks the turns only with more than one lane, so that the one-lane runs
  // keep the checks they were released with.

  lane_block lane_writes[$];
  lane_block lane_reads[4][$];
  codec_read lane_r_reads[64][$];
  int lane_r_beat[64];
  int write_turn;
  int read_turn;
  longint lane_encoded[4];
  longint lane_decoded_beats[4];

  function automatic void lane_fail(string message);
    if (lanes > 1)
      fail(message);
  endfunction

  function automatic bit full_strobes(codec_write write, int block);
    for (int b = 4 * block; b < 4 * block + 4; b++)
      if (write.strb[b] !== '1)
        return 1'b0;
    return 1'b1;
  endfunction

  // Requests that the codec port accepted, in their order
  function automatic void take_accepted();
    codec_write write;
    codec_read read;
    lane_block block;

    while (codec.aw_accepted.size() > 0) begin
      write = codec.aw_accepted.pop_front();
      if (!write.bypass && !write.refused) begin
        write.first_block = write_turn;
        for (int j = 0; j < (int'(write.len) + 1) / 4; j++) begin
          block = new();
          block.addr = write.addr + 128 * 40'(j);
          block.turn = write_turn;
          block.lane = write_turn % lanes;
          block.dropped = !full_strobes(write, j);
          block.write = write;
          lane_writes.push_back(block);
          write_turn++;
        end
      end
    end
    while (codec.ar_accepted.size() > 0) begin
      read = codec.ar_accepted.pop_front();
      lane_r_reads[read.id].push_back(read);
      if (read.compressed) begin
        read.first_block = read_turn;
        for (int j = 0; j < (int'(read.len) + 1) / 4; j++) begin
          block = new();
          block.addr = read.addr + 128 * 40'(j);
          block.turn = read_turn;
          block.lane = read_turn % lanes;
          lane_reads[block.lane].push_back(block);
          read_turn++;
        end
      end
    end
  endfunction

  function automatic void retire_read_block(int lane, int turn);
    foreach (lane_reads[lane][i])
      if (lane_reads[lane][i].turn == turn) begin
        lane_reads[lane].delete(i);
        return;
      end
  endfunction

  // A lane encodes while it holds a block whose data is in and whose payload
  // write has not left, and decodes while a block's payload read is out and
  // its expanded beats are not
  function automatic int lane_to_write(int lane);
    int count = 0;
    foreach (lane_writes[i])
      if (lane_writes[i].lane == lane && !lane_writes[i].dropped && lane_writes[i].write.w_done)
        count++;
    return count;
  endfunction

  function automatic int lane_to_read(int lane);
    int count = 0;
    foreach (lane_reads[lane][i])
      if (lane_reads[lane][i].issued)
        count++;
    return count;
  endfunction

  function automatic bit every_lane_busy();
    for (int lane = 0; lane < lanes; lane++)
      if (lane_to_write(lane) == 0 || lane_to_read(lane) == 0)
        return 1'b0;
    return 1'b1;
  endfunction

  function automatic string lane_work();
    string text = "";
    for (int lane = 0; lane < lanes; lane++)
      text = {text, $sformatf(" lane %0d encodes %0d and decodes %0d;", lane, lane_to_write(lane),
                              lane_to_read(lane))};
    return text;
  endfunction

  // Wait until every lane encodes and decodes
  task automatic wait_every_lane_busy(int limit, string when);
    for (int i = 0; i < limit && !every_lane_busy(); i++)
      @(posedge clk);
    if (!every_lane_busy())
      fail($sformatf("not every lane busy %s:%s", when, lane_work()));
  endtask

  always @(negedge rst_n) begin
    lane_writes.delete();
    foreach (lane_reads[i])
      lane_reads[i].delete();
    foreach (lane_r_reads[i])
      lane_r_reads[i].delete();
    foreach (lane_r_beat[i])
      lane_r_beat[i] = 0;
    write_turn = 0;
    read_turn = 0;
  end

  always @(posedge clk) begin
    lane_block block;
    codec_read read;
    int lane;
    int beat;
    int found;

    take_accepted();

    // Payload writes in block order, past blocks whose strobes were not all set
    if (m_axi_awvalid && m_axi_awready && m_axi_awid[7:6] == 2'b10 && rst_n && !port_draining) begin
      while (lane_writes.size() > 0 && lane_writes[0].dropped)
        void'(lane_writes.pop_front());
      if (lane_writes.size() == 0) begin
        lane_fail($sformatf("payload write of %h with no compressed block to write", m_axi_awaddr));
      end else begin
        block = lane_writes.pop_front();
        if (block.addr != m_axi_awaddr)
          lane_fail($sformatf("payload write of %h out of turn: block %0d of lane %0d, at %h, is next",
                              m_axi_awaddr, block.turn, block.lane, block.addr));
        lane_encoded[block.lane]++;
      end
    end

    // Payload reads on the lane of their block's turn
    if (m_axi_arvalid && m_axi_arready && m_axi_arid[7:6] == 2'b10 && rst_n && !port_draining) begin
      lane = int'(m_axi_arid[1:0]);
      found = -1;
      if (lane < lanes)
        foreach (lane_reads[lane][i])
          if (found < 0 && !lane_reads[lane][i].issued && lane_reads[lane][i].addr == m_axi_araddr)
            found = i;
      if (found < 0)
        lane_fail($sformatf("payload read of %h on lane %0d, which was given no such block", m_axi_araddr, lane));
      else
        lane_reads[lane][found].issued = 1'b1;
    end

    // Expanded beats by lane; a block leaves its lane with its fourth
    if (s_axi_rvalid && s_axi_rready && lane_r_reads[s_axi_rid].size() > 0) begin
      read = lane_r_reads[s_axi_rid][0];
      beat = lane_r_beat[s_axi_rid];
      if (read.compressed) begin
        lane = (read.first_block + beat / 4) % lanes;
        lane_decoded_beats[lane]++;
        if (beat % 4 == 3)
          retire_read_block(lane, read.first_block + beat / 4);
      end
      if (beat >= int'(read.len)) begin
        void'(lane_r_reads[s_axi_rid].pop_front());
        lane_r_beat[s_axi_rid] = 0;
      end else begin
        lane_r_beat[s_axi_rid] = beat + 1;
      end
    end
  end


  // Register ring driver, with this instance as the first node

  typedef struct {
    bit [15:0] word0;
    bit [15:0] word1;
    bit [15:0] sent;
    longint entered;
  } frame_t;

  frame_t ring_queue[$];
  frame_t ring_in_flight[$];
  frame_t ring_returned[$];
  bit ring_second;
  frame_t ring_current;
  bit ring_out_second;
  frame_t ring_out_frame;

  // The ring port is judged once the ring reset has acted: from a random
  // start the node's outputs mean nothing before it
  bit ring_live;

  always @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      ring_in_valid <= 1'b0;
      ring_second = 1'b0;
      ring_in_flight.delete();
      ring_out_second = 1'b0;
      ring_live = 1'b1;
    end else if (ring_live) begin

      // Frames leaving the node
      if (ring_out_valid) begin
        if (!ring_out_second) begin
          ring_out_frame.word0 = ring_out_data;
          ring_out_frame.entered = ring_cycle;
          ring_out_second = 1'b1;
        end else begin
          ring_out_frame.word1 = ring_out_data;
          ring_out_second = 1'b0;
          if (ring_in_flight.size() == 0) begin
            fail($sformatf("ring frame %h %h came out with none sent", ring_out_frame.word0, ring_out_frame.word1));
          end else begin
            ring_current = ring_in_flight.pop_front();
            if (ring_out_frame.entered != ring_current.entered + 2)
              fail($sformatf("ring frame %h left %0d cycles after it entered, want 2", ring_current.word0,
                             ring_out_frame.entered - ring_current.entered));
            ring_out_frame.sent = ring_current.word0;
            ring_returned.push_back(ring_out_frame);
            note_progress();
          end
        end
      end else if (ring_out_second) begin
        fail("ring frame of one word");
        ring_out_second = 1'b0;
      end

      // Frames entering the node, two words on consecutive cycles
      if (ring_second) begin
        ring_in_data <= ring_current.word1;
        ring_second = 1'b0;
      end else if (ring_queue.size() > 0) begin
        ring_current = ring_queue.pop_front();
        ring_current.entered = ring_cycle + 1;
        ring_in_flight.push_back(ring_current);
        ring_in_valid <= 1'b1;
        ring_in_data <= ring_current.word0;
        ring_second = 1'b1;
      end else begin
        ring_in_valid <= 1'b0;
      end
    end
  end

  task automatic ring_wait();
    while (ring_queue.size() > 0 || ring_in_flight.size() > 0 || ring_second)
      @(posedge ring_clk);
  endtask

  task automatic ring_send(bit done, bit [3:0] hops, bit write, bit [9:0] addr, bit [15:0] data);
    frame_t frame;
    frame.word0 = {done, hops, write, addr};
    frame.word1 = data;
    ring_queue.push_back(frame);
  endtask

  // The word 0 that a served frame must come back with
  function automatic bit [15:0] served_word0(bit write, bit [9:0] addr);
    return {1'b1, 4'd0, write, addr};
  endfunction

  task automatic ring_write(bit [9:0] addr, bit [15:0] data);
    ring_send(1'b0, 4'd0, 1'b1, addr, data);
  endtask

  task automatic ring_read(bit [9:0] addr, output bit [15:0] data);
    frame_t frame;
    ring_wait();
    ring_send(1'b0, 4'd0, 1'b0, addr, 16'h0);
    ring_wait();
    frame = ring_returned[$];
    if (frame.word0 != served_word0(1'b0, addr))
      fail($sformatf("ring read of %0d came back with word 0 %h", addr, frame.word0));
    data = frame.word1;
  endtask

  // Reads sent back to back, values returned in order
  task automatic ring_read_batch(bit [9:0] addrs[$], ref bit [15:0] values[$]);
    int first;
    ring_wait();
    first = ring_returned.size();
    foreach (addrs[i])
      ring_send(1'b0, 4'd0, 1'b0, addrs[i], 16'h0);
    ring_wait();
    values.delete();
    foreach (addrs[i]) begin
      if (ring_returned[first + i].word0 != served_word0(1'b0, addrs[i]))
        fail($sformatf("ring read of %0d came back with word 0 %h", addrs[i], ring_returned[first + i].word0));
      values.push_back(ring_returned[first + i].word1);
    end
  endtask

  // Check every returned frame of a batch of writes
  task automatic ring_check_writes();
    ring_wait();
    foreach (ring_returned[i]) begin
      if (ring_returned[i].sent[15:10] == 6'b000001 && ring_returned[i].word0 != {1'b1, ring_returned[i].sent[14:0]})
        fail($sformatf("ring write frame %h came back as %h", ring_returned[i].sent, ring_returned[i].word0));
    end
    ring_returned.delete();
  endtask

  // Descriptors

  bit [39:0] desc_base [16];
  bit [39:0] desc_limit [16];
  bit [39:0] desc_header [16];
  bit [2:0] desc_config [16];
  bit desc_enabled [16];

  function automatic bit [39:0] buffer_base(int n);
    return BUFFER_BASE + BUFFER_STRIDE * 40'(n);
  endfunction

  function automatic bit [39:0] header_base(int n);
    return HEADER_BASE + HEADER_STRIDE * 40'(n);
  endfunction

  task automatic write_descriptor_fields(int n, bit [39:0] base, bit [39:0] limit, bit [39:0] header);
    ring_write(10'(16 * n + 1), base[22:7]);
    ring_write(10'(16 * n + 2), base[38:23]);
    ring_write(10'(16 * n + 3), {15'd0, base[39]});
    ring_write(10'(16 * n + 4), limit[22:7]);
    ring_write(10'(16 * n + 5), limit[38:23]);
    ring_write(10'(16 * n + 6), {15'd0, limit[39]});
    ring_write(10'(16 * n + 7), header[20:5]);
    ring_write(10'(16 * n + 8), header[36:21]);
    ring_write(10'(16 * n + 9), {13'd0, header[39:37]});
  endtask

  function automatic bit [15:0] control_word(bit [2:0] config_code, bit enable);
    return {12'd0, config_code[1:0], config_code[2], enable};
  endfunction

  task automatic program_descriptor(int n, bit [39:0] base, bit [39:0] limit, bit [39:0] header,
                                    bit [2:0] config_code);
    write_descriptor_fields(n, base, limit, header);
    ring_write(10'(16 * n), control_word(config_code, 1'b1));
    ring_check_writes();
    desc_base[n] = base;
    desc_limit[n] = limit;
    desc_header[n] = header;
    desc_config[n] = config_code;
    desc_enabled[n] = 1'b1;
  endtask

  task automatic set_enable(int n, bit enable);
    ring_write(10'(16 * n), control_word(desc_config[n], enable));
    ring_check_writes();
    desc_enabled[n] = enable;
  endtask

  // Poll the core's view of the enables until it matches
  task automatic wait_enables(bit [15:0] want);
    bit [15:0] seen;
    for (int attempt = 0; attempt < 40; attempt++) begin
      ring_read(10'd257, seen);
      if (seen == want)
        return;
    end
    fail($sformatf("enable flags read %h, want %h", seen, want));
  endtask

  function automatic bit [15:0] enabled_mask();
    bit [15:0] mask;
    foreach (desc_enabled[i])
      mask[i] = desc_enabled[i];
    return mask;
  endfunction

  // Buffer n of the standard map
  task automatic setup_buffer(int n, bit [2:0] config_code);
    program_descriptor(n, buffer_base(n), buffer_base(n) + BUFFER_SIZE, header_base(n), config_code);
  endtask

  // Until the core uses the enables, and past the header-cache walk that an
  // enable starts
  task automatic wait_configured();
    wait_enables(enabled_mask());
    repeat (300) @(posedge clk);
  endtask

  function automatic bit [39:0] block_address(int n, int block);
    return desc_base[n] + 40'(block) * 128;
  endfunction

  function automatic bit [39:0] header_address(int n, bit [39:0] addr);
    return desc_header[n] + 2 * ((addr - desc_base[n]) >> 7);
  endfunction

  // Expected contents and transaction builders

  block_t expect_block [bit [39:0]];
  int expect_case [bit [39:0]];

  function automatic block_t expected_block(bit [39:0] addr);
    if (expect_block.exists(addr))
      return expect_block[addr];
    return '0;
  endfunction

  function automatic codec_write compressed_write(bit [5:0] id, bit [39:0] addr, int cases[$], string note);
    codec_write write = new();
    write.id = id;
    write.addr = addr;
    write.len = 8'(4 * cases.size() - 1);
    write.note = note;
    foreach (cases[j])
      for (int b = 0; b < 4; b++)
        write.data.push_back(block_beat(block_raw[cases[j]], b));
    write.exp_resp = OKAY;
    return write;
  endfunction

  // Record what reads of the blocks return once the write has its B
  function automatic void expect_written(bit [39:0] addr, int cases[$]);
    foreach (cases[j]) begin
      expect_block[addr + 128 * 40'(j)] = block_decoded[cases[j]];
      expect_case[addr + 128 * 40'(j)] = cases[j];
    end
  endfunction

  function automatic codec_read compressed_read(bit [5:0] id, bit [39:0] addr, int blocks, string note);
    codec_read read = new();
    block_t block;
    read.id = id;
    read.addr = addr;
    read.len = 8'(4 * blocks - 1);
    read.note = note;
    read.compressed = 1'b1;
    for (int j = 0; j < blocks; j++) begin
      block = expected_block(addr + 128 * 40'(j));
      for (int b = 0; b < 4; b++) begin
        read.exp_data.push_back(block_beat(block, b));
        read.exp_resp.push_back(OKAY);
        read.check_data.push_back(1'b1);
      end
    end
    return read;
  endfunction

  function automatic codec_write bypass_write(bit [5:0] id, bit [39:0] addr, int beats, string note);
    codec_write write = new();
    beat_t data;
    write.id = id;
    write.addr = addr;
    write.len = 8'(beats - 1);
    write.note = note;
    write.bypass = 1'b1;
    write.cache = 4'($urandom_range(15));
    write.prot = 3'($urandom_range(7));
    write.qos = 4'($urandom_range(15));
    for (int b = 0; b < beats; b++) begin
      for (int i = 0; i < 8; i++)
        data[32*i +: 32] = $urandom();
      write.data.push_back(data);
      write.strb.push_back($urandom_range(3) == 0 ? 32'($urandom()) : '1);
    end
    write.exp_resp = OKAY;
    return write;
  endfunction

  // Data a bypass read returns, taken from NoC memory when it is issued
  function automatic codec_read bypass_read(bit [5:0] id, bit [39:0] addr, int beats, string note);
    codec_read read = new();
    read.id = id;
    read.addr = addr;
    read.len = 8'(beats - 1);
    read.note = note;
    read.bypass = 1'b1;
    read.cache = 4'($urandom_range(15));
    read.prot = 3'($urandom_range(7));
    read.qos = 4'($urandom_range(15));
    for (int b = 0; b < beats; b++) begin
      read.exp_data.push_back(noc.peek_line(addr + 40'(32 * b)));
      read.exp_resp.push_back(OKAY);
      read.check_data.push_back(1'b1);
    end
    return read;
  endfunction

  // A bypass write's bytes must be in NoC memory after its B
  function automatic void check_bypass_memory(codec_write write);
    for (int b = 0; b <= int'(write.len); b++)
      for (int lane = 0; lane < 32; lane++)
        if (write.strb[b][lane] && noc.peek_byte(write.addr + 40'(32 * b + lane)) != write.data[b][8*lane +: 8]) begin
          fail($sformatf("bypass write %0d (%s) byte %0d of beat %0d not in memory", write.tag, write.note, lane, b));
          return;
        end
  endfunction

  // Payload bytes and header of a written block against the vectors; bytes
  // past used_bytes keep the fill pattern, so the strobes were exact
  function automatic void check_block_memory(int n, bit [39:0] addr, int index, bit check_tail);
    bit [15:0] header;
    int used;

    header = noc.peek_half(header_address(n, addr));
    if (header != block_header[index])
      fail($sformatf("block case %0d at %h: header %h in memory, want %h", index, addr, header, block_header[index]));
    used = int'(block_bytes[index]);
    for (int j = 0; j < used; j++) begin
      if (noc.peek_byte(addr + 40'(j)) != block_payload[index][8*j +: 8]) begin
        fail($sformatf("block case %0d at %h: payload byte %0d is %h, want %h", index, addr, j,
                       noc.peek_byte(addr + 40'(j)), block_payload[index][8*j +: 8]));
        return;
      end
    end
    if (check_tail)
      for (int j = used; j < 128; j++)
        if (noc.peek_byte(addr + 40'(j)) != fill_byte(addr + 40'(j))) begin
          fail($sformatf("block case %0d at %h: byte %0d past used_bytes %0d was written", index, addr, j, used));
          return;
        end
  endfunction

  function automatic bit [7:0] fill_byte(bit [39:0] addr);
    return 8'hA5 ^ addr[7:0] ^ addr[15:8];
  endfunction

  function automatic void prefill(bit [39:0] addr, int bytes);
    for (int j = 0; j < bytes; j++)
      noc.poke_byte(addr + 40'(j), fill_byte(addr + 40'(j)));
  endfunction

  // Payload reads the NoC saw for one block
  function automatic int payload_reads_of(bit [39:0] addr, int from, ref int beats);
    int count = 0;
    beats = 0;
    for (int i = from; i < noc.ar_log.size(); i++)
      if (noc.ar_log[i].id[7:6] == 2'b10 && noc.ar_log[i].addr == addr) begin
        count++;
        beats = int'(noc.ar_log[i].len) + 1;
      end
    return count;
  endfunction

  function automatic int writes_to(bit [39:0] low, bit [39:0] high, int from);
    int count = 0;
    for (int i = from; i < noc.aw_log.size(); i++)
      if (noc.aw_log[i].addr >= low && noc.aw_log[i].addr < high)
        count++;
    return count;
  endfunction

  function automatic int reads_from(bit [39:0] low, bit [39:0] high, int from);
    int count = 0;
    for (int i = from; i < noc.ar_log.size(); i++)
      if (noc.ar_log[i].addr >= low && noc.ar_log[i].addr < high)
        count++;
    return count;
  endfunction

  // Waiting

  task automatic wait_write(codec_write write);
    while (!write.done && !write.abandoned)
      @(posedge clk);
  endtask

  task automatic wait_read(codec_read read);
    while (!read.done && !read.abandoned)
      @(posedge clk);
  endtask

  task automatic wait_codec_idle();
    while (codec.outstanding() > 0)
      @(posedge clk);
    repeat (4) @(posedge clk);
  endtask

  task automatic wait_noc_idle();
    while (!noc.idle())
      @(posedge clk);
  endtask

  task automatic wait_all();
    wait_codec_idle();
    wait_noc_idle();
    note_progress();
  endtask

  function automatic void set_random_handshakes(int pct);
    codec.valid_pct = pct;
    codec.bready_pct = pct;
    codec.rready_pct = pct;
    noc.aw_ready_pct = pct;
    noc.w_ready_pct = pct;
    noc.ar_ready_pct = pct;
    noc.b_valid_pct = pct;
    noc.r_valid_pct = pct;
  endfunction

  // Write blocks of the cases in bursts of one to four blocks, then check memory
  task automatic write_cases(int n, int first_block, int cases[$], bit check_memory);
    codec_write writes[$];
    int burst[$];
    int position = 0;
    int blocks;
    bit [39:0] addr;

    prefill(block_address(n, first_block), 128 * cases.size());
    while (position < cases.size()) begin
      blocks = $urandom_range(1, 4);
      if (blocks > cases.size() - position)
        blocks = cases.size() - position;
      burst.delete();
      for (int j = 0; j < blocks; j++)
        burst.push_back(cases[position + j]);
      addr = block_address(n, first_block + position);
      writes.push_back(compressed_write(6'($urandom_range(7)), addr, burst, $sformatf("cases from %0d", position)));
      codec.send_write(writes[$]);
      position += blocks;
    end
    foreach (writes[i])
      wait_write(writes[i]);
    note_progress();
    for (int j = 0; j < cases.size(); j++) begin
      addr = block_address(n, first_block + j);
      expect_written(addr, '{cases[j]});
      if (check_memory)
        check_block_memory(n, addr, cases[j], 1'b1);
    end
  endtask

  // Read blocks back in bursts of one to four blocks
  task automatic read_blocks(int n, int first_block, int count);
    codec_read reads[$];
    int position = 0;
    int blocks;

    while (position < count) begin
      blocks = $urandom_range(1, 4);
      if (blocks > count - position)
        blocks = count - position;
      reads.push_back(compressed_read(6'($urandom_range(7)), block_address(n, first_block + position), blocks,
                                      $sformatf("blocks from %0d", first_block + position)));
      codec.send_read(reads[$]);
      position += blocks;
    end
    foreach (reads[i])
      wait_read(reads[i]);
    note_progress();
  endtask

  // Resets

  localparam int POWER_ON_BOTH_CYCLES = 1100;

  // The NoC side is reset only once both resets have been held together for
  // 1,024 clk cycles, counted by a register with no reset. The core reset
  // leads alone for three ring_clk cycles, so that the ring reset's
  // synchronizers have settled and the count starts from zero.
  task automatic power_on_reset();
    rst_n = 1'b0;
    ring_rst_n = 1'b1;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    repeat (3) @(posedge ring_clk);
    ring_rst_n = 1'b0;
    repeat (POWER_ON_BOTH_CYCLES) @(posedge clk);
    $asserton;
    #(period_ns * 0.3 * 1ns);
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    repeat (10) @(posedge clk);
    repeat (2) @(posedge ring_clk);
    port_checks_on = 1'b1;
  endtask

  // Run 1: sustained workload

  task automatic test_workload();
    int budget;
    int read_blocks;

    // 10-bit samples at 320 bits and four-block reads, unless +budget (256,
    // 320, 384) or +read_blocks (1, 2, 4) says otherwise
    if (!$value$plusargs("budget=%d", budget))
      budget = 320;
    if (!$value$plusargs("read_blocks=%d", read_blocks))
      read_blocks = 4;
    if (budget != 256 && budget != 320 && budget != 384 || read_blocks != 1 && read_blocks != 2 && read_blocks != 4) begin
      fail($sformatf("+budget=%0d or +read_blocks=%0d out of range", budget, read_blocks));
      return;
    end
    stream(budget, 4, read_blocks, "");
    if (lanes > 1)
      rates_at_each_depth();
  endtask

  // Above one lane, the rates of writes beside reads of another buffer at
  // 256 bits with 8-bit and with 10-bit samples, unless +rate_budget,
  // +rate_depth or +rate_blocks (1 or 4) picks other cases
  task automatic rates_at_each_depth();
    int budget;
    int depth;
    int blocks;
    int depths[$];

    if (!$value$plusargs("rate_budget=%d", budget))
      budget = 256;
    if (!$value$plusargs("rate_blocks=%d", blocks))
      blocks = 4;
    if ($value$plusargs("rate_depth=%d", depth))
      depths = '{depth};
    else
      depths = '{8, 10};
    if (budget != 256 && budget != 320 && budget != 384 || blocks != 1 && blocks != 4
        || depths[0] != 8 && depths[0] != 10) begin
      fail($sformatf("+rate_budget=%0d, +rate_depth=%0d or +rate_blocks=%0d out of range", budget, depths[0],
                     blocks));
      return;
    end
    foreach (depths[i])
      rates(1 + 2 * i, budget, depths[i] == 10, blocks);
  endtask

  // Compressed writes into buffer n on IDs 0 to 15 and reads on IDs 0 to 7
  // of buffer n + 1, whose blocks are in memory before the traffic starts,
  // in bursts of one size, at most four of each direction waiting. The read
  // buffer starts 4 MB into its place, so that its blocks and the written
  // ones differ in address bits 22:7 and never wait on each other in the
  // conflict table. A lane below the target in either direction fails the
  // run even where CHECK_TARGETS is off, because no sign-off goal reads
  // these figures.
  task automatic rates(int n, int budget, bit depth10, int blocks);
    localparam int WARM_UP = 1500;
    localparam int WINDOW = 4000;
    localparam bit [39:0] READ_OFFSET = 40'h40_0000;
    bit [2:0] config_code;
    string prefix;
    int cases[$];
    int list[$];
    int read_buffer_blocks;
    int index;
    bit [39:0] addr;
    bit [39:0] read_base;
    codec_write writes[$];
    codec_read reads[$];
    bit stop;
    longint lane_w_start[4];
    longint lane_r_start[4];
    longint lane_w_end[4];
    longint lane_r_end[4];
    real encode_rate;
    real decode_rate;
    real lane_encode_rate;
    real lane_decode_rate;
    real block_encode_rate;
    real block_decode_rate;

    config_code = {depth10, budget == 256 ? 2'd0 : budget == 320 ? 2'd1 : 2'd2};
    prefix = $sformatf("rate_%0d_bits_%0d_bit_", budget, depth10 ? 10 : 8);
    if (blocks == 1)
      prefix = {prefix, "single_block_"};
    $display("%0d-block writes beside reads of another buffer at %0d bits with %0d-bit samples", blocks, budget,
             depth10 ? 10 : 8);
    read_base = buffer_base(n + 1) + READ_OFFSET;
    program_descriptor(n, buffer_base(n), buffer_base(n) + BUFFER_SIZE, header_base(n), config_code);
    program_descriptor(n + 1, read_base, read_base + BUFFER_SIZE, header_base(n + 1), config_code);
    wait_configured();
    cases_of(config_code, cases);

    // The read buffer as its writes left it, with room to read at full rate
    // to the end of the window
    read_buffer_blocks = 4 * (lanes * (WARM_UP + WINDOW) / 64 + 16);
    for (int k = 0; k < read_buffer_blocks; k++) begin
      index = cases[k % cases.size()];
      addr = block_address(n + 1, k);
      noc.poke_half(header_address(n + 1, addr), block_header[index]);
      noc.poke_line(addr, block_payload[index][255:0]);
      noc.poke_line(addr + 32, 256'(block_payload[index][383:256]));
      expect_block[addr] = block_decoded[index];
    end

    stop = 1'b0;
    fork
      begin
        for (int k = 0; !stop; k++) begin
          list.delete();
          for (int j = 0; j < blocks; j++)
            list.push_back(cases[(blocks * k + j) % cases.size()]);
          while (codec.aw_queue.size() > 3 && !stop)
            @(posedge clk);
          if (!stop) begin
            writes.push_back(compressed_write(6'(k % 16), block_address(n, blocks * k), list,
                                              $sformatf("rate burst %0d", k)));
            codec.send_write(writes[$]);
          end
        end
      end

      begin
        for (int k = 0; !stop; k++) begin
          while (codec.ar_queue.size() > 3 && !stop)
            @(posedge clk);
          if (!stop && blocks * (k + 1) > read_buffer_blocks) begin
            fail("the read buffer ran out before the end of the window");
            break;
          end
          if (!stop) begin
            reads.push_back(compressed_read(6'(k % 8), block_address(n + 1, blocks * k), blocks,
                                            $sformatf("rate burst %0d", k)));
            codec.send_read(reads[$]);
          end
        end
      end

      begin
        repeat (WARM_UP) @(posedge clk);
        lane_w_start = lane_encoded;
        lane_r_start = lane_decoded_beats;
        repeat (WINDOW) @(posedge clk);
        lane_w_end = lane_encoded;
        lane_r_end = lane_decoded_beats;
        stop = 1'b1;
      end
    join

    foreach (writes[i])
      wait_write(writes[i]);
    foreach (reads[i])
      wait_read(reads[i]);
    note_progress();

    block_encode_rate = 0.0;
    block_decode_rate = 0.0;
    for (int lane = 0; lane < lanes; lane++) begin
      encode_rate = 64.0 * real'(lane_w_end[lane] - lane_w_start[lane]) / WINDOW;
      decode_rate = 16.0 * real'(lane_r_end[lane] - lane_r_start[lane]) / WINDOW;
      $display("lane %0d: %0.3f and %0.3f samples a cycle", lane, encode_rate, decode_rate);
      if (lane == 0 || encode_rate < lane_encode_rate)
        lane_encode_rate = encode_rate;
      if (lane == 0 || decode_rate < lane_decode_rate)
        lane_decode_rate = decode_rate;
      block_encode_rate += encode_rate;
      block_decode_rate += decode_rate;
    end
    $display("FIGURE %sencode_samples_per_lane_cycle %0.3f", prefix, lane_encode_rate);
    $display("FIGURE %sdecode_samples_per_lane_cycle %0.3f", prefix, lane_decode_rate);
    $display("FIGURE %sencode_samples_per_cycle %0.3f", prefix, block_encode_rate);
    $display("FIGURE %sdecode_samples_per_cycle %0.3f", prefix, block_decode_rate);
    if (noc.read_latency <= 43 && noc.write_latency <= 43
        && (lane_encode_rate < MIN_SAMPLES_PER_CYCLE || lane_decode_rate < MIN_SAMPLES_PER_CYCLE))
      fail($sformatf("%0d-block bursts at %0d bits with %0d-bit samples: encoded %0.3f and decoded %0.3f samples a lane cycle, want at least %0.1f each",
                     blocks, budget, depth10 ? 10 : 8, lane_encode_rate, lane_decode_rate,
                     MIN_SAMPLES_PER_CYCLE));

    for (int k = 0; k < 8; k++)
      expect_written(block_address(n, k), '{cases[k % cases.size()]});
    for (int k = 0; k < 8; k++)
      check_block_memory(n, block_address(n, k), cases[k % cases.size()], 1'b0);
  endtask

  // Writes stream into buffer 0 in bursts of write_blocks, and reads of
  // read_blocks trail them, each burst read after its B, so that reads meet
  // freshly written header groups. The rates are measured over a window in
  // which both directions stream, and their figures named with the prefix.
  task automatic stream(int budget, int write_blocks, int read_blocks, string prefix);
    localparam int BLOCKS = 920;
    localparam int PREFILL_BLOCKS = 256;
    localparam int WINDOW = 2000;
    int cases[$];
    codec_write writes[$];
    codec_read reads[$];
    int bursts;
    int prefill_bursts;
    longint window_start;
    longint w_start;
    longint r_start;
    longint w_end;
    longint r_end;
    longint lane_w_start[4];
    longint lane_r_start[4];
    longint lane_w_end[4];
    longint lane_r_end[4];
    int list[$];
    longint beats_start;
    longint beats_end;
    real encode_rate;
    real decode_rate;
    real lane_encode_rate;
    real lane_decode_rate;
    real block_encode_rate;
    real block_decode_rate;
    int two_beat = 0;
    bit [2:0] config_code;

    config_code = budget == 256 ? 3'b100 : budget == 384 ? 3'b110 : 3'b101;
    bursts = BLOCKS / write_blocks;
    prefill_bursts = PREFILL_BLOCKS / write_blocks;
    $display("%0d-block writes and %0d-block reads at %0d bits, NoC read latency %0d and write latency %0d cycles",
             write_blocks, read_blocks, budget, noc.read_latency, noc.write_latency);
    setup_buffer(0, config_code);
    wait_configured();
    cases_of(config_code, cases);
    foreach (cases[i])
      two_beat += block_bytes[cases[i]] > 32;
    $display("%0d of %0d block cases take two payload beats", two_beat, cases.size());

    fork
      // Writer: bursts on IDs 8 to 11, a short queue ahead
      begin
        for (int k = 0; k < bursts; k++) begin
          list.delete();
          for (int j = 0; j < write_blocks; j++)
            list.push_back(cases[(write_blocks * k + j) % cases.size()]);
          while (codec.aw_queue.size() > 3)
            @(posedge clk);
          writes.push_back(compressed_write(6'(8 + k % 4), block_address(0, write_blocks * k), list,
                                            $sformatf("burst %0d", k)));
          codec.send_write(writes[$]);
        end
      end

      // Reader: trails the writer, reading each burst after its B
      begin
        while (writes.size() < prefill_bursts || !writes[prefill_bursts - 1].done)
          @(posedge clk);
        for (int k = 0; k < bursts; k++) begin
          while (writes.size() <= k || !writes[k].done || codec.ar_queue.size() > 3)
            @(posedge clk);
          for (int j = 0; j < write_blocks; j++)
            expect_block[block_address(0, write_blocks * k + j)] = block_decoded[cases[(write_blocks * k + j) % cases.size()]];
          for (int j = 0; j < write_blocks; j += read_blocks) begin
            reads.push_back(compressed_read(6'(k % 4), block_address(0, write_blocks * k + j), read_blocks,
                                            $sformatf("burst %0d from block %0d", k, j)));
            codec.send_read(reads[$]);
          end
        end
      end

      // Measuring window, once both directions stream
      begin
        while (reads.size() == 0)
          @(posedge clk);
        repeat (200) @(posedge clk);
        window_start = cycle;
        w_start = payload_writes;
        r_start = codec.r_compressed_beats;
        beats_start = codec.w_compressed_beats;
        lane_w_start = lane_encoded;
        lane_r_start = lane_decoded_beats;
        repeat (WINDOW) @(posedge clk);
        w_end = payload_writes;
        r_end = codec.r_compressed_beats;
        beats_end = codec.w_compressed_beats;
        lane_w_end = lane_encoded;
        lane_r_end = lane_decoded_beats;
        if ((writes.size() < bursts || !writes[$].done) && (reads.size() < BLOCKS / read_blocks || !reads[$].done))
          $display("window %0d to %0d with both directions streaming", window_start, cycle);
        else
          fail("the workload ran dry inside the measuring window");
      end
    join

    foreach (reads[i])
      wait_read(reads[i]);
    note_progress();

    // Encoded blocks are counted at their NoC payload write, so that data
    // parked in write staging does not count; expanded beats at s_axi_r
    encode_rate = 64.0 * real'(w_end - w_start) / (real'(lanes) * WINDOW);
    decode_rate = 16.0 * real'(r_end - r_start) / (real'(lanes) * WINDOW);
    $display("lanes %0d (from +lanes, default 4), window %0d cycles: %0d blocks encoded, %0d codec W beats, %0d codec R beats",
             lanes, WINDOW, w_end - w_start, beats_end - beats_start, r_end - r_start);
    lane_encode_rate = encode_rate;
    lane_decode_rate = decode_rate;

    // With more lanes, the slowest lane and the whole block. Every lane must
    // have taken blocks in both directions within the window.
    if (lanes > 1) begin
      block_encode_rate = 0.0;
      block_decode_rate = 0.0;
      for (int lane = 0; lane < lanes; lane++) begin
        encode_rate = 64.0 * real'(lane_w_end[lane] - lane_w_start[lane]) / WINDOW;
        decode_rate = 16.0 * real'(lane_r_end[lane] - lane_r_start[lane]) / WINDOW;
        $display("lane %0d: %0d blocks encoded, %0d beats expanded, %0.3f and %0.3f samples a cycle", lane,
                 lane_w_end[lane] - lane_w_start[lane], lane_r_end[lane] - lane_r_start[lane], encode_rate,
                 decode_rate);
        if (lane_w_end[lane] == lane_w_start[lane] || lane_r_end[lane] == lane_r_start[lane])
          fail($sformatf("lane %0d took no blocks in one direction within the window", lane));
        if (lane == 0 || encode_rate < lane_encode_rate)
          lane_encode_rate = encode_rate;
        if (lane == 0 || decode_rate < lane_decode_rate)
          lane_decode_rate = decode_rate;
        block_encode_rate += encode_rate;
        block_decode_rate += decode_rate;
      end
    end
    $display("FIGURE %sencode_samples_per_lane_cycle %0.3f", prefix, lane_encode_rate);
    $display("FIGURE %sdecode_samples_per_lane_cycle %0.3f", prefix, lane_decode_rate);
    if (lanes > 1) begin
      $display("FIGURE %sencode_samples_per_cycle %0.3f", prefix, block_encode_rate);
      $display("FIGURE %sdecode_samples_per_cycle %0.3f", prefix, block_decode_rate);
    end

    // The queues are sized for full rate up to a NoC latency of 43 cycles
    if (CHECK_TARGETS && noc.read_latency <= 43 && noc.write_latency <= 43
        && (lane_encode_rate < MIN_SAMPLES_PER_CYCLE || lane_decode_rate < MIN_SAMPLES_PER_CYCLE))
      fail($sformatf("encoded %0.3f and decoded %0.3f samples a lane cycle, want at least %0.1f each", lane_encode_rate,
                     lane_decode_rate, MIN_SAMPLES_PER_CYCLE));
    for (int k = 0; k < 8; k++)
      check_block_memory(0, block_address(0, k), cases[k % cases.size()], 1'b0);
  endtask

  // Compressed writes behind a slow NoC write response, into buffer 5. The
  // header slots run out, the payload writer waits, and the encoder's
  // selection queue fills to all four of its places before the first B
  // returns.

  task automatic write_stall();
    localparam int BURSTS = 24;
    int cases[$];
    int list[$];
    codec_write writes[$];

    $display("write stall: %0d four-block bursts behind a NoC write latency of 300 cycles", BURSTS);
    setup_buffer(5, 3'b101);
    wait_configured();
    cases_of(3'b101, cases);
    noc.write_latency = 300;
    for (int k = 0; k < BURSTS; k++) begin
      list.delete();
      for (int j = 0; j < 4; j++)
        list.push_back(cases[(4 * k + j) % cases.size()]);
      while (codec.aw_queue.size() > 3)
        @(posedge clk);
      writes.push_back(compressed_write(6'(8 + k % 4), block_address(5, 4 * k), list, $sformatf("stall burst %0d", k)));
      codec.send_write(writes[$]);
    end
    foreach (writes[i])
      wait_write(writes[i]);
    note_progress();
    noc.restore_latency();

    for (int k = 0; k < BURSTS; k++) begin
      list.delete();
      for (int j = 0; j < 4; j++)
        list.push_back(cases[(4 * k + j) % cases.size()]);
      expect_written(block_address(5, 4 * k), list);
    end
    read_blocks(5, 0, 4 * BURSTS);
    for (int k = 0; k < 4 * BURSTS; k++)
      check_block_memory(5, block_address(5, k), cases[k % cases.size()], 1'b0);
  endtask

  // Run 2: decode latency with the header in the cache

  task automatic test_latency();
    int short_cases[$];
    int long_cases[$];
    int picked[$];
    int list[$];
    codec_read read;
    int fills;
    int latency;
    int worst = 0;
    int lane_worst[4] = '{-1, -1, -1, -1};
    int lane;
    longint first_payload;

    setup_buffer(0, 3'b000);
    setup_buffer(1, 3'b110);
    wait_configured();
    codec.valid_pct = 100;
    codec.rready_pct = 100;
    codec.bready_pct = 100;

    // Eight blocks of each configuration, written and read once to cache
    // their headers
    cases_of(3'b000, short_cases);
    cases_of(3'b110, long_cases);
    for (int j = 0; j < 8; j++)
      picked.push_back(short_cases[(j * 5) % short_cases.size()]);
    write_cases(0, 0, picked, 1'b1);
    picked.delete();
    for (int j = 0; j < 8; j++)
      picked.push_back(long_cases[(j * 7 + 3) % long_cases.size()]);
    write_cases(1, 0, picked, 1'b1);
    read_blocks(0, 0, 8);
    read_blocks(1, 0, 8);

    // One read at a time, uncontended
    for (int n = 0; n < 2; n++) begin
      for (int j = 0; j < 8; j++) begin
        repeat (20) @(posedge clk);
        fills = reads_from(header_base(n), header_base(n) + HEADER_STRIDE, 0);
        payload_r_cycles.delete();
        codec_r_cycles.delete();
        read = compressed_read(6'(j), block_address(n, j), 1, $sformatf("latency %0d.%0d", n, j));
        codec.send_read(read);
        wait_read(read);
        if (reads_from(header_base(n), header_base(n) + HEADER_STRIDE, 0) != fills)
          fail($sformatf("latency read of block %0d of buffer %0d missed in the header cache", j, n));
        if (payload_r_cycles.size() == 0) begin
          fail("latency read fetched no payload");
        end else begin
          latency = int'(codec_r_cycles[0] - payload_r_cycles[0]);
          if (latency > worst)
            worst = latency;
          lane = read.first_block % lanes;
          if (latency > lane_worst[lane])
            lane_worst[lane] = latency;
        end
      end
    end

    // The reads take the lanes in turn, so every lane is measured
    if (lanes > 1) begin
      for (lane = 0; lane < lanes; lane++) begin
        $display("lane %0d: decode latency at most %0d cycles", lane, lane_worst[lane]);
        if (lane_worst[lane] < 0)
          fail($sformatf("no latency read went to lane %0d", lane));
      end
    end
    $display("FIGURE decode_latency_cycles %0d", worst);
    if (CHECK_TARGETS && worst > MAX_DECODE_LATENCY)
      fail($sformatf("decode latency %0d cycles, want at most %0d", worst, MAX_DECODE_LATENCY));

    // Sixteen blocks at 384 bits in one burst, headers cached
    picked.delete();
    for (int j = 0; j < 16; j++)
      picked.push_back(long_cases[(j * 3 + 1) % long_cases.size()]);
    write_cases(1, 32, picked, 1'b1);
    read_blocks(1, 32, 16);
    repeat (20) @(posedge clk);
    fills = reads_from(header_base(1), header_base(1) + HEADER_STRIDE, 0);
    payload_r_cycles.delete();
    codec_r_cycles.delete();
    read = compressed_read(6'd9, block_address(1, 32), 16, "long burst");
    codec.send_read(read);
    wait_read(read);
    if (reads_from(header_base(1), header_base(1) + HEADER_STRIDE, 0) != fills)
      fail("the long burst missed in the header cache");
    if (payload_r_cycles.size() == 0) begin
      fail("the long burst fetched no payload");
    end else begin
      first_payload = payload_r_cycles[0];
      $display("long burst: %0d cycles from the first payload beat to RLAST", codec_r_cycles[$] - first_payload);
      $display("FIGURE decode_latency_long_burst_cycles %0d", codec_r_cycles[0] - first_payload);
      if (CHECK_TARGETS && codec_r_cycles[0] - first_payload > MAX_DECODE_LATENCY)
        fail($sformatf("long burst latency %0d cycles, want at most %0d", codec_r_cycles[0] - first_payload,
                       MAX_DECODE_LATENCY));
    end
  endtask

  // Run 3: model vectors through the block, and decode cases planted in memory

  task automatic test_vectors();
    for (int n = 0; n < 6; n++)
      setup_buffer(n, 3'((n / 3) << 2 | n % 3));
    wait_configured();
    set_random_handshakes(80);

    // Each pass starts both turns one lane further on, so that with more
    // lanes every case goes through every lane
    for (int pass = 0; pass < lanes; pass++)
      vectors_pass(pass);
    $display("%0d block cases and %0d decode cases run through each of %0d lanes", block_cases, decode_cases, lanes);
    budget_code_3();
  endtask

  task automatic vectors_pass(int pass);
    int cases[$];
    int first_block = 512 * pass;
    int first_decode_block = 4096 + 512 * pass;
    codec_read reads[$];
    codec_read read;
    int n;
    bit [39:0] addr;
    int ar_mark;
    int count;
    int beats;

    // Every block case written, checked in memory, read back
    for (n = 0; n < 6; n++) begin
      cases_of(desc_config[n], cases);
      if (lanes > 1)
        align_turns(pass);
      write_cases(n, first_block, cases, 1'b1);
    end
    ar_mark = noc.ar_log.size();
    for (n = 0; n < 6; n++) begin
      cases_of(desc_config[n], cases);
      if (lanes > 1)
        align_turns(pass);
      read_blocks(n, first_block, cases.size());
      foreach (cases[j]) begin
        count = payload_reads_of(block_address(n, first_block + j), ar_mark, beats);
        if (count != 1 || beats != (int'(block_bytes[cases[j]]) + 31) / 32)
          fail($sformatf("block case %0d: %0d payload reads of %0d beats, want one of %0d", cases[j], count, beats,
                         (int'(block_bytes[cases[j]]) + 31) / 32));
      end
    end

    // Decode cases planted as header and payload
    for (int i = 0; i < decode_cases; i++) begin
      n = 0;
      while (desc_config[n] != decode_cfg[i][2:0])
        n++;
      addr = block_address(n, first_decode_block + i);
      noc.poke_half(header_address(n, addr), decode_header[i]);
      for (int j = 0; j < 48; j++)
        noc.poke_byte(addr + 40'(j), decode_payload[i][8*j +: 8]);
      expect_block[addr] = decode_decoded[i];
    end
    if (lanes > 1)
      align_turns(pass);
    ar_mark = noc.ar_log.size();
    for (int i = 0; i < decode_cases; i++) begin
      n = 0;
      while (desc_config[n] != decode_cfg[i][2:0])
        n++;
      read = compressed_read(6'($urandom_range(7)), block_address(n, first_decode_block + i), 1,
                             $sformatf("decode case %0d", i));
      if (decode_error[i])
        foreach (read.exp_resp[b])
          read.exp_resp[b] = SLVERR;
      reads.push_back(read);
      codec.send_read(read);
    end
    foreach (reads[i])
      wait_read(reads[i]);
    for (int i = 0; i < decode_cases; i++) begin
      n = 0;
      while (desc_config[n] != decode_cfg[i][2:0])
        n++;
      count = payload_reads_of(block_address(n, first_decode_block + i), ar_mark, beats);
      if (decode_beats[i] == 0 && count != 0 || decode_beats[i] != 0 && (count != 1 || beats != int'(decode_beats[i])))
        fail($sformatf("decode case %0d: %0d payload reads of %0d beats, want %0d beats", i, count, beats,
                       decode_beats[i]));
    end

    // Two-beat decode cases with LSB planes, read one at a time and each
    // through the next lane. An idle decoder aligns group 0 in the very cycle
    // in which the first beat arrives, so a group that needs LSBs from the
    // second beat must be held for it. In a batch this shows only by chance.
    if (lanes > 1)
      align_turns(pass);
    for (int i = 0; i < decode_cases; i++) begin
      if (decode_beats[i] != 8'd2 || decode_header[i][3:0] == 4'd0)
        continue;
      n = 0;
      while (desc_config[n] != decode_cfg[i][2:0])
        n++;
      read = compressed_read(6'd3, block_address(n, first_decode_block + i), 1, $sformatf("decode case %0d alone", i));
      codec.send_read(read);
      wait_read(read);
      repeat (2) @(posedge clk);
    end

    if (lanes > 1)
      align_turns(pass);
    test_long_prefixes(first_block);
  endtask

  // A noisy 8-bit block whose split 2 needs 53 MSB bytes and split 3 needs
  // 45, with its payload and decoded samples from the block model at 384
  // bits. Sample i is in byte i.
  localparam bit [511:0] NOISY_SAMPLES =
    512'h82951c988d94299248a9871bb02272379561af8b2c8a1983251b7655a25c9a3d_5157a8293a6e1d50b42d9e85b54e448e9ea81e3419b580456067a9a346683b5f;
  localparam bit [383:0] NOISY_PAYLOAD =
    384'hffb54901f79506a4527aa535660aaf830943e4aac12c2465_f0a5417c53b4d13edb2aba2124ced44d5804b8090a271d0b;
  localparam bit [511:0] NOISY_DECODED =
    512'h84941c9c8c942c944cac841cb42474349464ac8c2c8c1c84241c7454a45c9c3c_5454ac2c3c6c1c54b62e9e86b64e468e9eaa1e361ab682466266aaa2466a3a5e;
  localparam bit [15:0] NOISY_HEADER = 16'h6D43;
  localparam int NOISY_BYTES = 48;

  function automatic block_t byte_samples(bit [511:0] samples);
    block_t block = '0;
    for (int i = 0; i < 64; i++)
      block[16*i +: 8] = samples[8*i +: 8];
    return block;
  endfunction

  // Budget code 3 must encode as 384 bits. At 448 bits the encoder would
  // keep split 2, whose 53 MSB bytes the decoder refuses with SLVERR.
  task automatic budget_code_3();
    bit [39:0] addr;
    bit [15:0] header;
    bit [15:0] value;
    bit [7:0] want;
    codec_write write;
    codec_read read;
    int aw_mark;
    int payload_writes = 0;
    int payload_beats = 0;

    // Descriptor 0 again, 8 bits at code 3, over a fresh buffer and header table
    wait_all();
    set_enable(0, 1'b0);
    wait_enables(enabled_mask());
    for (int attempt = 0; attempt < 20; attempt++) begin
      ring_read(10'd256, value);
      if (!value[0])
        break;
    end
    if (value[0])
      fail("descriptor 0 still busy after the vectors");
    program_descriptor(0, buffer_base(8), buffer_base(8) + BUFFER_SIZE, header_base(8), 3'b011);
    ring_read(10'd0, value);
    if (value != 16'h000D)
      fail($sformatf("descriptor 0 control reads %h, want 000d", value));
    wait_configured();

    // One block written
    addr = block_address(0, 0);
    prefill(addr, 128);
    aw_mark = noc.aw_log.size();
    write = new();
    write.id = 6'd5;
    write.addr = addr;
    write.len = 8'd3;
    write.note = "noisy block at budget code 3";
    for (int b = 0; b < 4; b++)
      write.data.push_back(block_beat(byte_samples(NOISY_SAMPLES), b));
    write.exp_resp = OKAY;
    codec.send_write(write);
    wait_write(write);

    // Header, payload and the untouched tail
    header = noc.peek_half(header_address(0, addr));
    if (header != NOISY_HEADER)
      fail($sformatf("noisy block at budget code 3 stored with header %h, want %h", header, NOISY_HEADER));
    for (int i = aw_mark; i < noc.aw_log.size(); i++)
      if (noc.aw_log[i].addr == addr) begin
        payload_writes++;
        payload_beats = int'(noc.aw_log[i].len) + 1;
      end
    if (payload_writes != 1 || payload_beats != 2)
      fail($sformatf("noisy block at budget code 3: %0d payload writes of %0d beats, want one of 2", payload_writes,
                     payload_beats));
    for (int j = 0; j < 128; j++) begin
      want = j < NOISY_BYTES ? NOISY_PAYLOAD[8*j +: 8] : fill_byte(addr + 40'(j));
      if (noc.peek_byte(addr + 40'(j)) != want) begin
        fail($sformatf("noisy block at budget code 3: byte %0d is %h, want %h", j, noc.peek_byte(addr + 40'(j)), want));
        break;
      end
    end

    // Read back lossy, OKAY on every beat
    expect_block[addr] = byte_samples(NOISY_DECODED);
    read = compressed_read(6'd5, addr, 1, write.note);
    codec.send_read(read);
    wait_read(read);
    note_progress();
  endtask

  // Single-block fillers at block 8000 of buffer 0 until the next compressed
  // write block and the next compressed read block both go to the given lane
  task automatic align_turns(int lane);
    int cases[$];
    codec_write write;
    codec_read read;

    wait_all();
    repeat (2) @(posedge clk);
    cases_of(desc_config[0], cases);
    while (write_turn % lanes != lane) begin
      write = compressed_write(6'd0, block_address(0, 8000), '{cases[0]}, "write turn filler");
      codec.send_write(write);
      wait_write(write);
      expect_written(block_address(0, 8000), '{cases[0]});
      repeat (2) @(posedge clk);
    end
    while (read_turn % lanes != lane) begin
      read = compressed_read(6'd0, block_address(0, 8000), 1, "read turn filler");
      codec.send_read(read);
      wait_read(read);
      repeat (2) @(posedge clk);
    end
  endtask

  // A 10-bit block of mapped residuals u, all zero but for the listed groups,
  // whose four prefixes take the given lengths. The residuals stay small
  // enough for k = 0 and split 0, so the block is stored losslessly.
  function automatic block_t prefix_block(int groups[$], int prefixes[$]);
    int u [64];
    int m;
    block_t block;

    foreach (u[i])
      u[i] = 0;
    foreach (groups[g])
      for (int j = 0; j < 4; j++)
        u[4 * groups[g] + 1 + j] = prefixes[4 * g + j];
    m = 512;
    block = '0;
    for (int i = 0; i < 64; i++) begin
      if (i > 0)
        m = (m + (u[i] % 2 == 0 ? u[i] / 2 : -(u[i] + 1) / 2) + 1024) % 1024;
      block[16*i +: 16] = 16'(m);
    end
    return block;
  endfunction

  // Long prefixes, whose closing zeros fall on every bit of the parser's
  // window from 11 to 23 and on some beyond it, with an escape among them.
  // Written and read back through buffer 3 (10 bits, 256 bits).
  task automatic test_long_prefixes(int offset);
    int first = 3000 + offset;
    int groups[$];
    int prefixes[$];
    block_t block;
    codec_write write;
    codec_read read;
    bit [39:0] addr;
    bit [15:0] header;

    for (int j = 0; j < 9; j++) begin
      addr = block_address(3, first + j);
      if (j < 6) begin
        groups = '{3, 9};
        prefixes = '{11, 2 * j, 0, 0, 11, 2 * j + 1, 0, 0};
      end else if (j == 6) begin
        groups = '{5, 12};
        prefixes = '{11, 11, 11, 0, 5, 6, 7, 8};
      end else if (j == 7) begin
        groups = '{5, 12};
        prefixes = '{12, 10, 0, 0, 11, 11, 0, 0};
      end else begin
        groups = '{2, 7};
        prefixes = '{5, 5, 9, 1, 0, 11, 10, 0};
      end
      block = prefix_block(groups, prefixes);
      write = new();
      write.id = 6'd1;
      write.addr = addr;
      write.len = 8'd3;
      write.note = $sformatf("long prefixes %0d", j);
      for (int b = 0; b < 4; b++)
        write.data.push_back(block_beat(block, b));
      write.exp_resp = OKAY;
      codec.send_write(write);
      wait_write(write);
      header = noc.peek_half(header_address(3, addr));
      if (header[7:0] != 8'h00)
        fail($sformatf("long-prefix block %0d stored with header %h, want split 0 and k 0", j, header));
      expect_block[addr] = block;
      read = compressed_read(6'd2, addr, 1, write.note);
      codec.send_read(read);
    end
    wait_all();
  endtask

  // Run 4: bypass traffic

  task automatic test_bypass();
    int cases[$];
    codec_write writes[$];
    codec_write slow_writes[$];
    codec_read reads[$];
    codec_write write;
    codec_read read;
    int slot = 0;
    int block = 0;
    int blocks;
    int list[$];
    bit [39:0] addr;

    setup_buffer(0, 3'b010);
    wait_configured();
    cases_of(3'b010, cases);
    set_random_handshakes(75);

    // Bypass and compressed writes mixed, on common and separate IDs
    for (int k = 0; k < 40; k++) begin
      if ($urandom_range(1)) begin
        write = bypass_write(6'($urandom_range(1, 4)), BYPASS_BASE + 40'(4096 * slot) + 40'(32 * $urandom_range(7)),
                             $urandom_range(1, 16), $sformatf("bypass slot %0d", slot));
        slot++;
      end else begin
        blocks = $urandom_range(1, 2);
        list.delete();
        for (int j = 0; j < blocks; j++)
          list.push_back(cases[(block + j) % cases.size()]);
        write = compressed_write(6'($urandom_range(3, 6)), block_address(0, block), list, $sformatf("block %0d", block));
        block += blocks;
      end
      writes.push_back(write);
      codec.send_write(write);
    end
    foreach (writes[i])
      wait_write(writes[i]);
    foreach (writes[i]) begin
      if (writes[i].bypass) begin
        check_bypass_memory(writes[i]);
      end else begin
        list.delete();
        for (int j = 0; j <= int'(writes[i].len) / 4; j++)
          list.push_back(cases[((writes[i].addr - desc_base[0]) / 128 + j) % cases.size()]);
        expect_written(writes[i].addr, list);
        foreach (list[j])
          check_block_memory(0, writes[i].addr + 128 * 40'(j), list[j], 1'b0);
      end
    end

    // Reads of both kinds mixed, with new writes beside them
    foreach (writes[i]) begin
      if (writes[i].bypass)
        read = bypass_read(6'($urandom_range(1, 4)), writes[i].addr, int'(writes[i].len) + 1, writes[i].note);
      else
        read = compressed_read(6'($urandom_range(1, 4)), writes[i].addr, (int'(writes[i].len) + 1) / 4,
                               writes[i].note);
      reads.push_back(read);
      codec.send_read(read);
      if (i % 4 == 0) begin
        write = bypass_write(6'($urandom_range(1, 4)), BYPASS_BASE + 40'(4096 * slot), 4, "beside reads");
        slot++;
        codec.send_write(write);
        slow_writes.push_back(write);
      end
    end
    wait_all();
    foreach (slow_writes[i])
      check_bypass_memory(slow_writes[i]);
    reads.delete();

    // A compressed read of ID 1 whose later blocks miss, while bypass data
    // of ID 2 arrives
    set_random_handshakes(100);
    list.delete();
    for (int j = 0; j < 20; j++)
      list.push_back(cases[j % cases.size()]);
    write_cases(0, 64, list, 1'b0);
    read = compressed_read(6'd1, block_address(0, 64), 1, "warm group of block 64");
    codec.send_read(read);
    wait_read(read);
    reads.push_back(compressed_read(6'd1, block_address(0, 78), 4, "blocks 78 to 81, later ones miss"));
    codec.send_read(reads[$]);
    reads.push_back(bypass_read(6'd2, BYPASS_BASE + 40'h10_0000, 16, "bypass beside a missing read"));
    codec.send_read(reads[$]);
    reads.push_back(bypass_read(6'd2, BYPASS_BASE + 40'h10_1000, 16, "second bypass beside a missing read"));
    codec.send_read(reads[$]);
    reads.push_back(compressed_read(6'd1, block_address(0, 82), 2, "blocks 82 and 83"));
    codec.send_read(reads[$]);
    wait_all();

    // Bypass reads of two IDs, with NoC data interleaved beat by beat
    noc.interleave = 1'b1;
    noc.reorder = 1'b1;
    for (int k = 0; k < 6; k++) begin
      reads.push_back(bypass_read(6'(3 + k % 2), BYPASS_BASE + 40'(4096 * k), 16,
                                  $sformatf("interleaved %0d", k)));
      codec.send_read(reads[$]);
    end
    reads.push_back(compressed_read(6'd5, block_address(0, 64), 4, "compressed among interleaved"));
    codec.send_read(reads[$]);
    wait_all();
    noc.interleave = 1'b0;
    noc.reorder = 1'b0;

    // A bypass AW behind compressed write data that a slow NoC holds up
    list.delete();
    for (int j = 0; j < 4; j++)
      list.push_back(cases[(j + 9) % cases.size()]);
    noc.w_hold = 1'b1;
    write = compressed_write(6'd5, block_address(0, 100), list, "held by a slow NoC");
    codec.send_write(write);
    slow_writes.delete();
    slow_writes.push_back(bypass_write(6'd6, BYPASS_BASE + 40'h20_0000, 8, "bypass behind held data"));
    codec.send_write(slow_writes[0]);
    slow_writes.push_back(bypass_write(6'd5, BYPASS_BASE + 40'h20_1000, 2, "bypass on the compressed ID"));
    codec.send_write(slow_writes[1]);
    repeat (300) @(posedge clk);
    noc.w_hold = 1'b0;
    wait_all();
    check_bypass_memory(slow_writes[0]);
    check_bypass_memory(slow_writes[1]);
    expect_written(block_address(0, 100), list);
    read = compressed_read(6'd6, block_address(0, 100), 4, "read after the slow NoC");
    codec.send_read(read);
    wait_all();

    // Bypass writes through every entry of the codec write tracker. Entries
    // are taken in AW order, 16 a lane rounded up to a power of two, so one
    // more write than there are entries passes each of them, and a NoC B
    // carries only the codec ID, by which each entry must be matched. Four
    // IDs, so that several entries of one ID wait at once.
    set_random_handshakes(75);
    slow_writes.delete();
    for (int k = 0; k <= 16 << $clog2(lanes); k++) begin
      slow_writes.push_back(bypass_write(6'(k % 4), BYPASS_BASE + 40'h30_0000 + 40'(4096 * k), 1 + k % 3,
                                         $sformatf("tracker entry pass %0d", k)));
      codec.send_write(slow_writes[$]);
    end
    wait_all();
    foreach (slow_writes[i])
      check_bypass_memory(slow_writes[i]);
  endtask

  // Run 5: NoC errors

  task automatic test_errors();
    int cases[$];
    int list[$];
    codec_write write;
    codec_read read;
    bit [39:0] addr;
    bit [39:0] header;
    bit [15:0] old_header;
    int aw_mark;
    int ar_mark;

    setup_buffer(0, 3'b100);
    wait_configured();
    cases_of(3'b100, cases);
    write_cases(0, 0, '{cases[0 % cases.size()], cases[1 % cases.size()], cases[2 % cases.size()], cases[3 % cases.size()]}, 1'b1);

    // Payload write B with SLVERR, then with DECERR: no header is written
    // and the block keeps its old data
    for (int k = 0; k < 2; k++) begin
      addr = block_address(0, k);
      header = header_address(0, addr);
      old_header = noc.peek_half(header);
      noc.inject(1'b0, 8'hC0, 8'h80, addr, addr + 128, k == 0 ? SLVERR : DECERR, 1);
      aw_mark = noc.aw_log.size();
      write = compressed_write(6'd2, addr, '{cases[(10 + k) % cases.size()]}, "failing payload write");
      write.exp_resp = k == 0 ? SLVERR : DECERR;
      codec.send_write(write);
      wait_write(write);
      if (writes_to(header, header + 2, aw_mark) != 0)
        fail("a header was written after a failed payload write");
      if (noc.peek_half(header) != old_header)
        fail("the header changed after a failed payload write");
      read = compressed_read(6'd3, addr, 1, "block after a failed write");
      codec.send_read(read);
      wait_read(read);
    end

    // Header write B with DECERR
    addr = block_address(0, 8);
    noc.inject(1'b0, 8'hC0, 8'hC0, header_address(0, addr), header_address(0, addr) + 2, DECERR, 1);
    write = compressed_write(6'd2, addr, '{cases[5 % cases.size()]}, "failing header write");
    write.exp_resp = DECERR;
    codec.send_write(write);
    wait_write(write);

    // Bypass B with SLVERR
    noc.inject(1'b0, 8'hC0, 8'h00, BYPASS_BASE, BYPASS_BASE + 40'h1000, SLVERR, 1);
    write = bypass_write(6'd4, BYPASS_BASE, 4, "failing bypass write");
    write.exp_resp = SLVERR;
    codec.send_write(write);
    wait_write(write);

    // Worst of a burst: DECERR on block 0's header, SLVERR on block 1's payload
    addr = block_address(0, 16);
    noc.inject(1'b0, 8'hC0, 8'hC0, header_address(0, addr), header_address(0, addr) + 2, DECERR, 1);
    noc.inject(1'b0, 8'hC0, 8'h80, addr + 128, addr + 256, SLVERR, 1);
    aw_mark = noc.aw_log.size();
    write = compressed_write(6'd2, addr, '{cases[6 % cases.size()], cases[7 % cases.size()]}, "two blocks, two errors");
    write.exp_resp = DECERR;
    codec.send_write(write);
    wait_write(write);
    if (writes_to(header_address(0, addr + 128), header_address(0, addr + 128) + 2, aw_mark) != 0)
      fail("a header was written after a failed payload write in a burst");

    // Payload read R with SLVERR: every beat of the block carries it
    addr = block_address(0, 2);
    read = compressed_read(6'd3, addr, 1, "warm block 2");
    codec.send_read(read);
    wait_read(read);
    noc.inject(1'b1, 8'hC0, 8'h80, addr, addr + 128, SLVERR, 1);
    read = compressed_read(6'd3, block_address(0, 1), 3, "payload read error on the second block");
    for (int b = 4; b < 8; b++) begin
      read.exp_resp[b] = SLVERR;
      read.check_data[b] = 1'b0;
    end
    codec.send_read(read);
    wait_read(read);
    read = compressed_read(6'd3, addr, 1, "block 2 again");
    codec.send_read(read);
    wait_read(read);

    // Bypass R with DECERR, data passed through
    noc.inject(1'b1, 8'hC0, 8'h00, BYPASS_BASE + 40'h4000, BYPASS_BASE + 40'h5000, DECERR, 1);
    noc.poke_line(BYPASS_BASE + 40'h4020, {8{32'h600d_da7a}});
    read = bypass_read(6'd4, BYPASS_BASE + 40'h4000, 4, "failing bypass read");
    foreach (read.exp_resp[b])
      read.exp_resp[b] = DECERR;
    codec.send_read(read);
    wait_read(read);

    // Header fill with DECERR, then SLVERR: not installed, blocks read as
    // zero with the error, and a later read fetches the line again
    list.delete();
    for (int j = 0; j < 4; j++)
      list.push_back(cases[(20 + j) % cases.size()]);
    write_cases(0, 64, list, 1'b1);
    write_cases(0, 96, list, 1'b1);
    for (int k = 0; k < 2; k++) begin
      addr = block_address(0, 64 + 32 * k);
      header = header_address(0, addr);
      noc.inject(1'b1, 8'hC0, 8'hC0, header, header + 32, k == 0 ? DECERR : SLVERR, 1);
      read = compressed_read(6'd5, addr, 2, "failing fill");
      foreach (read.exp_resp[b]) begin
        read.exp_resp[b] = k == 0 ? DECERR : SLVERR;
        read.exp_data[b] = '0;
      end
      codec.send_read(read);
      wait_read(read);
      ar_mark = noc.ar_log.size();
      read = compressed_read(6'd5, addr + 128, 2, "after a failing fill");
      codec.send_read(read);
      wait_read(read);
      if (reads_from(header, header + 32, ar_mark) != 1)
        fail("the line of a failed fill was not fetched again");
    end
    wait_all();
    test_join_failed_fill();
    if (noc.rules_left() != 0)
      fail($sformatf("%0d injected errors never met their transaction", noc.rules_left()));
  endtask

  // A second block of a group whose fill fails, sent at every cycle across
  // the fill's return. It joins the fill while the slot still holds it, or
  // starts a fill of its own, and reads as zero with the error either way.
  // A failed fill is not installed, so its slot is held only a few cycles
  // after the beat.
  task automatic test_join_failed_fill();
    localparam int FIRST = 128;
    codec_read first;
    codec_read second;
    bit [39:0] addr;
    bit [39:0] group;
    bit [1:0] resp;
    int ar_mark;

    set_random_handshakes(100);
    addr = block_address(0, FIRST);
    group = header_address(0, addr) & ~40'h1F;
    for (int delay = 20; delay < 56; delay++) begin
      resp = delay % 2 == 0 ? SLVERR : DECERR;
      noc.inject(1'b1, 8'hC0, 8'hC0, group, group + 32, resp, 2);
      ar_mark = noc.ar_log.size();
      first = compressed_read(6'd6, addr, 1, "first block of a failing fill");
      second = compressed_read(6'd7, addr + 128, 1, $sformatf("second block %0d cycles after the fill", delay));
      foreach (first.exp_resp[b]) begin
        first.exp_resp[b] = resp;
        first.exp_data[b] = '0;
        second.exp_resp[b] = resp;
        second.exp_data[b] = '0;
      end
      codec.send_read(first);
      wait_fill_issued(0, addr, ar_mark, "a failing fill");
      repeat (delay) @(posedge clk);
      codec.send_read(second);
      wait_read(first);
      wait_read(second);
      wait_all();

      // A second block that joined the failing fill leaves its rule unused
      foreach (noc.rules[i])
        if (noc.rules[i].low == group)
          noc.rules[i].count = 0;
    end
  endtask

  // Run 6: core reset alone in mid-traffic

  task automatic test_core_reset();
    int cases[$];
    int list[$];
    codec_write write;
    codec_read read;
    codec_write first_write;
    codec_read first_read;
    bit open_burst;
    bit [15:0] value;
    int limit;
    int release_edges;
    int raw_edges;

    setup_buffer(0, 3'b001);
    wait_configured();
    cases_of(3'b001, cases);
    for (int j = 0; j < 8; j++)
      list.push_back(cases[j]);
    write_cases(0, 0, list, 1'b1);

    // Traffic with a slow NoC
    noc.set_latency(200);
    noc.w_ready_pct = 25;
    codec.send_write(bypass_write(6'd3, BYPASS_BASE, 16, "open at the reset"));
    codec.send_write(compressed_write(6'd1, block_address(0, 8), '{cases[8 % cases.size()], cases[9 % cases.size()], cases[10 % cases.size()], cases[11 % cases.size()]},
                                      "in flight at the reset"));
    codec.send_read(compressed_read(6'd2, block_address(0, 0), 4, "in flight at the reset"));
    codec.send_read(bypass_read(6'd4, BYPASS_BASE + 40'h8000, 8, "in flight at the reset"));
    codec.send_write(bypass_write(6'd3, BYPASS_BASE + 40'h1000, 16, "second bypass at the reset"));

    // An open NoC W burst, then an AW held without AWREADY, with reads out
    open_burst = 1'b0;
    for (int i = 0; i < 2000 && !open_burst; i++) begin
      @(posedge clk);
      open_burst = noc.aw_open.size() > 0 && noc.w_data.size() > 0 && noc.reads.size() > 0;
    end
    if (!open_burst)
      fail("no open NoC W burst with reads outstanding before the reset");
    noc.aw_hold = 1'b1;
    for (int i = 0; i < 400 && !m_axi_awvalid; i++)
      @(posedge clk);
    if (!m_axi_awvalid)
      fail("no NoC AW waiting at the core reset");
    if (noc.reads.size() == 0)
      fail("no NoC read outstanding at the core reset");

    // Bypass reads still on their way to the NoC at the assertion
    for (int k = 0; k < 8; k++)
      codec.send_read(bypass_read(6'd4, BYPASS_BASE + 40'h9000 + 40'(32 * k), 1, "queued at the reset"));
    for (int i = 0; i < 400 && !(m_axi_arvalid && m_axi_arid[7:6] == 2'b00 && m_axi_araddr == BYPASS_BASE + 40'h9020); i++)
      @(posedge clk);
    if (!(m_axi_arvalid && m_axi_araddr == BYPASS_BASE + 40'h9020))
      fail("queued bypass reads never reached the NoC before the core reset");

    // Assert between edges
    #(period_ns * 0.3 * 1ns);
    $display("core reset at cycle %0d: %0d NoC bursts open, %0d reads out, AW waiting %0d, W offered %0d",
             cycle, port_bursts, noc.reads.size(), m_axi_awvalid, m_axi_wvalid);
    rst_n = 1'b0;
    repeat (6) @(posedge clk);
    noc.aw_hold = 1'b0;
    repeat (10) @(posedge clk);
    noc.w_ready_pct = 100;

    // Release between edges, with a write and a read offered in the first cycle
    first_write = bypass_write(6'd7, BYPASS_BASE + 40'h2000, 2, "first cycle after the core reset");
    first_read = compressed_read(6'd8, block_address(0, 1), 1, "first cycle after the core reset");
    #(period_ns * 0.6 * 1ns);
    rst_n = 1'b1;
    codec.send_write(first_write);
    codec.send_read(first_read);
    wait_write(first_write);
    wait_read(first_read);
    check_bypass_memory(first_write);

    // Late responses taken and dropped, the guard idle again
    limit = 0;
    while (!noc.idle() && limit < 3000) begin
      @(posedge clk);
      limit++;
    end
    if (!noc.idle())
      fail("NoC responses due at the core reset were not all taken");
    wait_port_drained(1, "after the responses due at the core reset");

    // Bypass requests dropped inside the core by the reset never reach the NoC
    repeat (2) @(posedge clk);
    codec.bypass_aw[3].delete();
    codec.bypass_ar[4].delete();

    // Configuration kept, traffic works again
    ring_read(10'd0, value);
    if (value != control_word(3'b001, 1'b1))
      fail($sformatf("descriptor 0 control reads %h after the core reset", value));
    ring_read(10'd1, value);
    if (value != desc_base[0][22:7])
      fail($sformatf("descriptor 0 base reads %h after the core reset", value));
    list.delete();
    for (int j = 0; j < 8; j++)
      list.push_back(cases[(j + 12) % cases.size()]);
    set_random_handshakes(80);
    write_cases(0, 16, list, 1'b1);
    read_blocks(0, 16, 8);
    read_blocks(0, 0, 8);

    // Test mode takes rst_n around the synchronizer, so the codec READYs
    // rise two edges sooner after the release
    wait_all();
    set_random_handshakes(100);
    core_reset_release_edges(1'b0, release_edges);
    core_reset_release_edges(1'b1, raw_edges);
    if (release_edges != 2 || raw_edges != 0)
      fail($sformatf("codec READYs rose %0d edges after a core reset release, %0d in test mode; want 2 and 0",
                     release_edges, raw_edges));
    read_blocks(0, 16, 8);

    core_resets_in_traffic(0, 6, cases);
    header_beat_at_core_reset(0, 3, cases);
    both_resets_in_traffic(cases);
  endtask

  // Both resets together in mid-traffic, held until the NoC side is reset.
  // Its VALIDs are low from then on, the NoC is reset with the block, and
  // accesses offered in the first cycle after the release pass through,
  // since the descriptors are cleared.
  task automatic both_resets_in_traffic(int cases[$]);
    codec_write first_write;
    codec_read first_read;
    int list[$];
    bit open_burst;
    bit [9:0] addrs[$];
    bit [15:0] values[$];
    frame_t frame;

    // An open NoC W burst and reads outstanding, with a slow NoC
    wait_all();
    set_random_handshakes(100);
    noc.set_latency(200);
    noc.w_ready_pct = 25;
    codec.send_write(bypass_write(6'd3, BYPASS_BASE + 40'h3000, 16, "open at both resets"));
    for (int j = 0; j < 4; j++)
      list.push_back(cases[(j + 20) % cases.size()]);
    codec.send_write(compressed_write(6'd1, block_address(0, 40), list, "in flight at both resets"));
    codec.send_read(compressed_read(6'd2, block_address(0, 0), 4, "in flight at both resets"));
    codec.send_read(bypass_read(6'd4, BYPASS_BASE + 40'h8000, 8, "in flight at both resets"));
    open_burst = 1'b0;
    for (int i = 0; i < 2000 && !open_burst; i++) begin
      @(posedge clk);
      open_burst = noc.aw_open.size() > 0 && noc.w_data.size() > 0 && noc.reads.size() > 0;
    end
    if (!open_burst)
      fail("no open NoC W burst with reads outstanding before both resets");

    // Assert both between edges
    #(period_ns * 0.3 * 1ns);
    $display("both resets at cycle %0d: %0d NoC reads out, W offered %0d", cycle, noc.reads.size(), m_axi_wvalid);
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    wait_noc_side_reset();
    repeat (2) @(posedge clk);
    foreach (codec.bypass_aw[i])
      codec.bypass_aw[i].delete();
    foreach (codec.bypass_ar[i])
      codec.bypass_ar[i].delete();
    foreach (desc_enabled[i])
      desc_enabled[i] = 1'b0;
    noc.restore_latency();
    noc.w_ready_pct = 100;
    repeat (5) begin
      @(posedge ring_clk);
      if (ring_out_valid)
        fail("ring_out_valid high with both resets asserted");
    end

    // Release both between ring edges, with a ring frame and codec accesses
    // offered in the first cycle after it
    #(2ns);
    ring_returned.delete();
    ring_send(1'b0, 4'd0, 1'b0, 10'd0, 16'hFFFF);
    first_write = bypass_write(6'd5, block_address(0, 300), 4, "first cycle after both resets");
    first_read = bypass_read(6'd6, block_address(0, 0), 4, "first cycle after both resets, raw payload");
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    codec.send_write(first_write);
    codec.send_read(first_read);
    wait_write(first_write);
    wait_read(first_read);
    if (!first_write.done || !first_read.done)
      fail("an access offered in the first cycle after both resets was not answered");
    check_bypass_memory(first_write);
    ring_wait();
    if (ring_returned.size() == 0) begin
      fail("ring read sent in the first cycle after both resets was lost");
    end else begin
      frame = ring_returned[$];
      if (frame.word0 != served_word0(1'b0, 10'd0) || frame.word1 != 16'h0000)
        fail($sformatf("ring read in the first cycle after both resets came back as %h %h", frame.word0,
                       frame.word1));
    end
    ring_returned.delete();
    wait_all();

    // Descriptors cleared, then compressed traffic again
    for (int r = 0; r < 10; r++)
      addrs.push_back(10'(r));
    ring_read_batch(addrs, values);
    foreach (values[i])
      if (values[i] != 0)
        fail($sformatf("register %0d reads %h after both resets", addrs[i], values[i]));
    setup_buffer(0, 3'b001);
    wait_configured();
    list.delete();
    for (int j = 0; j < 8; j++)
      list.push_back(cases[(j + 30) % cases.size()]);
    set_random_handshakes(80);
    write_cases(0, 48, list, 1'b1);
    read_blocks(0, 48, 8);
    read_blocks(0, 0, 8);
  endtask

  // With both resets asserted the NoC side drains as after a core reset
  // until both have been held long enough to reset it. The NoC is then
  // reset with it, and the responses it still owes are dropped.
  task automatic wait_noc_side_reset();
    while (both_low_cycles < NOC_RESET_DONE)
      @(posedge clk);
    #(1ps);
    check_noc_port_quiet();
    noc.flush = 1'b1;
  endtask

  // Core reset pulse with test_mode as given. Returns the clk edges from the
  // release until AWREADY, WREADY and ARREADY are all high.
  task automatic core_reset_release_edges(bit raw, output int edges);
    @(posedge clk);
    #(period_ns * 0.3 * 1ns);
    test_mode = raw;
    rst_n = 1'b0;
    repeat (4) @(posedge clk);
    #(period_ns * 0.3 * 1ns);
    rst_n = 1'b1;
    #(1ps);
    edges = 0;
    while (!(s_axi_awready && s_axi_wready && s_axi_arready) && edges < 8) begin
      @(posedge clk);
      #(1ps);
      edges++;
    end

    // Leave test mode only once the synchronizer has flushed, because its
    // output takes over again and would reset the core a second time
    repeat (4) @(posedge clk);
    #(period_ns * 0.3 * 1ns);
    test_mode = 1'b0;
    repeat (4) @(posedge clk);
  endtask

  // Ring reset in test mode, where the raw ring_rst_n drives the ring
  // domain around its synchronizer. A register write and its read-back are
  // sent in the first ring cycles after the release, and both must be served
  // while test mode still holds. The reset clears the descriptors.
  task automatic ring_reset_in_test_mode();
    frame_t frame;

    @(posedge ring_clk);
    #(2.7ns);
    test_mode = 1'b1;
    ring_rst_n = 1'b0;
    repeat (3) @(posedge ring_clk);
    #(2ns);
    ring_returned.delete();
    ring_write(10'd1, 16'h5A3C);
    ring_send(1'b0, 4'd0, 1'b0, 10'd1, 16'h0000);
    ring_rst_n = 1'b1;

    for (int i = 0; i < 20 && (ring_queue.size() > 0 || ring_in_flight.size() > 0); i++)
      @(posedge ring_clk);
    if (ring_returned.size() != 2) begin
      fail($sformatf("%0d of 2 ring frames sent right after a ring reset in test mode came back", ring_returned.size()));
      ring_queue.delete();
      ring_in_flight.delete();
    end else begin
      frame = ring_returned[0];
      if (frame.word0 != served_word0(1'b1, 10'd1))
        fail($sformatf("ring write right after a ring reset in test mode came back as %h", frame.word0));
      frame = ring_returned[1];
      if (frame.word0 != served_word0(1'b0, 10'd1) || frame.word1 != 16'h5A3C)
        fail($sformatf("ring read right after a ring reset in test mode came back as %h %h, want the write's 5a3c",
                       frame.word0, frame.word1));
    end
    ring_returned.delete();

    // Out of test mode once the synchronizer has flushed
    repeat (4) @(posedge ring_clk);
    #(2ns);
    test_mode = 1'b0;
    foreach (desc_enabled[i])
      desc_enabled[i] = 1'b0;
    wait_enables(16'h0000);
  endtask

  // Core resets at random points of compressed writes and reads of buffer
  // n, with the NoC's AWREADY and WREADY high 30 to 80% of cycles and its
  // write latency 3 to 22 cycles. Two draws in three hold AWREADY or
  // ARREADY low from the start of their traffic until the take, so that a
  // request waits at the port with another queued behind it, and the first
  // READY after the take comes no sooner than the edge after it. Fresh
  // blocks are written and read back after each release.
  task automatic core_resets_in_traffic(int n, int draws, int cases[$]);
    int list[$];
    int first;
    int low_cycles;
    string point;

    for (int draw = 0; draw < draws; draw++) begin
      first = 512 + 64 * draw;
      noc.aw_ready_pct = $urandom_range(30, 80);
      noc.w_ready_pct = $urandom_range(30, 80);
      noc.write_latency = $urandom_range(3, 22);
      noc.read_latency = $urandom_range(3, 40);
      noc.aw_hold = draw % 3 == 1;
      noc.ar_hold = draw % 3 == 2;
      for (int k = 0; k < 3; k++) begin
        list.delete();
        for (int j = 0; j < 4; j++)
          list.push_back(cases[$urandom_range(cases.size() - 1)]);
        codec.send_write(compressed_write(6'(k), block_address(n, first + 4 * k), list, "in flight at a core reset"));
        codec.send_read(compressed_read(6'(4 + k), block_address(n, 4 * (k % 2)), 4, "in flight at a core reset"));
      end

      case (draw % 3)
        0: begin
          point = "random";
          repeat ($urandom_range(5, 150)) @(posedge clk);
        end
        1: begin
          point = "AW held";
          for (int i = 0; i < 400 && !m_axi_awvalid; i++)
            @(posedge clk);
          repeat ($urandom_range(4, 40)) @(posedge clk);
        end
        default: begin
          point = "AR held";
          for (int i = 0; i < 400 && !m_axi_arvalid; i++)
            @(posedge clk);
          repeat ($urandom_range(4, 40)) @(posedge clk);
        end
      endcase

      // Assert between edges, hold the READYs through the second edge
      #(period_ns * 0.3 * 1ns);
      $display("core reset %0d (%s) at cycle %0d: AW waiting %0d, AR waiting %0d, W offered %0d, %0d writes and %0d reads out",
               draw, point, cycle, m_axi_awvalid, m_axi_arvalid, m_axi_wvalid, port_writes, port_reads);
      rst_n = 1'b0;
      repeat (2) @(posedge clk);
      #(period_ns * 0.3 * 1ns);
      noc.aw_hold = 1'b0;
      noc.ar_hold = 1'b0;
      low_cycles = $urandom_range(2, 20);
      repeat (low_cycles) @(posedge clk);
      #(period_ns * 0.3 * 1ns);
      rst_n = 1'b1;

      // Drained, then fresh blocks written and read back with the same NoC
      wait_port_drained(3000, $sformatf("after core reset %0d", draw));
      list.delete();
      for (int j = 0; j < 4; j++)
        list.push_back(cases[$urandom_range(cases.size() - 1)]);
      write_cases(n, first + 32, list, 1'b1);
      read_blocks(n, first + 32, 4);
      read_blocks(n, 0, 4);
    end
    noc.restore_latency();
    set_random_handshakes(100);
  endtask

  // A header write's beat waits at the NoC W port in the take cycle, with a
  // payload AW behind it on AW, and the beat after the header beat must
  // carry WSTRB 0. Single-block writes to blocks 16k + 4 put their headers
  // at bytes 8 and 9 of the header line, so the beat carries WSTRB
  // 0x00000300. Each draw sends such writes until that pair is at the port
  // in a cycle with both READYs low, and holds them low until the take.
  task automatic header_beat_at_core_reset(int n, int draws, int cases[$]);
    bit found;
    int first;
    int list[$];

    for (int draw = 0; draw < draws; draw++) begin
      first = 1024 + 256 * draw;
      noc.aw_ready_pct = 30;
      noc.w_ready_pct = 30;
      noc.write_latency = $urandom_range(3, 22);
      found = 1'b0;
      for (int batch = 0; batch < 4 && !found; batch++) begin
        for (int k = 0; k < 4; k++)
          codec.send_write(compressed_write(6'(k), block_address(n, first + 64 * batch + 16 * k + 4),
                                            '{cases[$urandom_range(cases.size() - 1)]}, "header at a core reset"));
        for (int i = 0; i < 600 && !found; i++) begin
          @(posedge clk);
          #(1ps);
          found = m_axi_wvalid && m_axi_wlast && m_axi_wstrb == 32'h300 && m_axi_awvalid
                  && m_axi_awid[7:6] == 2'b10 && !m_axi_wready && !m_axi_awready;
        end
      end
      if (found) begin
        noc.aw_hold = 1'b1;
        noc.w_hold = 1'b1;
      end
      #(period_ns * 0.3 * 1ns);
      $display("core reset at a header beat, draw %0d at cycle %0d: found %0d, payload AW id %h len %0d", draw, cycle,
               found, m_axi_awid, m_axi_awlen);
      rst_n = 1'b0;
      repeat (2) @(posedge clk);
      #(period_ns * 0.3 * 1ns);
      noc.aw_hold = 1'b0;
      noc.w_hold = 1'b0;
      repeat (6) @(posedge clk);
      #(period_ns * 0.3 * 1ns);
      rst_n = 1'b1;

      wait_port_drained(3000, $sformatf("after the core reset at a header beat, draw %0d", draw));
      list.delete();
      for (int j = 0; j < 4; j++)
        list.push_back(cases[$urandom_range(cases.size() - 1)]);
      write_cases(n, 2048 + 16 * draw, list, 1'b1);
      read_blocks(n, 2048 + 16 * draw, 4);
    end
    noc.restore_latency();
    set_random_handshakes(100);
    if (header_cases == 0)
      fail("no core reset was taken with a header beat on NoC W and a payload AW behind it");
    $display("%0d core resets taken with a header beat on NoC W and a payload AW behind it", header_cases);
  endtask

  // The core reset and the ring reset overlap, one asserted six cycles
  // after the other and released eight cycles before it, with compressed
  // writes and reads of four blocks, a bypass write and a bypass read out
  // at a NoC of 150 cycles latency. Both are held together for far fewer
  // than 1,024 cycles, so the NoC side drains as after a core reset alone:
  // the responses due are taken and no VALID falls. The ring reset clears
  // the descriptors, and every kind of access works after the releases.
  task automatic overlapping_resets(int n, bit [2:0] config_code, bit ring_first);
    int cases[$];
    int list[$];
    codec_write write;
    codec_read read;
    bit [15:0] value;
    int limit;
    string order;

    order = ring_first ? "ring reset first" : "core reset first";
    setup_buffer(n, config_code);
    wait_configured();
    cases_of(config_code, cases);
    for (int j = 0; j < 4; j++)
      list.push_back(cases[(j + 60) % cases.size()]);
    write_cases(n, 96, list, 1'b1);

    noc.set_latency(150);
    list.delete();
    for (int j = 0; j < 4; j++)
      list.push_back(cases[(j + 64) % cases.size()]);
    codec.send_write(compressed_write(6'd1, block_address(n, 100), list, order));
    codec.send_read(compressed_read(6'd2, block_address(n, 96), 4, order));
    codec.send_write(bypass_write(6'd3, BYPASS_BASE + 40'h4000, 4, order));
    codec.send_read(bypass_read(6'd4, BYPASS_BASE + 40'h5000, 4, order));
    repeat (60) @(posedge clk);

    #(period_ns * 0.3 * 1ns);
    $display("overlapping resets, %s, at cycle %0d: %0d writes and %0d reads out at the NoC", order, cycle,
             port_writes, port_reads);
    if (ring_first)
      ring_rst_n = 1'b0;
    else
      rst_n = 1'b0;
    repeat (6) @(posedge clk);
    #(period_ns * 0.3 * 1ns);
    if (ring_first)
      rst_n = 1'b0;
    else
      ring_rst_n = 1'b0;
    repeat (5) @(posedge ring_clk);
    @(posedge clk);
    #(period_ns * 0.3 * 1ns);
    if (ring_first)
      rst_n = 1'b1;
    else
      ring_rst_n = 1'b1;
    repeat (8) @(posedge clk);
    #(period_ns * 0.3 * 1ns);
    if (ring_first)
      ring_rst_n = 1'b1;
    else
      rst_n = 1'b1;

    // Every response due taken, nothing lost inside the core reaches the NoC
    wait_port_drained(1000, $sformatf("after the overlapping resets, %s", order));
    limit = 0;
    while (!noc.idle() && limit < 1000) begin
      @(posedge clk);
      limit++;
    end
    if (!noc.idle())
      fail($sformatf("NoC responses due at the overlapping resets, %s, were not all taken", order));
    noc.restore_latency();
    repeat (2) @(posedge clk);
    codec.bypass_aw[3].delete();
    codec.bypass_ar[4].delete();

    // Registers cleared and served
    foreach (desc_enabled[i])
      desc_enabled[i] = 1'b0;
    ring_read(10'(16 * n), value);
    if (value != 0)
      fail($sformatf("descriptor %0d control reads %h after the overlapping resets, %s", n, value, order));
    ring_write(10'(16 * n + 7), 16'h3C5A);
    ring_check_writes();
    ring_read(10'(16 * n + 7), value);
    if (value != 16'h3C5A)
      fail($sformatf("register %0d reads %h after the overlapping resets, %s, want 3c5a", 16 * n + 7, value, order));

    // Bypass and compressed accesses
    write = bypass_write(6'd5, BYPASS_BASE + 40'h6000, 4, $sformatf("after the overlapping resets, %s", order));
    codec.send_write(write);
    wait_write(write);
    check_bypass_memory(write);
    read = bypass_read(6'd6, BYPASS_BASE + 40'h6000, 4, $sformatf("after the overlapping resets, %s", order));
    codec.send_read(read);
    wait_read(read);
    setup_buffer(n, config_code);
    wait_configured();
    list.delete();
    for (int j = 0; j < 4; j++)
      list.push_back(cases[(j + 68) % cases.size()]);
    write_cases(n, 104, list, 1'b1);
    read_blocks(n, 104, 4);
    read_blocks(n, 96, 4);
    wait_all();
  endtask

  // Run 7: ring reset alone in mid-traffic

  task automatic test_ring_reset();
    int cases[$];
    int list[$];
    codec_write write;
    codec_write writes[$];
    codec_read reads[$];
    codec_read read;
    bit [15:0] value;
    bit [9:0] addrs[$];
    bit [15:0] values[$];
    frame_t frame;

    setup_buffer(0, 3'b110);
    setup_buffer(1, 3'b000);
    wait_configured();
    cases_of(3'b110, cases);
    for (int j = 0; j < 8; j++)
      list.push_back(cases[j]);
    write_cases(0, 0, list, 1'b1);

    // Traffic that is in the core when the ring resets
    noc.set_latency(300);
    list.delete();
    for (int j = 0; j < 4; j++)
      list.push_back(cases[(j + 8) % cases.size()]);
    writes.push_back(compressed_write(6'd1, block_address(0, 8), list, "in flight at the ring reset"));
    codec.send_write(writes[0]);
    reads.push_back(compressed_read(6'd2, block_address(0, 0), 4, "in flight at the ring reset"));
    codec.send_read(reads[0]);
    reads.push_back(compressed_read(6'd3, block_address(0, 4), 4, "in flight at the ring reset"));
    codec.send_read(reads[1]);
    while (codec.aw_queue.size() > 0 || codec.w_queue.size() > 0 || codec.ar_queue.size() > 0)
      @(posedge clk);
    repeat (10) @(posedge clk);

    // Ring reset between ring edges, and a frame in the first cycle after it
    #(2.7ns);
    ring_rst_n = 1'b0;
    repeat (3) @(posedge ring_clk);
    #(2ns);
    ring_returned.delete();
    ring_send(1'b0, 4'd0, 1'b0, 10'd0, 16'hFFFF);
    ring_rst_n = 1'b1;

    // A codec write offered in the first cycle after the release passes through
    write = bypass_write(6'd4, block_address(0, 200), 4, "first cycle after the ring reset");
    write.strb.delete();
    for (int b = 0; b < 4; b++)
      write.strb.push_back('1);
    @(posedge clk);
    codec.send_write(write);

    for (int i = 0; i < 20 && (ring_queue.size() > 0 || ring_in_flight.size() > 0); i++)
      @(posedge ring_clk);
    if (ring_in_flight.size() > 0 || ring_returned.size() == 0) begin
      fail("ring read sent in the first cycle after the ring reset was lost");
      ring_in_flight.delete();
    end else begin
      frame = ring_returned[$];
      if (frame.word0 != served_word0(1'b0, 10'd0) || frame.word1 != 16'h0000)
        fail($sformatf("ring read in the first cycle after the ring reset came back as %h %h", frame.word0,
                       frame.word1));
    end
    ring_returned.delete();

    // Traffic in the core completes as compressed
    foreach (writes[i])
      wait_write(writes[i]);
    expect_written(block_address(0, 8), list);
    foreach (reads[i])
      wait_read(reads[i]);
    wait_write(write);
    noc.restore_latency();
    check_block_memory(0, block_address(0, 8), list[0], 1'b0);
    check_bypass_memory(write);

    // Descriptors cleared, later accesses pass through
    for (int n = 0; n < 2; n++)
      for (int r = 0; r < 10; r++)
        addrs.push_back(10'(16 * n + r));
    ring_read_batch(addrs, values);
    foreach (values[i])
      if (values[i] != 0)
        fail($sformatf("register %0d reads %h after the ring reset", addrs[i], values[i]));
    desc_enabled[0] = 1'b0;
    desc_enabled[1] = 1'b0;
    wait_enables(16'h0000);
    read = bypass_read(6'd5, block_address(0, 0), 4, "compressed block read raw");
    codec.send_read(read);
    read = bypass_read(6'd5, block_address(0, 200), 4, "bypass block read back");
    codec.send_read(read);
    write = bypass_write(6'd6, block_address(1, 0), 4, "write to a cleared buffer");
    codec.send_write(write);
    wait_all();
    check_bypass_memory(write);

    // Enabled again, compressed again
    setup_buffer(0, 3'b110);
    wait_configured();
    read_blocks(0, 0, 12);
    overlapping_resets(0, 3'b110, 1'b0);
    overlapping_resets(0, 3'b110, 1'b1);
    ring_reset_in_test_mode();
  endtask

  // Resets with every lane busy

  // Blocks 0 to 15 of buffer n must be written and read once, so that their
  // headers are cached. Reads of blocks 0 to 7 then put a payload read of
  // every lane out at a slow NoC, and writes from first_block on give every
  // lane blocks to encode. Once a long bypass W burst is open, the NoC holds
  // W and AW, so that the burst stays open and the payload writes stay in
  // the lanes. The task returns with a NoC AW waiting and every lane busy.
  task automatic load_every_lane(int n, int first_block, int cases[$]);
    int list[$];
    bit open_burst;

    noc.set_latency(200);
    noc.w_ready_pct = 25;
    for (int k = 0; k < 2; k++)
      codec.send_read(compressed_read(6'd2, block_address(n, 4 * k), 4, "in flight at the reset"));
    codec.send_read(bypass_read(6'd4, BYPASS_BASE + 40'h8000, 8, "in flight at the reset"));
    for (int k = 0; k < 2; k++) begin
      list.delete();
      for (int j = 0; j < 4; j++)
        list.push_back(cases[(first_block + 4 * k + j) % cases.size()]);
      codec.send_write(compressed_write(6'd1, block_address(n, first_block + 4 * k), list, "in flight at the reset"));
    end
    codec.send_write(bypass_write(6'd3, BYPASS_BASE, 16, "open at the reset"));
    codec.send_write(bypass_write(6'd3, BYPASS_BASE + 40'h1000, 16, "second bypass at the reset"));

    open_burst = 1'b0;
    for (int i = 0; i < 2000 && !open_burst; i++) begin
      @(posedge clk);
      open_burst = noc.aw_open.size() > 0 && noc.aw_open[0].len > 3 && noc.w_data.size() > 0;
    end
    if (!open_burst)
      fail("no long NoC W burst open before the reset");
    noc.w_hold = 1'b1;
    noc.aw_hold = 1'b1;
    for (int i = 0; i < 400 && !m_axi_awvalid; i++)
      @(posedge clk);
    if (!m_axi_awvalid)
      fail("no NoC AW waiting before the reset");
    wait_every_lane_busy(400, "before the reset");
    if (noc.reads.size() == 0)
      fail("no NoC read outstanding before the reset");
  endtask

  // Run 6 with more than one lane: a core reset alone with every lane busy,
  // and a compressed write and read of four blocks each in the first cycle
  // after it, which take the lanes from lane 0 again
  task automatic core_reset_every_lane_busy();
    int cases[$];
    int list[$];
    codec_write first_write;
    codec_write next_write;
    codec_read first_read;
    bit [15:0] value;
    int limit;
    int release_edges;
    int raw_edges;

    setup_buffer(0, 3'b110);
    wait_configured();
    cases_of(3'b110, cases);
    for (int j = 0; j < 16; j++)
      list.push_back(cases[j % cases.size()]);
    write_cases(0, 0, list, 1'b1);
    read_blocks(0, 0, 16);
    load_every_lane(0, 16, cases);

    // Bypass reads still on their way to the NoC at the assertion
    for (int k = 0; k < 8; k++)
      codec.send_read(bypass_read(6'd4, BYPASS_BASE + 40'h9000 + 40'(32 * k), 1, "queued at the reset"));
    for (int i = 0; i < 400 && !(m_axi_arvalid && m_axi_arid[7:6] == 2'b00 && m_axi_araddr == BYPASS_BASE + 40'h9020); i++)
      @(posedge clk);
    if (!(m_axi_arvalid && m_axi_araddr == BYPASS_BASE + 40'h9020))
      fail("queued bypass reads never reached the NoC before the core reset");

    // Assert between edges
    #(period_ns * 0.3 * 1ns);
    $display("core reset at cycle %0d: %0d NoC bursts open, %0d reads out, AW waiting %0d, W offered %0d;%s",
             cycle, port_bursts, noc.reads.size(), m_axi_awvalid, m_axi_wvalid, lane_work());
    rst_n = 1'b0;
    repeat (6) @(posedge clk);
    noc.aw_hold = 1'b0;
    noc.w_hold = 1'b0;
    repeat (10) @(posedge clk);
    noc.w_ready_pct = 100;

    // Release between edges, with a compressed write and read offered in the
    // first cycle, and a bypass write behind them
    list.delete();
    for (int j = 0; j < 4; j++)
      list.push_back(cases[(j + 40) % cases.size()]);
    prefill(block_address(0, 32), 128 * 4);
    first_write = compressed_write(6'd7, block_address(0, 32), list, "first cycle after the core reset");
    first_read = compressed_read(6'd8, block_address(0, 4), 4, "first cycle after the core reset");
    next_write = bypass_write(6'd9, BYPASS_BASE + 40'h2000, 2, "behind the first accesses after the core reset");
    #(period_ns * 0.6 * 1ns);
    rst_n = 1'b1;
    codec.send_write(first_write);
    codec.send_read(first_read);
    codec.send_write(next_write);
    wait_write(first_write);
    wait_read(first_read);
    wait_write(next_write);
    expect_written(block_address(0, 32), list);
    foreach (list[j])
      check_block_memory(0, block_address(0, 32 + j), list[j], 1'b1);
    check_bypass_memory(next_write);

    // Late responses taken and dropped, the guard idle again
    limit = 0;
    while (!noc.idle() && limit < 3000) begin
      @(posedge clk);
      limit++;
    end
    if (!noc.idle())
      fail("NoC responses due at the core reset were not all taken");
    wait_port_drained(1, "after the responses due at the core reset");
    noc.restore_latency();

    // Bypass requests dropped inside the core by the reset never reach the NoC
    repeat (2) @(posedge clk);
    codec.bypass_aw[3].delete();
    codec.bypass_ar[4].delete();

    // Configuration kept, and every lane works again
    ring_read(10'd0, value);
    if (value != control_word(3'b110, 1'b1))
      fail($sformatf("descriptor 0 control reads %h after the core reset", value));
    ring_read(10'd1, value);
    if (value != desc_base[0][22:7])
      fail($sformatf("descriptor 0 base reads %h after the core reset", value));
    list.delete();
    for (int j = 0; j < 16; j++)
      list.push_back(cases[(j + 48) % cases.size()]);
    set_random_handshakes(80);
    write_cases(0, 40, list, 1'b1);
    read_blocks(0, 40, 16);
    read_blocks(0, 0, 16);

    // Test mode takes rst_n around the synchronizer, so the codec READYs
    // rise two edges sooner after the release
    wait_all();
    set_random_handshakes(100);
    core_reset_release_edges(1'b0, release_edges);
    core_reset_release_edges(1'b1, raw_edges);
    if (release_edges != 2 || raw_edges != 0)
      fail($sformatf("codec READYs rose %0d edges after a core reset release, %0d in test mode; want 2 and 0",
                     release_edges, raw_edges));
    read_blocks(0, 40, 16);
    core_resets_in_traffic(0, 6, cases);
  endtask

  // Run 12: both resets together with every lane busy, held until the NoC
  // side is reset. Its VALIDs are low from then on, the NoC is reset with
  // the block, and accesses offered in the first cycle after the release
  // pass through, since the descriptors are cleared.
  task automatic both_resets_every_lane_busy();
    int cases[$];
    int list[$];
    codec_write first_write;
    codec_read first_read;
    bit [9:0] addrs[$];
    bit [15:0] values[$];
    frame_t frame;

    setup_buffer(0, 3'b110);
    wait_configured();
    cases_of(3'b110, cases);
    for (int j = 0; j < 16; j++)
      list.push_back(cases[j % cases.size()]);
    write_cases(0, 0, list, 1'b1);
    read_blocks(0, 0, 16);
    load_every_lane(0, 16, cases);

    // Assert both between edges
    #(period_ns * 0.3 * 1ns);
    $display("both resets at cycle %0d: %0d NoC reads out, W offered %0d;%s", cycle, noc.reads.size(), m_axi_wvalid,
             lane_work());
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    noc.w_hold = 1'b0;
    noc.aw_hold = 1'b0;
    wait_noc_side_reset();
    repeat (2) @(posedge clk);
    foreach (codec.bypass_aw[i])
      codec.bypass_aw[i].delete();
    foreach (codec.bypass_ar[i])
      codec.bypass_ar[i].delete();
    foreach (desc_enabled[i])
      desc_enabled[i] = 1'b0;
    noc.restore_latency();
    noc.w_ready_pct = 100;
    repeat (5) begin
      @(posedge ring_clk);
      if (ring_out_valid)
        fail("ring_out_valid high with both resets asserted");
    end

    // Release both between ring edges, with a ring frame and codec accesses
    // offered in the first cycle after it
    #(2ns);
    ring_returned.delete();
    ring_send(1'b0, 4'd0, 1'b0, 10'd0, 16'hFFFF);
    first_write = bypass_write(6'd5, block_address(0, 300), 4, "first cycle after both resets");
    first_read = bypass_read(6'd6, block_address(0, 0), 4, "first cycle after both resets, raw payload");
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    codec.send_write(first_write);
    codec.send_read(first_read);
    wait_write(first_write);
    wait_read(first_read);
    if (!first_write.done || !first_read.done)
      fail("an access offered in the first cycle after both resets was not answered");
    check_bypass_memory(first_write);
    ring_wait();
    if (ring_returned.size() == 0) begin
      fail("ring read sent in the first cycle after both resets was lost");
    end else begin
      frame = ring_returned[$];
      if (frame.word0 != served_word0(1'b0, 10'd0) || frame.word1 != 16'h0000)
        fail($sformatf("ring read in the first cycle after both resets came back as %h %h", frame.word0,
                       frame.word1));
    end
    ring_returned.delete();
    wait_all();

    // Descriptors cleared, then compressed traffic on every lane again
    for (int r = 0; r < 10; r++)
      addrs.push_back(10'(r));
    ring_read_batch(addrs, values);
    foreach (values[i])
      if (values[i] != 0)
        fail($sformatf("register %0d reads %h after both resets", addrs[i], values[i]));
    setup_buffer(0, 3'b110);
    wait_configured();
    list.delete();
    for (int j = 0; j < 16; j++)
      list.push_back(cases[(j + 30) % cases.size()]);
    set_random_handshakes(80);
    write_cases(0, 48, list, 1'b1);
    read_blocks(0, 48, 16);
    read_blocks(0, 0, 16);
    every_descriptor();
  endtask

  // Descriptors 1 to 15 programmed beside descriptor 0, so that the core
  // reads all 16 enables. A block is written and read through each, and the
  // busy flags are read with exactly one write and one read in flight, of
  // two descriptors five apart.
  task automatic every_descriptor();
    int cases[$];
    codec_write writes[$];
    codec_read read;
    codec_write write;
    bit [15:0] value;
    bit [15:0] want;
    int other;

    for (int n = 1; n < 16; n++)
      setup_buffer(n, 3'((n % 2) << 2 | n % 3));
    wait_configured();
    for (int n = 0; n < 16; n++) begin
      cases_of(desc_config[n], cases);
      writes.push_back(compressed_write(6'(n), block_address(n, 0), '{cases[n % cases.size()], cases[(n + 1) % cases.size()]},
                                        "one of every descriptor"));
      codec.send_write(writes[$]);
      expect_written(block_address(n, 0), '{cases[n % cases.size()], cases[(n + 1) % cases.size()]});
    end
    wait_all();
    for (int n = 0; n < 16; n++) begin
      cases_of(desc_config[n], cases);
      check_block_memory(n, block_address(n, 0), cases[n % cases.size()], 1'b0);
      codec.send_read(compressed_read(6'(n), block_address(n, 0), 2, "one of every descriptor"));
    end
    wait_all();

    noc.set_latency(400);
    for (int n = 0; n < 16; n++) begin
      other = (n + 5) % 16;
      cases_of(desc_config[n], cases);
      write = compressed_write(6'd1, block_address(n, 2), '{cases[0]}, "only write of its descriptor");
      read = compressed_read(6'd2, block_address(other, 0), 1, "only read of its descriptor");
      codec.send_write(write);
      codec.send_read(read);
      while (codec.aw_queue.size() > 0 || codec.w_queue.size() > 0 || codec.ar_queue.size() > 0)
        @(posedge clk);
      want = 16'(1 << n) | 16'(1 << other);
      value = '0;
      for (int attempt = 0; attempt < 8 && value != want && !read.done; attempt++)
        ring_read(10'd256, value);
      if (value != want)
        fail($sformatf("busy flags read %h with a write of descriptor %0d and a read of %0d in flight, want %h", value,
                       n, other, want));
      wait_all();
      expect_written(block_address(n, 2), '{cases[0]});
    end
    noc.restore_latency();
  endtask

  // Run 7 with more than one lane: a ring reset alone with every lane busy.
  // The traffic in the core completes as compressed, and a codec write in
  // the first cycle after the release passes through.
  task automatic ring_reset_every_lane_busy();
    int cases[$];
    int list[$];
    int written[$];
    codec_write write;
    codec_write writes[$];
    codec_read reads[$];
    codec_read read;
    bit [9:0] addrs[$];
    bit [15:0] values[$];
    frame_t frame;

    setup_buffer(0, 3'b110);
    setup_buffer(1, 3'b000);
    wait_configured();
    cases_of(3'b110, cases);
    for (int j = 0; j < 16; j++)
      list.push_back(cases[j % cases.size()]);
    write_cases(0, 0, list, 1'b1);
    read_blocks(0, 0, 16);

    // Payload reads of every lane out at a slow NoC, and payload writes of
    // every lane held back
    noc.set_latency(300);
    for (int k = 0; k < 2; k++) begin
      reads.push_back(compressed_read(6'(2 + k), block_address(0, 4 * k), 4, "in flight at the ring reset"));
      codec.send_read(reads[$]);
    end
    for (int k = 0; k < 2; k++) begin
      list.delete();
      for (int j = 0; j < 4; j++)
        list.push_back(cases[(16 + 4 * k + j) % cases.size()]);
      foreach (list[j])
        written.push_back(list[j]);
      writes.push_back(compressed_write(6'd1, block_address(0, 16 + 4 * k), list, "in flight at the ring reset"));
      codec.send_write(writes[$]);
    end
    while (codec.aw_queue.size() > 0 || codec.w_queue.size() > 0 || codec.ar_queue.size() > 0)
      @(posedge clk);
    noc.aw_hold = 1'b1;
    wait_every_lane_busy(400, "before the ring reset");

    // Ring reset between ring edges, and a frame in the first cycle after it
    $display("ring reset at cycle %0d:%s", cycle, lane_work());
    @(posedge ring_clk);
    #(2.7ns);
    ring_rst_n = 1'b0;
    repeat (3) @(posedge ring_clk);
    #(2ns);
    ring_returned.delete();
    ring_send(1'b0, 4'd0, 1'b0, 10'd0, 16'hFFFF);
    ring_rst_n = 1'b1;

    // A codec write offered in the first cycle after the release passes through
    write = bypass_write(6'd4, block_address(0, 200), 4, "first cycle after the ring reset");
    write.strb.delete();
    for (int b = 0; b < 4; b++)
      write.strb.push_back('1);
    codec.send_write(write);
    repeat (20) @(posedge clk);
    noc.aw_hold = 1'b0;

    for (int i = 0; i < 20 && (ring_queue.size() > 0 || ring_in_flight.size() > 0); i++)
      @(posedge ring_clk);
    if (ring_in_flight.size() > 0 || ring_returned.size() == 0) begin
      fail("ring read sent in the first cycle after the ring reset was lost");
      ring_in_flight.delete();
    end else begin
      frame = ring_returned[$];
      if (frame.word0 != served_word0(1'b0, 10'd0) || frame.word1 != 16'h0000)
        fail($sformatf("ring read in the first cycle after the ring reset came back as %h %h", frame.word0,
                       frame.word1));
    end
    ring_returned.delete();

    // Traffic in the core completes as compressed
    foreach (writes[i])
      wait_write(writes[i]);
    expect_written(block_address(0, 16), written);
    foreach (reads[i])
      wait_read(reads[i]);
    wait_write(write);
    noc.restore_latency();
    foreach (written[j])
      check_block_memory(0, block_address(0, 16 + j), written[j], 1'b0);
    check_bypass_memory(write);

    // Descriptors cleared, later accesses pass through
    for (int n = 0; n < 2; n++)
      for (int r = 0; r < 10; r++)
        addrs.push_back(10'(16 * n + r));
    ring_read_batch(addrs, values);
    foreach (values[i])
      if (values[i] != 0)
        fail($sformatf("register %0d reads %h after the ring reset", addrs[i], values[i]));
    desc_enabled[0] = 1'b0;
    desc_enabled[1] = 1'b0;
    wait_enables(16'h0000);
    read = bypass_read(6'd5, block_address(0, 0), 4, "compressed block read raw");
    codec.send_read(read);
    read = bypass_read(6'd5, block_address(0, 200), 4, "bypass block read back");
    codec.send_read(read);
    write = bypass_write(6'd6, block_address(1, 0), 4, "write to a cleared buffer");
    codec.send_write(write);
    wait_all();
    check_bypass_memory(write);

    // Enabled again, compressed again on every lane
    setup_buffer(0, 3'b110);
    wait_configured();
    read_blocks(0, 0, 24);
    overlapping_resets(0, 3'b110, 1'b0);
    overlapping_resets(0, 3'b110, 1'b1);
    ring_reset_in_test_mode();
  endtask

  // Run 8: requests that meet

  task automatic test_hazards();
    int cases[$];
    int list[$];
    codec_write write;
    codec_write writes[$];
    codec_read read;
    codec_read reads[$];
    bit [39:0] addr;
    bit [15:0] value;
    bit busy_seen;
    int count;
    int staging_blocks;
    int fills;

    setup_buffer(0, 3'b101);
    wait_configured();
    cases_of(3'b101, cases);
    set_random_handshakes(85);
    for (int j = 0; j < 16; j++)
      list.push_back(cases[j]);
    write_cases(0, 0, list, 1'b1);

    // A read of a block while its header-line neighbour is written, with the
    // line first uncached (blocks 0 and 1) and then cached (blocks 4 and 5)
    for (int k = 0; k < 2; k++) begin
      addr = block_address(0, 4 * k);
      if (k == 1) begin
        read = compressed_read(6'd1, addr, 1, "cache the line");
        codec.send_read(read);
        wait_read(read);
      end
      read = compressed_read(6'd1, addr, 1, "read beside a neighbour's write");
      write = compressed_write(6'd2, addr + 128, '{cases[(40 + k) % cases.size()]}, "neighbour write");
      codec.send_read(read);
      codec.send_write(write);
      wait_read(read);
      wait_write(write);
      expect_written(addr + 128, '{cases[(40 + k) % cases.size()]});
      reads.delete();
      reads.push_back(compressed_read(6'd3, addr + 128, 1, "neighbour after its B"));
      codec.send_read(reads[0]);
      reads.push_back(compressed_read(6'd3, addr, 2, "both after the B"));
      codec.send_read(reads[1]);
      wait_all();
      check_block_memory(0, addr + 128, cases[(40 + k) % cases.size()], 1'b0);
    end

    // Two writes of one block back to back, with one ID and with two
    for (int k = 0; k < 2; k++) begin
      addr = block_address(0, 8 + k);
      writes.delete();
      writes.push_back(compressed_write(6'd4, addr, '{cases[(44 + k) % cases.size()]}, "first of two writes"));
      writes.push_back(compressed_write(6'(k == 0 ? 4 : 5), addr, '{cases[(46 + k) % cases.size()]}, "second of two writes"));
      codec.send_write(writes[0]);
      codec.send_write(writes[1]);
      wait_write(writes[0]);
      wait_write(writes[1]);
      expect_written(addr, '{cases[(46 + k) % cases.size()]});
      check_block_memory(0, addr, cases[(46 + k) % cases.size()], 1'b0);
      read = compressed_read(6'd6, addr, 1, "after two writes");
      codec.send_read(read);
      wait_all();
    end

    // A read and a write of one block in flight together, in both orders:
    // the read sees the whole old or the whole new block
    for (int k = 0; k < 2; k++) begin
      addr = block_address(0, 12 + k);
      write = compressed_write(6'd7, addr, '{cases[(50 + k) % cases.size()]}, "write meeting a read");
      read = compressed_read(6'd8, addr, 1, "read meeting a write");
      read.alt_data = read.exp_data;
      read.has_alt = 1'b1;
      for (int b = 0; b < 4; b++)
        read.exp_data[b] = block_beat(block_decoded[cases[(50 + k) % cases.size()]], b);
      if (k == 0) begin
        codec.send_write(write);
        codec.send_read(read);
      end else begin
        codec.send_read(read);
        codec.send_write(write);
      end
      wait_all();
      expect_written(addr, '{cases[(50 + k) % cases.size()]});
      read = compressed_read(6'd8, addr, 1, "after the meeting write");
      codec.send_read(read);
      wait_all();
    end

    // Three reads of one ID: the first misses, and the other two together
    // need every read-staging slot
    staging_blocks = 16 * lanes;
    read = compressed_read(6'd9, block_address(0, 1000), 1, "missing first read");
    codec.send_read(read);
    reads.delete();
    reads.push_back(compressed_read(6'd9, block_address(0, 1024), staging_blocks / 2, "half the staging"));
    codec.send_read(reads[0]);
    reads.push_back(compressed_read(6'd9, block_address(0, 1024 + staging_blocks / 2), staging_blocks / 2,
                                    "other half of the staging"));
    codec.send_read(reads[1]);
    wait_all();

    // A descriptor disabled in mid-traffic: busy set until its last
    // transaction answers, field writes refused meanwhile, later accesses
    // pass through, and an enable clears the header cache
    set_random_handshakes(100);
    noc.set_latency(400);
    list.delete();
    for (int j = 0; j < 4; j++)
      list.push_back(cases[(60 + j) % cases.size()]);
    writes.delete();
    writes.push_back(compressed_write(6'd10, block_address(0, 32), list, "in flight at the disable"));
    codec.send_write(writes[0]);
    reads.delete();
    reads.push_back(compressed_read(6'd11, block_address(0, 0), 4, "in flight at the disable"));
    codec.send_read(reads[0]);
    while (codec.aw_queue.size() > 0 || codec.w_queue.size() > 0 || codec.ar_queue.size() > 0)
      @(posedge clk);
    repeat (10) @(posedge clk);
    set_enable(0, 1'b0);
    busy_seen = 1'b0;
    for (int attempt = 0; attempt < 6 && !busy_seen; attempt++) begin
      ring_read(10'd256, value);
      busy_seen = value[0];
    end
    if (!busy_seen)
      fail("busy flag of descriptor 0 never read as set with its transactions in flight");
    ring_write(10'd1, 16'h7777);
    ring_check_writes();
    ring_read(10'd256, value);
    if (value[0]) begin
      ring_read(10'd1, value);
      if (value != desc_base[0][22:7])
        fail($sformatf("base of a busy descriptor changed to %h", value));
    end else begin
      $display("note: descriptor 0 was no longer busy at the field write");
    end
    wait_enables(16'h0000);
    write = bypass_write(6'd12, block_address(0, 40), 4, "after the disable");
    write.strb.delete();
    for (int b = 0; b < 4; b++)
      write.strb.push_back('1);
    codec.send_write(write);
    wait_all();
    noc.restore_latency();
    expect_written(block_address(0, 32), list);
    check_block_memory(0, block_address(0, 32), list[0], 1'b0);
    check_bypass_memory(write);
    for (int attempt = 0; attempt < 10; attempt++) begin
      ring_read(10'd256, value);
      if (!value[0])
        break;
    end
    if (value[0])
      fail("busy flag of descriptor 0 still set after its traffic completed");
    write_descriptor_fields(0, desc_base[0], desc_limit[0], desc_header[0]);
    ring_write(10'd0, control_word(desc_config[0], 1'b1));
    ring_check_writes();
    desc_enabled[0] = 1'b1;
    wait_configured();
    fills = noc.ar_log.size();
    read = compressed_read(6'd1, block_address(0, 4), 1, "after the enable");
    codec.send_read(read);
    wait_all();
    if (reads_from(header_base(0), header_base(0) + HEADER_STRIDE, fills) == 0)
      fail("a read after an enable did not fetch its header line again");

    test_header_writes_behind_fill(cases);
    test_fill_behind_header_write(cases);
    test_enable_during_fill(cases);
    test_enable_meets_fill_issue();
    test_more_groups_than_fills(cases);
    if (lanes > 1)
      test_lane_hazards(cases);

    // Overlapping descriptors: the lowest numbered one wins
    program_descriptor(2, buffer_base(3), buffer_base(3) + 40'h1000, header_base(2), 3'b000);
    program_descriptor(3, buffer_base(3), buffer_base(3) + BUFFER_SIZE, header_base(3), 3'b110);
    wait_configured();
    cases_of(3'b000, list);
    write = compressed_write(6'd13, buffer_base(3), '{list[3]}, "overlap, descriptor 2");
    codec.send_write(write);
    wait_write(write);
    expect_written(buffer_base(3), '{list[3]});
    check_block_memory(2, buffer_base(3), list[3], 1'b0);
    cases_of(3'b110, list);
    write = compressed_write(6'd13, buffer_base(3) + 40'h1000, '{list[5]}, "overlap, descriptor 3 only");
    codec.send_write(write);
    wait_write(write);
    expect_written(buffer_base(3) + 40'h1000, '{list[5]});
    check_block_memory(3, buffer_base(3) + 40'h1000, list[5], 1'b0);
    read = compressed_read(6'd13, buffer_base(3), 1, "overlap read, descriptor 2");
    codec.send_read(read);
    read = compressed_read(6'd13, buffer_base(3) + 40'h1000, 1, "overlap read, descriptor 3");
    codec.send_read(read);
    wait_all();

    test_tag_compare();
    write_stall();
  endtask

  // Wait for the header fill of a block's group to reach the NoC
  task automatic wait_fill_issued(int n, bit [39:0] addr, int ar_mark, string what);
    bit [39:0] group;
    group = header_address(n, addr) & ~40'h1F;
    for (int i = 0; i < 400 && reads_from(group, group + 32, ar_mark) == 0; i++)
      @(posedge clk);
    if (reads_from(group, group + 32, ar_mark) == 0)
      fail($sformatf("no header fill for %s", what));
  endtask

  // Header writes of a group stack up behind a fill of that group that the
  // NoC holds back. None may reach the NoC, and no codec B may leave, until
  // the fill's data has come back.
  task automatic test_header_writes_behind_fill(int cases[$]);
    localparam int FIRST = 160;
    localparam int WRITTEN = 6;
    codec_write writes[$];
    codec_read read;
    int list[$];
    bit [39:0] group;
    int aw_mark;
    int ar_mark;

    group = header_address(0, block_address(0, FIRST)) & ~40'h1F;
    for (int j = 0; j < WRITTEN; j++)
      list.push_back(cases[(70 + j) % cases.size()]);
    prefill(block_address(0, FIRST + 1), 128 * WRITTEN);

    noc.r_valid_pct = 0;
    ar_mark = noc.ar_log.size();
    aw_mark = noc.aw_log.size();
    read = compressed_read(6'd14, block_address(0, FIRST), 1, "block whose fill is held");
    codec.send_read(read);
    wait_fill_issued(0, block_address(0, FIRST), ar_mark, "the held group");

    writes.push_back(compressed_write(6'd15, block_address(0, FIRST + 1), list[0:3], "four blocks behind a fill"));
    codec.send_write(writes[0]);
    writes.push_back(compressed_write(6'd16, block_address(0, FIRST + 5), list[4:5], "two blocks behind a fill"));
    codec.send_write(writes[1]);
    for (int i = 0; i < 1000 && writes_to(block_address(0, FIRST + 1), block_address(0, FIRST + 1 + WRITTEN), aw_mark)
         < WRITTEN; i++)
      @(posedge clk);
    repeat (200) @(posedge clk);

    if (writes_to(group, group + 32, aw_mark) != 0)
      fail("a header write reached the NoC while a fill of its group was in flight");
    foreach (writes[i])
      if (writes[i].done)
        fail($sformatf("codec B of write %0d (%s) before its header writes", writes[i].tag, writes[i].note));

    noc.r_valid_pct = 100;
    wait_all();
    expect_written(block_address(0, FIRST + 1), list);
    foreach (list[j])
      check_block_memory(0, block_address(0, FIRST + 1 + j), list[j], 1'b1);
    read = compressed_read(6'd14, block_address(0, FIRST), WRITTEN + 2, "group after the held fill");
    codec.send_read(read);
    wait_all();
  endtask

  // A read that misses on a group while a header write of that group waits
  // for its B. The fill must wait for the B, which the NoC monitor checks, so
  // that it cannot bring back the line as it was before the write.
  task automatic test_fill_behind_header_write(int cases[$]);
    localparam int FIRST = 448;
    codec_write write;
    codec_read read;
    bit [39:0] group;
    int aw_mark;

    for (int k = 0; k < 2; k++) begin
      group = header_address(0, block_address(0, FIRST + 16 * k)) & ~40'h1F;
      aw_mark = noc.aw_log.size();
      write = compressed_write(6'd20, block_address(0, FIRST + 16 * k), '{cases[(100 + k) % cases.size()]},
                               "header write that a miss meets");
      codec.send_write(write);
      for (int i = 0; i < 2000 && writes_to(group, group + 32, aw_mark) == 0; i++)
        @(posedge clk);
      if (writes_to(group, group + 32, aw_mark) == 0)
        fail("no header write for the group that a miss meets");
      repeat (4 * k) @(posedge clk);
      read = compressed_read(6'd21, block_address(0, FIRST + 16 * k + 1), 1, "miss while a header write waits for its B");
      codec.send_read(read);
      wait_all();
      expect_written(block_address(0, FIRST + 16 * k), '{cases[(100 + k) % cases.size()]});
      read = compressed_read(6'd21, block_address(0, FIRST + 16 * k), 2, "group after the header write");
      codec.send_read(read);
      wait_all();
    end
  endtask

  // One-block reads of header groups of buffer 0, 16 blocks apart
  task automatic read_groups(int first_block, int groups[$], int id, ref codec_read reads[$]);
    foreach (groups[g]) begin
      reads.push_back(compressed_read(6'(id), block_address(0, first_block + 16 * groups[g]), 1,
                                      $sformatf("group %0d", groups[g])));
      codec.send_read(reads[$]);
    end
  endtask

  task automatic wait_fills_issued(int first_block, int groups[$], int ar_mark);
    foreach (groups[g])
      wait_fill_issued(0, block_address(0, first_block + 16 * groups[g]), ar_mark,
                       $sformatf("group %0d", groups[g]));
  endtask

  // Each group read again once the walk is over, and fetched exactly once
  task automatic check_fetched_once(int first_block, int groups[$], string when);
    codec_read reads[$];
    bit [39:0] group;
    int ar_mark;

    repeat (300) @(posedge clk);
    ar_mark = noc.ar_log.size();
    read_groups(first_block, groups, 17, reads);
    wait_all();
    foreach (groups[g]) begin
      group = header_address(0, block_address(0, first_block + 16 * groups[g])) & ~40'h1F;
      if (reads_from(group, group + 32, ar_mark) != 1)
        fail($sformatf("group %0d fetched %0d times %s, want once", groups[g], reads_from(group, group + 32, ar_mark),
                       when));
    end
  endtask

  // Descriptors enabled while fills are in flight. Each fill still serves
  // its read, but the cache is cleared, so every group is fetched again. The
  // first time the fills in flight take the lowest slots. The second time
  // they are issued behind two fills that finish first, so they take the
  // next slots while the lowest ones are idle.
  task automatic test_enable_during_fill(int cases[$]);
    localparam int FIRST = 192;
    codec_write write;
    codec_read reads[$];
    codec_read slow[$];
    bit [39:0] addr;
    int ar_mark;
    longint beats_mark;

    for (int g = 0; g < 6; g++) begin
      addr = block_address(0, FIRST + 16 * g);
      write = compressed_write(6'd17, addr, '{cases[(80 + g) % cases.size()]}, "one block a group");
      codec.send_write(write);
      expect_written(addr, '{cases[(80 + g) % cases.size()]});
    end
    wait_all();

    // Two fills held in flight across the enable
    noc.r_valid_pct = 0;
    ar_mark = noc.ar_log.size();
    read_groups(FIRST, '{0, 1}, 17, reads);
    wait_fills_issued(FIRST, '{0, 1}, ar_mark);
    setup_buffer(1, 3'b010);
    wait_enables(enabled_mask());
    noc.r_valid_pct = 100;
    wait_all();
    check_fetched_once(FIRST, '{0, 1}, "after an enable during their fills");

    // Two fills that finish, then two slow ones across the enable
    set_enable(1, 1'b0);
    wait_enables(enabled_mask());
    reads.delete();
    ar_mark = noc.ar_log.size();
    beats_mark = fill_beats;
    read_groups(FIRST, '{2, 3}, 17, reads);
    wait_fills_issued(FIRST, '{2, 3}, ar_mark);
    noc.set_latency(1500);
    read_groups(FIRST, '{4, 5}, 18, slow);
    wait_fills_issued(FIRST, '{4, 5}, ar_mark);
    noc.restore_latency();
    for (int i = 0; i < 400 && fill_beats < beats_mark + 2; i++)
      @(posedge clk);
    repeat (30) @(posedge clk);
    set_enable(1, 1'b1);
    wait_enables(enabled_mask());
    foreach (slow[i])
      if (slow[i].done)
        fail($sformatf("read %0d (%s) was answered before the enable it should cross", slow[i].tag, slow[i].note));
    wait_all();
    check_fetched_once(FIRST, '{2, 3, 4, 5}, "after an enable during two of their fills");
  endtask

  // An enable that lands in the cycle in which a fill leaves the header
  // cache. Two bypass ARs fill the NoC AR slice and the held fill waits
  // behind them. The NoC takes one AR per round, one cycle later against the
  // enable each round. A fill that leaves in or before the enable's cycle may
  // hold the old table, so it is not installed, and its group is fetched
  // again when read after the walk. A fill that leaves later is installed.
  //
  // The first sweep holds fill slot 1 and allocates slot 0 behind it, whose
  // fill leaves after the enable, so its group must hit. Above one lane a
  // second sweep holds slot 3 behind three fills whose data the NoC keeps
  // back. Each slot's stale mark has a compare of its own, so both sweeps
  // must find the same rounds fetched again, and the rounds must reach both
  // sides of the enable's cycle.
  task automatic test_enable_meets_fill_issue();
    bit slot1_again[$];
    bit slot3_again[$];
    string pattern;
    int rounds_again;

    enable_meets_fill_rounds(1, slot1_again);
    if (lanes == 1)
      return;

    enable_meets_fill_rounds(3, slot3_again);
    rounds_again = 0;
    foreach (slot1_again[r]) begin
      pattern = {pattern, slot1_again[r] ? "F" : "h"};
      rounds_again += int'(slot1_again[r]);
    end
    $display("enable rounds: held group fetched again (F) or hit (h) after the walk: %s", pattern);
    if (rounds_again == 0 || rounds_again == slot1_again.size())
      fail($sformatf("the enable rounds no longer meet the enable's cycle: %s", pattern));
    foreach (slot1_again[r])
      if (slot3_again[r] != slot1_again[r])
        fail($sformatf("round %0d: the group held in fill slot 3 was %s after the walk, in slot 1 %s", r,
                       outcome_after_walk(slot3_again[r]), outcome_after_walk(slot1_again[r])));
  endtask

  function automatic string outcome_after_walk(bit fetched_again);
    return fetched_again ? "fetched again" : "a hit";
  endfunction

  // Rounds start 357 ring cycles apart, 5,000 clk cycles, so that both
  // clocks are in the same phase and the enable reaches the cache the same
  // number of cycles after every start. At the NoC's default latency the
  // held fill leaves in the enable's cycle in round 3.
  task automatic enable_meets_fill_rounds(int held_slot, ref bit fetched_again[$]);
    localparam int FIRST = 7680;
    localparam int SLOT3_FIRST = 8016;
    localparam int ROUNDS = 7;
    localparam int ROUND_RING_CYCLES = 357;
    localparam int FIRST_OFFSET = 41;
    codec_read below[$];
    codec_read ahead [2];
    codec_read held;
    codec_read behind;
    codec_read again;
    bit [39:0] group;
    int ar_mark;
    int held_mark;
    int index;

    for (int r = 0; r < ROUNDS; r++) begin
      set_enable(1, 1'b0);
      wait_enables(enabled_mask());
      repeat (20) @(posedge clk);

      // Slots below the held one busy
      below.delete();
      ar_mark = noc.ar_log.size();
      if (held_slot == 1) begin
        below.push_back(compressed_read(6'd23, block_address(0, FIRST + 48 * r), 1, "group ahead of the held fill"));
      end else begin
        noc.r_valid_pct = 0;
        for (int s = 0; s < 3; s++)
          below.push_back(compressed_read(6'(20 + s), block_address(0, SLOT3_FIRST + 16 * s), 1,
                                          "group ahead of the held fill, data held"));
      end
      foreach (below[s]) begin
        codec.send_read(below[s]);
        wait_fill_issued(0, below[s].addr, ar_mark, "a group ahead of the held fill");
      end
      noc.ar_ready_pct = 0;
      held_mark = noc.ar_log.size();
      for (int b = 0; b < 2; b++) begin
        ahead[b] = bypass_read(6'(26 + b), 40'h20_0000_0000 + 40'(64 * b), 1, "bypass read ahead of the held fill");
        codec.send_read(ahead[b]);
      end
      repeat (20) @(posedge clk);
      if (held_slot == 1)
        held = compressed_read(6'd24, block_address(0, FIRST + 48 * r + 16), 1, "group of the fill met by the enable");
      else
        held = compressed_read(6'd24, block_address(0, SLOT3_FIRST + 48 + 16 * r), 1,
                               "group of the fill met by the enable");
      codec.send_read(held);
      if (held_slot == 1) begin
        wait_read(below[0]);
        repeat (10) @(posedge clk);
        behind = compressed_read(6'd25, block_address(0, FIRST + 48 * r + 32), 1, "group of the fill behind it");
        codec.send_read(behind);
      end
      repeat (30) @(posedge clk);

      // Enable, and one AR taken at this round's offset
      do
        @(posedge ring_clk);
      while (ring_cycle % ROUND_RING_CYCLES != 0);
      fork
        set_enable(1, 1'b1);
        begin
          repeat (FIRST_OFFSET + r) @(posedge clk);
          noc.ar_ready_pct = 100;
          @(posedge clk);
          noc.ar_ready_pct = 0;
        end
      join
      repeat (200) @(posedge clk);
      noc.ar_ready_pct = 100;
      noc.r_valid_pct = 100;
      wait_all();

      // Slots as planned
      foreach (below[s]) begin
        group = header_address(0, below[s].addr) & ~40'h1F;
        for (index = ar_mark; index < noc.ar_log.size() && noc.ar_log[index].addr != group; index++);
        if (held_slot == 3 && (index == noc.ar_log.size() || noc.ar_log[index].id != 8'hC0 + 8'(s)))
          fail($sformatf("round %0d: group %0d ahead of the held fill was not fetched by fill slot %0d", r, s, s));
      end
      group = header_address(0, held.addr) & ~40'h1F;
      for (index = held_mark; index < noc.ar_log.size() && noc.ar_log[index].addr != group; index++);
      if (index == noc.ar_log.size() || noc.ar_log[index].id != 8'hC0 + 8'(held_slot))
        fail($sformatf("round %0d: the held group was not fetched by fill slot %0d", r, held_slot));
      if (held_slot == 1) begin
        group = header_address(0, behind.addr) & ~40'h1F;
        for (index = held_mark; index < noc.ar_log.size() && noc.ar_log[index].addr != group; index++);
        if (index == noc.ar_log.size() || noc.ar_log[index].id != 8'hC0)
          fail($sformatf("round %0d: the group behind the held fill was not fetched by fill slot 0", r));
      end

      // Past the walk, the later group hits
      wait_enables(enabled_mask());
      repeat (300) @(posedge clk);
      if (held_slot == 1) begin
        ar_mark = noc.ar_log.size();
        again = compressed_read(6'd25, behind.addr, 1, "group fetched after the enable, read again");
        codec.send_read(again);
        wait_all();
        if (reads_from(group, group + 32, ar_mark) != 0)
          fail($sformatf("round %0d: a group fetched after an enable missed when read again", r));
      end

      // The held group, fetched again only if its fill counted as stale
      if (lanes > 1) begin
        group = header_address(0, held.addr) & ~40'h1F;
        ar_mark = noc.ar_log.size();
        again = compressed_read(6'd25, held.addr, 1, "group of the fill met by the enable, read again");
        codec.send_read(again);
        wait_all();
        fetched_again.push_back(reads_from(group, group + 32, ar_mark) != 0);
      end
    end
  endtask

  // Reads that miss in six header groups at once, more than there are fill
  // slots. Each group must still be fetched exactly once.
  task automatic test_more_groups_than_fills(int cases[$]);
    localparam int FIRST = 320;
    localparam int GROUPS = 6;
    codec_write write;
    codec_read reads[$];
    bit [39:0] addr;
    bit [39:0] group;
    int ar_mark;

    for (int g = 0; g < GROUPS; g++) begin
      addr = block_address(0, FIRST + 16 * g);
      write = compressed_write(6'd18, addr, '{cases[(90 + g) % cases.size()]}, "one block a group");
      codec.send_write(write);
      expect_written(addr, '{cases[(90 + g) % cases.size()]});
    end
    wait_all();

    noc.r_valid_pct = 0;
    ar_mark = noc.ar_log.size();
    for (int g = 0; g < GROUPS; g++) begin
      reads.push_back(compressed_read(6'd19, block_address(0, FIRST + 16 * g), 1, $sformatf("group %0d", g)));
      codec.send_read(reads[$]);
    end
    repeat (200) @(posedge clk);
    noc.r_valid_pct = 100;
    wait_all();
    for (int g = 0; g < GROUPS; g++) begin
      group = header_address(0, block_address(0, FIRST + 16 * g)) & ~40'h1F;
      if (reads_from(group, group + 32, ar_mark) != 1)
        fail($sformatf("header group %0d fetched %0d times, want once", g, reads_from(group, group + 32, ar_mark)));
    end

    // The six groups lie in different sets, so all are still cached
    ar_mark = noc.ar_log.size();
    for (int g = 0; g < GROUPS; g++) begin
      reads.push_back(compressed_read(6'd19, block_address(0, FIRST + 16 * g), 1, $sformatf("group %0d again", g)));
      codec.send_read(reads[$]);
    end
    wait_all();
    if (reads_from(header_base(0), header_base(0) + HEADER_STRIDE, ar_mark) != 0)
      fail("a header group read a second time missed in the cache");
  endtask

  // Cases that only more than one lane reaches: blocks in flight on
  // different lanes meet in the conflict table, more header groups miss at
  // once than there are fill slots, the NoC R channel carries every lane's
  // payloads beside the fills and bypass data, and bursts start on every lane
  task automatic test_lane_hazards(int cases[$]);
    writes_turns_apart(cases);
    reads_meet_writes(cases);
    group_on_every_lane(cases);
    fills_on_every_lane(cases);
    turns_past_lane_zero(cases);
    table_under_writes(cases);
    fills_behind_header_writes(cases);
    kinds_on_new_ids();
    writes_behind_held_aw(cases);
  endtask

  // Two writes of one block, d turns apart, so that the second goes to lane
  // (first + d) mod LANES while the first is in flight. Memory ends with the
  // second. The blocks between the pairs were never written and read as zero.
  task automatic writes_turns_apart(int cases[$]);
    localparam int FIRST = 5000;
    codec_write writes[$];
    int target;

    for (int d = 1; d <= 5; d++) begin
      target = FIRST + 8 * d;
      writes.push_back(compressed_write(6'd4, block_address(0, target), '{cases[(110 + d) % cases.size()]},
                                        $sformatf("first of two writes %0d turns apart", d)));
      for (int f = 1; f < d; f++)
        writes.push_back(compressed_write(6'(5 + f % 2), block_address(0, target + f),
                                          '{cases[(120 + 8 * d + f) % cases.size()]}, "write between the two"));
      writes.push_back(compressed_write(6'(d % 2 == 0 ? 4 : 5), block_address(0, target),
                                        '{cases[(130 + d) % cases.size()]},
                                        $sformatf("second of two writes %0d turns apart", d)));
    end
    foreach (writes[i])
      codec.send_write(writes[i]);
    wait_all();
    for (int d = 1; d <= 5; d++) begin
      target = FIRST + 8 * d;
      for (int f = 1; f < d; f++) begin
        expect_written(block_address(0, target + f), '{cases[(120 + 8 * d + f) % cases.size()]});
        check_block_memory(0, block_address(0, target + f), cases[(120 + 8 * d + f) % cases.size()], 1'b0);
      end
      expect_written(block_address(0, target), '{cases[(130 + d) % cases.size()]});
      check_block_memory(0, block_address(0, target), cases[(130 + d) % cases.size()], 1'b0);
    end
    read_blocks(0, FIRST + 8, 40);
  endtask

  // Four-block writes, each met by single-block reads of its blocks, one on
  // every lane. A read returns the whole old or the whole new block. Then
  // one block is read on every lane at once.
  task automatic reads_meet_writes(int cases[$]);
    localparam int FIRST = 5100;
    int list[$];
    codec_write write;
    codec_read read;
    codec_read reads[$];

    for (int j = 0; j < 16; j++)
      list.push_back(cases[(140 + j) % cases.size()]);
    write_cases(0, FIRST, list, 1'b0);

    set_random_handshakes(85);
    for (int k = 0; k < 4; k++) begin
      list.delete();
      for (int j = 0; j < 4; j++)
        list.push_back(cases[(160 + 4 * k + j) % cases.size()]);
      write = compressed_write(6'(10 + k), block_address(0, FIRST + 4 * k), list, "write met by reads");
      codec.send_write(write);
      for (int j = 0; j < 4; j++) begin
        read = compressed_read(6'(14 + j), block_address(0, FIRST + 4 * k + j), 1, "read meeting a write");
        read.alt_data = read.exp_data;
        read.has_alt = 1'b1;
        for (int b = 0; b < 4; b++)
          read.exp_data[b] = block_beat(block_decoded[list[j]], b);
        codec.send_read(read);
      end
    end
    wait_all();
    for (int k = 0; k < 4; k++) begin
      list.delete();
      for (int j = 0; j < 4; j++)
        list.push_back(cases[(160 + 4 * k + j) % cases.size()]);
      expect_written(block_address(0, FIRST + 4 * k), list);
    end
    set_random_handshakes(100);

    // One block read on every lane at once, and in a burst beside them
    for (int j = 0; j < 4; j++) begin
      reads.push_back(compressed_read(6'(14 + j % 2), block_address(0, FIRST + 5), 1, "one block on every lane"));
      codec.send_read(reads[$]);
    end
    reads.push_back(compressed_read(6'd16, block_address(0, FIRST + 4), 4, "burst over the block"));
    codec.send_read(reads[$]);
    read_blocks(0, FIRST, 16);
  endtask

  // The blocks of one header group in flight together on every lane, the
  // even ones read while the odd ones are written, first with the group
  // uncached and then cached. Each read returns its own block, and no
  // header update is lost.
  task automatic group_on_every_lane(int cases[$]);
    localparam int FIRST = 5200;
    int list[$];
    int group_first;
    codec_read read;

    for (int k = 0; k < 2; k++) begin
      group_first = FIRST + 16 * k;
      list.delete();
      for (int j = 0; j < 16; j++)
        list.push_back(cases[(170 + j) % cases.size()]);
      write_cases(0, group_first, list, 1'b0);
      if (k == 1)
        read_blocks(0, group_first, 16);
      for (int j = 0; j < 16; j++) begin
        if (j % 2 == 0) begin
          read = compressed_read(6'(20 + j % 4), block_address(0, group_first + j), 1, "even block of a group");
          codec.send_read(read);
        end else begin
          codec.send_write(compressed_write(6'd24, block_address(0, group_first + j),
                                            '{cases[(190 + j) % cases.size()]}, "odd block of a group"));
        end
      end
      wait_all();
      for (int j = 1; j < 16; j += 2) begin
        expect_written(block_address(0, group_first + j), '{cases[(190 + j) % cases.size()]});
        check_block_memory(0, block_address(0, group_first + j), cases[(190 + j) % cases.size()], 1'b0);
      end
      read_blocks(0, group_first, 16);
    end
  endtask

  // More header groups miss at once than there are fill slots, each read as
  // a four-block burst over the four lanes and once more by a single block
  // that joins the fill. The NoC returns payload beats, fill beats and
  // bypass data interleaved beat by beat. Each group is fetched once.
  task automatic fills_on_every_lane(int cases[$]);
    localparam int FIRST = 5600;
    localparam int GROUPS = 10;
    int list[$];
    bit [39:0] group;
    bit [39:0] bypass_addr;
    int ar_mark;

    for (int g = 0; g < GROUPS; g++) begin
      list.delete();
      for (int j = 0; j < 4; j++)
        list.push_back(cases[(200 + 4 * g + j) % cases.size()]);
      codec.send_write(compressed_write(6'd25, block_address(0, FIRST + 16 * g), list, "four blocks of a group"));
      expect_written(block_address(0, FIRST + 16 * g), list);
      bypass_addr = BYPASS_BASE + 40'h3_0000 + 40'(4096 * g);
      for (int b = 0; b < 8; b++)
        noc.poke_line(bypass_addr + 40'(32 * b), random_line());
    end
    wait_all();

    noc.interleave = 1'b1;
    noc.reorder = 1'b1;
    noc.r_valid_pct = 80;
    ar_mark = noc.ar_log.size();
    for (int g = 0; g < GROUPS; g++) begin
      codec.send_read(compressed_read(6'(26 + g % 2), block_address(0, FIRST + 16 * g), 4, "group over four lanes"));
      codec.send_read(compressed_read(6'd28, block_address(0, FIRST + 16 * g + 2), 1, "block joining its fill"));
      if (g % 3 == 0)
        codec.send_read(bypass_read(6'd29, BYPASS_BASE + 40'h3_0000 + 40'(4096 * g), 8, "bypass among fills"));
    end
    wait_all();
    noc.interleave = 1'b0;
    noc.reorder = 1'b0;
    noc.r_valid_pct = 100;
    for (int g = 0; g < GROUPS; g++) begin
      group = header_address(0, block_address(0, FIRST + 16 * g)) & ~40'h1F;
      if (reads_from(group, group + 32, ar_mark) != 1)
        fail($sformatf("header group %0d of four lanes fetched %0d times, want once", g,
                       reads_from(group, group + 32, ar_mark)));
    end
  endtask

  function automatic beat_t random_line();
    beat_t line;
    for (int i = 0; i < 8; i++)
      line[32*i +: 32] = $urandom();
    return line;
  endfunction

  // Write and read bursts of 1, 2, 3, 5 and 7 blocks, so that bursts start
  // on every lane and wrap past the last
  task automatic turns_past_lane_zero(int cases[$]);
    localparam int FIRST = 5800;
    int lengths[5] = '{1, 2, 3, 5, 7};
    int list[$];
    int position;

    position = 0;
    foreach (lengths[i]) begin
      list.delete();
      for (int j = 0; j < lengths[i]; j++)
        list.push_back(cases[(230 + position + j) % cases.size()]);
      codec.send_write(compressed_write(6'(30 + i), block_address(0, FIRST + position), list,
                                        $sformatf("%0d-block burst", lengths[i])));
      expect_written(block_address(0, FIRST + position), list);
      position += lengths[i];
    end
    wait_all();
    position = 0;
    for (int i = 4; i >= 0; i--) begin
      codec.send_read(compressed_read(6'(35 + i % 2), block_address(0, FIRST + position), lengths[i],
                                      $sformatf("%0d-block read", lengths[i])));
      position += lengths[i];
    end
    wait_all();
  endtask

  // Writes that keep the conflict table full behind a slow NoC write
  // response, with reads of other blocks among them. The reads must still
  // find entries and complete.
  task automatic table_under_writes(int cases[$]);
    localparam int FIRST = 6000;
    localparam int BURSTS = 24;
    int list[$];
    codec_read reads[$];
    longint longest = 0;

    for (int j = 0; j < 16; j++)
      list.push_back(cases[(250 + j) % cases.size()]);
    write_cases(0, FIRST + 128, list, 1'b0);

    noc.write_latency = 160;
    for (int k = 0; k < BURSTS; k++) begin
      list.delete();
      for (int j = 0; j < 4; j++)
        list.push_back(cases[(270 + 4 * k + j) % cases.size()]);
      codec.send_write(compressed_write(6'(40 + k % 4), block_address(0, FIRST + 4 * k), list, "write filling the table"));
      expect_written(block_address(0, FIRST + 4 * k), list);
      if (k % 3 == 2) begin
        reads.push_back(compressed_read(6'(44 + k % 2), block_address(0, FIRST + 128 + 2 * (k % 8)), 2,
                                        "read among table-filling writes"));
        codec.send_read(reads[$]);
      end
    end
    wait_all();
    noc.restore_latency();
    foreach (reads[i])
      if (reads[i].last_r_cycle - reads[i].ar_cycle > longest)
        longest = reads[i].last_r_cycle - reads[i].ar_cycle;
    $display("reads among table-filling writes took at most %0d cycles", longest);
    for (int k = 0; k < 4 * BURSTS; k += 7)
      check_block_memory(0, block_address(0, FIRST + k), cases[(270 + k) % cases.size()], 1'b0);
    read_blocks(0, FIRST, 4 * BURSTS);
  endtask

  // Fills behind header writes in every entry that writes take. Round r
  // sends 4r writes ahead, so that the next four take entries 4r to 4r + 3,
  // each to a header group of its own. A read that misses on each of the
  // four groups follows as soon as the group's header write has left, and
  // no fill may leave before that write's B, which the NoC monitor checks.
  // Fills are checked one at a time in order, so a fill waits for the B
  // ahead of its own, and the NoC spaces its B responses 25 cycles apart,
  // so that each fill is checked while its own header write is out.
  task automatic fills_behind_header_writes(int cases[$]);
    localparam int FIRST = 6400;
    localparam int AHEAD = 7500;
    localparam int ROUNDS = 12;
    bit [39:0] header;
    int aw_mark;

    noc.write_latency = 150;
    noc.b_gap = 25;
    for (int r = 0; r < ROUNDS; r++) begin
      aw_mark = noc.aw_log.size();
      for (int j = 0; j < 4 * r; j++) begin
        codec.send_write(compressed_write(6'(50 + j % 4), block_address(0, AHEAD + j), '{cases[j % cases.size()]},
                                          "write ahead of the entries under test"));
        expect_written(block_address(0, AHEAD + j), '{cases[j % cases.size()]});
      end
      for (int g = 4 * r; g < 4 * r + 4; g++) begin
        codec.send_write(compressed_write(6'(54 + g % 2), block_address(0, FIRST + 16 * g),
                                          '{cases[(300 + g) % cases.size()]}, "header write that a miss meets"));
        expect_written(block_address(0, FIRST + 16 * g), '{cases[(300 + g) % cases.size()]});
      end
      for (int g = 4 * r; g < 4 * r + 4; g++) begin
        header = header_address(0, block_address(0, FIRST + 16 * g));
        for (int i = 0; i < 6000 && writes_to(header, header + 2, aw_mark) == 0; i++)
          @(posedge clk);
        if (writes_to(header, header + 2, aw_mark) == 0)
          fail($sformatf("no header write of group %0d reached the NoC", g));
        codec.send_read(compressed_read(6'(56 + g % 2), block_address(0, FIRST + 16 * g + 1), 1,
                                        "miss behind a header write"));
      end
      wait_all();
    end
    noc.restore_latency();
    noc.b_gap = 0;
    for (int g = 0; g < 4 * ROUNDS; g++)
      codec.send_read(compressed_read(6'(56 + g % 2), block_address(0, FIRST + 16 * g), 2, "group after its header write"));
    wait_all();
  endtask

  // Reads of both kinds on one ID, the second right behind the first while
  // the ID has no other read out, so that its entry is new, and two new IDs
  // taken in consecutive cycles. The later kind must wait for the earlier.
  // The NoC returns reads out of order and beat by beat, so one that went
  // early would come back early.
  task automatic kinds_on_new_ids();
    localparam int FIRST = 5100;
    bit [39:0] addr;
    bit [5:0] first;
    bit [5:0] second;

    noc.reorder = 1'b1;
    noc.interleave = 1'b1;
    noc.r_valid_pct = 60;

    // A bypass read on a new ID taken in the first cycle it reaches the
    // head, in each of the ID entries 1 to 7 in turn, with a compressed
    // read of that ID behind it. A compressed read and n - 1 long bypass
    // reads on n IDs hold entries 0 to n - 1, and a compressed read that
    // waits at the head behind another burst of the first ID lets the bypass
    // read behind it be taken at once. That read is 64 beats long and two
    // more share the NoC R channel with it, so that it takes far longer than
    // the compressed read.
    for (int n = 1; n < 8; n++) begin
      addr = BYPASS_BASE + 40'h5_0000 + 40'(8192 * n);
      for (int b = 0; b < 256; b++)
        noc.poke_line(addr + 40'(32 * b), random_line());
      codec.send_read(compressed_read(6'd40, block_address(0, FIRST), 1, "holding an ID entry"));
      for (int i = 1; i < n; i++)
        codec.send_read(bypass_read(6'(40 + i), addr + 40'(2048 + 512 * i), 16, "holding an ID entry"));
      codec.send_read(compressed_read(6'd40, block_address(0, FIRST + 8), 4, "burst ahead"));
      codec.send_read(compressed_read(6'd40, block_address(0, FIRST + 4), 1, "compressed that waits at the head"));
      codec.send_read(bypass_read(6'(48 + n), addr, 64, "bypass on a new ID in its first cycle"));
      codec.send_read(compressed_read(6'(48 + n), block_address(0, FIRST + 8), 1, "compressed behind that bypass"));
      for (int i = 0; i < 2; i++)
        codec.send_read(bypass_read(6'(62 + i), addr + 40'(2048 + 512 * (8 + i)), 16, "sharing the NoC R channel"));
      wait_all();
    end

    for (int k = 0; k < 4; k++) begin
      first = 6'(56 + 2 * k);
      second = 6'(57 + 2 * k);
      addr = BYPASS_BASE + 40'h4_0000 + 40'(4096 * k);
      for (int b = 0; b < 16; b++) begin
        noc.poke_line(addr + 40'(32 * b), random_line());
        noc.poke_line(addr + 40'h800 + 40'(32 * b), random_line());
      end
      codec.send_read(compressed_read(first, block_address(0, FIRST + k), 1, "compressed on a new ID"));
      codec.send_read(compressed_read(second, block_address(0, FIRST + 4 + k), 1, "compressed on a second new ID"));
      codec.send_read(bypass_read(second, addr, 16, "bypass behind compressed"));
      codec.send_read(bypass_read(first, addr + 40'h800, 8, "bypass behind compressed"));
      wait_all();
      codec.send_read(bypass_read(second, addr, 16, "bypass on a new ID"));
      codec.send_read(bypass_read(first, addr + 40'h800, 16, "bypass on a second new ID"));
      codec.send_read(compressed_read(first, block_address(0, FIRST + 8 + k), 1, "compressed behind bypass"));
      codec.send_read(compressed_read(second, block_address(0, FIRST + 12 + k), 1, "compressed behind bypass"));
      wait_all();
    end
    noc.reorder = 1'b0;
    noc.interleave = 1'b0;
    noc.r_valid_pct = 100;
  endtask

  // Payload AWs held at the NoC while four-block writes keep coming, until
  // the codec W channel stops with every lane holding blocks. Nothing may be
  // lost or overwritten once the NoC takes AWs again.
  task automatic writes_behind_held_aw(int cases[$]);
    localparam int FIRST = 7300;
    localparam int BURSTS = 32;
    int list[$];
    longint beats_start;
    longint beats_mark;

    noc.aw_hold = 1'b1;
    prefill(block_address(0, FIRST), 128 * 4 * BURSTS);
    beats_start = codec.w_compressed_beats;
    for (int k = 0; k < BURSTS; k++) begin
      list.delete();
      for (int j = 0; j < 4; j++)
        list.push_back(cases[(340 + 4 * k + j) % cases.size()]);
      codec.send_write(compressed_write(6'(60 + k % 4), block_address(0, FIRST + 4 * k), list, "write behind a held AW"));
      expect_written(block_address(0, FIRST + 4 * k), list);
    end
    repeat (300) @(posedge clk);
    beats_mark = codec.w_compressed_beats;
    repeat (300) @(posedge clk);
    $display("%0d of %0d codec W beats taken with the NoC AW held, %0d of them in the last 300 cycles",
             codec.w_compressed_beats - beats_start, 16 * BURSTS, codec.w_compressed_beats - beats_mark);
    noc.aw_hold = 1'b0;
    wait_all();
    for (int k = 0; k < 4 * BURSTS; k++)
      check_block_memory(0, block_address(0, FIRST + k), cases[(340 + k) % cases.size()], 1'b1);
    read_blocks(0, FIRST, 4 * BURSTS);
  endtask

  // Header lines of one cache set whose tags differ in a single bit. Block
  // 2048 of a buffer has its header 4 KB above that of block 0, so the two
  // share a set and their tags differ in bit 12 of the header address only.
  // Four buffers give four such pairs, and four fills of the upper lines
  // take all four ways whatever the round-robin state.
  task automatic test_tag_compare();
    int cases[$];
    codec_write write;
    codec_read read;
    int fills;

    for (int n = 4; n < 8; n++)
      setup_buffer(n, 3'b101);
    wait_configured();
    cases_of(3'b101, cases);

    for (int n = 4; n < 8; n++) begin
      write = compressed_write(6'd1, block_address(n, 0), '{cases[(2 * n) % cases.size()]}, "lower line");
      codec.send_write(write);
      write = compressed_write(6'd2, block_address(n, 2048), '{cases[(2 * n + 1) % cases.size()]}, "upper line");
      codec.send_write(write);
      wait_all();
      expect_written(block_address(n, 0), '{cases[(2 * n) % cases.size()]});
      expect_written(block_address(n, 2048), '{cases[(2 * n + 1) % cases.size()]});
    end

    // Upper lines into the four ways
    for (int n = 4; n < 8; n++) begin
      fills = noc.ar_log.size();
      read = compressed_read(6'd3, block_address(n, 2048), 1, "upper line fill");
      codec.send_read(read);
      wait_all();
      if (reads_from(header_base(n), header_base(n) + HEADER_STRIDE, fills) != 1)
        fail($sformatf("upper header line of buffer %0d not fetched exactly once", n));
    end

    // Lower lines miss, and none may match an upper line's tag
    for (int n = 4; n < 8; n++) begin
      fills = noc.ar_log.size();
      read = compressed_read(6'd4, block_address(n, 0), 1, "lower line after the upper");
      codec.send_read(read);
      wait_all();
      if (reads_from(header_base(n), header_base(n) + HEADER_STRIDE, fills) != 1)
        fail($sformatf("lower header line of buffer %0d hit on the upper line's tag", n));
    end
  endtask

  // Run 9: malformed and partial accesses

  task automatic refused_write(codec_write write);
    int aw_mark;
    aw_mark = noc.aw_log.size();
    write.refused = 1'b1;
    write.exp_resp = SLVERR;
    codec.send_write(write);
    wait_write(write);
    repeat (100) @(posedge clk);
    if (noc.aw_log.size() != aw_mark)
      fail($sformatf("refused write (%s) reached the NoC", write.note));
  endtask

  task automatic refused_read(codec_read read);
    int ar_mark;
    ar_mark = noc.ar_log.size();
    read.compressed = 1'b0;
    read.exp_data.delete();
    read.exp_resp.delete();
    read.check_data.delete();
    for (int b = 0; b <= int'(read.len); b++) begin
      read.exp_data.push_back('0);
      read.exp_resp.push_back(SLVERR);
      read.check_data.push_back(1'b1);
    end
    codec.send_read(read);
    wait_read(read);
    repeat (20) @(posedge clk);
    if (noc.ar_log.size() != ar_mark)
      fail($sformatf("refused read (%s) reached the NoC", read.note));
  endtask

  task automatic test_malformed();
    int cases[$];
    int list[$];
    codec_write write;
    codec_read read;
    bit [39:0] addr;
    int aw_mark;
    int row_blocks;

    setup_buffer(0, 3'b001);
    wait_configured();
    cases_of(3'b001, cases);
    set_random_handshakes(90);
    addr = block_address(0, 16);

    // Writes that break a rule of their AW
    write = compressed_write(6'd1, addr + 32, '{cases[0 % cases.size()]}, "misaligned");
    refused_write(write);
    write = compressed_write(6'd1, addr, '{cases[0 % cases.size()], cases[1 % cases.size()]}, "partial block");
    write.len = 5;
    write.data = write.data[0:5];
    refused_write(write);
    write = compressed_write(6'd1, addr, '{cases[0 % cases.size()]}, "FIXED burst");
    write.burst = FIXED;
    refused_write(write);
    write = compressed_write(6'd1, addr, '{cases[0 % cases.size()]}, "WRAP burst");
    write.burst = WRAP;
    refused_write(write);
    write = compressed_write(6'd1, addr, '{cases[0 % cases.size()], cases[1 % cases.size()]}, "16-byte beats");
    write.size = 3'd4;
    refused_write(write);
    write = compressed_write(6'd1, addr, '{cases[0 % cases.size()]}, "exclusive");
    write.lock = 1'b1;
    refused_write(write);
    write = compressed_write(6'd1, desc_limit[0] - 128, '{cases[0 % cases.size()], cases[1 % cases.size()]}, "beyond the limit");
    refused_write(write);

    // A strobe missing in one block: the other block is written
    aw_mark = noc.aw_log.size();
    prefill(addr, 256);
    write = compressed_write(6'd2, addr, '{cases[2 % cases.size()], cases[3 % cases.size()]}, "strobe missing in block 1");
    for (int b = 0; b < 8; b++)
      write.strb.push_back(b == 6 ? 32'hFFFF_FBFF : '1);
    write.exp_resp = SLVERR;
    codec.send_write(write);
    wait_write(write);
    wait_all();
    expect_written(addr, '{cases[2 % cases.size()]});
    check_block_memory(0, addr, cases[2 % cases.size()], 1'b1);
    if (writes_to(addr + 128, addr + 256, aw_mark) != 0
        || writes_to(header_address(0, addr + 128), header_address(0, addr + 128) + 2, aw_mark) != 0)
      fail("the block with a missing strobe was written");

    // Reads that break a rule
    read = compressed_read(6'd3, addr + 64, 1, "misaligned read");
    refused_read(read);
    read = compressed_read(6'd3, addr, 1, "partial block read");
    read.len = 1;
    refused_read(read);
    read = compressed_read(6'd3, addr, 1, "FIXED read");
    read.burst = FIXED;
    refused_read(read);
    read = compressed_read(6'd3, addr, 1, "WRAP read");
    read.burst = WRAP;
    refused_read(read);
    read = compressed_read(6'd3, addr, 2, "narrow read");
    read.size = 3'd4;
    refused_read(read);
    read = compressed_read(6'd3, addr, 1, "exclusive read");
    read.lock = 1'b1;
    refused_read(read);
    read = compressed_read(6'd3, desc_limit[0] - 256, 3, "read beyond the limit");
    refused_read(read);

    // A frame 864 samples wide: 13 whole blocks and a half block a row. The
    // whole blocks are written; the half block and the next row's misaligned
    // start are refused.
    row_blocks = 13;
    list.delete();
    for (int j = 0; j < row_blocks; j++)
      list.push_back(cases[j % cases.size()]);
    addr = block_address(0, 256);
    prefill(addr, 128 * 14);
    write = compressed_write(6'd4, addr, list, "row of 864 samples, whole blocks");
    codec.send_write(write);
    wait_write(write);
    expect_written(addr, list);
    write = compressed_write(6'd4, addr + 128 * row_blocks, '{cases[20 % cases.size()]}, "row of 864 samples, last half block");
    write.len = 1;
    write.data = write.data[0:1];
    refused_write(write);
    write = compressed_write(6'd4, addr + 1728, '{cases[21 % cases.size()]}, "second row, misaligned start");
    refused_write(write);
    read = compressed_read(6'd5, addr, row_blocks, "row of 864 samples read back");
    codec.send_read(read);
    wait_all();
    for (int j = 0; j < row_blocks; j++)
      check_block_memory(0, addr + 128 * 40'(j), list[j], 1'b1);
    for (int j = 128 * row_blocks; j < 128 * 14; j++)
      if (noc.peek_byte(addr + 40'(j)) != fill_byte(addr + 40'(j))) begin
        fail("a refused partial block was written");
        break;
      end

    // A limit one block below a 16 MB boundary. A burst past it ends in the
    // next 16 MB, where the low address bits are smaller than the limit's.
    program_descriptor(1, 40'h10_00F0_0000, 40'h10_00FF_FF80, header_base(1), 3'b001);
    wait_configured();
    addr = desc_limit[1] - 256;
    write = compressed_write(6'd6, addr, '{cases[4 % cases.size()], cases[5 % cases.size()],
                                           cases[6 % cases.size()], cases[7 % cases.size()]},
                             "across the limit and a 16 MB boundary");
    refused_write(write);
    read = compressed_read(6'd6, addr, 4, "read across the limit and a 16 MB boundary");
    refused_read(read);
    prefill(addr, 256);
    write = compressed_write(6'd6, addr, '{cases[4 % cases.size()], cases[5 % cases.size()]},
                             "last two blocks below a 16 MB boundary");
    codec.send_write(write);
    wait_write(write);
    expect_written(addr, '{cases[4 % cases.size()], cases[5 % cases.size()]});
    check_block_memory(1, addr, cases[4 % cases.size()], 1'b1);
    check_block_memory(1, addr + 128, cases[5 % cases.size()], 1'b1);
    read = compressed_read(6'd6, addr, 2, "last two blocks read back");
    codec.send_read(read);
    wait_all();
  endtask

  // Run 10: registers over the ring, and the link

  task automatic test_ring_link();
    bit [15:0] written [16][10];
    bit [15:0] mask [10] = '{16'h000E, '1, '1, 16'h0001, '1, '1, 16'h0001, '1, '1, 16'h0007};
    bit [15:0] value;
    bit [9:0] addrs[$];
    bit [15:0] values[$];
    frame_t frame;
    int first;
    codec_read read;
    bit busy_seen;

    // Every register written with random data, enable clear, and read back
    for (int n = 0; n < 16; n++)
      for (int r = 0; r < 10; r++) begin
        written[n][r] = 16'($urandom()) & mask[r];
        ring_write(10'(16 * n + r), written[n][r] | 16'($urandom()) & ~mask[r] & (r == 0 ? 16'hFFFE : 16'hFFFF));
      end
    ring_check_writes();
    for (int n = 0; n < 16; n++)
      for (int r = 0; r < 10; r++)
        addrs.push_back(10'(16 * n + r));
    ring_read_batch(addrs, values);
    for (int n = 0; n < 16; n++)
      for (int r = 0; r < 10; r++)
        if (values[10 * n + r] != written[n][r])
          fail($sformatf("register %0d reads %h, want %h", 16 * n + r, values[10 * n + r], written[n][r]));

    // Each register read back right behind its own write, last field first,
    // so that no later write to the descriptor can hide a wrong one
    ring_wait();
    first = ring_returned.size();
    for (int n = 0; n < 16; n++)
      for (int r = 9; r >= 0; r--) begin
        written[n][r] = 16'($urandom()) & mask[r];
        ring_send(1'b0, 4'd0, 1'b1, 10'(16 * n + r), written[n][r]);
        ring_send(1'b0, 4'd0, 1'b0, 10'(16 * n + r), 16'h0);
      end
    ring_wait();
    for (int n = 0; n < 16; n++)
      for (int r = 9; r >= 0; r--) begin
        frame = ring_returned[first + 1];
        if (frame.word0 != served_word0(1'b0, 10'(16 * n + r)))
          fail($sformatf("ring read of %0d came back with word 0 %h", 16 * n + r, frame.word0));
        else if (frame.word1 != written[n][r])
          fail($sformatf("register %0d reads %h right after its write, want %h", 16 * n + r, frame.word1,
                         written[n][r]));
        first += 2;
      end
    ring_returned.delete();

    // Writes to the six unused addresses above each descriptor change none
    // of its fields
    for (int n = 0; n < 16; n++)
      for (int r = 10; r < 16; r++)
        ring_write(10'(16 * n + r), 16'($urandom()));
    ring_check_writes();
    ring_read_batch(addrs, values);
    for (int n = 0; n < 16; n++)
      for (int r = 0; r < 10; r++)
        if (values[10 * n + r] != written[n][r])
          fail($sformatf("register %0d reads %h after writes to unused addresses, want %h", 16 * n + r,
                         values[10 * n + r], written[n][r]));

    // Read-only registers
    ring_write(10'd256, 16'hFFFF);
    ring_write(10'd257, 16'hFFFF);
    ring_check_writes();
    ring_read(10'd256, value);
    if (value != 0)
      fail($sformatf("busy flags read %h with no traffic", value));
    ring_read(10'd257, value);
    if (value != 0)
      fail($sformatf("enable flags read %h with every descriptor disabled", value));

    // Field writes refused while enabled; the enable itself is taken
    setup_buffer(3, 3'b101);
    setup_buffer(9, 3'b010);
    wait_enables(16'h0208);
    ring_write(10'(16 * 3 + 1), 16'h1234);
    ring_write(10'(16 * 3 + 7), 16'h4321);
    ring_write(10'(16 * 9 + 9), 16'h0005);
    ring_write(10'(16 * 3), control_word(3'b010, 1'b1));
    ring_check_writes();
    ring_read(10'(16 * 3 + 1), value);
    if (value != desc_base[3][22:7])
      fail($sformatf("base of an enabled descriptor changed to %h", value));
    ring_read(10'(16 * 3 + 7), value);
    if (value != desc_header[3][20:5])
      fail($sformatf("header base of an enabled descriptor changed to %h", value));
    ring_read(10'(16 * 9 + 9), value);
    if (value != 16'(desc_header[9][39:37]))
      fail($sformatf("header base bits 39:37 of an enabled descriptor changed to %h", value));
    ring_read(10'(16 * 3), value);
    if (value != control_word(3'b101, 1'b1))
      fail($sformatf("control of an enabled descriptor reads %h, want %h", value, control_word(3'b101, 1'b1)));
    ring_write(10'(16 * 3), control_word(3'b010, 1'b0));
    ring_check_writes();
    ring_read(10'(16 * 3), value);
    if (value != control_word(3'b101, 1'b0))
      fail($sformatf("control after a disable reads %h, want %h", value, control_word(3'b101, 1'b0)));
    desc_enabled[3] = 1'b0;
    wait_enables(16'h0200);
    ring_write(10'(16 * 3 + 1), 16'h1234);
    ring_check_writes();
    ring_read(10'(16 * 3 + 1), value);
    if (value != 16'h1234)
      fail($sformatf("base of a disabled descriptor reads %h, want 1234", value));

    // Frames for other nodes, and frames already served, pass on
    ring_send(1'b0, 4'd3, 1'b1, 10'(16 * 3 + 1), 16'hBEEF);
    ring_send(1'b1, 4'd0, 1'b1, 10'(16 * 3 + 1), 16'hCAFE);
    ring_send(1'b1, 4'd5, 1'b0, 10'(16 * 3 + 2), 16'hF00D);
    ring_wait();
    frame = ring_returned[$ - 2];
    if (frame.word0 != {1'b0, 4'd2, 1'b1, 10'(16 * 3 + 1)} || frame.word1 != 16'hBEEF)
      fail($sformatf("frame for the third node came out as %h %h", frame.word0, frame.word1));
    frame = ring_returned[$ - 1];
    if (frame.word0 != {1'b1, 4'd0, 1'b1, 10'(16 * 3 + 1)} || frame.word1 != 16'hCAFE)
      fail($sformatf("served frame came out as %h %h", frame.word0, frame.word1));
    frame = ring_returned[$];
    if (frame.word0 != {1'b1, 4'd5, 1'b0, 10'(16 * 3 + 2)} || frame.word1 != 16'hF00D)
      fail($sformatf("served read frame came out as %h %h", frame.word0, frame.word1));
    ring_returned.delete();
    ring_read(10'(16 * 3 + 1), value);
    if (value != 16'h1234)
      fail($sformatf("a frame for another node wrote the register (%h)", value));

    // Busy set while exactly one compressed read of descriptor 11 is in flight
    setup_buffer(11, 3'b010);
    wait_configured();
    noc.set_latency(1000);
    read = compressed_read(6'd1, block_address(11, 0), 1, "only read of its descriptor");
    codec.send_read(read);
    while (codec.ar_queue.size() > 0)
      @(posedge clk);
    repeat (10) @(posedge clk);
    busy_seen = 1'b0;
    for (int attempt = 0; attempt < 8 && !busy_seen && !read.done; attempt++) begin
      ring_read(10'd256, value);
      busy_seen = value[11];
      if (value & ~16'h0800)
        fail($sformatf("busy flags read %h with one read of descriptor 11 in flight", value));
    end
    if (!busy_seen)
      fail("busy flag of descriptor 11 never read as set with one read in flight");
    wait_all();
    noc.restore_latency();
    for (int attempt = 0; attempt < 10; attempt++) begin
      ring_read(10'd256, value);
      if (value == 0)
        break;
    end
    if (value != 0)
      fail($sformatf("busy flags read %h after the read completed", value));

    // The link has run with random data since power-on
    repeat (200) @(posedge clk);
    if (link_edges < 1000)
      fail("link checked over too few cycles");
  endtask

  // Run 11: single-block writes and single-block reads with every lane busy

  task automatic test_single_blocks();
    stream(320, 1, 1, "single_block_");
  endtask

  // Watchdog and end of run

  always @(posedge clk) begin
    if (codec.last_progress > progress_cycle)
      progress_cycle = codec.last_progress;
    if (cycle - progress_cycle > WATCHDOG_CYCLES) begin
      $display("ERROR: watchdog, nothing completed for %0d cycles; NoC idle %0d; codec waits for%s",
               WATCHDOG_CYCLES, noc.idle(), codec.waiting_for());
      $display("BENCH FAIL");
      $finish;
    end
  end

  task automatic end_of_run();
    wait_all();
    @(posedge clk);
    match_bypass();
    foreach (codec.bypass_aw[i])
      if (codec.bypass_aw[i].size() != 0)
        fail($sformatf("bypass write of ID %0d never reached the NoC", i));
    foreach (codec.bypass_ar[i])
      if (codec.bypass_ar[i].size() != 0)
        fail($sformatf("bypass read of ID %0d never reached the NoC", i));
    if (codec.b_count == 0 && codec.r_last_count == 0 && test_name != "ring_link")
      fail("no codec transaction completed");
    $display("%s: %0d cycles, %0d writes and %0d reads answered, %0d errors", test_name, cycle, codec.b_count,
             codec.r_last_count, total_errors());
    if (total_errors() == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endtask

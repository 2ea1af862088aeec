// Top-level smoke test of the codec and NoC control paths
`timescale 1ps/1ps

module ctrl_tb #(
  parameter int LANES = 4
);

  localparam int CLK_HALF = 357;
  localparam int RING_HALF = 5000;
  localparam logic [39:0] ERROR_BASE = 40'h00_0F00_0000;

  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b1;

  always #(CLK_HALF) clk = !clk;
  always #(RING_HALF) ring_clk = !ring_clk;

  // Codec side
  logic [5:0]   s_axi_awid = '0;
  logic [39:0]  s_axi_awaddr = '0;
  logic [7:0]   s_axi_awlen = '0;
  logic [2:0]   s_axi_awsize = '0;
  logic [1:0]   s_axi_awburst = '0;
  logic         s_axi_awlock = '0;
  logic [3:0]   s_axi_awcache = '0;
  logic [2:0]   s_axi_awprot = '0;
  logic [3:0]   s_axi_awqos = '0;
  logic         s_axi_awvalid = '0;
  logic         s_axi_awready;
  logic [255:0] s_axi_wdata = '0;
  logic [31:0]  s_axi_wstrb = '0;
  logic         s_axi_wlast = '0;
  logic         s_axi_wvalid = '0;
  logic         s_axi_wready;
  logic [5:0]   s_axi_bid;
  logic [1:0]   s_axi_bresp;
  logic         s_axi_bvalid;
  logic         s_axi_bready = '0;
  logic [5:0]   s_axi_arid = '0;
  logic [39:0]  s_axi_araddr = '0;
  logic [7:0]   s_axi_arlen = '0;
  logic [2:0]   s_axi_arsize = '0;
  logic [1:0]   s_axi_arburst = '0;
  logic         s_axi_arlock = '0;
  logic [3:0]   s_axi_arcache = '0;
  logic [2:0]   s_axi_arprot = '0;
  logic [3:0]   s_axi_arqos = '0;
  logic         s_axi_arvalid = '0;
  logic         s_axi_arready;
  logic [5:0]   s_axi_rid;
  logic [255:0] s_axi_rdata;
  logic [1:0]   s_axi_rresp;
  logic         s_axi_rlast;
  logic         s_axi_rvalid;
  logic         s_axi_rready = '0;

  // NoC side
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

  logic [287:0] link_in_data = '0;
  logic [287:0] link_out_data;
  logic         ring_in_valid = 1'b0;
  logic [15:0]  ring_in_data = '0;
  logic         ring_out_valid;
  logic [15:0]  ring_out_data;
  logic [15:0]  scan_out;

  pepino_rfc #(
    .LANES (LANES)
  ) dut (
    .clk (clk), .rst_n (rst_n),
    .s_axi_awid (s_axi_awid), .s_axi_awaddr (s_axi_awaddr), .s_axi_awlen (s_axi_awlen),
    .s_axi_awsize (s_axi_awsize), .s_axi_awburst (s_axi_awburst), .s_axi_awlock (s_axi_awlock),
    .s_axi_awcache (s_axi_awcache), .s_axi_awprot (s_axi_awprot), .s_axi_awqos (s_axi_awqos),
    .s_axi_awvalid (s_axi_awvalid), .s_axi_awready (s_axi_awready),
    .s_axi_wdata (s_axi_wdata), .s_axi_wstrb (s_axi_wstrb), .s_axi_wlast (s_axi_wlast),
    .s_axi_wvalid (s_axi_wvalid), .s_axi_wready (s_axi_wready),
    .s_axi_bid (s_axi_bid), .s_axi_bresp (s_axi_bresp), .s_axi_bvalid (s_axi_bvalid), .s_axi_bready (s_axi_bready),
    .s_axi_arid (s_axi_arid), .s_axi_araddr (s_axi_araddr), .s_axi_arlen (s_axi_arlen),
    .s_axi_arsize (s_axi_arsize), .s_axi_arburst (s_axi_arburst), .s_axi_arlock (s_axi_arlock),
    .s_axi_arcache (s_axi_arcache), .s_axi_arprot (s_axi_arprot), .s_axi_arqos (s_axi_arqos),
    .s_axi_arvalid (s_axi_arvalid), .s_axi_arready (s_axi_arready),
    .s_axi_rid (s_axi_rid), .s_axi_rdata (s_axi_rdata), .s_axi_rresp (s_axi_rresp), .s_axi_rlast (s_axi_rlast),
    .s_axi_rvalid (s_axi_rvalid), .s_axi_rready (s_axi_rready),
    .m_axi_awid (m_axi_awid), .m_axi_awaddr (m_axi_awaddr), .m_axi_awlen (m_axi_awlen),
    .m_axi_awsize (m_axi_awsize), .m_axi_awburst (m_axi_awburst), .m_axi_awlock (m_axi_awlock),
    .m_axi_awcache (m_axi_awcache), .m_axi_awprot (m_axi_awprot), .m_axi_awqos (m_axi_awqos),
    .m_axi_awvalid (m_axi_awvalid), .m_axi_awready (m_axi_awready),
    .m_axi_wdata (m_axi_wdata), .m_axi_wstrb (m_axi_wstrb), .m_axi_wlast (m_axi_wlast),
    .m_axi_wvalid (m_axi_wvalid), .m_axi_wready (m_axi_wready),
    .m_axi_bid (m_axi_bid), .m_axi_bresp (m_axi_bresp), .m_axi_bvalid (m_axi_bvalid), .m_axi_bready (m_axi_bready),
    .m_axi_arid (m_axi_arid), .m_axi_araddr (m_axi_araddr), .m_axi_arlen (m_axi_arlen),
    .m_axi_arsize (m_axi_arsize), .m_axi_arburst (m_axi_arburst), .m_axi_arlock (m_axi_arlock),
    .m_axi_arcache (m_axi_arcache), .m_axi_arprot (m_axi_arprot), .m_axi_arqos (m_axi_arqos),
    .m_axi_arvalid (m_axi_arvalid), .m_axi_arready (m_axi_arready),
    .m_axi_rid (m_axi_rid), .m_axi_rdata (m_axi_rdata), .m_axi_rresp (m_axi_rresp), .m_axi_rlast (m_axi_rlast),
    .m_axi_rvalid (m_axi_rvalid), .m_axi_rready (m_axi_rready),
    .link_in_data (link_in_data), .link_out_data (link_out_data),
    .ring_clk (ring_clk), .ring_rst_n (ring_rst_n),
    .ring_in_valid (ring_in_valid), .ring_in_data (ring_in_data),
    .ring_out_valid (ring_out_valid), .ring_out_data (ring_out_data),
    .scan_en (1'b0), .test_mode (1'b0), .scan_in (16'd0), .scan_out (scan_out)
  );

  int errors = 0;

  task automatic fail(input string message);
    $display("FAIL: %s", message);
    errors++;
  endtask

  // NoC memory: 32-byte lines, in-order answers per channel, errors in a
  // window at ERROR_BASE
  logic [255:0] memory [logic [34:0]];
  int noc_writes = 0;
  int compressed_writes = 0;

  typedef struct {
    logic [7:0]  id;
    logic [39:0] addr;
    logic [7:0]  len;
    logic [2:0]  size;
  } request_t;

  request_t aw_queue [$];
  request_t ar_queue [$];
  int ar_due [$];
  logic [9:0] b_queue [$];
  int b_due [$];
  int cycle = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  function automatic logic [1:0] noc_resp(input logic [39:0] addr);
    return (addr >= ERROR_BASE && addr < ERROR_BASE + 40'h1000) ? 2'b10 : 2'b00;
  endfunction

  assign m_axi_awready = 1'b1;
  assign m_axi_arready = 1'b1;

  int w_beat = 0;
  logic noc_w_stall = 1'b0;
  int zero_strobe_beats = 0;
  int aw_count_q = 0;
  assign m_axi_wready = aw_count_q != 0 && !noc_w_stall;

  always @(posedge clk) begin
    aw_count_q <= aw_count_q + int'(m_axi_awvalid && m_axi_awready) - int'(m_axi_wvalid && m_axi_wready && m_axi_wlast);
    if (m_axi_awvalid && m_axi_awready) begin
      aw_queue.push_back('{m_axi_awid, m_axi_awaddr, m_axi_awlen, m_axi_awsize});
      noc_writes++;
      if (m_axi_awcache == 4'b0011 && m_axi_awid[7]) begin
        compressed_writes++;
      end
    end
    if (m_axi_arvalid && m_axi_arready) begin
      ar_queue.push_back('{m_axi_arid, m_axi_araddr, m_axi_arlen, m_axi_arsize});
      ar_due.push_back(cycle + 20);
    end
    if (m_axi_wvalid && m_axi_wready) begin
      request_t head;
      logic [34:0] line;
      logic [255:0] old;
      head = aw_queue[0];
      line = head.size == 3'd5 ? head.addr[39:5] + 35'(w_beat) : head.addr[39:5];
      old = memory.exists(line) ? memory[line] : '0;
      for (int j = 0; j < 32; j++) begin
        if (m_axi_wstrb[j]) begin
          old[8*j +: 8] = m_axi_wdata[8*j +: 8];
        end
      end
      memory[line] = old;
      if (m_axi_wstrb == '0) begin
        zero_strobe_beats++;
      end
      if ((w_beat == int'(head.len)) != m_axi_wlast) begin
        fail($sformatf("NoC WLAST at beat %0d of a %0d-beat burst", w_beat, head.len + 1));
      end
      if (m_axi_wlast) begin
        b_queue.push_back({head.id, noc_resp(head.addr)});
        b_due.push_back(cycle + 8);
        void'(aw_queue.pop_front());
        w_beat = 0;
      end else begin
        w_beat++;
      end
    end
  end

  // B answers
  logic b_valid_q = 1'b0;
  logic [9:0] b_q;

  assign m_axi_bvalid = b_valid_q;
  assign {m_axi_bid, m_axi_bresp} = b_q;

  always @(posedge clk) begin
    if (!b_valid_q || m_axi_bready) begin
      if (b_queue.size() != 0 && b_due[0] <= cycle) begin
        b_q <= b_queue.pop_front();
        void'(b_due.pop_front());
        b_valid_q <= 1'b1;
      end else begin
        b_valid_q <= 1'b0;
      end
    end
  end

  // R answers, one burst at a time after a fixed latency
  logic         r_valid_q = 1'b0;
  logic [7:0]   r_id_q;
  logic [255:0] r_data_q;
  logic [1:0]   r_resp_q;
  logic         r_last_q;
  int           r_beat = 0;

  assign m_axi_rvalid = r_valid_q;
  assign m_axi_rid = r_id_q;
  assign m_axi_rdata = r_data_q;
  assign m_axi_rresp = r_resp_q;
  assign m_axi_rlast = r_last_q;

  always @(posedge clk) begin
    if (!r_valid_q || m_axi_rready) begin
      if (r_valid_q) begin
        if (r_last_q) begin
          void'(ar_queue.pop_front());
          void'(ar_due.pop_front());
          r_beat = 0;
        end else begin
          r_beat++;
        end
      end
      if (ar_queue.size() != 0 && ar_due[0] <= cycle) begin
        request_t head;
        logic [34:0] line;
        head = ar_queue[0];
        line = head.addr[39:5] + 35'(r_beat);
        r_id_q <= head.id;
        r_data_q <= memory.exists(line) ? memory[line] : '0;
        r_resp_q <= noc_resp(head.addr);
        r_last_q <= r_beat == int'(head.len);
        r_valid_q <= 1'b1;
      end else begin
        r_valid_q <= 1'b0;
      end
    end
  end

  // Decode latency probe
  logic latency_armed = 1'b0;
  int   payload_cycle = -1;
  int   first_r_cycle = -1;

  always @(posedge clk) begin
    if (latency_armed && payload_cycle < 0 && m_axi_rvalid && m_axi_rready && m_axi_rid[7:6] == 2'b10) begin
      payload_cycle = cycle;
    end
    if (latency_armed && first_r_cycle < 0 && s_axi_rvalid && s_axi_rready) begin
      first_r_cycle = cycle;
    end
  end

  // Codec master
  task automatic codec_write(input logic [5:0] id, input logic [39:0] addr, input int beats,
                             input logic [255:0] data [], input logic [31:0] strb [], output logic [1:0] resp);
    @(negedge clk);
    s_axi_awid = id;
    s_axi_awaddr = addr;
    s_axi_awlen = 8'(beats - 1);
    s_axi_awsize = 3'd5;
    s_axi_awburst = 2'b01;
    s_axi_awcache = 4'b0010;
    s_axi_awvalid = 1'b1;
    while (!s_axi_awready) @(negedge clk);
    @(negedge clk);
    s_axi_awvalid = 1'b0;
    for (int b = 0; b < beats; b++) begin
      s_axi_wdata = data[b];
      s_axi_wstrb = strb[b];
      s_axi_wlast = b == beats - 1;
      s_axi_wvalid = 1'b1;
      while (!s_axi_wready) @(negedge clk);
      @(negedge clk);
    end
    s_axi_wvalid = 1'b0;
    s_axi_bready = 1'b1;
    while (!s_axi_bvalid) @(negedge clk);
    resp = s_axi_bresp;
    if (s_axi_bid != id) begin
      fail($sformatf("BID %0d for a write of ID %0d", s_axi_bid, id));
    end
    @(negedge clk);
    s_axi_bready = 1'b0;
  endtask

  task automatic codec_read(input logic [5:0] id, input logic [39:0] addr, input int beats,
                            output logic [255:0] data [], output logic [1:0] resp []);
    data = new[beats];
    resp = new[beats];
    @(negedge clk);
    s_axi_arid = id;
    s_axi_araddr = addr;
    s_axi_arlen = 8'(beats - 1);
    s_axi_arsize = 3'd5;
    s_axi_arburst = 2'b01;
    s_axi_arvalid = 1'b1;
    while (!s_axi_arready) @(negedge clk);
    @(negedge clk);
    s_axi_arvalid = 1'b0;
    s_axi_rready = 1'b1;
    for (int b = 0; b < beats; b++) begin
      while (!s_axi_rvalid) @(negedge clk);
      data[b] = s_axi_rdata;
      resp[b] = s_axi_rresp;
      if (s_axi_rid != id) begin
        fail($sformatf("RID %0d for a read of ID %0d", s_axi_rid, id));
      end
      if (s_axi_rlast != (b == beats - 1)) begin
        fail($sformatf("RLAST wrong at beat %0d of %0d", b, beats));
      end
      @(negedge clk);
    end
    s_axi_rready = 1'b0;
  endtask

  // Register ring, one write frame
  task automatic ring_write(input logic [9:0] address, input logic [15:0] value);
    @(negedge ring_clk);
    ring_in_valid = 1'b1;
    ring_in_data = {1'b0, 4'd0, 1'b1, address};
    @(negedge ring_clk);
    ring_in_data = value;
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    ring_in_data = '0;
    repeat (3) @(negedge ring_clk);
  endtask

  task automatic program_descriptor(input int n, input logic [39:0] base, input logic [39:0] limit,
                                    input logic [39:0] header_base, input logic [7:0] config_bits);
    logic [9:0] at;
    at = 10'(16 * n);
    ring_write(at + 1, base[22:7]);
    ring_write(at + 2, base[38:23]);
    ring_write(at + 3, {15'd0, base[39]});
    ring_write(at + 4, limit[22:7]);
    ring_write(at + 5, limit[38:23]);
    ring_write(at + 6, {15'd0, limit[39]});
    ring_write(at + 7, header_base[20:5]);
    ring_write(at + 8, header_base[36:21]);
    ring_write(at + 9, {13'd0, header_base[39:37]});
    ring_write(at, {12'd0, config_bits[1:0], config_bits[2], 1'b1});
  endtask

  // Reference vectors
  logic [31:0]   case_count [1];
  logic [7:0]    case_config [1024];
  logic [1023:0] case_raw [1024];
  logic [15:0]   case_header [1024];
  logic [7:0]    case_bytes [1024];
  logic [383:0]  case_payload [1024];
  logic [1023:0] case_decoded [1024];

  task automatic compressed_case(input int n, input int descriptor);
    logic [39:0]  base;
    logic [39:0]  header_base;
    logic [39:0]  block;
    logic [255:0] data [];
    logic [31:0]  strb [];
    logic [255:0] read_data [];
    logic [1:0]   read_resp [];
    logic [1:0]   resp;
    logic [383:0] stored;
    logic [383:0] mask;
    logic [15:0]  header;
    logic [255:0] header_line;
    logic [39:0]  header_addr;

    base = 40'h00_0100_0000 + 40'h10_0000 * descriptor;
    header_base = 40'h00_0800_0000 + 40'h1000 * descriptor;
    block = base + 40'd128 * 3;
    program_descriptor(descriptor, base, base + 40'h1_0000, header_base, case_config[n]);
    repeat (400) @(posedge clk);

    data = new[4];
    strb = new[4];
    for (int b = 0; b < 4; b++) begin
      data[b] = case_raw[n][256*b +: 256];
      strb[b] = '1;
    end
    codec_write(6'd5, block, 4, data, strb, resp);
    if (resp != 2'b00) begin
      fail($sformatf("case %0d: compressed write got BRESP %0d", n, resp));
    end

    stored = {memory.exists(block[39:5] + 1) ? memory[block[39:5] + 1][127:0] : 128'd0,
              memory.exists(block[39:5]) ? memory[block[39:5]] : 256'd0};
    mask = '0;
    for (int j = 0; j < 8 * int'(case_bytes[n]); j++) begin
      mask[j] = 1'b1;
    end
    if ((stored & mask) != (case_payload[n] & mask)) begin
      fail($sformatf("case %0d: stored payload differs from the model", n));
    end
    header_addr = header_base + 40'd6;
    header_line = memory.exists(header_addr[39:5]) ? memory[header_addr[39:5]] : '0;
    header = header_line[8 * header_addr[4:0] +: 16];
    if (header != case_header[n]) begin
      fail($sformatf("case %0d: stored header %h, model %h", n, header, case_header[n]));
    end

    codec_read(6'd7, block, 4, read_data, read_resp);
    for (int b = 0; b < 4; b++) begin
      if (read_data[b] != case_decoded[n][256*b +: 256]) begin
        fail($sformatf("case %0d: read beat %0d differs from the model", n, b));
      end
      if (read_resp[b] != 2'b00) begin
        fail($sformatf("case %0d: read beat %0d RRESP %0d", n, b, read_resp[b]));
      end
    end
    $display("case %0d: %0d bytes, header %h, written and read back", n, case_bytes[n], header);
  endtask

  initial begin
    logic [255:0] data [];
    logic [31:0]  strb [];
    logic [255:0] read_data [];
    logic [1:0]   read_resp [];
    logic [1:0]   resp;
    int           long_case;
    string        scope;

    $readmemh("tests/cases/blocks_count.hex", case_count);
    $readmemh("tests/cases/blocks_cfg.hex", case_config);
    $readmemh("tests/cases/blocks_raw.hex", case_raw);
    $readmemh("tests/cases/blocks_header.hex", case_header);
    $readmemh("tests/cases/blocks_bytes.hex", case_bytes);
    $readmemh("tests/cases/blocks_payload.hex", case_payload);
    $readmemh("tests/cases/blocks_decoded.hex", case_decoded);
    scope = "all";
    void'($value$plusargs("scope=%s", scope));

    // Power-up: the core reset alone, then both for the NoC side's 1,024 cycles
    repeat (3) @(posedge ring_clk);
    ring_rst_n = 1'b0;
    repeat (1100) @(posedge clk);
    ring_rst_n = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;
    repeat (300) @(posedge clk);

    // Bypass write and read back
    data = new[2];
    strb = new[2];
    data[0] = {8{32'hCAFE_0001}};
    data[1] = {8{32'hBEEF_0002}};
    strb[0] = '1;
    strb[1] = 32'h0000_FFFF;
    codec_write(6'd3, 40'h00_0040_0000, 2, data, strb, resp);
    if (resp != 2'b00) begin
      fail($sformatf("bypass write got BRESP %0d", resp));
    end
    codec_read(6'd3, 40'h00_0040_0000, 2, read_data, read_resp);
    if (read_data[0] != data[0] || read_data[1] != {128'd0, data[1][127:0]}) begin
      fail("bypass read data differs from what was written");
    end
    if (read_resp[0] != 2'b00 || read_resp[1] != 2'b00) begin
      fail("bypass read got an error");
    end
    $display("bypass write and read: done");

    // NoC errors on bypass traffic
    codec_write(6'd4, ERROR_BASE, 2, data, strb, resp);
    if (resp != 2'b10) begin
      fail($sformatf("bypass write to the error window got BRESP %0d", resp));
    end
    codec_read(6'd4, ERROR_BASE, 1, read_data, read_resp);
    if (read_resp[0] != 2'b10) begin
      fail($sformatf("bypass read of the error window got RRESP %0d", read_resp[0]));
    end
    $display("bypass errors: done");

    if (scope == "all") begin
      // One compressed block of each payload length
      long_case = 0;
      for (int n = 0; n < int'(case_count[0]); n++) begin
        if (case_bytes[n] > 8'd32 && long_case == 0) begin
          long_case = n;
        end
      end
      compressed_case(0, 0);
      compressed_case(long_case, 1);

      // Two-block burst with a strobe missing in its second block, then a
      // three-block read over a written, a dropped and the earlier block
      data = new[8];
      strb = new[8];
      for (int b = 0; b < 8; b++) begin
        data[b] = case_raw[0][256*(b%4) +: 256];
        strb[b] = b == 6 ? 32'hFFFF_FFFE : '1;
      end
      codec_write(6'd6, 40'h00_0100_0000 + 40'd128 * 4, 8, data, strb, resp);
      if (resp != 2'b10) begin
        fail($sformatf("burst with a missing strobe got BRESP %0d", resp));
      end
      codec_read(6'd8, 40'h00_0100_0000 + 40'd128 * 3, 12, read_data, read_resp);
      for (int b = 0; b < 12; b++) begin
        logic [255:0] expected;
        expected = b < 8 ? case_decoded[0][256*(b%4) +: 256] : 256'd0;
        if (read_data[b] != expected || read_resp[b] != 2'b00) begin
          fail($sformatf("three-block read beat %0d: RRESP %0d, data %s", b, read_resp[b], read_data[b] == expected ? "right" : "wrong"));
        end
      end
      $display("multi-block write with a dropped block and read: done");

      // NoC errors behind compressed traffic: a payload write, a payload
      // read and a header fill
      begin
        logic [39:0]  header_addr;
        logic [255:0] line;
        program_descriptor(2, ERROR_BASE, ERROR_BASE + 40'h1000, 40'h00_0900_0000, case_config[0]);
        program_descriptor(3, 40'h00_0120_0000, 40'h00_0121_0000, ERROR_BASE + 40'h800, case_config[0]);
        repeat (400) @(posedge clk);
        data = new[4];
        strb = new[4];
        for (int b = 0; b < 4; b++) begin
          data[b] = case_raw[0][256*b +: 256];
          strb[b] = '1;
        end
        codec_write(6'd10, ERROR_BASE, 4, data, strb, resp);
        if (resp != 2'b10) begin
          fail($sformatf("write with a failing payload got BRESP %0d", resp));
        end
        if (memory.exists(40'h00_0900_0000 >> 5) && memory[40'h00_0900_0000 >> 5] != '0) begin
          fail("header written after a failed payload write");
        end
        header_addr = 40'h00_0900_0000 + 40'd2;
        line = '0;
        line[8 * header_addr[4:0] +: 16] = case_header[0];
        memory[header_addr[39:5]] = line;
        codec_read(6'd10, ERROR_BASE + 40'd128, 4, read_data, read_resp);
        for (int b = 0; b < 4; b++) begin
          if (read_resp[b] != 2'b10) begin
            fail($sformatf("read with a failing payload: beat %0d RRESP %0d", b, read_resp[b]));
          end
        end
        codec_read(6'd11, 40'h00_0120_0000, 4, read_data, read_resp);
        for (int b = 0; b < 4; b++) begin
          if (read_resp[b] != 2'b10 || read_data[b] != '0) begin
            fail($sformatf("read with a failing fill: beat %0d RRESP %0d", b, read_resp[b]));
          end
        end
        $display("NoC errors behind compressed traffic: done");
      end

      // A bypass read taken while a three-block compressed read is still
      // being split into blocks
      begin
        logic [255:0] compressed_data [12];
        logic [255:0] bypass_data;
        int           compressed_beats;
        int           bypass_beats;
        @(negedge clk);
        s_axi_arid = 6'd8;
        s_axi_araddr = 40'h00_0100_0000 + 40'd128 * 3;
        s_axi_arlen = 8'd11;
        s_axi_arsize = 3'd5;
        s_axi_arburst = 2'b01;
        s_axi_arvalid = 1'b1;
        while (!s_axi_arready) @(negedge clk);
        @(negedge clk);
        s_axi_arid = 6'd12;
        s_axi_araddr = 40'h00_0040_0000;
        s_axi_arlen = 8'd0;
        while (!s_axi_arready) @(negedge clk);
        @(negedge clk);
        s_axi_arvalid = 1'b0;
        s_axi_rready = 1'b1;
        compressed_beats = 0;
        bypass_beats = 0;
        while (compressed_beats < 12 || bypass_beats < 1) begin
          while (!s_axi_rvalid) @(negedge clk);
          if (s_axi_rid == 6'd8) begin
            compressed_data[compressed_beats] = s_axi_rdata;
            compressed_beats++;
          end else begin
            bypass_data = s_axi_rdata;
            bypass_beats++;
          end
          @(negedge clk);
        end
        s_axi_rready = 1'b0;
        for (int b = 0; b < 12; b++) begin
          if (compressed_data[b] != (b < 8 ? case_decoded[0][256*(b%4) +: 256] : 256'd0)) begin
            fail($sformatf("compressed read beside a bypass read: beat %0d differs", b));
          end
        end
        if (bypass_data != {8{32'hCAFE_0001}}) begin
          fail("bypass read beside a compressed read differs");
        end
        $display("bypass read during a compressed split: done");
      end

      // Refused accesses in a marked buffer
      codec_read(6'd9, 40'h00_0100_0040, 3, read_data, read_resp);
      for (int b = 0; b < 3; b++) begin
        if (read_resp[b] != 2'b10 || read_data[b] != '0) begin
          fail($sformatf("refused read beat %0d: RRESP %0d", b, read_resp[b]));
        end
      end
      data = new[2];
      codec_write(6'd9, 40'h00_0100_0400, 2, data, strb, resp);
      if (resp != 2'b10) begin
        fail($sformatf("refused write got BRESP %0d", resp));
      end
      if (memory.exists(40'h00_0100_0400 >> 5)) begin
        fail("refused write reached memory");
      end
      $display("refused accesses: done");
    end

    // Streaming writes then streaming reads, four blocks a burst
    if (scope == "all" || scope == "stream") begin
      int stream_cases [$];
      int blocks;
      int write_start;
      int write_end;
      int read_start;
      int read_end;
      int bursts_done;
      logic [39:0] stream_base;

      for (int n = 0; n < int'(case_count[0]) && stream_cases.size() < 64; n++) begin
        if (case_config[n] == case_config[0]) begin
          stream_cases.push_back(n);
        end
      end
      blocks = stream_cases.size() / 4 * 4;
      stream_base = 40'h00_0100_8000;
      if (scope == "stream") begin
        program_descriptor(0, 40'h00_0100_0000, 40'h00_0101_0000, 40'h00_0800_0000, case_config[0]);
        repeat (400) @(posedge clk);
      end
      bursts_done = 0;
      write_start = 0;
      write_end = 0;
      fork
        begin
          for (int burst = 0; burst < blocks / 4; burst++) begin
            @(negedge clk);
            s_axi_awid = 6'(burst % 4);
            s_axi_awaddr = stream_base + 40'(512 * burst);
            s_axi_awlen = 8'd15;
            s_axi_awsize = 3'd5;
            s_axi_awburst = 2'b01;
            s_axi_awvalid = 1'b1;
            while (!s_axi_awready) @(negedge clk);
            @(negedge clk);
            s_axi_awvalid = 1'b0;
          end
        end
        begin
          for (int beat = 0; beat < 4 * blocks; beat++) begin
            @(negedge clk);
            s_axi_wdata = case_raw[stream_cases[beat / 4]][256*(beat%4) +: 256];
            s_axi_wstrb = '1;
            s_axi_wlast = beat % 16 == 15;
            s_axi_wvalid = 1'b1;
            while (!s_axi_wready) @(negedge clk);
            if (beat == 0) begin
              write_start = cycle;
            end
          end
          write_end = cycle;
          @(negedge clk);
          s_axi_wvalid = 1'b0;
        end
        begin
          s_axi_bready = 1'b1;
          @(negedge clk);
          while (bursts_done < blocks / 4) begin
            @(negedge clk);
            if (s_axi_bvalid) begin
              if (s_axi_bresp != 2'b00) begin
                fail($sformatf("streaming write burst got BRESP %0d", s_axi_bresp));
              end
              bursts_done++;
            end
          end
          @(negedge clk);
          s_axi_bready = 1'b0;
        end
      join
      repeat (200) @(posedge clk);
      for (int block = 0; block < blocks; block++) begin
        logic [39:0]  address;
        logic [39:0]  header_addr;
        logic [383:0] stored;
        logic [383:0] mask;
        logic [255:0] header_line;
        int           n;
        n = stream_cases[block];
        address = stream_base + 40'(128 * block);
        stored = {memory.exists(address[39:5] + 1) ? memory[address[39:5] + 1][127:0] : 128'd0,
                  memory.exists(address[39:5]) ? memory[address[39:5]] : 256'd0};
        mask = '0;
        for (int j = 0; j < 8 * int'(case_bytes[n]); j++) begin
          mask[j] = 1'b1;
        end
        header_addr = 40'h00_0800_0000 + 40'(2 * ((address - 40'h00_0100_0000) >> 7));
        header_line = memory.exists(header_addr[39:5]) ? memory[header_addr[39:5]] : '0;
        if ((stored & mask) != (case_payload[n] & mask) || header_line[8 * header_addr[4:0] +: 16] != case_header[n]) begin
          fail($sformatf("streaming write of block %0d (case %0d): payload %s, header %h against %h", block, n,
                         (stored & mask) == (case_payload[n] & mask) ? "right" : "wrong",
                         header_line[8 * header_addr[4:0] +: 16], case_header[n]));
        end
      end
      $display("write acceptance: %0.2f samples per lane cycle (%0d blocks in %0d cycles)",
               64.0 * blocks / (LANES * (write_end - write_start + 1.0)), blocks, write_end - write_start + 1);

      read_start = 0;
      read_end = 0;
      fork
        begin
          for (int burst = 0; burst < blocks / 4; burst++) begin
            @(negedge clk);
            s_axi_arid = 6'(burst % 4);
            s_axi_araddr = stream_base + 40'(512 * burst);
            s_axi_arlen = 8'd15;
            s_axi_arsize = 3'd5;
            s_axi_arburst = 2'b01;
            s_axi_arvalid = 1'b1;
            while (!s_axi_arready) @(negedge clk);
            if (burst == 0) begin
              read_start = cycle;
            end
            @(negedge clk);
            s_axi_arvalid = 1'b0;
          end
        end
        begin
          int beat_of [4];
          int burst_of [4];
          int next_burst;
          next_burst = 0;
          for (int i = 0; i < 4; i++) begin
            beat_of[i] = 0;
            burst_of[i] = i;
          end
          @(negedge clk);
          s_axi_rready = 1'b1;
          for (int beat = 0; beat < 4 * blocks; beat++) begin
            int id;
            int block;
            while (!s_axi_rvalid) @(negedge clk);
            id = int'(s_axi_rid);
            block = 4 * burst_of[id] + beat_of[id] / 4;
            if (s_axi_rdata != case_decoded[stream_cases[block]][256*(beat_of[id]%4) +: 256] || s_axi_rresp != 2'b00) begin
              fail($sformatf("streaming read of block %0d beat %0d differs", block, beat_of[id] % 4));
            end
            beat_of[id]++;
            if (beat_of[id] == 16) begin
              beat_of[id] = 0;
              burst_of[id] += 4;
            end
            @(negedge clk);
          end
          read_end = cycle;
          s_axi_rready = 1'b0;
        end
      join
      $display("read return: %0.2f samples per lane cycle (%0d blocks in %0d cycles from the first AR)",
               64.0 * blocks / (LANES * (read_end - read_start + 1.0)), blocks, read_end - read_start + 1);

      // Header now cached: one block alone for the decode latency
      latency_armed = 1'b1;
      codec_read(6'd1, stream_base, 4, read_data, read_resp);
      latency_armed = 1'b0;
      if (payload_cycle < 0 || first_r_cycle < 0) begin
        fail("latency probe saw no payload beat");
      end else begin
        $display("decode latency: %0d cycles from the payload beat to the first codec beat", first_r_cycle - payload_cycle);
        if (first_r_cycle - payload_cycle > 18) begin
          fail("decode latency over 18 cycles");
        end
      end
      $display("streaming writes and reads: done");
    end

    // Core reset alone with a NoC W burst open
    if (scope == "all" || scope == "reset") begin
      data = new[4];
      strb = new[4];
      for (int b = 0; b < 4; b++) begin
        data[b] = {8{32'h5A5A_0000 + 32'(b)}};
        strb[b] = '1;
      end
      @(negedge clk);
      noc_w_stall = 1'b1;
      fork
        begin : interrupted_write
          codec_write(6'd2, 40'h00_0050_0000, 4, data, strb, resp);
        end
        begin
          repeat (40) @(posedge clk);
          #100;
          rst_n = 1'b0;
          #1;
          if (s_axi_awready || s_axi_wready || s_axi_arready || s_axi_bvalid || s_axi_rvalid) begin
            fail("codec VALID or READY high right after the core reset assertion");
          end
          if (!m_axi_wvalid) begin
            fail("NoC WVALID dropped at the core reset");
          end
        end
      join_any
      disable fork;
      s_axi_awvalid = 1'b0;
      s_axi_wvalid = 1'b0;
      s_axi_bready = 1'b0;
      s_axi_rready = 1'b0;
      repeat (5) @(posedge clk);
      if (s_axi_awready || s_axi_wready || s_axi_arready || s_axi_bvalid || s_axi_rvalid) begin
        fail("codec VALID or READY high during the core reset");
      end
      @(negedge clk);
      zero_strobe_beats = 0;
      noc_w_stall = 1'b0;
      rst_n = 1'b1;
      repeat (100) @(posedge clk);
      if (aw_queue.size() != 0) begin
        fail("open NoC write burst not finished after the core reset");
      end
      if (zero_strobe_beats != 3) begin
        fail($sformatf("%0d beats with zero strobes after the core reset, expected 3", zero_strobe_beats));
      end
      for (int b = 1; b < 4; b++) begin
        if (memory.exists((40'h00_0050_0000 >> 5) + b) && memory[(40'h00_0050_0000 >> 5) + b] != '0) begin
          fail($sformatf("beat %0d of the interrupted burst reached memory", b));
        end
      end
      data = new[1];
      strb = new[1];
      data[0] = {8{32'h1234_5678}};
      strb[0] = '1;
      codec_write(6'd2, 40'h00_0060_0000, 1, data, strb, resp);
      codec_read(6'd2, 40'h00_0060_0000, 1, read_data, read_resp);
      if (resp != 2'b00 || read_data[0] != data[0]) begin
        fail("bypass traffic after the core reset");
      end
      $display("core reset with an open W burst: done");
    end

    repeat (200) @(posedge clk);
    if (dut.busy != 16'd0) begin
      fail($sformatf("busy flags %h after every access has answered", dut.busy));
    end
    if (dut.u_axi_master.u_port_guard.writes_q != 8'd0 || dut.u_axi_master.u_port_guard.reads_q != 8'd0) begin
      fail("port guard still counts NoC requests after the traffic");
    end
    if (errors == 0) begin
      $display("PASS: %0d NoC writes, %0d compressed", noc_writes, compressed_writes);
    end else begin
      $display("FAIL: %0d errors", errors);
    end
    $finish;
  end

  // Watchdog
  initial begin
    #(200_000_000);
    $display("FAIL: watchdog");
    $finish;
  end

endmodule

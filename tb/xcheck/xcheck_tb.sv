`timescale 1ps / 1ps

// Four-state reset check of pepino_rfc or pepino_rfc_x4: control outputs known through and after reset

// Design and scan width, which the four-lane top sets
`ifndef XCHECK_DESIGN
`define XCHECK_DESIGN pepino_rfc
`endif
`ifndef XCHECK_SCAN_CHAINS
`define XCHECK_SCAN_CHAINS 16
`endif

module xcheck_tb;

  localparam realtime CLK_PERIOD = 714ps;
  localparam realtime RING_PERIOD = 10ns;
  localparam int LEAD_RING_CYCLES = 3;
  localparam int BOTH_RESET_CYCLES = 1100;
  // The NoC side takes both resets after 1,024 cycles, two synchronizer
  // stages and its own register
  localparam int NOC_RESET_CYCLES = 1024 + 4;
  localparam int CORE_RESET_CYCLES = 12;
  localparam int RING_RESET_RING_CYCLES = 3;
  localparam int RUN_CYCLES = 1000;
  localparam int QUIET_CYCLES = 300;
  localparam int REPORT_LIMIT = 20;

  // Clocks, with ring_clk out of phase with clk
  logic clk = 1'b0;
  logic ring_clk = 1'b0;

  always #(CLK_PERIOD / 2) clk = !clk;

  initial begin
    #(RING_PERIOD / 3);
    forever #(RING_PERIOD / 2) ring_clk = !ring_clk;
  end

  // Inputs
  logic rst_n;
  logic ring_rst_n;
  logic data_fill;
  logic ready_fill;
  string inputs;

  // Control outputs
  logic s_axi_awready;
  logic s_axi_wready;
  logic s_axi_bvalid;
  logic s_axi_arready;
  logic s_axi_rvalid;
  logic s_axi_rlast;
  logic m_axi_awvalid;
  logic m_axi_wvalid;
  logic m_axi_wlast;
  logic m_axi_bready;
  logic m_axi_arvalid;
  logic m_axi_rready;
  logic ring_out_valid;

  `XCHECK_DESIGN dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .s_axi_awid     ({6{data_fill}}),
    .s_axi_awaddr   ({40{data_fill}}),
    .s_axi_awlen    ({8{data_fill}}),
    .s_axi_awsize   ({3{data_fill}}),
    .s_axi_awburst  ({2{data_fill}}),
    .s_axi_awlock   (data_fill),
    .s_axi_awcache  ({4{data_fill}}),
    .s_axi_awprot   ({3{data_fill}}),
    .s_axi_awqos    ({4{data_fill}}),
    .s_axi_awvalid  (1'b0),
    .s_axi_awready  (s_axi_awready),
    .s_axi_wdata    ({256{data_fill}}),
    .s_axi_wstrb    ({32{data_fill}}),
    .s_axi_wlast    (data_fill),
    .s_axi_wvalid   (1'b0),
    .s_axi_wready   (s_axi_wready),
    .s_axi_bid      (),
    .s_axi_bresp    (),
    .s_axi_bvalid   (s_axi_bvalid),
    .s_axi_bready   (ready_fill),
    .s_axi_arid     ({6{data_fill}}),
    .s_axi_araddr   ({40{data_fill}}),
    .s_axi_arlen    ({8{data_fill}}),
    .s_axi_arsize   ({3{data_fill}}),
    .s_axi_arburst  ({2{data_fill}}),
    .s_axi_arlock   (data_fill),
    .s_axi_arcache  ({4{data_fill}}),
    .s_axi_arprot   ({3{data_fill}}),
    .s_axi_arqos    ({4{data_fill}}),
    .s_axi_arvalid  (1'b0),
    .s_axi_arready  (s_axi_arready),
    .s_axi_rid      (),
    .s_axi_rdata    (),
    .s_axi_rresp    (),
    .s_axi_rlast    (s_axi_rlast),
    .s_axi_rvalid   (s_axi_rvalid),
    .s_axi_rready   (ready_fill),
    .m_axi_awid     (),
    .m_axi_awaddr   (),
    .m_axi_awlen    (),
    .m_axi_awsize   (),
    .m_axi_awburst  (),
    .m_axi_awlock   (),
    .m_axi_awcache  (),
    .m_axi_awprot   (),
    .m_axi_awqos    (),
    .m_axi_awvalid  (m_axi_awvalid),
    .m_axi_awready  (ready_fill),
    .m_axi_wdata    (),
    .m_axi_wstrb    (),
    .m_axi_wlast    (m_axi_wlast),
    .m_axi_wvalid   (m_axi_wvalid),
    .m_axi_wready   (ready_fill),
    .m_axi_bid      ({8{data_fill}}),
    .m_axi_bresp    ({2{data_fill}}),
    .m_axi_bvalid   (1'b0),
    .m_axi_bready   (m_axi_bready),
    .m_axi_arid     (),
    .m_axi_araddr   (),
    .m_axi_arlen    (),
    .m_axi_arsize   (),
    .m_axi_arburst  (),
    .m_axi_arlock   (),
    .m_axi_arcache  (),
    .m_axi_arprot   (),
    .m_axi_arqos    (),
    .m_axi_arvalid  (m_axi_arvalid),
    .m_axi_arready  (ready_fill),
    .m_axi_rid      ({8{data_fill}}),
    .m_axi_rdata    ({256{data_fill}}),
    .m_axi_rresp    ({2{data_fill}}),
    .m_axi_rlast    (data_fill),
    .m_axi_rvalid   (1'b0),
    .m_axi_rready   (m_axi_rready),
    .link_in_data   ({288{data_fill}}),
    .link_out_data  (),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_valid  (1'b0),
    .ring_in_data   ({16{data_fill}}),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (),
    .scan_en        (1'b0),
    .test_mode      (1'b0),
    .scan_in        ({`XCHECK_SCAN_CHAINS{data_fill}}),
    .scan_out       ()
  );

  // Signal groups
  logic [4:0] codec_handshake;
  logic [3:0] noc_valid;
  logic [12:0] control;

  assign codec_handshake = {s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_arready, s_axi_rvalid};
  assign noc_valid = {m_axi_awvalid, m_axi_wvalid, m_axi_arvalid, ring_out_valid};
  assign control = {codec_handshake, s_axi_rlast, m_axi_awvalid, m_axi_wvalid, m_axi_wlast, m_axi_bready,
                    m_axi_arvalid, m_axi_rready, ring_out_valid};

  localparam string CONTROL_NAMES [13] = '{
    "s_axi_awready", "s_axi_wready", "s_axi_bvalid", "s_axi_arready", "s_axi_rvalid", "s_axi_rlast",
    "m_axi_awvalid", "m_axi_wvalid", "m_axi_wlast", "m_axi_bready", "m_axi_arvalid", "m_axi_rready",
    "ring_out_valid"
  };

  // Phase flags, set by the sequence below and by the clocks
  string phase = "power-up";
  bit core_in_reset = 1'b0;
  bit core_armed = 1'b0;
  bit ring_armed = 1'b0;
  bit core_edge_seen = 1'b0;
  bit ring_edge_seen = 1'b0;
  bit noc_in_reset = 1'b0;
  bit noc_reset_seen = 1'b0;
  int both_cycles = 0;

  always @(posedge clk) if (core_armed) core_edge_seen <= 1'b1;
  always @(posedge ring_clk) if (ring_armed) ring_edge_seen <= 1'b1;

  // Both resets held long enough for the NoC side
  always @(posedge clk) begin
    if (rst_n === 1'b0 && ring_rst_n === 1'b0) begin
      both_cycles <= both_cycles + 1;
    end else begin
      both_cycles <= 0;
    end
  end

  always @(negedge clk) begin
    noc_in_reset = both_cycles >= NOC_RESET_CYCLES;
    if (noc_in_reset) noc_reset_seen = 1'b1;
  end

  // Tallies
  int samples = 0;
  int failures = 0;
  int printed = 0;
  int unknown_count [13];
  int ready_rise_edges = -1;
  longint cycle = 0;

  function automatic void fail(string message, bit quiet = 1'b0);
    failures++;
    if (!quiet && printed < REPORT_LIMIT) begin
      printed++;
      $display("FAIL %0t ps %s: %s", $time, phase, message);
    end
  endfunction

  // One sample of the rules
  task automatic check_outputs();
    samples++;

    // Codec VALID and READY are low from the assertion of the core reset
    if (core_in_reset && codec_handshake !== '0) begin
      fail($sformatf("codec VALID/READY {aw,w,b,ar,r} = %b during core reset", codec_handshake));
    end

    // NoC VALIDs are low once the NoC side has taken both resets
    if (noc_in_reset && noc_valid[3:1] !== '0) begin
      fail($sformatf("NoC VALID {aw,w,ar} = %b during the NoC side's reset", noc_valid[3:1]));
    end

    // Known from the first edge of the own clock after the assertion, and
    // on the NoC side from its own reset on
    for (int index = 0; index < 13; index++) begin
      bit clocked = index == 12 ? ring_edge_seen : index >= 6 ? noc_reset_seen : core_edge_seen;
      if (clocked && $isunknown(control[12 - index])) begin
        // Only the first two samples of each output are printed
        unknown_count[index]++;
        fail($sformatf("%s is %b", CONTROL_NAMES[index], control[12 - index]), unknown_count[index] > 2);
      end
    end

    // Nothing is offered, so nothing may be requested or answered
    if (core_edge_seen && {s_axi_bvalid, s_axi_rvalid} !== '0) begin
      fail($sformatf("VALID without traffic: b=%b r=%b", s_axi_bvalid, s_axi_rvalid));
    end
    if (noc_reset_seen && noc_valid[3:1] !== '0) begin
      fail($sformatf("VALID without traffic: noc {aw,w,ar}=%b", noc_valid[3:1]));
    end
    if (ring_edge_seen && ring_out_valid !== 1'b0) begin
      fail($sformatf("VALID without traffic: ring_out_valid=%b", ring_out_valid));
    end
  endtask

  always @(negedge clk) begin
    cycle++;
    check_outputs();
  end

  // Edges seen from here on count, and the assertion is checked 1 ps later
  task automatic assert_resets(bit core, bit ring);
    if (core) begin
      core_armed = 1'b1;
      core_edge_seen = 1'b0;
      rst_n = 1'b0;
      core_in_reset = 1'b1;
    end
    if (ring) begin
      ring_armed = 1'b1;
      ring_edge_seen = 1'b0;
      ring_rst_n = 1'b0;
    end
    #1ps;
    check_outputs();
  endtask

  task automatic wait_cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  // clk edges from the release of rst_n until s_axi_awready rises
  task automatic watch_ready();
    fork
      begin
        int edges = 0;
        while (s_axi_awready !== 1'b1 && edges < RUN_CYCLES) begin
          @(posedge clk);
          edges++;
          #1ps;
        end
        if (s_axi_awready === 1'b1) ready_rise_edges = edges;
      end
    join_none
  endtask

  initial begin
    if (!$value$plusargs("inputs=%s", inputs)) inputs = "zero";
    case (inputs)
      "zero": begin data_fill = 1'b0; ready_fill = 1'b0; end
      "x":    begin data_fill = 1'bx; ready_fill = 1'b1; end
      default: begin
        $error("unknown +inputs=%s", inputs);
        $finish;
      end
    endcase

    // Power-up: the core reset goes from X to asserted alone, away from any
    // edge, and ring_rst_n from X to released. Once the ring reset's
    // synchronizers have settled, the NoC side's count is cleared, and both
    // resets are then held.
    #(CLK_PERIOD / 5);
    phase = "core reset at power-up";
    ring_rst_n = 1'b1;
    assert_resets(1'b1, 1'b0);
    repeat (LEAD_RING_CYCLES) @(posedge ring_clk);
    #(CLK_PERIOD / 4);
    phase = "both resets";
    assert_resets(1'b0, 1'b1);
    wait_cycles(BOTH_RESET_CYCLES);
    if (!noc_reset_seen) fail("both resets not held long enough for the NoC side");
    #(CLK_PERIOD / 3);
    rst_n = 1'b1;
    core_in_reset = 1'b0;
    phase = "ring reset after release of rst_n";
    watch_ready();
    #(CLK_PERIOD * 2.4);
    ring_rst_n = 1'b1;
    phase = "after both resets";
    wait_cycles(RUN_CYCLES);

    // Core reset alone
    #(CLK_PERIOD / 7);
    phase = "core reset";
    assert_resets(1'b1, 1'b0);
    wait_cycles(CORE_RESET_CYCLES);
    #(CLK_PERIOD / 3);
    rst_n = 1'b1;
    core_in_reset = 1'b0;
    phase = "after core reset";
    wait_cycles(QUIET_CYCLES);

    // Short overlap: the ring reset within a core reset leaves the NoC side
    // running
    #(CLK_PERIOD / 5);
    phase = "short overlap";
    assert_resets(1'b1, 1'b0);
    wait_cycles(CORE_RESET_CYCLES);
    assert_resets(1'b0, 1'b1);
    repeat (RING_RESET_RING_CYCLES) @(posedge ring_clk);
    #(RING_PERIOD / 7);
    ring_rst_n = 1'b1;
    wait_cycles(CORE_RESET_CYCLES);
    #(CLK_PERIOD / 3);
    rst_n = 1'b1;
    core_in_reset = 1'b0;
    phase = "after short overlap";
    wait_cycles(QUIET_CYCLES);

    // Ring reset alone
    #(CLK_PERIOD / 5);
    phase = "ring reset";
    assert_resets(1'b0, 1'b1);
    repeat (RING_RESET_RING_CYCLES) @(posedge ring_clk);
    #(RING_PERIOD / 7);
    ring_rst_n = 1'b1;
    phase = "after ring reset";
    wait_cycles(QUIET_CYCLES);

    // Summary
    $display("inputs %s: %0d samples over %0d clk cycles, %0d failures", inputs, samples, cycle, failures);
    for (int index = 0; index < 13; index++) begin
      if (unknown_count[index] > 0) begin
        $display("  %s unknown in %0d samples", CONTROL_NAMES[index], unknown_count[index]);
      end
    end
    $display("FIGURE s_axi_awready_edges_after_release %0d", ready_rise_edges);
    if (ready_rise_edges < 0) fail("s_axi_awready never rose after the release");
    if (failures == 0) begin
      $display("XCHECK PASS");
    end else begin
      $error("%0d failures", failures);
      $display("XCHECK FAIL");
    end
    $finish;
  end

endmodule

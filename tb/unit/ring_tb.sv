// Unit testbench of the register ring, the range table and the reset and link wrappers
module ring_tb;

  localparam int CLK_HALF = 357;
  localparam int RING_HALF = 5000;

  // Clocks and resets
  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b1;
  logic ring_rst_n = 1'b1;
  logic test_mode = 1'b0;
  logic core_rst;
  logic ring_rst;

  always #CLK_HALF clk = !clk;

  // The ring clock starts at an odd offset, so the two clocks drift.
  initial begin
    #1234;
    forever #RING_HALF ring_clk = !ring_clk;
  end

  reset_sync u_core_reset (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_out   (core_rst)
  );

  reset_sync u_ring_reset (
    .clk       (ring_clk),
    .rst_n_in  (ring_rst_n),
    .test_mode (test_mode),
    .rst_out   (ring_rst)
  );

  // Two instances on one ring
  logic        ring_in_valid = 1'b0;
  logic [15:0] ring_in_data = 16'd0;
  logic        ring_valid [3];
  logic [15:0] ring_data [3];

  assign ring_valid[0] = ring_in_valid;
  assign ring_data[0] = ring_in_data;

  logic         aw_req_valid [2];
  logic [39:0]  aw_req_addr [2];
  logic         ar_req_valid [2];
  logic [39:0]  ar_req_addr [2];
  logic         rsp_valid [2][2];
  logic         rsp_hit [2][2];
  logic [3:0]   rsp_index [2][2];
  logic [39:7]  rsp_base [2][2];
  logic [39:7]  rsp_limit [2][2];
  logic [39:5]  rsp_header_base [2][2];
  logic         rsp_depth10 [2][2];
  logic [1:0]   rsp_budget [2][2];
  logic         inc_valid [2][2];
  logic [3:0]   inc_index [2][2];
  logic         dec_valid [2][2];
  logic [3:0]   dec_index [2][2];
  logic [15:0]  busy [2];
  logic [15:0]  enable_synced [2];
  logic         enable_pulse [2];

  for (genvar i = 0; i < 2; i++) begin : g_chip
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

    ring_node u_node (
      .ring_clk             (ring_clk),
      .ring_rst             (ring_rst),
      .ring_in_valid        (ring_valid[i]),
      .ring_in_data         (ring_data[i]),
      .ring_out_valid       (ring_valid[i+1]),
      .ring_out_data        (ring_data[i+1]),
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

    status_snapshot u_snapshot (
      .clk                  (clk),
      .rst                  (core_rst),
      .snapshot_request     (snapshot_request),
      .busy                 (busy[i]),
      .enable_seen          (enable_synced[i]),
      .snapshot_acknowledge (snapshot_acknowledge),
      .snapshot_busy        (snapshot_busy),
      .snapshot_enable      (snapshot_enable)
    );

    range_table u_table (
      .clk                (clk),
      .rst                (core_rst),
      .desc_enable        (desc_enable),
      .desc_depth10       (desc_depth10),
      .desc_budget        (desc_budget),
      .desc_base          (desc_base),
      .desc_limit         (desc_limit),
      .desc_header_base   (desc_header_base),
      .aw_req_valid       (aw_req_valid[i]),
      .aw_req_addr        (aw_req_addr[i]),
      .aw_rsp_valid       (rsp_valid[i][0]),
      .aw_rsp_hit         (rsp_hit[i][0]),
      .aw_rsp_index       (rsp_index[i][0]),
      .aw_rsp_base        (rsp_base[i][0]),
      .aw_rsp_limit       (rsp_limit[i][0]),
      .aw_rsp_header_base (rsp_header_base[i][0]),
      .aw_rsp_depth10     (rsp_depth10[i][0]),
      .aw_rsp_budget      (rsp_budget[i][0]),
      .ar_req_valid       (ar_req_valid[i]),
      .ar_req_addr        (ar_req_addr[i]),
      .ar_rsp_valid       (rsp_valid[i][1]),
      .ar_rsp_hit         (rsp_hit[i][1]),
      .ar_rsp_index       (rsp_index[i][1]),
      .ar_rsp_base        (rsp_base[i][1]),
      .ar_rsp_limit       (rsp_limit[i][1]),
      .ar_rsp_header_base (rsp_header_base[i][1]),
      .ar_rsp_depth10     (rsp_depth10[i][1]),
      .ar_rsp_budget      (rsp_budget[i][1]),
      .write_inc_valid    (inc_valid[i][0]),
      .write_inc_index    (inc_index[i][0]),
      .read_inc_valid     (inc_valid[i][1]),
      .read_inc_index     (inc_index[i][1]),
      .write_dec_valid    (dec_valid[i][0]),
      .write_dec_index    (dec_index[i][0]),
      .read_dec_valid     (dec_valid[i][1]),
      .read_dec_index     (dec_index[i][1]),
      .busy               (busy[i]),
      .enable_synced      (enable_synced[i]),
      .enable_pulse       (enable_pulse[i])
    );
  end

  // Link
  logic [287:0] link_in = '0;
  logic [287:0] link_out;
  logic [287:0] link_history [3];
  int           link_cycles = 0;

  link_pipe u_link (
    .clk      (clk),
    .in_data  (link_in),
    .out_data (link_out)
  );

  // Results
  int passed = 0;
  int failed = 0;

  task automatic check(input bit condition, input string what);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      if (failed <= 20) begin
        $display("FAIL: %s at %0t ps", what, $time);
      end
    end
  endtask

  // Link checker
  // The output must equal the input of exactly two cycles before.
  always @(negedge clk) begin
    if (link_cycles >= 2) begin
      check(link_out == link_history[(link_cycles - 2) % 3], "link output is the input of two cycles before");
      check(link_out != link_history[(link_cycles - 1) % 3], "link output differs from the input of one cycle before");
    end
    link_in = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
    link_history[link_cycles % 3] = link_in;
    link_cycles++;
  end

  // Enable pulse counters
  int pulse_count [2] = '{0, 0};

  always @(negedge clk) begin
    for (int i = 0; i < 2; i++) begin
      if (enable_pulse[i]) begin
        pulse_count[i]++;
      end
    end
  end

  // Descriptor model
  logic [15:0] register_model [2][1024];
  logic        model_enable [2][16];
  logic [32:0] model_base [2][16];
  logic [32:0] model_limit [2][16];
  logic [34:0] model_header_base [2][16];
  logic        model_depth10 [2][16];
  logic [1:0]  model_budget [2][16];

  function automatic logic [15:0] field_mask(input int address);
    if (address >= 256) begin
      return 16'h0000;
    end
    case (address % 16)
      0: return 16'h000f;
      1, 2, 4, 5, 7, 8: return 16'hffff;
      3, 6: return 16'h0001;
      9: return 16'h0007;
      default: return 16'h0000;
    endcase
  endfunction

  // Ring frames
  // A frame is driven on two negative edges and must come back after
  // exactly two cycles in each of the two nodes.
  task automatic ring_frame(input logic [15:0] word0, input logic [15:0] word1, output logic [15:0] back0, output logic [15:0] back1);
    @(negedge ring_clk);
    ring_in_valid = 1'b1;
    ring_in_data = word0;
    @(negedge ring_clk);
    ring_in_data = word1;
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    ring_in_data = 16'h0000;
    check(!ring_valid[2], "no ring word before four cycles");
    @(negedge ring_clk);
    check(!ring_valid[2], "no ring word before four cycles");
    @(negedge ring_clk);
    check(ring_valid[2], "ring word 0 after four cycles");
    back0 = ring_data[2];
    @(negedge ring_clk);
    check(ring_valid[2], "ring word 1 after five cycles");
    back1 = ring_data[2];
    @(negedge ring_clk);
    check(!ring_valid[2], "ring frame is two words long");
  endtask

  task automatic ring_write(input int node, input int address, input logic [15:0] data);
    logic [15:0] back0;
    logic [15:0] back1;
    ring_frame({1'b0, 4'(node), 1'b1, 10'(address)}, data, back0, back1);
    check(back0 == {1'b1, 4'd0, 1'b1, 10'(address)}, $sformatf("write frame to node %0d address %0d comes back done", node, address));
    check(back1 == data, "write data comes back unchanged");
  endtask

  task automatic ring_read(input int node, input int address, output logic [15:0] data);
    logic [15:0] back0;
    ring_frame({1'b0, 4'(node), 1'b0, 10'(address)}, 16'hdead, back0, data);
    check(back0 == {1'b1, 4'd0, 1'b0, 10'(address)}, $sformatf("read frame to node %0d address %0d comes back done", node, address));
  endtask

  task automatic ring_expect(input int node, input int address, input logic [15:0] expected, input string what);
    logic [15:0] data;
    ring_read(node, address, data);
    check(data == expected, $sformatf("%s: node %0d address %0d read %h, expected %h", what, node, address, data, expected));
  endtask

  // Poll a status register until it shows the expected value
  task automatic ring_wait(input int node, input int address, input logic [15:0] expected, input string what);
    logic [15:0] data;
    int tries;
    tries = 0;
    ring_read(node, address, data);
    while (data != expected && tries < 10) begin
      ring_read(node, address, data);
      tries++;
    end
    check(data == expected, $sformatf("%s: node %0d address %0d read %h, expected %h", what, node, address, data, expected));
  endtask

  task automatic configure(input int node, input int slot, input logic [39:0] base, input logic [39:0] limit, input logic [39:0] header_base, input logic depth10, input logic [1:0] budget);
    ring_write(node, 16*slot + 1, base[22:7]);
    ring_write(node, 16*slot + 2, base[38:23]);
    ring_write(node, 16*slot + 3, {15'd0, base[39]});
    ring_write(node, 16*slot + 4, limit[22:7]);
    ring_write(node, 16*slot + 5, limit[38:23]);
    ring_write(node, 16*slot + 6, {15'd0, limit[39]});
    ring_write(node, 16*slot + 7, header_base[20:5]);
    ring_write(node, 16*slot + 8, header_base[36:21]);
    ring_write(node, 16*slot + 9, {13'd0, header_base[39:37]});
    ring_write(node, 16*slot, {12'd0, budget, depth10, 1'b0});
    model_base[node][slot] = base[39:7];
    model_limit[node][slot] = limit[39:7];
    model_header_base[node][slot] = header_base[39:5];
    model_depth10[node][slot] = depth10;
    model_budget[node][slot] = budget;
    model_enable[node][slot] = 1'b0;
  endtask

  task automatic set_enable(input int node, input int slot, input logic enable);
    ring_write(node, 16*slot, {12'd0, model_budget[node][slot], model_depth10[node][slot], enable});
    model_enable[node][slot] = enable;
  endtask

  // Lookups
  typedef struct packed {
    logic        valid;
    logic        hit;
    logic [3:0]  index;
    logic [32:0] base;
    logic [32:0] limit;
    logic [34:0] header_base;
    logic        depth10;
    logic [1:0]  budget;
  } response_t;

  function automatic response_t expected_response(input int node, input logic valid, input logic [39:0] address);
    response_t response;
    response = '0;
    response.valid = valid;
    for (int n = 15; n >= 0; n--) begin
      if (model_enable[node][n] && address[39:7] >= model_base[node][n] && address[39:7] < model_limit[node][n]) begin
        response.hit = 1'b1;
        response.index = 4'(n);
        response.base = model_base[node][n];
        response.limit = model_limit[node][n];
        response.header_base = model_header_base[node][n];
        response.depth10 = model_depth10[node][n];
        response.budget = model_budget[node][n];
      end
    end
    if (!valid) begin
      response = '0;
    end
    return response;
  endfunction

  function automatic response_t seen_response(input int node, input int port);
    response_t response;
    response.valid = rsp_valid[node][port];
    response.hit = rsp_hit[node][port];
    response.index = rsp_index[node][port];
    response.base = rsp_base[node][port];
    response.limit = rsp_limit[node][port];
    response.header_base = rsp_header_base[node][port];
    response.depth10 = rsp_depth10[node][port];
    response.budget = rsp_budget[node][port];
    if (!response.valid) begin
      response = '0;
    end
    return response;
  endfunction

  // Addresses near the edges of the configured descriptors
  function automatic logic [39:0] pick_address(input int node);
    int slot;
    logic [39:0] edge_address;
    slot = $urandom_range(15);
    case ($urandom_range(3))
      0: edge_address = {model_base[node][slot], 7'd0};
      1: edge_address = {model_limit[node][slot], 7'd0};
      2: edge_address = 40'({$urandom, $urandom});
      default: edge_address = {model_base[node][slot], 7'd0} + 40'($urandom_range(1 << 20));
    endcase
    return edge_address + 40'($signed($urandom_range(1024)) - 512);
  endfunction

  // Random lookups on both ports every cycle, each answer checked two
  // cycles after its request.
  task automatic lookup_run(input int node, input int cycles, input string what);
    response_t expected [2][4];
    response_t seen;
    int cycle;
    logic valid;
    logic [39:0] address;
    for (cycle = 0; cycle < cycles + 2; cycle++) begin
      @(negedge clk);
      for (int port = 0; port < 2; port++) begin
        if (cycle >= 2) begin
          seen = seen_response(node, port);
          check(seen == expected[port][(cycle - 2) % 4], $sformatf("%s: port %0d answer %h, expected %h", what, port, seen, expected[port][(cycle - 2) % 4]));
        end
        valid = cycle < cycles && $urandom_range(7) != 0;
        address = pick_address(node);
        expected[port][cycle % 4] = expected_response(node, valid, address);
        if (port == 0) begin
          aw_req_valid[node] = valid;
          aw_req_addr[node] = address;
        end else begin
          ar_req_valid[node] = valid;
          ar_req_addr[node] = address;
        end
      end
    end
    aw_req_valid[node] = 1'b0;
    ar_req_valid[node] = 1'b0;
  endtask

  // One lookup on the AW port, answer checked two cycles later
  task automatic lookup_one(input int node, input logic [39:0] address, input logic hit, input int index, input string what);
    response_t expected;
    response_t seen;
    @(negedge clk);
    aw_req_valid[node] = 1'b1;
    aw_req_addr[node] = address;
    expected = expected_response(node, 1'b1, address);
    @(negedge clk);
    aw_req_valid[node] = 1'b0;
    check(!rsp_valid[node][0], $sformatf("%s: no answer after one cycle", what));
    @(negedge clk);
    seen = seen_response(node, 0);
    check(seen == expected, $sformatf("%s: answer %h, expected %h", what, seen, expected));
    check(seen.hit == hit && (!hit || seen.index == 4'(index)), $sformatf("%s: hit %0d index %0d", what, seen.hit, seen.index));
    @(negedge clk);
    check(!rsp_valid[node][0], $sformatf("%s: one answer per request", what));
  endtask

  // Busy counters
  int busy_model [2][16];

  task automatic count_pulse(input int node, input int kind, input int port, input int slot);
    @(negedge clk);
    if (kind == 0) begin
      inc_valid[node][port] = 1'b1;
      inc_index[node][port] = 4'(slot);
      busy_model[node][slot]++;
    end else begin
      dec_valid[node][port] = 1'b1;
      dec_index[node][port] = 4'(slot);
      busy_model[node][slot]--;
    end
    @(negedge clk);
    inc_valid[node][port] = 1'b0;
    dec_valid[node][port] = 1'b0;
  endtask

  function automatic logic [15:0] busy_flags(input int node);
    logic [15:0] flags;
    for (int n = 0; n < 16; n++) begin
      flags[n] = busy_model[node][n] != 0;
    end
    return flags;
  endfunction

  // Random increments and decrements on all four count ports
  task automatic count_run(input int node, input int cycles);
    logic [15:0] expected [4];
    int slot;
    for (int cycle = 0; cycle < cycles + 2; cycle++) begin
      @(negedge clk);
      if (cycle >= 2) begin
        check(busy[node] == expected[(cycle - 2) % 4], $sformatf("busy %h, expected %h", busy[node], expected[(cycle - 2) % 4]));
      end
      for (int port = 0; port < 2; port++) begin
        slot = $urandom_range(15);
        inc_valid[node][port] = cycle < cycles && $urandom_range(2) == 0;
        inc_index[node][port] = 4'(slot);
        if (inc_valid[node][port]) begin
          busy_model[node][slot]++;
        end
      end
      for (int port = 0; port < 2; port++) begin
        slot = $urandom_range(15);
        dec_valid[node][port] = cycle < cycles && busy_model[node][slot] > 0 && $urandom_range(2) == 0;
        dec_index[node][port] = 4'(slot);
        if (dec_valid[node][port]) begin
          busy_model[node][slot]--;
        end
      end
      expected[cycle % 4] = busy_flags(node);
    end
  endtask

  // Reset synchronizer
  task automatic reset_sync_checks();
    // Assertion without a clock edge
    @(posedge clk);
    #50;
    rst_n = 1'b0;
    #10;
    check(core_rst, "core reset asserted without a clock edge");
    @(posedge ring_clk);
    #50;
    ring_rst_n = 1'b0;
    #10;
    check(ring_rst, "ring reset asserted without a clock edge");
    repeat (3) @(posedge ring_clk);

    // Release through two flops
    @(negedge clk);
    rst_n = 1'b1;
    @(posedge clk);
    #10;
    check(core_rst, "core reset held after the first edge");
    @(posedge clk);
    #10;
    check(!core_rst, "core reset released after the second edge");
    rst_n = 1'b0;
    #10;
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    @(posedge ring_clk);
    #10;
    check(ring_rst, "ring reset held after the first edge");
    @(posedge ring_clk);
    #10;
    check(!ring_rst, "ring reset released after the second edge");
    ring_rst_n = 1'b0;

    // Test mode follows the raw reset at once
    test_mode = 1'b1;
    for (int step = 0; step < 6; step++) begin
      #137;
      rst_n = !rst_n;
      ring_rst_n = !ring_rst_n;
      #5;
      check(core_rst == !rst_n, "core reset follows rst_n in test mode");
      check(ring_rst == !ring_rst_n, "ring reset follows ring_rst_n in test mode");
    end
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    #5;
    test_mode = 1'b0;
    #5;
    check(core_rst && ring_rst, "both resets asserted when test mode ends");
  endtask

  // Test sequence
  logic [15:0] data;
  logic [15:0] back0;
  logic [15:0] back1;
  logic [15:0] value;
  int          pulses_before;
  logic [15:0] enables_before;
  bit          enable_dropped;
  logic        burst_valid [7];
  logic [15:0] burst_data [7];
  int          words_out;

  initial begin
    for (int i = 0; i < 2; i++) begin
      aw_req_valid[i] = 1'b0;
      ar_req_valid[i] = 1'b0;
      aw_req_addr[i] = '0;
      ar_req_addr[i] = '0;
      for (int p = 0; p < 2; p++) begin
        inc_valid[i][p] = 1'b0;
        dec_valid[i][p] = 1'b0;
        inc_index[i][p] = '0;
        dec_index[i][p] = '0;
      end
      for (int n = 0; n < 16; n++) begin
        busy_model[i][n] = 0;
      end
    end

    reset_sync_checks();

    // Both resets
    repeat (4) @(posedge ring_clk);
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    repeat (4) @(posedge ring_clk);
    check(!core_rst && !ring_rst, "both resets released");

    // Frame passing: nobody at hop 2, a done frame passes unchanged,
    // frames back to back keep their order and delay.
    ring_frame({1'b0, 4'd2, 1'b1, 10'd1}, 16'h1234, back0, back1);
    check(back0 == {1'b0, 4'd0, 1'b1, 10'd1} && back1 == 16'h1234, "frame for hop 2 leaves with hop 0 and done clear");
    ring_frame({1'b1, 4'd5, 1'b1, 10'd1}, 16'h4321, back0, back1);
    check(back0 == {1'b1, 4'd5, 1'b1, 10'd1} && back1 == 16'h4321, "done frame passes unchanged");
    ring_expect(0, 1, 16'h0000, "unserved writes change nothing");
    ring_expect(1, 1, 16'h0000, "unserved writes change nothing");

    @(negedge ring_clk);
    ring_in_valid = 1'b1;
    for (int step = 0; step < 11; step++) begin
      if (step < 6) begin
        ring_in_data = step % 2 == 0 ? {1'b0, 4'(step / 2), 1'b0, 10'd300} : 16'(step);
      end else begin
        ring_in_valid = 1'b0;
      end
      if (step >= 4) begin
        burst_valid[step - 4] = ring_valid[2];
        burst_data[step - 4] = ring_data[2];
      end
      @(negedge ring_clk);
    end
    check(burst_valid[0] && burst_data[0] == {1'b1, 4'd0, 1'b0, 10'd300}, "first frame of a burst served by node 0");
    check(burst_valid[1] && burst_data[1] == 16'h0000, "first frame of a burst read back");
    check(burst_valid[2] && burst_data[2] == {1'b1, 4'd0, 1'b0, 10'd300}, "second frame of a burst served by node 1");
    check(burst_valid[3] && burst_data[3] == 16'h0000, "second frame of a burst read back");
    check(burst_valid[4] && burst_data[4] == {1'b0, 4'd0, 1'b0, 10'd300}, "third frame of a burst served by nobody");
    check(burst_valid[5] && burst_data[5] == 16'd5, "third frame of a burst keeps its data");
    check(!burst_valid[6], "burst ends");

    // Lone word 0, as a previous node sends it when it is reset between the
    // words of a frame: dropped by the first node, and the next frame passes
    @(negedge ring_clk);
    ring_in_valid = 1'b1;
    ring_in_data = {1'b0, 4'd1, 1'b1, 10'd2};
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    ring_in_data = 16'h0000;
    for (int step = 0; step < 6; step++) begin
      @(negedge ring_clk);
      check(!ring_valid[1] && !ring_valid[2], "lone word 0 is dropped");
    end
    ring_expect(1, 2, 16'h0000, "lone word 0 writes nothing");
    ring_frame({1'b0, 4'd1, 1'b1, 10'd2}, 16'h5a5a, back0, back1);
    check(back0 == {1'b1, 4'd0, 1'b1, 10'd2} && back1 == 16'h5a5a, "frame after a lone word 0 is served");
    ring_expect(1, 2, 16'h5a5a, "frame after a lone word 0 writes");
    ring_write(1, 2, 16'h0000);

    // Every register of both nodes
    for (int i = 0; i < 2; i++) begin
      for (int address = 0; address < 1024; address++) begin
        register_model[i][address] = 16'h0000;
      end
      for (int address = 0; address < 256; address++) begin
        value = 16'($urandom);
        if (address % 16 == 0) begin
          value[0] = 1'b0;
        end
        ring_write(i, address, value);
        register_model[i][address] = value & field_mask(address);
      end
      ring_write(i, 256, 16'hffff);
      ring_write(i, 257, 16'hffff);
      ring_write(i, 1023, 16'hffff);
    end
    for (int i = 0; i < 2; i++) begin
      for (int address = 0; address < 256; address++) begin
        ring_expect(i, address, register_model[i][address], "register read back");
      end
      ring_expect(i, 256, 16'h0000, "busy flags read only");
      ring_expect(i, 257, 16'h0000, "enable flags read only");
      ring_expect(i, 258, 16'h0000, "unmapped address reads zero");
      ring_expect(i, 1023, 16'h0000, "unmapped address reads zero");
    end

    // Descriptors for lookups
    for (int i = 0; i < 2; i++) begin
      for (int n = 0; n < 16; n++) begin
        configure(i, n, 40'h10_0000_0000 + 40'(n) * 40'h100_0000, 40'h10_0000_0000 + 40'(n) * 40'h100_0000 + 40'h1_0000 * 40'(n + 1), {8'(n), 27'($urandom), 5'd0}, n[0], 2'(n));
      end
    end
    // Slot 2 overlaps slot 5, slot 9 ends at the top, slot 12 is empty
    configure(0, 2, 40'h10_0500_0000, 40'h10_0502_0000, 40'h20_0000_0020, 1'b1, 2'd1);
    configure(0, 5, 40'h10_0501_0000, 40'h10_0600_0000, 40'h30_0000_0040, 1'b0, 2'd2);
    configure(0, 9, 40'hff_ffff_0000, 40'hff_ffff_ff80, 40'hff_ffff_ffe0, 1'b1, 2'd3);
    configure(0, 12, 40'h40_0000_0000, 40'h40_0000_0000, 40'h00_0000_0000, 1'b0, 2'd0);
    configure(0, 0, 40'h00_0000_0000, 40'hff_ffff_ff80, 40'h00_0000_0000, 1'b0, 2'd0);

    // Disabled descriptors never match
    lookup_one(0, 40'h10_0500_0000, 1'b0, 0, "disabled descriptor");
    lookup_run(0, 200, "all disabled");

    // Enable crossing
    pulses_before = pulse_count[0];
    for (int n = 1; n < 16; n++) begin
      set_enable(0, n, 1'b1);
      check(enable_synced[0][n], $sformatf("enable %0d reaches the range table", n));
    end
    check(pulse_count[0] == pulses_before + 15, $sformatf("one enable pulse per enabled descriptor (%0d)", pulse_count[0] - pulses_before));
    check(enable_synced[1] == 16'h0000, "enables of node 0 stay out of node 1");
    ring_wait(0, 257, 16'hfffe, "enable flags seen by the core");
    ring_expect(1, 257, 16'h0000, "node 1 sees no enable");

    // Crossing delay of one enable
    fork
      begin
        set_enable(1, 3, 1'b1);
      end
      begin
        realtime start;
        @(posedge g_chip[1].desc_enable[3]);
        start = $realtime;
        @(posedge enable_synced[1][3]);
        check($realtime - start <= 3 * 2 * CLK_HALF, $sformatf("enable crossing took %0t ps", $realtime - start));
      end
    join
    set_enable(1, 3, 1'b0);
    check(!enable_synced[1][3], "disable reaches the range table");

    // Refused writes while enabled
    ring_write(0, 16*4 + 1, 16'h5555);
    ring_write(0, 16*4 + 9, 16'h0005);
    ring_write(0, 16*4, {12'd0, ~model_budget[0][4], ~model_depth10[0][4], 1'b1});
    ring_expect(0, 16*4 + 1, 16'(model_base[0][4]), "base kept while enabled");
    ring_expect(0, 16*4 + 9, 16'(model_header_base[0][4][34:32]), "header base kept while enabled");
    ring_expect(0, 16*4, {12'd0, model_budget[0][4], model_depth10[0][4], 1'b1}, "depth and budget kept while enabled");

    // Lookups: edges, overlap and the top of the address space
    lookup_one(0, 40'h10_0500_0000, 1'b1, 2, "base of slot 2");
    lookup_one(0, 40'h10_04ff_ff80, 1'b0, 0, "just below slot 2");
    lookup_one(0, 40'h10_04ff_ffff, 1'b0, 0, "last byte below slot 2");
    lookup_one(0, 40'h10_0501_0000, 1'b1, 2, "overlap goes to the lower slot");
    lookup_one(0, 40'h10_0501_ff80, 1'b1, 2, "last block of slot 2");
    lookup_one(0, 40'h10_0502_0000, 1'b1, 5, "limit of slot 2 is in slot 5");
    lookup_one(0, 40'h10_05ff_ffff, 1'b1, 5, "last byte of slot 5");
    lookup_one(0, 40'h10_0600_0000, 1'b1, 6, "limit of slot 5 is the base of slot 6");
    lookup_one(0, 40'hff_ffff_ff7f, 1'b1, 9, "last byte of slot 9");
    lookup_one(0, 40'hff_ffff_ff80, 1'b0, 0, "limit of slot 9");
    lookup_one(0, 40'h40_0000_0000, 1'b0, 0, "empty slot 12");
    lookup_run(0, 3000, "random lookups");

    // Lowest slot wins over every other
    set_enable(0, 0, 1'b1);
    lookup_one(0, 40'h10_0501_0000, 1'b1, 0, "slot 0 covers everything");
    lookup_run(0, 500, "random lookups with slot 0");
    set_enable(0, 0, 1'b0);

    // Busy counters and their snapshot
    count_pulse(0, 0, 0, 7);
    count_pulse(0, 0, 1, 7);
    count_pulse(0, 0, 1, 11);
    @(negedge clk);
    @(negedge clk);
    check(busy[0] == 16'h0880, $sformatf("busy after increments %h", busy[0]));
    ring_wait(0, 256, 16'h0880, "busy flags");
    count_run(0, 2000);
    ring_wait(0, 256, busy_flags(0), "busy flags after random counting");
    for (int n = 0; n < 16; n++) begin
      while (busy_model[0][n] > 0) begin
        count_pulse(0, 1, n % 2, n);
      end
    end
    repeat (2) @(negedge clk);
    check(busy[0] == 16'h0000, "every counter back to zero");

    // Refused writes while busy
    set_enable(0, 7, 1'b0);
    count_pulse(0, 0, 0, 7);
    ring_wait(0, 256, 16'h0080, "slot 7 busy");
    ring_write(0, 16*7 + 4, 16'h1111);
    ring_expect(0, 16*7 + 4, 16'(model_limit[0][7]), "limit kept while busy");
    ring_write(0, 16*7, {12'd0, ~model_budget[0][7], ~model_depth10[0][7], 1'b0});
    ring_expect(0, 16*7, {12'd0, model_budget[0][7], model_depth10[0][7], 1'b0}, "depth and budget kept while busy");
    count_pulse(0, 1, 1, 7);
    ring_wait(0, 256, 16'h0000, "slot 7 idle");
    ring_write(0, 16*7 + 4, 16'h1111);
    model_limit[0][7][15:0] = 16'h1111;
    ring_expect(0, 16*7 + 4, 16'h1111, "limit written once idle");

    // Core reset alone keeps the configuration
    count_pulse(0, 0, 0, 3);
    enables_before = enable_synced[0];
    enable_dropped = 1'b0;
    fork
      begin
        @(negedge clk);
        rst_n = 1'b0;
        repeat (5) @(negedge clk);
        rst_n = 1'b1;
        @(negedge core_rst);
      end
      begin
        while (rst_n || core_rst) begin
          @(negedge clk);
          if (enable_synced[0] != enables_before) begin
            enable_dropped = 1'b1;
          end
        end
      end
    join
    check(!enable_dropped, "enables kept through a core reset");
    busy_model[0][3] = 0;
    lookup_one(0, 40'h10_0300_0080, 1'b1, 3, "lookup in the first cycle after a core reset");
    check(busy[0] == 16'h0000, "core reset clears the busy counters");
    ring_expect(0, 16*3 + 1, 16'(model_base[0][3]), "core reset keeps the registers");

    // Ring reset alone clears every register
    @(negedge ring_clk);
    ring_rst_n = 1'b0;
    repeat (3) @(negedge ring_clk);
    check(!core_rst, "ring reset leaves the core out of reset");
    ring_rst_n = 1'b1;
    repeat (3) @(negedge ring_clk);
    check(enable_synced[0] == 16'h0000 && enable_synced[1] == 16'h0000, "ring reset disables every descriptor");
    for (int i = 0; i < 2; i++) begin
      for (int n = 0; n < 16; n++) begin
        model_enable[i][n] = 1'b0;
        model_base[i][n] = '0;
        model_limit[i][n] = '0;
        model_header_base[i][n] = '0;
        model_depth10[i][n] = 1'b0;
        model_budget[i][n] = '0;
      end
      for (int address = 0; address < 258; address++) begin
        ring_expect(i, address, 16'h0000, "ring reset clears every register");
      end
    end
    lookup_run(0, 100, "lookups after a ring reset");

    // Frames in the first cycle after a ring reset
    // The release falls between ring edges and word 0 follows at the next
    // negative edge, so the node samples it while its synchronized reset is
    // still asserted.
    ring_write(0, 16*6 + 2, 16'h3c5a);
    @(negedge ring_clk);
    ring_rst_n = 1'b0;
    repeat (3) @(negedge ring_clk);
    ring_rst_n = 1'b1;
    ring_write(0, 16*6 + 1, 16'ha5c3);
    ring_expect(0, 16*6 + 1, 16'ha5c3, "write in the first cycle after a ring reset");
    ring_expect(0, 16*6 + 2, 16'h0000, "ring reset before that write clears the register");

    ring_write(0, 16*6 + 2, 16'h3c5a);
    @(negedge ring_clk);
    ring_rst_n = 1'b0;
    repeat (3) @(negedge ring_clk);
    ring_rst_n = 1'b1;
    ring_expect(0, 16*6 + 2, 16'h0000, "read in the first cycle after a ring reset");
    ring_expect(0, 16*6 + 1, 16'h0000, "ring reset clears the register written after the last one");

    // A frame that straddles the release, and one inside the reset, must
    // never leave as a single word.
    @(negedge ring_clk);
    ring_rst_n = 1'b0;
    words_out = 0;
    @(negedge ring_clk);
    ring_in_valid = 1'b1;
    ring_in_data = {1'b0, 4'd0, 1'b1, 10'(16*6 + 3)};
    @(negedge ring_clk);
    ring_in_data = 16'h0001;
    @(negedge ring_clk);
    ring_in_data = {1'b0, 4'd1, 1'b1, 10'(16*6 + 3)};
    ring_rst_n = 1'b1;
    for (int step = 0; step < 8; step++) begin
      if (step == 0) begin
        check(!ring_valid[1] && !ring_valid[2], "no ring word leaves during a ring reset");
      end
      if (ring_valid[2]) begin
        words_out++;
      end
      @(negedge ring_clk);
      if (step == 0) begin
        ring_in_data = 16'h0001;
      end else begin
        ring_in_valid = 1'b0;
        ring_in_data = 16'h0000;
      end
    end
    check(words_out == 0 || words_out == 2, $sformatf("frame across the release leaves as %0d words", words_out));
    ring_frame({1'b0, 4'd0, 1'b0, 10'(16*6 + 1)}, 16'hdead, back0, back1);
    check(back0 == {1'b1, 4'd0, 1'b0, 10'(16*6 + 1)} && back1 == 16'h0000, "ring frames served after a frame across the release");

    // Results
    $display("ring_tb: %0d passed, %0d failed", passed, failed);
    if (failed == 0 && passed > 0) begin
      $display("PASS");
    end else begin
      $display("FAIL");
      $fatal(1, "ring_tb failed");
    end
    $finish;
  end

  // Watchdog
  initial begin
    #50ms;
    $display("FAIL: time-out");
    $fatal(1, "ring_tb timed out");
  end

endmodule

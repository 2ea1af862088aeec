// NoC memory model, an AXI4 slave with a fixed response latency
module noc_memory
  import pepino_rfc_tb_pkg::*;
(
  input  logic         clk,

  input  logic [7:0]   awid,
  input  logic [39:0]  awaddr,
  input  logic [7:0]   awlen,
  input  logic [2:0]   awsize,
  input  logic [1:0]   awburst,
  input  logic         awlock,
  input  logic [3:0]   awcache,
  input  logic [2:0]   awprot,
  input  logic [3:0]   awqos,
  input  logic         awvalid,
  output logic         awready,
  input  logic [255:0] wdata,
  input  logic [31:0]  wstrb,
  input  logic         wlast,
  input  logic         wvalid,
  output logic         wready,
  output logic [7:0]   bid,
  output logic [1:0]   bresp,
  output logic         bvalid,
  input  logic         bready,

  input  logic [7:0]   arid,
  input  logic [39:0]  araddr,
  input  logic [7:0]   arlen,
  input  logic [2:0]   arsize,
  input  logic [1:0]   arburst,
  input  logic         arlock,
  input  logic [3:0]   arcache,
  input  logic [2:0]   arprot,
  input  logic [3:0]   arqos,
  input  logic         arvalid,
  output logic         arready,
  output logic [7:0]   rid,
  output logic [255:0] rdata,
  output logic [1:0]   rresp,
  output logic         rlast,
  output logic         rvalid,
  input  logic         rready
);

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
    int index;
  } request_t;

  typedef struct {
    bit [7:0] id;
    bit [1:0] resp;
    longint due;
  } write_response_t;

  typedef struct {
    request_t request;
    bit [1:0] resp;
    longint due;
    int sent;
    int serial;
  } read_t;

  typedef struct {
    bit read;
    bit [7:0] id_mask;
    bit [7:0] id_value;
    bit [39:0] low;
    bit [39:0] high;
    bit [1:0] resp;
    int count;
  } rule_t;

  // Knobs, set by the test. A latency L counts from the AR handshake, or
  // that of a write's last W beat, to the edge after which R or B VALID may
  // rise, so a read's first beat is taken L + 1 edges after its AR at the
  // earliest. +noc_latency sets both directions, +noc_read_latency and
  // +noc_write_latency one each, and a test that slows the NoC for a while
  // goes back to them. b_gap is the fewest cycles from one B VALID to the
  // next.
  int base_read_latency = 40;
  int base_write_latency = 40;
  int read_latency = 40;
  int write_latency = 40;
  int max_reads = 32;
  bit reorder;
  bit interleave;
  int aw_ready_pct = 100;
  int w_ready_pct = 100;
  int ar_ready_pct = 100;
  int b_valid_pct = 100;
  int r_valid_pct = 100;
  int b_gap = 0;
  bit aw_hold;
  bit w_hold;
  bit ar_hold;
  int error_count;

  // Contents, one 32-byte line per entry, zero where never written
  logic [255:0] mem [bit [34:0]];

  request_t aw_log[$];
  request_t ar_log[$];
  request_t aw_open[$];
  beat_t w_data[$];
  logic [31:0] w_strb[$];
  write_response_t write_responses[$];
  read_t reads[$];
  rule_t rules[$];
  longint cycle;
  int read_serial;
  int current_read;
  longint b_raised = 0;

  function automatic void set_latency(int cycles);
    read_latency = cycles;
    write_latency = cycles;
  endfunction

  function automatic void restore_latency();
    read_latency = base_read_latency;
    write_latency = base_write_latency;
  endfunction

  // Both resets of the block reset the NoC too: requests and responses in
  // flight are dropped at the next edge, and memory keeps its contents
  bit flush;

  // Set by the bench once the block's NoC side has first been reset. Until
  // then the NoC takes no request, since from a random start the block's
  // NoC VALIDs mean nothing, and so owes no response.
  bit live;

  function automatic beat_t peek_line(bit [39:0] addr);
    if (mem.exists(addr[39:5]))
      return mem[addr[39:5]];
    return '0;
  endfunction

  function automatic bit [7:0] peek_byte(bit [39:0] addr);
    beat_t line;
    line = peek_line(addr);
    return line[8*addr[4:0] +: 8];
  endfunction

  function automatic void poke_byte(bit [39:0] addr, bit [7:0] value);
    beat_t line;
    line = peek_line(addr);
    line[8*addr[4:0] +: 8] = value;
    mem[addr[39:5]] = line;
  endfunction

  function automatic void poke_line(bit [39:0] addr, beat_t value);
    mem[addr[39:5]] = value;
  endfunction

  function automatic bit [15:0] peek_half(bit [39:0] addr);
    return {peek_byte(addr + 1), peek_byte(addr)};
  endfunction

  function automatic void poke_half(bit [39:0] addr, bit [15:0] value);
    poke_byte(addr, value[7:0]);
    poke_byte(addr + 1, value[15:8]);
  endfunction

  // Error injection: the next count responses that match get resp
  function automatic void inject(bit read, bit [7:0] id_mask, bit [7:0] id_value,
                                 bit [39:0] low, bit [39:0] high, bit [1:0] resp, int count);
    rule_t rule;
    rule.read = read;
    rule.id_mask = id_mask;
    rule.id_value = id_value;
    rule.low = low;
    rule.high = high;
    rule.resp = resp;
    rule.count = count;
    rules.push_back(rule);
  endfunction

  function automatic int rules_left();
    int total = 0;
    foreach (rules[i])
      total += rules[i].count;
    return total;
  endfunction

  function automatic bit [1:0] response_for(bit read, bit [7:0] id, bit [39:0] addr);
    foreach (rules[i]) begin
      if (rules[i].count > 0 && rules[i].read == read && (id & rules[i].id_mask) == rules[i].id_value
          && addr >= rules[i].low && addr < rules[i].high) begin
        rules[i].count--;
        return rules[i].resp;
      end
    end
    return OKAY;
  endfunction

  function automatic bit idle();
    return aw_open.size() == 0 && write_responses.size() == 0 && reads.size() == 0 && !bvalid && !rvalid;
  endfunction

  function automatic request_t capture(bit [7:0] id, bit [39:0] addr, bit [7:0] len, bit [2:0] size,
                                       bit [1:0] burst, bit lock, bit [3:0] cache, bit [2:0] prot,
                                       bit [3:0] qos, int index);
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
    request.index = index;
    return request;
  endfunction

  function automatic bit chance(int pct);
    return $urandom_range(99) < pct;
  endfunction

  // Oldest entry of its ID, as AXI ordering requires
  function automatic bit first_of_id(int position);
    for (int i = 0; i < position; i++)
      if (reads[i].request.id == reads[position].request.id)
        return 1'b0;
    return 1'b1;
  endfunction

  function automatic bit write_first_of_id(int position);
    for (int i = 0; i < position; i++)
      if (write_responses[i].id == write_responses[position].id)
        return 1'b0;
    return 1'b1;
  endfunction

  function automatic int pick_read();
    int candidates[$];
    foreach (reads[i]) begin
      if (reads[i].serial == current_read && !interleave)
        return i;
    end
    foreach (reads[i]) begin
      if (reads[i].due <= cycle && first_of_id(i))
        candidates.push_back(i);
    end
    if (candidates.size() == 0)
      return -1;
    if (reorder || interleave)
      return candidates[$urandom_range(candidates.size() - 1)];
    return candidates[0];
  endfunction

  function automatic int pick_write_response();
    int candidates[$];
    foreach (write_responses[i]) begin
      if (write_responses[i].due <= cycle && write_first_of_id(i))
        candidates.push_back(i);
    end
    if (candidates.size() == 0)
      return -1;
    if (reorder)
      return candidates[$urandom_range(candidates.size() - 1)];
    return candidates[0];
  endfunction

  function automatic void finish_write();
    request_t request;
    bit [1:0] resp;
    bit [39:0] addr;
    write_response_t response;

    request = aw_open.pop_front();
    resp = response_for(1'b0, request.id, request.addr);

    // A write answered with an error leaves memory as it was
    if (resp == OKAY) begin
      foreach (w_data[i]) begin
        addr = beat_address(request.addr, request.len, request.size, request.burst, i);
        for (int lane = 0; lane < 32; lane++)
          if (w_strb[i][lane])
            poke_byte({addr[39:5], 5'(lane)}, w_data[i][8*lane +: 8]);
      end
    end
    w_data.delete();
    w_strb.delete();

    response.id = request.id;
    response.resp = resp;
    response.due = cycle + longint'(write_latency);
    write_responses.push_back(response);
  endfunction

  function automatic void check_strobes(request_t request, int beat, logic [31:0] strb);
    bit [39:0] addr;
    int bytes;
    int first;

    addr = beat_address(request.addr, request.len, request.size, request.burst, beat);
    bytes = 1 << request.size;
    first = int'(addr[4:0]) & ~(bytes - 1);
    for (int lane = 0; lane < 32; lane++) begin
      if (strb[lane] && (lane < first || lane >= first + bytes || lane < int'(addr[4:0]))) begin
        $display("ERROR: noc W strobe %h outside beat %0d of AW id %h addr %h size %0d", strb, beat,
                 request.id, request.addr, request.size);
        error_count++;
        return;
      end
    end
  endfunction

  initial begin
    awready = 1'b0;
    wready = 1'b0;
    bvalid = 1'b0;
    bid = '0;
    bresp = '0;
    arready = 1'b0;
    rvalid = 1'b0;
    rid = '0;
    rdata = '0;
    rresp = '0;
    rlast = 1'b0;
    cycle = 0;
    current_read = -1;
    if ($value$plusargs("noc_latency=%d", base_read_latency))
      base_write_latency = base_read_latency;
    void'($value$plusargs("noc_read_latency=%d", base_read_latency));
    void'($value$plusargs("noc_write_latency=%d", base_write_latency));
    restore_latency();
  end

  always @(posedge clk) begin
    int pick;
    beat_t line;
    read_t entry;

    cycle++;

    // Write address
    if (awvalid && awready) begin
      aw_open.push_back(capture(awid, awaddr, awlen, awsize, awburst, awlock, awcache, awprot, awqos,
                                aw_log.size()));
      aw_log.push_back(aw_open[$]);
    end

    // Write data, matched to the oldest open AW
    if (wvalid && wready) begin
      check_strobes(aw_open[0], w_data.size(), wstrb);
      w_data.push_back(wdata);
      w_strb.push_back(wstrb);
      if (wlast != (w_data.size() == int'(aw_open[0].len) + 1)) begin
        $display("ERROR: noc WLAST %0d on beat %0d of AW id %h addr %h len %0d", wlast, w_data.size() - 1,
                 aw_open[0].id, aw_open[0].addr, aw_open[0].len);
        error_count++;
      end
      if (wlast || w_data.size() == int'(aw_open[0].len) + 1)
        finish_write();
    end

    // Write response
    if (bvalid && bready) begin
      bvalid <= 1'b0;
      foreach (write_responses[i]) begin
        if (write_responses[i].id == bid && write_responses[i].due == -1) begin
          write_responses.delete(i);
          break;
        end
      end
    end
    if (!bvalid || bready) begin
      pick = pick_write_response();
      if (pick >= 0 && chance(b_valid_pct) && cycle >= b_raised + longint'(b_gap)) begin
        b_raised = cycle;
        bvalid <= 1'b1;
        bid <= write_responses[pick].id;
        bresp <= write_responses[pick].resp;
        write_responses[pick].due = -1;
      end
    end

    // Read address
    if (arvalid && arready) begin
      entry.request = capture(arid, araddr, arlen, arsize, arburst, arlock, arcache, arprot, arqos,
                              ar_log.size());
      ar_log.push_back(entry.request);
      entry.resp = response_for(1'b1, arid, araddr);
      entry.due = cycle + longint'(read_latency);
      entry.sent = 0;
      entry.serial = read_serial++;
      reads.push_back(entry);
    end

    // Read data
    if (rvalid && rready) begin
      rvalid <= 1'b0;
      foreach (reads[i]) begin
        if (reads[i].serial == current_read) begin
          reads[i].sent++;
          if (reads[i].sent == int'(reads[i].request.len) + 1) begin
            reads.delete(i);
            current_read = -1;
          end
          break;
        end
      end
      if (interleave)
        current_read = -1;
    end
    if (!rvalid || rready) begin
      pick = pick_read();
      if (pick >= 0 && chance(r_valid_pct)) begin
        entry = reads[pick];
        current_read = entry.serial;
        line = peek_line(beat_address(entry.request.addr, entry.request.len, entry.request.size,
                                      entry.request.burst, entry.sent));
        rvalid <= 1'b1;
        rid <= entry.request.id;
        rdata <= line;
        rresp <= entry.resp;
        rlast <= entry.sent == int'(entry.request.len);
      end
    end

    awready <= !aw_hold && chance(aw_ready_pct) && live;
    wready <= !w_hold && aw_open.size() > 0 && chance(w_ready_pct) && live;
    arready <= !ar_hold && reads.size() < max_reads && chance(ar_ready_pct) && live;

    if (flush) begin
      aw_open.delete();
      w_data.delete();
      w_strb.delete();
      write_responses.delete();
      reads.delete();
      current_read = -1;
      bvalid <= 1'b0;
      rvalid <= 1'b0;
      flush = 1'b0;
    end
  end

endmodule

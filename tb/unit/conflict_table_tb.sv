// Conflict table unit test: inserts into entries whose tag compare is stale, and the reads' share
`timescale 1ps/1ps

module conflict_table_tb;

  localparam int ENTRIES = 24;
  localparam int LAST = ENTRIES - 1;

  logic         clk = 1'b0;
  logic         rst = 1'b1;

  always #357 clk = !clk;

  logic         wr_valid = 1'b0;
  logic         wr_ready;
  logic [15:0]  wr_block_tag = '0;
  logic [39:1]  wr_header_addr = '0;
  logic [5:0]   wr_entry;
  logic         rd_valid = 1'b0;
  logic         rd_ready;
  logic [15:0]  rd_block_tag = '0;
  logic [5:0]   rd_entry;
  logic [3:0]   retire_valid = '0;
  logic [23:0]  retire_entry = '0;
  logic [5:0]   lookup_entry = '0;
  logic [39:1]  lookup_header_addr;
  logic [10:5]  error_sets;
  logic         check_blocked;

  conflict_table #(
    .ENTRIES       (ENTRIES),
    .WRITE_ENTRIES (ENTRIES)
  ) dut (
    .clk                (clk),
    .rst                (rst),
    .wr_valid           (wr_valid),
    .wr_ready           (wr_ready),
    .wr_block_tag       (wr_block_tag),
    .wr_header_addr     (wr_header_addr),
    .wr_entry           (wr_entry),
    .rd_valid           (rd_valid),
    .rd_ready           (rd_ready),
    .rd_space           (1'b1),
    .rd_block_tag       (rd_block_tag),
    .rd_entry           (rd_entry),
    .retire_valid       (retire_valid),
    .retire_entry       (retire_entry),
    .retire_write       (4'b0011),
    .count_valid        (1'b0),
    .count_entry        (6'd0),
    .lookup_entry       (lookup_entry),
    .lookup_header_addr (lookup_header_addr),
    .error_entry        (6'd0),
    .error_sets         (error_sets),
    .check_valid        (1'b0),
    .check_group        (16'd0),
    .check_blocked      (check_blocked)
  );

  // A table whose writes are capped, so that the reads keep a share
  localparam int CAPPED_WRITES = 16;
  localparam int SHARE = ENTRIES - CAPPED_WRITES;

  logic         capped_wr_valid = 1'b0;
  logic         capped_wr_ready;
  logic [15:0]  capped_wr_tag = '0;
  logic [5:0]   capped_wr_entry;
  logic         capped_rd_valid = 1'b0;
  logic         capped_rd_ready;
  logic [15:0]  capped_rd_tag = '0;
  logic [5:0]   capped_rd_entry;
  logic [3:0]   capped_retire_valid = '0;
  logic [23:0]  capped_retire_entry = '0;
  logic [39:1]  capped_lookup_header_addr;
  logic [10:5]  capped_error_sets;
  logic         capped_check_blocked;

  conflict_table #(
    .ENTRIES       (ENTRIES),
    .WRITE_ENTRIES (CAPPED_WRITES)
  ) capped (
    .clk                (clk),
    .rst                (rst),
    .wr_valid           (capped_wr_valid),
    .wr_ready           (capped_wr_ready),
    .wr_block_tag       (capped_wr_tag),
    .wr_header_addr     (39'd0),
    .wr_entry           (capped_wr_entry),
    .rd_valid           (capped_rd_valid),
    .rd_ready           (capped_rd_ready),
    .rd_space           (1'b1),
    .rd_block_tag       (capped_rd_tag),
    .rd_entry           (capped_rd_entry),
    .retire_valid       (capped_retire_valid),
    .retire_entry       (capped_retire_entry),
    .retire_write       (4'b0011),
    .count_valid        (1'b0),
    .count_entry        (6'd0),
    .lookup_entry       (6'd0),
    .lookup_header_addr (capped_lookup_header_addr),
    .error_entry        (6'd0),
    .error_sets         (capped_error_sets),
    .check_valid        (1'b0),
    .check_group        (16'd0),
    .check_blocked      (capped_check_blocked)
  );

  int failures = 0;

  task automatic fail(string message);
    failures++;
    $display("FAIL conflict_table_tb: %s (time %0t)", message, $time);
  endtask

  // Inputs change at the falling edge, outputs are sampled there too
  task automatic cycle();
    @(negedge clk);
  endtask

  // Retire a write entry in slot 0 and a read entry in slot 2 for one cycle
  task automatic retire_cycle(int write_entry, int read_entry);
    retire_valid = 4'b0000;
    retire_entry = '0;
    if (write_entry >= 0) begin
      retire_valid[0] = 1'b1;
      retire_entry[5:0] = 6'(write_entry);
    end
    if (read_entry >= 0) begin
      retire_valid[2] = 1'b1;
      retire_entry[17:12] = 6'(read_entry);
    end
    cycle();
    retire_valid = '0;
  endtask

  // A read takes the highest entry, and a write of another block is checked
  // in the next cycle. Only the read's entry is valid, and it does not hold
  // the write's block, so the write must be ready at once. In that cycle the
  // registered compare of the entry still holds its previous tag, which is
  // unknown for an entry never written and the old block's for a reused one.
  task automatic read_then_write(logic [15:0] read_tag, logic [15:0] write_tag, string what);
    rd_valid = 1'b1;
    rd_block_tag = read_tag;
    cycle();
    if (rd_ready !== 1'b1 || rd_entry != 6'(LAST))
      fail($sformatf("%s: read not ready for entry %0d (ready %b, entry %0d)", what, LAST, rd_ready, rd_entry));
    wr_valid = 1'b1;
    wr_block_tag = write_tag;
    cycle();
    rd_valid = 1'b0;
    if ($isunknown(wr_ready))
      fail($sformatf("%s: write ready unknown after the read's insert into entry %0d", what, LAST));
    else if (wr_ready !== 1'b1)
      fail($sformatf("%s: write held although no valid entry holds block %h", what, write_tag));
    for (int wait_cycles = 0; wait_cycles < 4 && wr_ready !== 1'b1; wait_cycles++)
      cycle();
    if (wr_ready !== 1'b1)
      fail($sformatf("%s: write never ready", what));
    cycle();
    wr_valid = 1'b0;
    cycle();
    retire_cycle(0, LAST);
    cycle();
  endtask

  // A read and a write of the same block one cycle apart: the later waits
  // until the earlier retires
  task automatic same_block(bit write_first, logic [15:0] tag);
    if (write_first) begin
      wr_valid = 1'b1;
      wr_block_tag = tag;
    end else begin
      rd_valid = 1'b1;
      rd_block_tag = tag;
    end
    cycle();
    if (write_first) begin
      rd_valid = 1'b1;
      rd_block_tag = tag;
    end else begin
      wr_valid = 1'b1;
      wr_block_tag = tag;
    end
    cycle();
    if (write_first)
      wr_valid = 1'b0;
    else
      rd_valid = 1'b0;
    repeat (6) begin
      cycle();
      if ((write_first ? rd_ready : wr_ready) !== 1'b0)
        fail($sformatf("block %h entered twice (%s first)", tag, write_first ? "write" : "read"));
    end
    if (write_first)
      retire_cycle(0, -1);
    else
      retire_cycle(-1, LAST);
    for (int wait_cycles = 0; wait_cycles < 4 && (write_first ? rd_ready : wr_ready) !== 1'b1; wait_cycles++)
      cycle();
    if ((write_first ? rd_ready : wr_ready) !== 1'b1)
      fail($sformatf("block %h not entered after the retirement (%s first)", tag, write_first ? "write" : "read"));
    cycle();
    rd_valid = 1'b0;
    wr_valid = 1'b0;
    cycle();
    if (write_first)
      retire_cycle(-1, LAST);
    else
      retire_cycle(0, -1);
    cycle();
  endtask

  // Present a read or a write to the capped table for up to eight cycles,
  // and give the entry it took, or -1
  task automatic capped_insert(bit write, logic [15:0] tag, output int entry);
    entry = -1;
    if (write) begin
      capped_wr_valid = 1'b1;
      capped_wr_tag = tag;
    end else begin
      capped_rd_valid = 1'b1;
      capped_rd_tag = tag;
    end
    for (int wait_cycles = 0; wait_cycles < 8 && entry < 0; wait_cycles++) begin
      cycle();
      if ((write ? capped_wr_ready : capped_rd_ready) === 1'b1)
        entry = write ? int'(capped_wr_entry) : int'(capped_rd_entry);
    end
    if (entry >= 0)
      cycle();
    capped_wr_valid = 1'b0;
    capped_rd_valid = 1'b0;
    cycle();
  endtask

  task automatic capped_retire(bit write, int entry);
    capped_retire_valid = write ? 4'b0001 : 4'b0100;
    capped_retire_entry = '0;
    capped_retire_entry[(write ? 0 : 12) +: 6] = 6'(entry);
    cycle();
    capped_retire_valid = '0;
  endtask

  // Reads fill their share with no write in sight, and the next read waits
  // until one of them retires. A write still enters at once.
  task automatic reads_keep_share();
    int entries[$];
    int entry;

    for (int i = 0; i < SHARE; i++) begin
      capped_insert(1'b0, 16'(16'h0100 + i), entry);
      if (entry < 0)
        fail($sformatf("read %0d of the share not entered", i));
      else
        entries.push_back(entry);
    end
    capped_insert(1'b0, 16'h0180, entry);
    if (entry >= 0) begin
      fail($sformatf("read took entry %0d beyond the reads' share of %0d with no write waiting", entry, SHARE));
      entries.push_back(entry);
    end
    capped_insert(1'b1, 16'h0200, entry);
    if (entry < 0)
      fail("write not entered beside the reads' share");
    else
      capped_retire(1'b1, entry);
    capped_retire(1'b0, entries.pop_front());
    if (entries.size() < SHARE) begin
      capped_insert(1'b0, 16'h0180, entry);
      if (entry < 0)
        fail("read not entered after a read of the share retired");
      else
        entries.push_back(entry);
    end
    while (entries.size() > 0)
      capped_retire(1'b0, entries.pop_front());
    cycle();
  endtask

  initial begin
    repeat (4) cycle();
    rst = 1'b0;
    repeat (2) cycle();

    // Entry 23 has never been written since power-on, so its tag is unknown
    read_then_write(16'h0001, 16'h0002, "fresh entry");

    // Entry 23 last held block 0001, which has retired
    read_then_write(16'h0003, 16'h0001, "reused entry");

    same_block(1'b0, 16'h0004);
    same_block(1'b1, 16'h0005);

    reads_keep_share();

    if (failures == 0)
      $display("PASS conflict_table_tb");
    else
      $display("FAIL conflict_table_tb: %0d failures", failures);
    $finish;
  end

endmodule

// Conflict table of the blocks in flight
//
// Every compressed block holds an entry from its insert until it retires,
// and a block whose address bits 22:7 match any entry waits at the insert.
// The compare over all entries takes two cycles, so an insert port raises
// ready one cycle after its request first appears, and the other port's
// insert of that cycle is compared separately. Write entries also keep their
// header address and a flag that counts a header write from its
// read-modify-write to its B, which the fill check compares against a fill's
// header group. ENTRIES is a multiple of eight from 16 to 64. Entry numbers
// stay six bits wide at the ports, because they travel in NoC IDs. Where
// WRITE_ENTRIES is below ENTRIES, writes hold at most that many entries, so
// that the reads keep the rest.
module conflict_table #(
  parameter int ENTRIES = 64,
  parameter int WRITE_ENTRIES = ENTRIES
) (
  input  logic         clk,
  input  logic         rst,

  // write insert
  input  logic         wr_valid,
  output logic         wr_ready,
  input  logic [15:0]  wr_block_tag,
  input  logic [39:1]  wr_header_addr,
  output logic [5:0]   wr_entry,

  // read insert
  input  logic         rd_valid,
  output logic         rd_ready,
  input  logic         rd_space,
  input  logic [15:0]  rd_block_tag,
  output logic [5:0]   rd_entry,

  // retirements, up to four a cycle, and which of them free a write entry
  input  logic [3:0]   retire_valid,
  input  logic [23:0]  retire_entry,
  input  logic [3:0]   retire_write,

  // header write counted from its read-modify-write
  input  logic         count_valid,
  input  logic [5:0]   count_entry,

  // header address of an entry
  input  logic [5:0]   lookup_entry,
  output logic [39:1]  lookup_header_addr,

  // header group sets of an entry whose header write failed
  input  logic [5:0]   error_entry,
  output logic [10:5]  error_sets,

  // fill check: result one cycle after the group is given
  input  logic         check_valid,
  input  logic [15:0]  check_group,
  output logic         check_blocked
);

  localparam int INDEX_WIDTH = $clog2(ENTRIES);

  // Entry state
  logic [ENTRIES-1:0] valid_q;
  logic [ENTRIES-1:0] write_q;
  logic [ENTRIES-1:0] counted_q;
  logic [15:0]        block_tag_q [ENTRIES];
  logic [39:1]        header_addr_q [ENTRIES];

  logic        wr_take;
  logic        rd_take;

  assign wr_take = wr_valid & wr_ready;
  assign rd_take = rd_valid & rd_ready;

  // Free entries: writes take the lowest, reads the highest
  localparam int GROUPS = ENTRIES / 8;
  localparam int GROUP_WIDTH = INDEX_WIDTH - 3;

  logic [INDEX_WIDTH-1:0] low_free;
  logic [INDEX_WIDTH-1:0] high_free;
  logic                   any_free;
  logic [INDEX_WIDTH-1:0] low_free_q;
  logic [INDEX_WIDTH-1:0] high_free_q;
  logic                   any_free_q;

  // Lowest set bit in two levels, groups of eight first, to keep the
  // encoder shallow
  function automatic logic [INDEX_WIDTH-1:0] lowest_set(logic [ENTRIES-1:0] bits);
    logic [GROUPS-1:0]      group_any;
    logic [2:0]             group_low [GROUPS];
    logic [GROUP_WIDTH-1:0] group;
    for (int g = 0; g < GROUPS; g++) begin
      group_any[g] = |bits[8*g +: 8];
      group_low[g] = '0;
      for (int b = 7; b >= 0; b--) begin
        if (bits[8*g+b]) begin
          group_low[g] = 3'(b);
        end
      end
    end
    group = '0;
    for (int g = GROUPS - 1; g >= 0; g--) begin
      if (group_any[g]) begin
        group = GROUP_WIDTH'(g);
      end
    end
    return {group, group_low[group]};
  endfunction

  logic [ENTRIES-1:0] free_reversed;

  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      free_reversed[i] = !valid_q[ENTRIES-1-i];
    end
  end

  assign low_free = lowest_set(~valid_q);
  assign high_free = INDEX_WIDTH'(ENTRIES - 1) - lowest_set(free_reversed);

  assign any_free = !(&valid_q);

  always_ff @(posedge clk) begin
    if (rst) begin
      any_free_q <= 1'b0;
    end else begin
      any_free_q <= any_free;
    end
  end

  always_ff @(posedge clk) begin
    low_free_q <= low_free;
    high_free_q <= high_free;
  end

  // Compare stage 1
  logic [ENTRIES-1:0]     wr_match_q;
  logic [ENTRIES-1:0]     rd_match_q;
  logic                   same_q;
  logic                   wr_checked_q;
  logic                   rd_checked_q;
  logic                   wr_took_q;
  logic                   rd_took_q;
  logic [INDEX_WIDTH-1:0] wr_took_entry_q;
  logic [INDEX_WIDTH-1:0] rd_took_entry_q;

  always_ff @(posedge clk) begin
    for (int i = 0; i < ENTRIES; i++) begin
      wr_match_q[i] <= block_tag_q[i] == wr_block_tag;
      rd_match_q[i] <= block_tag_q[i] == rd_block_tag;
    end
    same_q <= wr_block_tag == rd_block_tag;
    wr_took_entry_q <= low_free_q;
    rd_took_entry_q <= high_free_q;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      wr_checked_q <= 1'b0;
      rd_checked_q <= 1'b0;
      wr_took_q <= 1'b0;
      rd_took_q <= 1'b0;
    end else begin
      wr_checked_q <= wr_valid & !wr_take;
      rd_checked_q <= rd_valid & !rd_take;
      wr_took_q <= wr_take;
      rd_took_q <= rd_take;
    end
  end

  // Compare stage 2. A read that meets a write of its block in the same
  // cycle waits, so the write is entered first.
  logic wr_conflict;
  logic rd_conflict;

  assign wr_conflict = |(wr_match_q & valid_q) | (rd_took_q & same_q);
  assign rd_conflict = |(rd_match_q & valid_q) | (wr_took_q & same_q) | (wr_checked_q & wr_valid & same_q);

  // Write entries in use. The count takes the insert and the write
  // retirements of one cycle together. Where the cap cannot bind, no count
  // is kept.
  logic write_room;
  logic read_room;

  if (WRITE_ENTRIES < ENTRIES) begin : gen_write_cap
    localparam int COUNT_WIDTH = $clog2(WRITE_ENTRIES + 1);

    logic [COUNT_WIDTH-1:0] write_count_q;
    logic [2:0]             write_retires;

    always_comb begin
      write_retires = '0;
      for (int r = 0; r < 4; r++) begin
        write_retires = write_retires + 3'(retire_valid[r] & retire_write[r]);
      end
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        write_count_q <= '0;
      end else begin
        write_count_q <= write_count_q + COUNT_WIDTH'(wr_take) - COUNT_WIDTH'(write_retires);
      end
    end

    assign write_room = write_count_q != COUNT_WIDTH'(WRITE_ENTRIES);

    // The reads' share. A read takes no entry beyond the ENTRIES -
    // WRITE_ENTRIES that the cap leaves the reads, even with no write
    // waiting, because a write block reaches the insert port only once its W
    // beats are in, and reads that took more in between kept the writes
    // below their cap. At the cap the reads cannot pass their share anyway.
    localparam int READ_SHARE = ENTRIES - WRITE_ENTRIES;
    localparam int READ_COUNT_WIDTH = $clog2(ENTRIES + 1);

    logic [READ_COUNT_WIDTH-1:0] read_count_q;
    logic [2:0]                  read_retires;

    always_comb begin
      read_retires = '0;
      for (int r = 0; r < 4; r++) begin
        read_retires = read_retires + 3'(retire_valid[r] & !retire_write[r]);
      end
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        read_count_q <= '0;
      end else begin
        read_count_q <= read_count_q + READ_COUNT_WIDTH'(rd_take) - READ_COUNT_WIDTH'(read_retires);
      end
    end

    assign read_room = read_count_q < READ_COUNT_WIDTH'(READ_SHARE);

    always_ff @(posedge clk) begin
      if (!rst && (rd_take || read_retires != '0)) begin
        assert (32'(read_count_q) == $countones(valid_q & ~write_q))
          else $error("conflict_table: read count differs from the read entries");
      end
    end

    // Checked only when the count moves. Before the first reset the table
    // holds random state with no traffic, which must not trip them.
    always_ff @(posedge clk) begin
      if (!rst && (wr_take || write_retires != '0)) begin
        assert (32'(write_count_q) == $countones(valid_q & write_q))
          else $error("conflict_table: write count differs from the write entries");
        assert (!(wr_take && 32'(write_count_q) >= WRITE_ENTRIES))
          else $error("conflict_table: write insert above the cap");
      end
    end
  end else begin : gen_no_write_cap
    assign write_room = 1'b1;
    assign read_room = 1'b1;
  end

  // The free entries are one cycle old, so the entry taken last cycle by the
  // other port is excluded, and a read never takes the last free entry.
  assign wr_entry = 6'(low_free_q);
  assign rd_entry = 6'(high_free_q);
  assign wr_ready = wr_checked_q & !wr_conflict & any_free_q & write_room & !(rd_took_q & rd_took_entry_q == low_free_q);
  assign rd_ready = rd_checked_q & !rd_conflict & any_free_q & rd_space & read_room & high_free_q != low_free_q
                    & !(wr_took_q & wr_took_entry_q == high_free_q);

  // Entry updates
  logic [ENTRIES-1:0] retire_mask;

  always_comb begin
    retire_mask = '0;
    for (int r = 0; r < 4; r++) begin
      if (retire_valid[r]) begin
        retire_mask[retire_entry[6*r +: INDEX_WIDTH]] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_q <= '0;
      counted_q <= '0;
    end else begin
      for (int i = 0; i < ENTRIES; i++) begin
        if (retire_mask[i]) begin
          valid_q[i] <= 1'b0;
          counted_q[i] <= 1'b0;
        end else if (count_valid && count_entry[INDEX_WIDTH-1:0] == INDEX_WIDTH'(i)) begin
          counted_q[i] <= 1'b1;
        end
      end
      if (wr_take) begin
        valid_q[low_free_q] <= 1'b1;
      end
      if (rd_take) begin
        valid_q[high_free_q] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (wr_take) begin
      write_q[low_free_q] <= 1'b1;
      block_tag_q[low_free_q] <= wr_block_tag;
      header_addr_q[low_free_q] <= wr_header_addr;
    end
    if (rd_take) begin
      write_q[high_free_q] <= 1'b0;
      block_tag_q[high_free_q] <= rd_block_tag;
    end
  end

  assign lookup_header_addr = header_addr_q[lookup_entry[INDEX_WIDTH-1:0]];
  assign error_sets = header_addr_q[error_entry[INDEX_WIDTH-1:0]][10:5];

  // Fill check against counted header writes, in two stages
  logic [ENTRIES-1:0] group_match_q;
  logic               check_q;

  always_ff @(posedge clk) begin
    for (int i = 0; i < ENTRIES; i++) begin
      group_match_q[i] <= write_q[i] & header_addr_q[i][20:5] == check_group;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      check_q <= 1'b0;
    end else begin
      check_q <= check_valid;
    end
  end

  assign check_blocked = !check_q | |(group_match_q & counted_q);

  // Invariants
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert ((retire_mask & ~valid_q) == '0)
        else $error("conflict_table: entry retired twice");
      assert (!(count_valid && !(valid_q[count_entry[INDEX_WIDTH-1:0]] && write_q[count_entry[INDEX_WIDTH-1:0]])))
        else $error("conflict_table: header write counted for an entry that is not a write");
      assert (!(wr_take && valid_q[low_free_q]))
        else $error("conflict_table: write insert into a used entry");
      assert (!(rd_take && valid_q[high_free_q]))
        else $error("conflict_table: read insert into a used entry");
      assert (!(wr_take && rd_take && low_free_q == high_free_q))
        else $error("conflict_table: both inserts took one entry");
      assert (!(count_valid && 7'(count_entry) >= 7'(ENTRIES)))
        else $error("conflict_table: entry number out of range");
      for (int r = 0; r < 4; r++) begin
        assert (!(retire_valid[r] && 7'(retire_entry[6*r +: 6]) >= 7'(ENTRIES)))
          else $error("conflict_table: entry number out of range");
        assert (!(retire_valid[r] && retire_write[r] != write_q[retire_entry[6*r +: INDEX_WIDTH]]))
          else $error("conflict_table: retirement of the wrong kind of entry");
      end
    end
  end

endmodule

==================
Protocol models
==================

The header cache, the conflict table and the response order are checked in
two Murphi models in ``model/protocol/``, before their RTL is written. The
first works on messages and checks the rules of the specification's
Transactions chapter. The second works cycle by cycle on the header cache
pipeline, where a rule that holds between messages can still break because
two decisions fall in one cycle. Both are run by ``make model`` with rumur,
outside CI.

Message model
=============

``transactions.m`` holds the codec, the conflict table, one lane, the header
cache with its fills, the NoC and memory. Blocks P and Q share one header
line. The codec sends three writes (P on ID 0, then Q and P again on ID 1)
and three reads (Q and then a bypass read on ID 0, and P on ID 1), in any
interleaving. Each NoC ID carries one message at a time except the lane's
payload reads, which are performed and returned in issue order, so the NoC
reorders freely across IDs. Header and payload values are the number of the
write that produced them, so a mix is visible.

The table follows the RTL's rules for both kinds. A read never takes the
last free entry, and it waits while the oldest write that still waits for
its entry is of the same block, since that write stands at the insert port
and goes first. The writes hold at most ``WRITE_CAP`` entries, the rule that
keeps entries for the reads above two lanes (see *Write cap* below).

=======================  ====================================================
Size                     Value
=======================  ====================================================
conflict-table entries   3
write cap                1, so that a second write meets the cap while a
                         read still finds two free entries
fill slots               1
read-staging slots       2
header cache             one way, the line evicted at any time (this stands
                         in for fills of other groups)
NoC error responses      at most one per run, on a payload write, header
                         write, fill or payload read; an erroring write may
                         or may not have reached memory
=======================  ====================================================

The model checks these properties:

- Data: a read with OKAY returns the header and the payload of one write,
  and never older data than a write whose codec B had returned before the
  read was issued.
- Order: once every codec B has returned, memory holds the last accepted
  write of each block.
- Coherence: a cached line equals memory whenever no header write to its
  group is between issue and B.
- Table: one block address is never held twice in the conflict table.
- Share: a read that is next to enter the table, while the reads hold fewer
  entries than the cap leaves them less one, is never kept out by a full
  table.
- Response order: reads of one ID are answered in request order.
- Deadlock: every state has a rule that changes it (deadlock detection in
  the stuck mode), and every state can reach the state in which every
  request is answered (a liveness property).

Blocks whose write got an error response are left out of the data and order
checks, because memory may then hold a new payload under the old header.

Pipeline model
==============

``pipeline.m`` fires one rule per clock cycle. Blocks P and Q lie in line 0
and block S in line 1 of one header group. A lookup reads the tag and data
banks in its first stage and decides in its third (the banks return data
two cycles after the request). A header write reads the line in its first
stage, merges in its third, writes the data bank and goes to the NoC. A fill
installs line 0 in the cycle of its beat and line 1 in the next one, which
stands for the four cycles of a real install. Writes of P, Q and S and reads
of P and S are dispatched in any cycle, and the NoC performs a fill, returns
its beat, lands a header write or returns a B or payload in any cycle. The
model checks data (a lookup returns the header that memory holds), coherence
of both lines, the conflict table, that no fill starts for a cached line,
deadlock and the same liveness property.

The writes of P, Q and S first stand at the table's insert port, one at a
time, and take their entry there against a write count of two. The count is
a register that takes a write's insert and a write's retirement (its header
B) in the same cycle, and the insert reads the count of the cycle's start. A
read waits while a write of its block stands at the insert port or enters in
its cycle. The model checks that the count equals the writes in the table
and never passes the cap.

Write cap
=========

The entry number travels in the six low bits of the NoC ID, so the table
stops at 64 entries above two lanes. At four lanes the writes alone would
hold about 60 of them, because a write holds its entry for about 190 cycles
and a block is written every 4 cycles, and the reads would be left with
three. Above two lanes the writes therefore hold at most 48 entries (46
before the four-lane changes), and the reads keep 16, of which they can use
15, since a read never takes the last free entry. At one and two lanes the cap equals the table and no count is
kept.

Both models check the cap at the smallest size at which a write meets it:
one write of three entries in the message model, two writes of three blocks
in the pipeline model. Neither found a counterexample to the rule as the RTL
has it. Each rule switch below makes its model fail, which shows what the
rule protects:

- ``WRITES_CAPPED`` off: two writes take two of the three entries and the
  next read waits with no read in the table. At four lanes that is the
  workload's decoding starved by the writes.
- ``COUNT_SAME_CYCLE`` off: a write enters in the cycle in which another
  write's header B arrives, the count takes only one of them and drifts
  from the table. The RTL adds the insert and subtracts every write
  retirement of the cycle, and asserts in every run with the cap that the
  count equals the write entries in the table.

Four-lane changes
=================

The four-lane top fetches header groups ahead of their reads, sends a
header write to the NoC when its read-modify-write starts, and keeps the
reads to their share of the conflict table (the
specification, *Changes that meet both goals*). Both models follow it, with
``LANES`` = 4 at the top of each file.

The message model lets one prefetch take the fill slot at any time with no
read waiting for it, which covers both of the RTL's triggers, and the
prefetch meets header writes, a fill error and later reads that join it. A
header write goes to the NoC before its line is written, waits while a
fill of its group is allocated, and its B waits for the line write.
Firmware can disable the descriptor once the core is quiet, the other
instance then rewrites the frame, and the enable clears the cache and
marks the fills in flight stale, so that they are neither installed nor
joined. A core reset is tried wherever a prefetch or an early header write
is out.

The pipeline model has two fill slots and two prefetch lookups beside the
two reads. A prefetch uses the bank port only when it is free and starts a
fill only while both slots are free. A lookup decides on the fill that it
found a stage earlier or on the fill that the lookup or prefetch one stage
ahead has just started. A fill request leaves four cycles after its
allocation at the earliest, and a header write starts only if no fill of
its group was allocated a cycle before, which is the RTL's timing. Its
table has three entries, the cap binds at two writes and the reads' share
at one entry. The enable and its walk, taken as one cycle, stand between
the writes and the reads.

The model checks that the reads never hold more than their share and that
a write below its cap never finds the table full. With
``READS_KEEP_SHARE`` false, two reads fill a table with no write in it and
the share invariant fails after two cycles. A fill would stay safe
if it counted a header write only once the line is written, but with no
cycle to spare, since a fill issued one cycle sooner installs the old
header, so the RTL counts it from the start of the read-modify-write. The
early header write's B is taken to come five cycles after the start at the
earliest, as the RTL's comment derives from the FIFO, the AW, W and B
slices and the B stage. That figure was read from the RTL and not traced
through the top, and the header cache's unit bench checks it only at the
four cycles of its own NoC model.

With ``LANES`` = 1 both models leave the prefetch and the early header
write out, as the RTL does, and pass.

Results
=======

The figures below were made with ``make model`` on 4 threads on the
four-lane models.

==============  ============  ============  ==========
Model           States        Rules fired   Time (s)
==============  ============  ============  ==========
transactions    3,215,371     13,780,277    103 to 106
pipeline        136,802       1,311,528     73 to 85
==============  ============  ============  ==========

Before the four-lane changes the models had 655,075 and 12,181 states.
Each model has rule switches as constants at its top, and covers of the
new cases, which rumur fails when one is never hit. Setting any switch to
false makes the model fail with a counterexample, which was done for every
switch and is how the checks were seen to fail. The trace is the shortest,
as a run on one thread finds it, and counts rule firings (cycles in the
pipeline model).

==============================  ============  =====================  =====
Switch set to false             Model         Failure                Trace
==============================  ============  =====================  =====
``FILL_WAITS_FOR_HEADER_B``     transactions  coherence              12
``HEADER_WAITS_FOR_FILL``       transactions  coherence              12
``INVALIDATE_ON_HEADER_ERROR``  transactions  coherence              12
``CLASSIFIER_ORDERS_KINDS``     transactions  response order         5
``WRITES_CAPPED``               transactions  share                  7
``HEADER_B_AFTER_LINE``         transactions  coherence              11
``STALE_FILLS_ON_ENABLE``       transactions  coherence              13
``FORWARD_RMW``                 pipeline      coherence              18
``FILL_WAITS_FOR_HEADER_B``     pipeline      coherence              12
``HEADER_WAITS_FOR_FILL``       pipeline      coherence              12
``HOLD_AFTER_INSTALL``          pipeline      fill of a cached line  12
``TABLE_SAME_CYCLE``            pipeline      conflict table         2
``COUNT_SAME_CYCLE``            pipeline      write count            7
``HEADER_B_AFTER_LINE``         pipeline      coherence              15
``JOIN_AHEAD_PREFETCH``         pipeline      two fills of a group   5
``READS_KEEP_SHARE``            pipeline      share                  2
``STALE_FILLS_ON_ENABLE``       pipeline      coherence              21
==============================  ============  =====================  =====

The pipeline model's ``FILL_WAITS_FOR_RMW`` no longer failed once the
fill's four-cycle issue was modelled, and ``FILL_WAITS_FOR_HEADER_B`` took
its place.

Findings
========

Each finding below came from a counterexample and is fixed in the model
and in the RTL. Each one is also a directed case of the header cache's unit
bench (``tb/unit/header_cache_tb.sv``):

=======  ==========================================================
Finding  Unit bench case
=======  ==========================================================
1        ``header_write_error``, ``header_write_error_burst``
2        ``fill_meets_rmw_N``, ``fill_waits_for_header``,
         ``header_waits_for_fill``
3        ``rmw_forward_gapN``
4        ``miss_meets_beat_N``
5        ``miss_meets_install_N``
6        ``same_cycle_insert``
=======  ==========================================================

The top-level bench reaches findings 2 and 3 only by chance in its
``hazards`` run, and never reads a block after a failed header write.

1. A header write that ends with an error leaves the cache stale. The line
   was updated by read-modify-write when the write was issued. If the write
   never reached memory, a later read of the line after an eviction sees
   the old header, and the cache and memory disagree until then. The header
   cache must invalidate the line's group when a header write's B carries an
   error. Test: write Q with an error on its header write, then read Q and P
   with the line cached and again after an eviction.
2. The header write's read-modify-write and the fill issue are decided in
   the same cycle. A fill issued in the cycle in which a header write of its
   group starts its read-modify-write misses the write, fetches the old
   header and installs it after the write has gone to the NoC. A fill must
   count header writes that are in the read-modify-write stages, and a
   header write must not start in a cycle in which a fill of its group is
   issued. Test: a read of P that misses, timed so that its fill is issued in
   the cycle in which the header write of Q starts.
3. Two header writes to one line in consecutive cycles lose the first update
   unless the data-bank write of the older one is forwarded to the younger
   one's merge, including a read that starts in the cycle of the write. The
   same forwarding covers a line that an install writes in that cycle. Test:
   writes of P and Q whose header writes start one, two and three cycles
   apart, with the line cached, then a read of both.
4. A lookup that decides a miss in the cycle in which its group's fill beat
   arrives must take its header from that beat. Without that it parks on a
   fill that has already returned and never completes. Test: a read of S
   whose third lookup stage meets the beat of a fill started by a read of P.
5. A lookup that read the tag before an install and decides after it sees a
   miss and would start a second fill of a group that is now cached (in a
   four-way cache this leaves one line in two ways). The fill slot must stay
   joinable, with the header taken from the fill's data, for two cycles
   after its last line is installed. Test: a read of S issued one and two
   cycles before the install of its line.
6. A write dispatch and a read entering the conflict table for the same block
   in the same cycle both see an empty table. The two inserts must compare
   with each other, and the write wins. Test: a read and a write of P that
   reach the table in the same cycle, with the read expected to wait.

Decisions
=========

These points were not given by the specification, and the models use the
choice stated here.

- A fill is in flight from its issue to the NoC until its beat arrives. A
  fill that waits for a header write's B holds its slot and can be joined.
- All lines of a fill go into one way chosen once per fill, so the lines of
  a header group are always present or absent together and a miss on one
  line means the whole group is absent.
- After a write with an error response, a read of that block may return the
  new payload under the old header, with OKAY. The codec has the error from
  the B and must write the block again.
- Ties between the read and write pipelines at the conflict table go to the
  write, because it has already taken codec W data.
- The write cap counts the writes of all lanes together, not a share per
  lane, because the lanes take blocks in turn and so hold about the same
  number each.
- A write that the cap holds at the insert port still goes ahead of a read
  of its block, as in the tie above. The read waits until the write has
  its entry, which takes one write retirement. A write retires on NoC
  responses and on fills that end at their own beat, never on a read, so
  the wait ends.
- The cap is read from the count at the start of the cycle, so a
  retirement frees room for the insert of the next cycle.
- A read still never takes the last free entry, although with the cap the
  writes always have room of their own. Dropping the rule would give the
  reads one entry more, but it would change the released one- and two-lane
  behaviour.

Left out
========

The models leave out the payload encoding, bursts of more than one block,
the lane's hold registers for decoder writes and its read staging, the
ring reset, the port guard and the W channel order of bypass writes. The
message model has one way and one fill slot, so the victim choice, a full
fill table and the prefetch's need for two free slots are not checked, and
its three entries and write cap of one leave the reads' share no room to
bind, so the share rule is checked in the pipeline model only. The
pipeline model has one header group, so the prefetch of the next group is
its own lookup and not a second group, no eviction, no NoC errors and so no
group clear, a single core reset, no orphaned misses, and requests that
happen once, so a write starved by an endless stream of reads is argued
rather than checked. The case in which an install evicts a line that a
header write is merging into is not checked. The data banks are taken to
allow a write and a read of one set in the same cycle with the written data
forwarded. The real banks are single port, so that forwarding must come
from the merge registers. The models check the write cap's rule, not its
value: how many entries the writes and the reads need at four lanes is
measured by the four-lane workload.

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

=======================  ====================================================
Size                     Value
=======================  ====================================================
conflict-table entries   3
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

Results
=======

The figures below were made with ``make model`` on 4 threads.

==============  ============  ============  ==========
Model           States        Rules fired   Time (s)
==============  ============  ============  ==========
transactions    951,893       3,718,115     47
pipeline        7,881         826,569       4
==============  ============  ============  ==========

Each model has rule switches as constants at its top. Setting any one of
them to false makes the model fail with a counterexample, which was done
for every switch and is how the checks were seen to fail.

==============================  ============  ===============================
Switch set to false             Model         Failure
==============================  ============  ===============================
``FILL_WAITS_FOR_HEADER_B``     transactions  coherence
``HEADER_WAITS_FOR_FILL``       transactions  coherence
``INVALIDATE_ON_HEADER_ERROR``  transactions  coherence
``CLASSIFIER_ORDERS_KINDS``     transactions  response order
``FORWARD_RMW``                 pipeline      coherence
``FILL_WAITS_FOR_RMW``          pipeline      coherence
``HOLD_AFTER_INSTALL``          pipeline      fill of a cached line
``TABLE_SAME_CYCLE``            pipeline      conflict table
==============================  ============  ===============================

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

Left out
========

The models leave out the payload encoding, bursts of more than one block,
more than one lane, the header-cache clear walk after a descriptor is
enabled, core and ring resets, the port guard and the W channel order of
bypass writes. The message model has one way and one fill slot, so the
victim choice and a full fill table are not checked. The pipeline model has
one fill slot, one group, no eviction and no NoC errors, so the case in
which an install evicts a line that a header write is merging into is not
checked. The data banks are taken to allow a write and a read of one set in
the same cycle with the written data forwarded. The real banks are single
port, so that forwarding must come from the merge registers.

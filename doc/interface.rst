=====================
Pepino-RFC interface
=====================

Pepino-RFC is an AXI4 slave to the codec engines and an AXI4 master to the
NoC. To the codec it looks like memory, except that data in a marked buffer
is stored compressed. This document gives what is seen at the ports and
registers: every rule and outcome that a testbench needs. The four-lane
block, ``pepino_rfc_x4``, differs only as its last section gives.

Ports
=====

========================  =====  =====  ====================================
Port                      Dir    Width  Notes
========================  =====  =====  ====================================
``clk``                   in     1      core clock, 1.4 GHz
``rst_n``                 in     1      core reset, active low
``ring_clk``              in     1      ring clock, 100 MHz, asynchronous
``ring_rst_n``            in     1      ring reset, active low
``s_axi_aw*``             in     \      ``awid[5:0] awaddr[39:0] awlen[7:0]
                                        awsize[2:0] awburst[1:0] awlock
                                        awcache[3:0] awprot[2:0] awqos[3:0]
                                        awvalid``, ``awready`` out
``s_axi_w*``              in     \      ``wdata[255:0] wstrb[31:0] wlast
                                        wvalid``, ``wready`` out
``s_axi_b*``              out    \      ``bid[5:0] bresp[1:0] bvalid``,
                                        ``bready`` in
``s_axi_ar*``             in     \      as AW
``s_axi_r*``              out    \      ``rid[5:0] rdata[255:0] rresp[1:0]
                                        rlast rvalid``, ``rready`` in
``m_axi_*``               \      \      the same five channels, directions
                                        reversed, with 8-bit IDs
``link_in_data``          in     288    NoC link from the west router
``link_out_data``         out    288    ``link_in_data`` two cycles later
``ring_in_valid``         in     1      ring word from the previous node
``ring_in_data``          in     16
``ring_out_valid``        out    1      ring word to the next node
``ring_out_data``         out    16
``scan_en``               in     1      scan shift enable
``test_mode``             in     1      test mode, resets controllable
``scan_in``               in     16     chain inputs
``scan_out``              out    16     chain outputs
========================  =====  =====  ====================================

``awcache``, ``awprot`` and ``awqos`` (and their AR twins) are passed to the
NoC on bypass accesses. Compressed traffic goes out with cache 4'b0011, prot
3'b000 and qos 0.

Link
====

``link_out_data`` equals ``link_in_data`` of exactly two ``clk`` cycles
earlier. The stages have no reset, so the first two cycles after power-up
are undefined.

Register ring
=============

The ring is a chain of nodes on ``ring_clk``. Firmware's controller sends
frames of two words on consecutive cycles, with ``ring_in_valid`` high on
both.

=====  ========  ==========================================================
Word   Bits      Field
=====  ========  ==========================================================
0      15        done: set by the node that served the frame
0      14:11     hop count
0      10        write (1) or read (0)
0      9:0       register address
1      15:0      write data, or read data on the way back
=====  ========  ==========================================================

A node that receives a frame with done clear and hop count zero serves it:
it writes the register, or replaces word 1 with the register's value, and
sends the frame on with done set. A node that receives a frame with done
clear and a nonzero hop count sends it on with the hop count decreased by
one. A frame with done set passes unchanged. Every frame leaves a node two
cycles after it entered. A word 0 that is not followed by a word 1 in the
next cycle is dropped and serves nothing, so a frame cut by a reset of the
previous node never reaches the rest of the ring. The two instances of the chip are identical and are
told apart by their place on the ring.

Registers
---------

Descriptor ``n`` (0 to 15) takes addresses ``16n`` to ``16n+9``. Addresses
are in 16-bit registers; reserved bits read as zero.

=========  ============  ===================================================
Address    Bits          Field
=========  ============  ===================================================
16n+0      0             enable
16n+0      1             depth: 1 for 10-bit samples, 0 for 8-bit
16n+0      3:2           budget: 0 for 256 bits, 1 for 320, 2 for 384 (3
                         reads back as written and is treated as 384)
16n+1      15:0          base address bits 22:7
16n+2      15:0          base address bits 38:23
16n+3      0             base address bit 39
16n+4      15:0          limit address bits 22:7
16n+5      15:0          limit address bits 38:23
16n+6      0             limit address bit 39
16n+7      15:0          header base bits 20:5
16n+8      15:0          header base bits 36:21
16n+9      2:0           header base bits 39:37
256        15:0          busy flags, one per descriptor (read only)
257        15:0          enable flags as seen by the core (read only)
=========  ============  ===================================================

A descriptor covers addresses from its base up to, not including, its limit.
Bits 6:0 of base and limit and bits 4:0 of the header base are zero. A write
to any field of a descriptor other than its enable bit is ignored while the
descriptor is enabled or its busy flag (register 256) is set. Busy means
that the core still has compressed transactions of the descriptor in
flight. The busy and enable flags are snapshots taken through a handshake,
so they are a few ``ring_clk`` cycles old. The busy flag lags a
classification by a few ``ring_clk`` cycles, and an access keeps the fields
with which it was classified. Other addresses read as zero and ignore
writes.

The header of block ``n`` of a buffer (``n = (address - base) / 128``) is at
``header_base + 2n``.

Codec writes
============

A write whose start address matches no enabled descriptor is a bypass write:
the NoC sees the same burst with ID ``{2'b00, awid}`` and the codec gets the
NoC's B response. When several enabled descriptors match, the lowest
numbered one is used.

A write to a marked buffer must be an INCR burst of 32-byte beats
(``awsize`` 5), start on a 128-byte boundary, hold a whole number of blocks
(``awlen + 1`` a multiple of 4), end within the descriptor's limit, not be
exclusive (``awlock`` 0) and have every strobe set. The block is compressed
and its payload written at the block's own address, ``used_bytes`` long, and
its header is written after the payload's B, as one beat of ``awsize`` 1
at ``header_base + 2n``.

Anything else gets SLVERR. A burst that breaks a rule of its AW touches no
memory; its data beats are taken and dropped. A block whose strobes are not
all set is not written, and the other blocks of its burst are; the burst
gets SLVERR. A burst with a payload or header write that failed gets the
worst NoC response (DECERR over SLVERR over OKAY).

Codec B responses return in AW order, whatever the IDs. A B response is sent
only after every NoC write behind the burst has had its B, headers included.
So after a codec B, a read of the burst's blocks returns the new data.

Codec reads
===========

A read that matches no enabled descriptor is a bypass read. A read of a
marked buffer must follow the same rules as a write, apart from strobes, or
it gets SLVERR on every beat with zero data and touches no memory.

A compressed read returns the expanded blocks. A block whose header is zero
reads as zeros with OKAY. ``rresp`` of each beat is the worst response
behind its block: the payload read, the header fill, or SLVERR for a
malformed header.

Responses of one ID return in request order. Bursts of different IDs may
interleave beat by beat on ``s_axi_r``, as AXI4 allows: the codec master
must accept interleaved read data. A compressed burst does not interleave
with another compressed burst. A read whose ID has an outstanding read of
the other kind waits until the last beat of that one has entered the
``s_axi_r`` register slice.

Decode latency, without contention and with the header in the cache, is at
most 18 cycles from the first compressed beat at ``m_axi_r`` to the first
expanded beat at ``s_axi_r``.

Requests that meet
==================

===========================================  ===============================
Case                                         Outcome
===========================================  ===============================
Read and write of one block in flight        The later of the two in the
together                                     block's conflict-table order
                                             waits until the earlier is
                                             done. A read returns either
                                             the whole old or the whole new
                                             block, never a mix. Which one
                                             is free unless the codec waited
                                             for the write's B.
Two writes of one block, same or different   Memory ends with the one whose
ID                                           AW was accepted last.
Read of a block while a neighbor in the      The read returns the block's
same header line is written                  own header; the neighbor's
                                             update is never lost and never
                                             read stale after its B.
One ID used for bypass and compressed        Reads of one kind wait for the
reads                                        other kind's reads of that ID.
                                             Writes need no rule, because B
                                             returns in AW order.
Descriptor disabled in flight                Accesses classified before the
                                             core saw the change complete as
                                             compressed. Later ones pass
                                             through. Busy stays set until
                                             the last beat of the last one's
                                             codec response has entered the
                                             codec port's output register
                                             slice.
Descriptor enabled                           The header cache is cleared, so
                                             later reads fetch the table
                                             again. A header fill in flight
                                             when the core sees the enable
                                             is neither installed nor
                                             joined, so a later miss of its
                                             group fetches it again.
Overlapping enabled descriptors              The lowest numbered one wins.
Malformed or partial access                  SLVERR as above; no memory is
                                             written by a refused burst.
NoC error on a payload write                 The header is not written; the
                                             codec B carries the error.
NoC error on a header write or bypass        The codec B carries it.
access                                       After a payload or header
                                             write error the block's
                                             content is undefined until it
                                             is written again, and a read
                                             may return a mix with OKAY.
NoC error on a payload read                  Every beat of that block
                                             carries it, and its data is
                                             free.
NoC error on a header fill                   The fill is not installed; the
                                             blocks waiting on it read as
                                             zeros with that error.
Buffer shared by the chip's two instances    Header caches are not coherent.
                                             Firmware disables and enables
                                             the descriptor in one instance
                                             before it reads a frame that
                                             the other wrote.
===========================================  ===============================

Resets
======

Core reset (``rst_n`` alone): from its assertion every ``s_axi`` VALID and
READY output is low. READY rises once the release has passed the two-flop
synchronizer, so a transfer offered in the first cycle after the release
waits on READY for two cycles and then completes. The configuration is kept, and the
header cache is cleared. The NoC side takes the core reset at the second
``clk`` edge after ``rst_n`` falls. A NoC VALID that is high in the cycle
that begins at that edge stays high with its payload until it is accepted,
and a request queued behind it is dropped. An open write burst is completed
with its remaining beats at WSTRB 0, and the B and R responses still due are
taken and dropped. No new NoC request leaves until every request has been
answered and none waits on the port. The codec engines
are reset with the core, so no codec transfer spans a core reset. A block
whose compressed write the reset cuts is undefined until it is written
again.

Ring reset (``ring_rst_n`` alone): every descriptor is disabled and every
register cleared. ``ring_out_valid`` is low from the first ``ring_clk`` edge
after the assertion until the release, and a frame that arrives while
``ring_rst_n`` is low, or whose first word does, is dropped whole. A frame
whose word 0 is taken at the second ``ring_clk`` edge after the release or
later is served, and one taken at the first edge is dropped. Traffic already in
the core completes, and later accesses pass through, so firmware must stop
the codec engines first.

Both resets: the core and the ring node are reset as by each reset alone.
The NoC side is reset only once both resets have been held together for
1,024 ``clk`` cycles, and every NoC VALID output is low from then on. It is
released with the first of the two releases. A shorter overlap acts on the
NoC side as a core reset alone, so the responses still due are taken and no
NoC VALID falls before its READY.

At power-up both resets must be asserted together for at least 1,030
``clk`` cycles with ``clk`` running, because the NoC side is reset only
after both have been held for 1,024 cycles behind two synchronizer stages.
Until then the NoC VALID outputs are unknown, so the NoC must be held in
reset for that time.
Each reset
must be held asserted for at least four cycles of its clock
(``clk`` for ``rst_n``, ``ring_clk`` for ``ring_rst_n``), because the
constraints give the reset's paths into the core flops four core periods.

In the first cycle after a reset has ended the block can accept a transfer:
a transfer offered then either completes normally or waits on READY.

Four-lane block
===============

``pepino_rfc_x4`` carries four lanes where ``pepino_rfc`` carries one. Its
ports have the same names, widths, edges and budgets, apart from the scan
ports, and its registers, ring protocol, access rules and resets are those
above. This section gives what four lanes change at the ports.

Ports
-----

==============  =====  =====  =================================================
Port            Dir    Width  Notes
==============  =====  =====  =================================================
``scan_in``     in     32     chain inputs
``scan_out``    out    32     chain outputs
==============  =====  =====  =================================================

Chains 0 to 15 run through the lanes, four a lane, chains 16 to 30 through
the top's ``clk`` flops and chain 31 through the ring domain alone. In mode
``shift`` the ports of chain 31 are timed against ``ring_clk`` and the others
against ``clk``, both at 100 MHz with ``scan_en`` and ``test_mode`` at 1.

Throughput and latency
----------------------

Each lane encodes and decodes one block every 16 cycles, so the block
carries 16 samples a cycle in each direction. On the sustained workload at
the design NoC latency of 40 cycles the slowest lane must reach 3.8 samples a
cycle and the block 15.2, in each direction, for four-block bursts and for
single-block bursts alike, at every sample depth and budget. At that rate the compressed writes take 95% of the
``s_axi_w`` beats and the expanded reads 95% of the ``s_axi_r`` beats. On the
NoC side a block costs one or two payload beats and a header write, so at
320 and 384 bits the compressed writes take up to three ``m_axi_w`` beats in
four cycles and the payload reads up to two ``m_axi_r`` beats in four.

The decode latency of at most 18 cycles holds for every lane.

``s_axi_wready`` is low while the next compressed block cannot enter: its
lane's write staging is full, a block of the same address is in flight, or
the writes already hold their share of the conflict table (48 of its 64
entries). The blocks of a write burst go to the lanes in turn, so one slow
lane holds back the W channel for all four.

Order
-----

Codec responses keep the order of a single lane. B responses return in AW
order whatever the IDs, each after the header writes of every block of its
burst. Read responses of one ID return in request order, and compressed
bursts leave ``s_axi_r`` in the order of their ARs and do not interleave with
each other. Within a compressed burst the beats come in address order, even
though its blocks are expanded in up to four lanes at once. A burst starts
when its first beat is expanded and may pause at a block boundary until the
next block's lane has expanded it, and bypass beats of other IDs can fill
those pauses.

On the NoC side:

=========================  ===================================================
Traffic                    Order
=========================  ===================================================
payload writes             in the order in which the codec's compressed
                           blocks were accepted, whatever their lanes
header writes              in the order in which their payloads' B responses
                           arrive
payload reads              in issue order within a lane, on one ID a lane
                           (``{2'b10, 4'b0, lane}``, lane 0 to 3). The NoC may
                           return the lanes' payloads in any order.
header fills               on ``{2'b11, 4'b0, fill}``, fill 0 to 3, in any
                           order
between kinds              free, set by the arbiters of AW and AR. W data
                           follows AW order.
=========================  ===================================================

At most these NoC transactions are outstanding at once:

=========================  =============================================
Kind                       Limit
=========================  =============================================
payload and header writes  48, one for each write entry of the conflict
                           table, on IDs ``{2'b10, entry}`` and
                           ``{2'b11, entry}``
payload reads              6 a lane, 24 in all
header fills               4
bypass writes and reads    as the codec issues them, within the 64 write
                           bursts of the write tracker and the 8 IDs of
                           63 read bursts each
=========================  =============================================

These are the RTL's values at four lanes (commit 727f5dc): a write cap of 48 of
the table's 64 entries, 64 write-tracker entries and 64 sequencer burst
places.

Header fills serve reads, and the four-lane block also fetches a header
group ahead of its reads: the group of a read that waits for a
conflict-table entry, and the next group in the same 4 KB page of headers
once a read reaches the second block of a group, which at the end of a
buffer can lie past its header table. A read of a group's first
block alone fetches nothing ahead. A group fetched ahead is installed as a
fill would install it, so a later read of it hits and fetches nothing.

Requests that meet
------------------

The cases of *Requests that meet* above hold at four lanes. These arise only
with more than one lane:

===========================================  ===============================
Case                                         Outcome
===========================================  ===============================
Blocks of one write burst in different       Each block is written whole.
lanes                                        The blocks become readable in
                                             any order before the codec B,
                                             so a read issued before the B
                                             may return some blocks old and
                                             some new, each block whole.
                                             After the B every block reads
                                             new.
Two writes of one block in different         Memory ends with the one whose
lanes, same or different ID                  AW was accepted last. The
                                             later block waits, with its
                                             data in ``s_axi_w``, until the
                                             earlier has left the conflict
                                             table.
Read and write of one block in different     As at one lane: the read
lanes                                        returns the whole old or the
                                             whole new block. Which one is
                                             free unless the codec waited
                                             for the write's B.
Blocks of one header group in different      Every header update is kept,
lanes                                        and one fill serves the misses
                                             of every lane on that group.
Payloads of four lanes and the header        Outside reset, every payload
fills on ``m_axi_r``                         and fill beat is taken when it
                                             reaches the R slice, so no
                                             lane holds back another lane's
                                             payload or a fill.
                                             ``m_axi_rready`` is low only
                                             while the R slice holds bypass
                                             data that ``s_axi_r`` holds
                                             back.
Writes at their share of the conflict        A compressed block waits for a
table                                        write entry with its data in
                                             ``s_axi_w``. Reads keep the
                                             other 16 entries and never
                                             take more. While the writes
                                             hold all 48, the reads can
                                             use 15 of them, since a read
                                             never takes the last free
                                             entry.
===========================================  ===============================

A core reset alone clears all four lanes with the rest of the core, and the
reset rules above hold unchanged, with every lane busy.

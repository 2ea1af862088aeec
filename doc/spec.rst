=========================
Pepino-RFC specification
=========================

Pepino-RFC compresses reference-frame writes from four codec engines on their
way to the NoC and expands the matching motion-compensation reads on the way
back. Firmware marks up to 16 buffers in a range table. A write or read that
falls in a marked buffer is compressed or expanded one 128-byte block at a
time; every other access passes through unchanged. A compressed block keeps
its own address and is shorter than the original, so the saving is in
bandwidth and not in footprint, as in the scheme of *Transparent Embedded
Compression in Systems-on-Chip* (Riemens et al., sections IV and V). The chip
has two instances, and the 288-bit NoC link between two routers crosses our
slot through two register stages that we own.

The block is implemented flat as one level, ``pepino_rfc``. Its sizing
parameter ``LANES`` (1 to 4) is set to 1, so that the level fits a whole
sign-off run (see *Sizing* below). The four-lane derivative,
``pepino_rfc_x4``, hardens the lane as a block of its own and is specified
in the last part, *Four-lane derivative*. This document is
the specification: the bit-exact block format, the pipelines, the transaction
rules, the floorplan, the clocking and the test plan. What is seen at the
ports and registers is in *Pepino-RFC interface*.

Block format
============

A block is 64 horizontally adjacent samples ``x[0]`` to ``x[63]`` in 16-bit
containers, little-endian, 128 bytes aligned, which is four 256-bit beats.
Beat ``b`` holds samples ``16b`` to ``16b+15``, sample ``j`` of the beat in
bits ``16j+15:16j``. The descriptor gives the sample depth ``d`` (8 or 10).
Container bits above ``d`` are dropped on write and read back as zero.

Splits
------

A split ``s`` (0 to ``d``) keeps ``w = d - s`` MSB planes and ``s`` LSB
planes::

    m[i] = x[i] >> s
    l[i] = x[i] & (2**s - 1)

MSB code
--------

For ``w > 0`` the first MSB sample is sent raw. Every later one is predicted
from its left neighbour, and the residual is taken modulo ``2**w`` as a
``w``-bit two's-complement value ``e`` and mapped to an unsigned value::

    r    = (m[i] - m[i-1]) mod 2**w            i = 1 .. 63
    e    = r            if r <  2**(w-1)
           r - 2**w     otherwise
    u[i] = 2e           if e >= 0
           -2e - 1      otherwise              0 <= u[i] < 2**w

Each ``u[i]`` is coded in a Rice code with one parameter ``k`` for the whole
block. With ``q = u >> k``:

- ``q < 12``: a prefix of ``q`` ones and a zero, then a remainder of the low
  ``k`` bits of ``u``. Length ``q + 1 + k``.
- ``q >= 12`` (escape): a prefix of twelve ones and a zero, then a remainder of
  ``u`` in ``w`` bits. Length ``13 + w``, at most 23.

The parameter is chosen per split from the sum ``S`` of the 63 mapped
residuals::

    kmax  = max(w - 1, 0)
    k_sel = the smallest k in 0 .. kmax with 63 * 2**k >= S, else kmax
    L(k)  = sum over i = 1 .. 63 of the code length of u[i] with k
    k     = 0 if L(0) <= L(k_sel), else k_sel

The MSB section holds ``w + L(k)`` bits (none for ``w = 0``) and is padded
with zero bits to a whole number of bytes, ``msb_bytes``.

Bit order
---------

The compressed stream is a sequence of bits numbered from 0. Stream bit ``n``
is bit ``n mod 8`` of payload byte ``n / 8``, and payload byte ``j`` lies at
the block's address plus ``j``. In 256-bit beats, beat 0 carries stream bits
0 to 255 and beat 1 carries bits 256 to 383. Every field is written least
significant bit first: a field of value ``v`` and length ``n`` at position
``p`` sets stream bit ``p + j`` to bit ``j`` of ``v``. A prefix of ``q`` ones
and a zero is therefore the field ``2**q - 1`` of length ``q + 1``.

Stream layout
-------------

1. The raw first sample ``m[0]``, ``w`` bits, at position 0.
2. Sixteen groups. Group ``g`` (0 to 15) holds the codes of samples
   ``4g+1`` to ``min(4g+4, 63)``, so groups 0 to 14 hold four codes and group
   15 holds three. A group holds all its prefixes in sample order, then all
   its remainders in sample order. A parser can therefore find the end of the
   prefix field at the fourth zero (the third in group 15) and then knows
   every remainder length.
3. Zero padding to the byte boundary, at position ``8 * msb_bytes``.
4. The LSB planes, the most significant LSB plane first. Plane ``p``
   (``s-1`` down to 0) takes 64 bits, one per sample in sample order: bit
   ``p`` of ``x[i]`` is at position ``8*msb_bytes + 64*(s-1-p) + i``.

The budget ``B`` is 256, 320 or 384 bits, set per descriptor. The stream is
cut at ``B`` bits, which drops the tail of the plane in which the budget
ends and every plane after it. The used length of the block is::

    used_bytes = min(B / 8, msb_bytes + 8 * s)

and it is written and read as ``ceil(used_bytes / 32)`` beats (1 or 2). Bits
of those beats past the stream are written as zero.

Split selection
---------------

The encoder costs every split from 0 to ``d`` and keeps the smallest ``s``
whose MSB section fits, that is ``8 * msb_bytes(s) <= B``. The split
``s = d`` has no MSB section and always fits, so every block compresses.
Where split 0 fits, the block is stored losslessly.

Header
------

Each block has a 16-bit header.

========  ===============================================
Bits      Field
========  ===============================================
3:0       split ``s``
7:4       ``k`` (0 when ``w = 0``)
13:8      ``msb_bytes`` (0 to 48)
14        1 for a written block
15        0
========  ===============================================

The header table lies at the descriptor's header base, two bytes per block,
so the header of block ``n`` of the buffer is at ``header_base + 2n``. A
header of zero marks a block that was never written, and the block reads as
64 zero samples with an OKAY response. Firmware clears the table when it
marks a buffer.

Decoding
--------

The decoder takes ``s``, ``k`` and ``msb_bytes`` from the header, so it knows
where every LSB lies before parsing any code. It keeps the payload as a
384-bit stream in which bits past the beats that were read are zero, and it
reads bits past position 383 as zero. It rebuilds ``m[i]`` modulo ``2**w``.
Sample ``i`` has LSB plane ``p`` if its position is below
``min(B, 8*msb_bytes + 64*s)``. Because the cut drops a tail, the planes that
a sample lacks are always its lowest ones, ``0`` to ``t-1``; the decoder
fills them with the middle of their range, bit ``t-1`` set and the bits below
it clear. Then ``x[i] = (m[i] << s) | lsb[i]``, zero-extended to 16 bits.

A header that is neither zero nor well formed (bit 14 clear, bit 15 set,
``s > d``, ``k > max(w-1, 0)``, ``8 * msb_bytes > B``, or ``msb_bytes = 0``
with ``s < d``) reads as 64 zero
samples with SLVERR. A well-formed header over a damaged payload decodes by
the rules above and cannot hang the decoder, because the number of groups is
fixed. Two rules matter only for damaged payloads: a prefix ends at its
first zero or after twelve ones, so that after twelve ones the next bit
closes the prefix whatever its value, and a decoded ``u`` of ``2**w`` or more
is unmapped in full before the sum is taken modulo ``2**w``.

Note that splits above ``d - 3`` are never chosen at 256 bits (above
``d - 4`` at 320 and ``d - 5`` at 384), because those splits always fit.

Example
-------

A 10-bit block of 64 equal samples at 512 (mid-scale) and a 256-bit budget.
At split 0, ``w = 10``, every residual is 0, ``S = 0`` and ``k = 0``. Each code
is a single zero bit, so the MSB section is ``10 + 63 = 73`` bits, 10 bytes,
and the block is stored losslessly in 10 bytes with header ``0x4A00``.

Units
=====

=================  ==========================================================
Unit               Contents
=================  ==========================================================
``axi_slave``      codec-side channel slices, range lookup, classification,
                   burst split into blocks, write completion order, read
                   ordering by ID, the ``s_axi_r`` beat arbiter
``range_table``    16 descriptors in the core domain, lookup in two stages,
                   busy counters
``lane``           encoder, decoder, write-staging and read-staging buffers
                   (``LANES`` copies)
``header_cache``   four ways of 256 sets, tag and data banks, two fills a
                   lane, the conflict table
``axi_master``     NoC-side channel slices, AW/W and AR arbitration, ID map,
                   response routing, the port guard
``link_pipe``      288 bits, two register stages, no reset, no logic
``ring_node``      ring protocol and configuration registers in the
                   ``ring_clk`` domain, crossings to the core
=================  ==========================================================

Every memory sits behind a wrapper (``sram_64x256``, ``sram_256x64``,
``sram_256x32``) whose read data is registered in the wrapper, so a read
returns two cycles after its request. Synchronizers sit behind
``sync_bit`` and the reset synchronizers behind ``reset_sync``.

The core logic uses synchronous resets taken from the reset synchronizer,
active high inside the design (``core_reset``), because no scan flop of the
kit has an asynchronous reset.

Lane
====

A lane encodes one block and decodes one block every 16 cycles. Blocks are
given to lanes in turn: the ``n``-th compressed write block goes to lane
``n mod LANES``, and so does the ``n``-th compressed read block, counted
separately. A core reset starts both counts again at lane 0. A lane
therefore works as two FIFOs, one per direction, and returns each
direction's results in the order it got them.

Lane ports
----------

All lane ports are in the ``clk`` domain and use valid/ready handshakes. A
transfer happens in a cycle in which both are high.

=====================  =====  ==============================================
Port                   Dir    Meaning
=====================  =====  ==============================================
``enc_in_valid``       in     a raw beat of a block to encode
``enc_in_ready``       out
``enc_in_data``        in     256 bits, samples ``16b`` to ``16b+15``
``enc_in_last``        in     the fourth beat of the block
``enc_in_depth10``     in     sample depth 10 (else 8), held for the block
``enc_in_budget``      in     2 bits: 0, 1, 2 for 256, 320, 384 bits
``enc_out_valid``      out    a payload beat of an encoded block
``enc_out_ready``      in
``enc_out_data``       out    256 bits of the stream
``enc_out_last``       out    the block's last payload beat
``enc_out_header``     out    16-bit header, held for the block
``enc_out_bytes``      out    6-bit ``used_bytes``, held for the block
``dec_cmd_valid``      in     a block to decode, in NoC issue order
``dec_cmd_ready``      out
``dec_cmd_header``     in     16-bit header
``dec_cmd_depth10``    in
``dec_cmd_budget``     in
``dec_cmd_slot``       in     4-bit read-staging slot
``dec_cmd_zero``       in     no payload follows; the block is all zero
``dec_data_valid``     in     a payload beat, for the oldest command that
``dec_data_ready``     out    waits for one
``dec_data``           in     256 bits
``dec_data_last``      in     the payload's last beat
``dec_data_used``      out    the decoder took a payload beat, from the
                              buffer or straight from ``dec_data``
``rs_done``            out    64 bits: bit ``4*slot+b`` set once expanded
                              beat ``b`` of ``slot`` is in read staging
``rs_error``           out    16 bits: the slot's header was malformed
``rs_rd_valid``        in     read beat ``rs_rd_beat`` of ``rs_rd_slot``
``rs_rd_ready``        out
``rs_rd_slot``         in
``rs_rd_beat``         in     2 bits
``rs_rd_data``         out    256 bits, exactly two cycles after the
                              accepted read
``rs_rd_data_valid``   out
``rs_free_valid``      in     clears ``rs_done`` and ``rs_error`` of
``rs_free_slot``       in     ``rs_free_slot``
=====================  =====  ==============================================

A payload of ``used_bytes`` leaves the lane as ``ceil(used_bytes/32)`` beats.
The control issues no payload read for a zero or malformed header and gives
the lane such a block with ``dec_cmd_zero`` set; the lane still flags a
malformed header in ``rs_error``. A command with ``dec_cmd_zero`` clear is
followed by its payload beats. Each lane buffers six payload beats in front
of its decoder (a beat that finds the buffer empty goes straight to the
decoder), and the header cache issues a payload read only when its beats fit
in the lane's buffer, counted by credits that ``dec_data_used`` returns. So a
lane never holds back the NoC R channel, which the other lanes' payloads,
bypass reads and the header fills share. Six beats cover a credit loop of 45
cycles at the design NoC latency, at two beats every 16 cycles (see *Queue
sizes*). The control reserves read-staging slots in order and frees a slot
after its fourth beat has been read.

Encoder pipeline
----------------

The encoder makes three passes of 16 cycles over a block, four samples a
cycle, and the passes of consecutive blocks overlap, so a lane starts a
block every 16 cycles with no bubble.

1. Pass 1 streams the block from write staging, one beat every four
   cycles, and sums the mapped residuals ``S`` of every split, which fixes
   each split's ``k_sel``.
2. Pass 2 takes the samples from a short register chain behind pass 1,
   sums ``L(k_sel)`` and ``L(0)`` of every split and selects the split and
   ``k``.
3. Pass 3 reads the block from write staging a second time and packs one
   group a cycle. The group's length is summed one stage ahead, so the
   write-pointer loop is a single 9-bit add. The LSB planes are written into
   the payload register at ``8 * msb_bytes`` during the same pass, a nibble
   of each plane a cycle, and never past the budget. The block's staging
   slot is freed after this read.

Passes 1 and 2 run free, and a block enters pass 1 only when their result
queue has room, so no pass ever stalls and no flop needs a load enable for
it. The two staging reads take the macro's port at fixed phases, and raw
beats that meet one wait in a two-beat buffer in front of the macro.

Decoder pipeline
----------------

The decoder parses one group a cycle. Its loop aligns a window at the read
pointer, finds the fourth zero of the prefix field and adds the group
length; that is too long for one cycle at 714 ps, so the loop holds two
registers and alternates between two blocks. Each block advances one group
every two cycles and the lane still parses a group a cycle. No timing
exception is used. Inverse DPCM carries the last MSB sample of each group
into the next, and the LSB merge takes its bits at the positions that the
header gives. An expanded beat is written to read staging as soon as its 16
samples are known, so the first beat of a block is ready before its later
groups are parsed.

Decode latency is counted in clock edges. Edge 0 is the one at which the
first compressed beat is taken at ``m_axi_r`` (RVALID and RREADY both high),
and the count ends at the edge at which the first expanded beat is taken at
``s_axi_r`` with RREADY held high. The limit is 18 cycles. The worst case is
a two-beat payload in which group 0 already needs LSBs from the second beat,
because group 0 is then aligned only when that beat arrives:

======  ==============================================================
Edge    Step
======  ==============================================================
0       first compressed beat taken into the NoC R slice
1       beat written into the decoder's stream, second beat taken at
        ``m_axi_r``
2       second beat written, group 0 aligned (at edge 1 when group 0
        needs no LSB from the second beat)
3-9     groups 0 to 3 parsed, one every two cycles
10-12   remainders, inverse DPCM and LSB merge of samples 13 to 15
13      beat 0 written to read staging, its ``rs_done`` bit set
14      done bits picked up by the output sequencer
15      staging read
16      read data registered in the wrapper
17      beat through the R arbiter into the codec R slice
18      first expanded beat taken at ``s_axi_r``
======  ==============================================================

The ``latency`` run measures 18 cycles, and 17 for its 16-block burst at 384
bits.

Transactions
============

Writes and reads are classified by the range table on their start address.
An access that matches no enabled descriptor is a bypass access and passes
through unchanged. An access that matches is compressed or expanded, or is
refused with SLVERR when it breaks the rules for marked buffers (see the
interface document).

NoC IDs
-------

The NoC ID tells the unit that owns a transaction.

=================  ==========================  ==============================
Traffic            NoC ID                      Notes
=================  ==========================  ==============================
bypass write       ``{2'b00, awid}``           codec ID kept, so one ID stays
                                               ordered through the NoC
bypass read        ``{2'b00, arid}``           read data passes through
payload write      ``{2'b10, entry}``          ``entry`` of the conflict table
header write       ``{2'b11, entry}``
payload read       ``{2'b10, 4'b0, lane}``     one ID per lane, so payloads of
                                               a lane return in issue order
                                               and never interleave
header fill        ``{2'b11, 4'b0, fill}``     fill slot, 0 or 1 at one lane
=================  ==========================  ==============================

Write path
----------

1. The codec AW is looked up in two stages and classified. A compressed
   burst gets a write tracker entry; so does a bypass burst. Codec B
   responses leave in AW order from the tracker, each with the worst
   response of the NoC transactions behind it.
2. A bypass AW is sent to the NoC only when its first data beat is at the
   head of the codec W channel. Its beats then go straight to the NoC W
   channel. This keeps NoC write data in NoC address order without a bypass
   burst ever waiting for payloads that sit behind its own data.
3. A compressed burst is split into blocks. Each block, in request order,
   takes a conflict-table entry and then goes to the next lane in turn; the
   entry is taken before any beat of the block leaves the W channel, and a
   block whose address is already in the table waits there. A block whose
   strobes are not all set is still encoded, but its payload is dropped and
   its tracker entry gets SLVERR.
4. The payload writer takes encoded blocks from the lanes in the same turn
   and writes each one (1 or 2 beats, strobes over ``used_bytes``) with ID
   ``{2'b10, entry}``. Its header value waits for the payload's B in a
   header slot.
5. After an OKAY B the header cache writes the header: it waits while a fill
   that covers the header's line is allocated and not yet installed,
   updates a cached line by
   read-modify-write, and writes the header as one beat of ``awsize`` 1 at
   ``header_base + 2n`` with ID ``{2'b11, entry}``.
   A failed payload write skips its header write.
6. The header write's B retires the entry and counts toward the codec B.

Read path
---------

1. The codec AR is looked up and classified. A request whose ID still has an
   outstanding read of the other kind (bypass, or compressed and refused)
   waits at the classifier.
2. A bypass AR goes to the NoC with ID ``{2'b00, arid}``. Its data passes
   through to ``s_axi_r`` beat by beat.
3. A compressed burst is split into blocks, and each block reserves its
   read-staging slot in request order, in the next lane in turn, before its
   header lookup. A burst whose next block finds its lane full waits there.
4. Each block then takes a conflict-table entry (waiting while its address
   is in the table) and looks up its header.
5. On a hit, a zero header or a malformed one gives the lane a command with
   no payload; any other header issues the payload read of
   ``ceil(used_bytes/32)`` beats with ID ``{2'b10, 4'b0, lane}`` and gives the
   lane the command at the same time, once the payload's beats fit in the
   lane's payload buffer. The entry retires with the payload's last beat.
6. On a miss, the block joins the fill of its 32-byte header group if one is
   in flight, else starts a fill (at most two in flight at one lane), and
   parks. When the fill returns, its four lines are installed and the parked
   blocks take their headers from the fill beat. A lookup that misses in the
   cycle of its group's fill beat takes its header from that beat. A fill
   slot stays allocated, and a miss joins it and takes its header from the
   fill's data, until two cycles after its last line is installed. A fill
   with an error response is not installed, and its blocks read as zero with
   that error.
7. The output sequencer sends compressed bursts in request order. A burst
   starts as soon as its first expanded beat is in read staging, and a slot
   is freed after its fourth beat has been read. ``s_axi_r`` is granted beat
   by beat between bypass data and the current compressed burst, so bypass
   bursts of other IDs can interleave with a compressed burst that waits for
   a later block, and the NoC R channel keeps draining. The sequencer picks
   the four done bits of each lane's next slot one cycle ahead, so in the
   cycle after a block's fourth beat is read the pick still shows that
   block's slot, whose bits are not yet cleared. With one lane the sequencer
   comes straight back to the same lane, so it skips that cycle. This costs
   at most one cycle a block, against the 16 cycles in which the lane decodes
   one.

Queue sizes
-----------

The queues between the codec side, the lanes and the NoC side are sized for
one lane, which encodes and decodes one block every 16 cycles, and grow with
the lanes. They are sized for a NoC latency ``L`` of 40 cycles, which the
testbench's NoC also has. ``L`` counts from the handshake of a request (an
AR, or the last W beat of a write) to the rise of the response's VALID, so a
read takes L + 1 cycles from its AR to its first R beat at the pins. Every
loop through the NoC adds the block's own stages to ``L``.

=================  ==============  ===========  ===============================
Queue              Unit            Entries      Reason
=================  ==============  ===========  ===============================
write items        ``axi_slave``   2            a block takes four W beats and
                                                its table insert two cycles
write blocks       ``axi_slave``   6            a block waits here through the
                                                encoder's three passes, three
                                                or four blocks; with four
                                                places the lane idled and
                                                encoded 3.2 samples a cycle
header slots       ``axi_master``  6            a slot is held from the
                                                payload AW to the header
                                                update, L + 7 cycles, so six
                                                cover one payload every 16
                                                cycles up to L = 89; with
                                                four, a NoC of 56 cycles cut
                                                encoding to 3.97 samples a
                                                cycle
write tracker      ``axi_slave``   16           one entry for each codec write
                                                burst from its AW to its codec
                                                B, enough for single-block
                                                bursts up to L = 71 (below)
sequencer bursts   ``axi_slave``   16           one place for each compressed
                                                or refused read burst from its
                                                AR to its last staging read,
                                                one for each read-staging
                                                slot (below)
sequencer beats    ``axi_slave``   2            a staging read answers after
                                                two cycles, so two places send
                                                two beats in three cycles
                                                against one expanded beat in
                                                four
read IDs           ``axi_slave``   8 IDs,       an ID's read bursts are
                                   15 bursts    counted from the AR until
                                   each         the last beat enters the
                                                codec R slice, so that an
                                                ID never has bypass and
                                                compressed reads out at once
=================  ==============  ===========  ===============================

The write blocks and header slots grow with the lanes, and with more lanes
the sequencer has three beat places. Write items and write blocks hold
conflict-table entries, so they are kept no deeper than the lane needs (see
*Conflict table*).

The write tracker counts bursts, not blocks. A single-block burst takes its
entry before its conflict-table entry and gives it back a few cycles after
its header write's B. At the design latency such a stream holds each entry
for about 194 cycles and fills all 16: up to 15 blocks in the table and one
burst waiting for its table entry. Above L = 71 it encodes
1024 / (2L + 114) samples a cycle, below 3.8 from L = 78. Longer bursts need
a tracker entry only once for all their blocks.

The sequencer holds a burst from its AR to its last staging read, so with
single-block reads its places bound the blocks in flight. It has 16, one for
each read-staging slot, so that such reads look as far ahead as longer
bursts. With eight places they decoded 3.82 samples a cycle at the design
latency, where four-block bursts decode 3.99, and 3.28 at L = 56 (*Design
review*, Q24).

A ninth codec ID with reads to issue waits until one of the eight has none
outstanding. One ID's compressed reads are bounded first by the sequencer's
burst places. A bypass burst holds its count for about L + 2 cycles and one
more for each beat, so 15 cover one ID's four-beat bypass bursts at the
design latency but hold one ID's single-beat bursts to about a third of the
NoC R channel.

The read side has four queues whose need grows with L:

=================  ========  =========================  =========  ==============
Queue              Entries   Rule                       Full rate  Decode beyond
                                                        up to L
=================  ========  =========================  =========  ==============
payload credits    6 beats   2 ceil((L + 5) / 16)       43         192 / (L + 5)
lane commands      4         ceil((L + 41) / 16) - 3    71         448 / (L + 41)
payload-read FIFO  7         credits + 1                any L      none
reads' share of    23 - W    ceil((L + 12) / 16) + 2    about 56   3.40 at 70
the table
=================  ========  =========================  =========  ==============

A payload read takes the credits of its beats when it is issued, and each
comes back when the decoder takes the beat. When the decoder waits for data,
the loop is one cycle to the NoC AR, L + 1 to the first R beat, one more for
the second beat, one to reach the decoder and one to update the count,
L + 5 cycles or 45 at the design latency. Six credits hold three two-beat
blocks, which the lane decodes in 48 cycles. With every block two beats
decoding falls to 192 / (L + 5) above L = 43, below 3.8 from L = 46. One-beat
blocks, most blocks at 256 bits, fit six in the credits and meet the lane
commands first.

A lane command leaves its FIFO when the decoder's pending register is free,
and that register empties into one of the decoder's two contexts only when
the context has parsed its block, 32 cycles after the block's first beat
came in. The FIFO, the pending register and the two contexts hold seven
blocks over a loop of about L + 41 cycles. With one-beat blocks decoding
falls to 448 / (L + 41) above L = 71, below 3.8 from L = 77.

The payload-read FIFO holds one entry for each payload read from its issue
until one cycle after its last beat, and the credits bound those reads, so
it is never the limit (see *Header cache*).

Reads may use the conflict-table entries that the writes leave, less one.
The writes hold W = 15 entries at the design latency, and W grows with L
because more header slots and header writes are in flight (17 at 56 and 19
at 70 in the workload run). A read holds its entry for L + 12 cycles on a
hit, 52 at the design latency, and at each group edge two more blocks hold
theirs through the fill. In the workload run at 256 bits the reads' share
limits decoding above L = 56, to 3.76 at 60 and 3.40 at 70, where the lane
commands alone would keep full rate. At 320 and 384 bits the credits limit
first.

Every queue keeps full rate up to L = 43, so the block is sized for a NoC of 40 to
43 cycles. Above that the credits limit decoding first. The workload run at
320 bits decodes 3.99 at 40, 3.86 at 46, 3.42 at 56 and 2.91 at 70 cycles.
Eight credits would cover 59 cycles (see *Design review*, Q1 and Q18).

Header cache
------------

Four ways of 256 sets hold 64-bit lines of four headers. The line address is
the header address divided by 8; its low 8 bits select the set, and the tag
bank holds a valid bit and the upper 29 bits. A miss fetches the aligned 32
bytes that hold four lines (the headers of 16 blocks) in one NoC beat and
installs the four lines in four consecutive sets. The victim way comes from
a round-robin counter, once per fill, and all four lines go into that way.
Because a group's four sets are aligned, a fill evicts exactly one whole
group, so the lines of a group are always all present or all absent. The
cache is write-through, and a header write that misses allocates nothing.

A header write that hits updates the line by read-modify-write. Its merge
takes the data of any later header write to the same set, including one in
the cycle of its read, so two updates of one line are never lost. Fill
installs are kept apart from it instead: an install waits while a header
write is between its bank read and its bank write, and a header write does
not start during an install or in the cycle in which one starts. A merge
can therefore never take another group's line. A header write whose B carries an
error invalidates its group in the cache, because the write may not have
reached memory. The cache clears the group's four sets in all four ways,
which also drops the other groups cached there but keeps every group all
present or all absent.

The clear takes four cycles, one set a cycle, as an install does, and the
two must never overlap. A clear starts only while no install is running,
and an install, a header write and a lookup each wait while a clear is
queued or running. If they overlapped, the install, which has the bank port
first, would keep some lines of the failed group, and the clear would drop
some lines of the group being installed. A later miss on a dropped line
would then install a second copy of the lines that stayed.

The tag and data banks are single-port. A cycle serves one of: a walk,
install or clear step, a header write's bank write, a header write's read,
a lookup read, in that order of priority.

The cache is cleared after a core reset and whenever any descriptor is
enabled, by walking the 256 sets and clearing every valid bit. Lookups wait
during the walk, which takes 256 cycles.

At one lane the cache has two fill slots, and two more for each further lane
up to four. A fill takes L + 3 cycles from its issue to its beat, 43 at the
design NoC latency (see *Queue sizes*), and holds its slot from the lookup
that allocates it until two cycles after its install: four cycles to issue,
43 to the beat, five for the install and two or three more, about 55 cycles
in all. Reads of a frame miss once in 16 blocks. The lookups run ahead of the
decoder only as far as the queues between them reach (the issue queue, the
check and issue stages, the lane's four commands and the decoder's pending
command), which is about ten blocks or 160 cycles of decoding. That covers
the 55 cycles, so one fill hides behind the blocks looked up before it. The
second slot serves a second stream, or a block that misses while the first
fill is out.

When every block misses, the two waiting blocks take both parked places, and
the next lookup waits until a fill returns and its block has been picked.
Such reads get two blocks every L + 16 cycles, 56 at the design latency, or
2.3 samples a cycle. A two-dimensional fetch reads this way for a while: a
block is one row of 64 samples, so a fetch that moves into a new column of
header groups misses on every row until those groups are cached. The queues
around the lookup follow from the same figures:

=================  ===========  ==============================================
Queue              Entries      Reason
=================  ===========  ==============================================
lookup FIFO        2            covers the bank port's arbitration
parked blocks      2            with the issue queue, more than the three
                                blocks decoded while a fill is out
issue queue        4            a lookup starts only while the queue can take
                                its result
lane commands      4            with the decoder's pending command and its
                                two contexts, seven blocks over L + 41
                                cycles (see *Queue sizes*)
payload reads      7            one more than the payload credits
header writes      2            covers the NoC AW arbitration
=================  ===========  ==============================================

The parked blocks and issue-queue places grow with the lanes, and each lane
has its own command and payload-read FIFOs. The payload-read FIFO needs one
entry more than the six credits. A read
leaves it one cycle after its last beat arrives, but the decoder can take
that beat and return its credit in the arrival cycle, and a read issued on
that credit is pushed in the cycle of the pop.

Conflict table
--------------

A write block is entered when it is dispatched to a lane and leaves when its
header write's B arrives (or its payload write fails or is dropped). A read
block is entered before its header lookup and leaves when its payload's last
beat arrives (at once for a zero, malformed or failed block). A block whose
address matches any entry waits, whatever the kinds. The comparison uses
block address bits 22:7, so two blocks 8 MB apart can also wait on each
other. That costs time only. Writes take the lowest free entry and reads the
highest, and a read never takes the last free entry.

The table holds 24 blocks at one lane, and 24 more for each further lane up
to 64. A write block holds its entry for at least 178 cycles: its four
beats, the three encoder passes, the payload write and its B, and the header
write and its B. That is eleven blocks at one every 16 cycles. When the
codec writes faster than the lane encodes, the blocks that wait for the lane
hold entries too, two write items, one block on its way into the lane and
six in the block queue, so writes hold up to 15 entries. A read block holds
its entry for 52 cycles on a hit and about 100 on a miss, four to seven
blocks, which the eight entries left to reads cover. With 16 entries the
writes took each entry as it was freed, and no read entered the table during
the workload run's measuring window.

The table cannot grow past 64 entries, because an entry number travels in
the six low bits of the NoC ID. Above two lanes it therefore grows more
slowly than the lanes need. At three lanes the writes can hold about 45
entries at the design latency and leave reads 18, enough for hits (about
ten) but with little room for misses. At four lanes the writes can hold
about 60 and leave reads three, which a hit holds for 52 cycles, so the
whole block would decode at most 3 x 64 / 52 = 3.7 samples a cycle. Above
two lanes the writes are therefore capped at 48 entries, as the part
*Four-lane derivative* describes under *Top changes for four lanes*.

A header write is counted from the start of its read-modify-write until
its B. A fill is not issued while a header write of its group is counted,
and a header write does not start while a fill of its group is allocated
and not yet installed, which includes the wait for its issue. A waiting
fill therefore holds back new header writes of its group and waits only for
those already started, each of which ends at its own B. Both wait on a NoC response that does not depend on them, so
neither can deadlock. A write insert and a read insert in the same cycle
are compared with each other, and the write is entered first.

These rules were model-checked before the RTL was written. The models,
their sizes and what they leave out are described in the protocol model
document, *Protocol models*.

Range table and ring
====================

The descriptors live in the ``ring_clk`` domain and are written over the
register ring. The core takes each descriptor's enable through a
synchronizer and uses the other fields only while the synchronized enable is
set, and the ring node refuses to change a field of a descriptor that is
enabled or whose busy flag is set. The flag lags a classification by a few
``ring_clk`` cycles, and an access keeps the fields with which it was
classified. A rising synchronized enable starts the header-cache walk.

Each descriptor has a counter of compressed transactions in flight in the
core, counted from classification until the last beat of its codec
response has entered the codec port's output register slice. The
busy flags (counter not zero) return to the ring domain through a
request-acknowledge snapshot.

Resets
======

``rst_n`` resets the core and ``ring_rst_n`` the ring node. Each is asserted
asynchronously and released through a two-flop synchronizer in its own
domain. The NoC side takes the core reset only through a further two-flop
synchronizer in ``clk``, which takes the core reset synchronizer's second
flop. In test mode the core and ring synchronizers are bypassed so that the
resets are controllable.

=====================  ====================================================
Event                  Effect
=====================  ====================================================
core reset alone       Every ``s_axi`` VALID and READY output is low from
                       the assertion on. The pipelines, the lanes, the
                       trackers and the header cache are cleared. The
                       configuration is kept. From the second ``clk`` edge
                       after the assertion, the NoC port guard holds each
                       NoC VALID that is asserted until it is accepted and
                       drops the requests queued behind them. It finishes
                       any open W burst with WSTRB at zero and absorbs late
                       B and R responses. The core issues no new NoC
                       request until the guard is idle.
ring reset alone       Every descriptor is disabled. Traffic in the core
                       completes, and later accesses pass through.
both                   Everything is reset. The NoC side and the guard are
                       reset only after 1,024 ``clk`` cycles with both held.
=====================  ====================================================

No control output is unknown after a reset of its side: the codec port's
and ``ring_out_valid`` from the first edge of their clock after the
assertion, and the NoC port's once the NoC side has been reset. Every VALID
and READY, both LAST outputs and ``ring_out_valid`` come from flops with a
reset, and a LAST flop loads 0 with an empty beat. Data outputs may be
unknown while their VALID is low.

The NoC channel slices, the W order FIFO and the guard are reset only once
both resets, each synchronized into ``clk``, have been held together for
1,024 ``clk`` cycles. The NoC is not reset with the core, AXI does not allow
a VALID to fall before its READY, and the responses that the NoC still owes
must be taken. The count is a register with no reset that is cleared
whenever the two resets are not both asserted, so a four-state simulation
must begin with ``rst_n`` asserted alone for at least three ``ring_clk``
cycles. The NoC side's reset register is a scan flop, so test mode controls
the NoC side's reset through the scan chain, and no raw reset reaches the
NoC side in any mode.

Clocking
========

``clk`` runs at 1.4 GHz (714 ps) in mode ``func`` and at 100 MHz in mode
``shift``. ``ring_clk`` runs at 100 MHz, asynchronous to ``clk``. The only
crossings are the descriptor enables, the quasi-static descriptor fields
(qualified by the enables), the busy snapshot handshake and the resets.

Floorplan
=========

The outline follows from synthesis as (cell area + macro area) / 0.62, at
1.6:1 with the long side east-west. At ``LANES`` = 1 the cells take
15,204.7 um2 and the ten macros 7,325.6 um2, so the core is 241.164 x
151.200 um (1.595:1) and the die 245.484 x 155.520 um. Placement, the
tree and repair then fill the core to about 70%. The macros are:

=====================  ===================  =====  ==============  =========
Use                    Macro                Count  Size (um)       Area
=====================  ===================  =====  ==============  =========
write staging          ``fakeram7_64x256``    1    33.25 x 46.80    1,556.1
read staging           ``fakeram7_64x256``    1    33.25 x 46.80    1,556.1
header data, per way   ``fakeram_256x64``     4    16.72 x 42.00    2,809.0
header tags, per way   ``fakeram7_256x32``    4     8.36 x 42.00    1,404.5
=====================  ===================  =====  ==============  =========

The plan's 16 macros belong to four lanes. One lane has ten, which take
25 mW of the power and IR-drop budget at 2.5 mW each.

Data flows from north to south. The codec AXI slices lie in a north strip
across the full width, the NoC slices in a south strip. The lane's two tile
buffers form a stack west of the middle (x 63.9 to 97.2 um), with the lane's
logic in the strip to their west, where their pins face. The header cache
stands east of the stack as two rows of two ways, one row on the south
strip (y 17.3) and one below the north strip (y 92.9), each way a data bank
(FN) and a tag bank (N) facing one pin channel. The placer puts the
control units around them, with no fence but those of the AXI slices and
the link stages.

The link's first register stage is a column at the west edge and its second
a column at the east edge, so the link crosses the full width in one cycle
with repeaters on the way. Its 30 um band (y 60.2 to 90.2) runs between the
two header-cache rows and through a 22.3 um channel between the two tile
buffers (read staging at y 17.3, write staging at y 86.4), so over no macro
is M6 its only layer. It routes on M4 and M6, and the M6 power straps and
their vias are kept out of the band. In the last layout run 0.9% of the
link's wiring in the middle three fifths of the width lay outside the band.

Every fakeram pin is on M4 along the macro's west edge, so a macro is placed
in N orientation where its logic lies to the west and in FN (mirrored) where
it lies to the east. A macro keeps a 2 um halo on its pinless sides and a
channel of at least 10 um on its pin side. Macro rows stand on a 2.16 um
step, which lies on both the 0.27 um rows and the 0.048 um M4 tracks, so
that every memory pin has router access.

Pins
----

===================  =======  ==================================================
Interface            Edge     Layers
===================  =======  ==================================================
``s_axi_*``          north    M5 and M7, ``clk`` and ``rst_n`` at the middle
``m_axi_*``          south    M5 and M7
``link_in_data``     west     M4 and M6
``link_out_data``    east     M4 and M6
ring and test        west     M4 and M6, ``ring_clk`` beside the ring ports
===================  =======  ==================================================

Power grid
==========

M1 and M2 carry the rails. Straps run on M5 (which also joins the macros' M4
supply pins) and on M6, and the main mesh on M8 and M9, with the block's
supply pins on M9. Signals are routed on M2 to M7, so M1 holds only the
cells' own shapes and the vias up from their pins. The static drop must stay
within 3% of the supply on each rail, fed at the M9 pins, with 2.5 mW added
to each macro.

=====  =========================  ===========  ======================
Layer  Shape                      Pitch (um)   Per net
=====  =========================  ===========  ======================
M1     rail, 0.018 um             row          every other row edge
M2     rail over M1, 0.018 um     row          every other row edge
M5     strap, 0.12 um, vertical   5.4          one
M6     strap, 0.288 um            5.4          one, none in the link
                                               band
M8     strap, 1.6 um              10.8         one
M9     strap and pin, 1.6 um      21.6         one
=====  =========================  ===========  ======================

The drop budget follows from the workload's current. Sign-off's power check
gives about 131 mW at TT on the workload: 66 mW in the cells and 6.4 mW in
each macro (3.9 mW from its view and the 2.5 mW that we add). That is
187 mA on each rail, and 3.2 uA/um2 on average over the 29,100 um2 of the
core outside the macros. The AXI slices along the north and south edges
run at about one and a half times the average. The limit is 21 mV (3% of
0.7 V), and we split it as follows:

========================  ==============================  ========  ========
Part                      Resistance                      Budget    Estimate
========================  ==============================  ========  ========
rails and their vias      M1 and M2 in parallel, 28       2 mV      0.5 mV
up to M5                  ohm/um, over 5.4 um to a strap
M5 straps                 3.9 ohm/um, to the nearest M8   6 mV      3.3 mV
                          strap of the net
M5 to M8 stacks           4.7 ohm (six cuts on V5, V6     3 mV      1.4 mV
                          and V7)
M8 and M9 mesh            M8 0.25 ohm/um over 21.6 um     2 mV      0.8 mV
                          between M9 straps
margin                    hold and ECO buffers, local     8 mV
                          peaks
========================  ==============================  ========  ========

The thin M5 straps bind. A strap collects the current of a 5.4 um column
and carries it to the stacks under the M8 straps of its net. Between two
such straps P apart it drops j x 5.4 um x 3.9 ohm/um x P\ :sup:`2` / 8,
and at the core's edge, where it is fed from one side over a length d, four
times that for P = 2d. With M8 at a pitch of 21.6 um, the last VSS strap
lay 18.7 um below the north edge of the core, and that run alone came to
about 12 mV at the average current and 18 mV in the north slices. With the
stacks as well, this is the 3.07% that sign-off read near the north edge in
its second whole run. A wider M5 strap would take signal tracks and leave
the stacks as they are. M8 at a pitch of 10.8 um halves the run between
stacks, and doubles the stacks, so each carries half the current, and the
north edge's run is 7.9 um. The stacks keep the same place relative to the
M6 straps, so that their M6 pads never touch a strap of the other net.

Test
====

Every flop except the link stages, the synchronizers and the reset
synchronizers is a scan flop, 23,248 of the 23,866 flops at one lane. There
are 16 chains. Chain 15 holds the ``ring_clk`` domain alone, because the
library has no lockup latch and no chain may cross clocks, so the chains are
not balanced. The flow's chain report of layout run 35 gives:

==========  ============  ===============================
Chains      Clock         Flops
==========  ============  ===============================
0 to 14     ``clk``       1,433 or 1,434 each, 21,498 in all
15          ``ring_clk``  1,750
==========  ============  ===============================

Chain 15 is 316 flops (22%) longer than the others and sets the shift time
of 1,750 cycles a load. ``scan_en`` drives every scan enable through a
buffer tree, and ``test_mode`` bypasses the reset synchronizers. The kit's
scan flop has only an inverted output, so a chain inverts at every flop that
is swapped in. The chains are stitched by location after a first global
placement.

In mode ``shift`` both clocks run at 100 MHz with ``scan_en`` and
``test_mode`` held at 1.

Timing plan
===========

At the slow corner the period is 714 ps. After 21 ps of uncertainty, 5% OCV
on cells and nets, the flop overhead and the port-skew allowance, about
560 ps is left for logic and wire. The recurrences are the packer's write
pointer (one 9-bit add), the parser's read pointer (two cycles, two blocks),
the inverse-DPCM carry and the costing accumulators. The restricted library
has no full adder, half adder or majority cell, so wide sums are split into
carry-save stages across pipeline registers.

Port budgets count from the mean clock arrival at the registers: 300 ps on
the codec AXI ports, 380 ps on the NoC AXI ports, 250 ps on the link and
4 ns on the ring. Every AXI channel is registered at the pins by a two-entry
skid buffer, so no data input reaches more than one flop and no output comes
from logic other than the reset gating of VALID and READY. A READY input
must reach the load enables of its slice's output register; it does so
through one gate for each 32-bit group, and the slices are fenced in bands
along the north and south edges.

Flops are LVT and RVT only. SLVT is used for combinational cells on critical
paths, up to 32% of instances, and no SLVT cell sits on a clock net. The
macros have a typical timing view only, so sign-off derates them by 10% and
figures that rest on them are estimates.

Restricted library
==================

A setup script builds the restricted Liberty for SS, TT and FF (RVT, LVT
and SLVT) into the build folder from the installed kit and writes the cell
list, which is committed. It removes every cell of fractional drive strength
except fillers, every AND-OR-invert and OR-AND-invert cell with a three-high
stack and its non-inverting twin, every full adder, half adder and majority
cell, every latch except the clock gates, and every SLVT flop and SLVT clock
gate. Synthesis, placement, the clock tree, repair and sign-off read only
this library.

Sizing
======

The first synthesis at full size gave about 37,800 cells a lane and about
94,600 for the rest of the block, against the plan's 15,000 and 25,000. At
``LANES`` = 4 that is 245,620 synthesized cells and at 2 it is 170,103, and
placement adds about 8%. ``LANES`` was first set to 2, which came nearest the
planned 80,000 placed instances, but the two-lane block grew to 184,629
synthesized cells, well above the 110,000 at which one level fits a whole
sign-off run on the machine. ``LANES`` is therefore 1, and the block carries
4 samples a cycle in each direction. The throughput targets are per lane
cycle, so they are unchanged.

At one lane the block first synthesized to 137,379 cells, 30,676 of them
registers. Most of that was the control units' storage, which had been
sized for up to four lanes. It is now sized for one lane, as the sections on
the queues, the header cache and the conflict table derive, and the block
synthesizes to 103,963 cells, 23,702 of them registers:

==============================  =========  =======  ========================
Unit                            One lane,  Now      Storage cut
                                first
==============================  =========  =======  ========================
``header_cache`` in all         45,022     18,757   fills, parking and
                                                    queues, below
its ``conflict_table``          20,047     7,614    64 entries to 24
``lane``                        41,673     41,673   none
``axi_slave``                   25,034     20,806   write blocks 24 to 6,
                                                    write items 4 to 2,
                                                    sequencer beats 3 to 2
``axi_master``                  10,527     8,595    header slots 16 to 6,
                                                    entry tags 64 to 24
``range_table``                 7,601      7,601    none
``ring_node``                   7,101      7,101    none
whole block                     137,379    103,963
==============================  =========  =======  ========================

In the header cache, the fill slots went from four to two, the parked blocks
from 16 to 2, the issue queue from 8 to 4, the lookup FIFO and the
header-write FIFO from 4 to 2, and the lane's command FIFO from 16 to 4 and
its payload-read FIFO from 16 to 7. Unit counts come from synthesizing the
unit alone.

The planned size is set from the counts at the RTL freeze. The block then
synthesizes to 105,045 cells, since the review fixes after the queue sizing
added about 1,100. A lane synthesized alone is 41,673 cells, so the rest of the block is
about 63,400. The clock tree, hold buffers and repair add 14%: layout run 32
ends with 120,161 placed instances, without taps, fillers and macros. The
plan is therefore::

  placed instances = 1.14 x (63,400 + 41,700 x LANES)

which gives about 120,000 at one lane and 263,000 at four. The requirements
estimate the block at about 80,000 placed instances, from the plan's 15,000
cells a lane and 25,000 for the rest. The lane and the control units' storage
are each larger than that, even with the queues sized for one lane.

Four-lane derivative
====================

Release 1.0 carries one lane and so 4 samples a cycle in each direction,
because four lanes synthesize to 245,620 cells and one level fits a whole
sign-off run only up to about 110,000. The derivative ``pepino_rfc_x4``
brings back four lanes, 16 samples a cycle each way, by hardening the lane
as a block of its own and placing that block four times. The lane's function
and RTL are the released ones. The top is the released top logic at
``LANES`` = 4, with its queues sized for four lanes again and three changes
that four lanes need. This part was reviewed separately, and its findings
are rows X1 to X10 of *Design review*.

Sizes given here without a run are plan values. They are replaced by the
figures of the first synthesis and layout of each level as those runs are
recorded.

Levels and names
----------------

==================  ===================================  =====================================
Level               Contents                             Build files
==================  ===================================  =====================================
``pepino_lane``     the released ``lane`` as ``u_lane``  ``signoff/pepino_lane.toml``,
                    and the ports ``scan_en``,           ``designs/pepino_lane.json``,
                    ``scan_in[3:0]``, ``scan_out[3:0]``  ``constraints/pepino_lane_*.sdc``,
                                                         ``flow/pepino_lane/``
``pepino_rfc_x4``   ``pepino_rfc`` with ``LANES`` = 4    ``signoff/pepino_rfc_x4.toml``,
                    and ``HARDENED_LANES`` = 1 as        ``designs/pepino_rfc_x4.json``,
                    ``u_rfc``, and the lanes as          ``constraints/pepino_rfc_x4_*.sdc``,
                    ``u_rfc.gen_lane_block[i].u_lane``   ``flow/pepino_rfc_x4/``
==================  ===================================  =====================================

The lane's name is unique in the chip, so its LEF macro and GDS cells cannot
meet another block's ``lane``. The top instantiates ``pepino_lane`` four
times without a parameter override, and it synthesizes without the lane's
RTL, reading the abstract and the timing models that the lane's build
writes. ``HARDENED_LANES`` is 0 by default, and ``pepino_rfc`` then builds the
flat lanes under their released names. Release 1.0 keeps its configuration,
limits and records, and a change to any file that it builds from is shown
neutral by proving its routed netlist equal to the changed RTL at
``LANES`` = 1.

The top has the released ports, names and budgets, except that the scan
ports widen to ``scan_in[31:0]`` and ``scan_out[31:0]``. Both levels run
``clk`` at 714 ps in mode ``func`` and 10 ns in mode ``shift``. ``ring_clk``
exists at the top only. The corners are the released SS, TT and FF on the
restricted library.

Sizes
-----

=====================  ==============  ==========  ===========================  =========  ==========
Level                  Synthesized     Registers   Macros                       Macro      Cell area
                       cells                                                    (um2)      (um2)
=====================  ==============  ==========  ===========================  =========  ==========
``pepino_lane``        42,234          8,956       2 ``fakeram7_64x256``        3,112.2    5,944
top's own logic,       99,059          21,867      4 ``fakeram_256x64``,        4,213.4    14,271
commit 708a5be                                     4 ``fakeram7_256x32``
top's own logic,       111,561         24,389      as above                     4,213.4    n/r
commit c152b7a
whole block,           280,497         60,213      16                           16,662.3   n/r
commit c152b7a
``pepino_lane``,       44,502          9,484       2 ``fakeram7_64x256``        3,112.2    6,243
commit 727f5dc
top's own logic,       113,186         24,435      as the top above             4,213.4    16,080
commit 727f5dc
=====================  ==============  ==========  ===========================  =========  ==========

The lane's figures are from its own synthesis (run record *Lane block:
layout runs*), against 41,673 cells for the released lane synthesized alone
(see *Sizing*), since its constraints differ and the wrapper adds only
ports. The top's figures are from its synthesis with the lanes as black
boxes (``make DESIGN=pepino_rfc_x4 synth``, sizing record, *Four-lane top*
and *Four-lane changes*). The first, on the RTL of commit 708a5be, holds
none of the top changes below. Once the functional constraints stopped
bounding the lanes' ``rst`` pins apart from the other data pins, that RTL
gave 97,571 cells. The top's layout runs T1 to T4 are on that RTL.
The top changes of commit c152b7a take the top to 111,561 cells, 13,990
more, of which the 64-entry write tracker and the 64 burst places of the
sequencer account for most. The cell area of that synthesis was not
recorded (n/r). The whole block's row adds four lanes to that top. The
macro areas are the abstracts' outlines. The lane's final layout (run L4)
has 47,032 cells, 11% more than its synthesis, and the whole block's first
routed layout 323,776, 16.85% of them SLVT (*Checks across both levels of
the four-lane top*).

The locked ceilings, 80,000 cells for the lane and 200,000 for the top's own
logic, are sanity bounds at twice the estimates. The fit is judged against
the 110,000 cells at which one level completes a sign-off run, and the top
against 105,000. Above 105,000 the header cache, with its conflict table and
its eight macros, becomes a second hardened block under the same rules, and
its limits join the lock before its flow starts. With the top changes the
top's own logic is at 111,561 cells, and with the throughput changes of
commit 727f5dc at 113,186, 8,186 above that mark, so by this rule the
header cache is now to be hardened as a second block. That has not been
done and stands open. The queue sizes that the bench showed to be needed
are not cut to make room.

Outline
-------

The lane's floorplan puts its 5,943.8 um2 of cells and its tile buffers at
65% in a core of 131.652 x 105.840 um, at the aspect of its slot, and with
the released 2.16 um margin its outline is 135.972 x 110.160 um. Placement,
the tree and repair fill the core to 73.4% (run L4).

The top's core is the largest of three needs, at 1.6:1 with the long side
east-west. We size it for a top of up to 105,000 cells, 15,120 um2 at its
measured 0.144 um2 a cell:

===============================================  ==========  ==============
Need                                             Core        Height (um)
                                                 (um2)
===============================================  ==========  ==============
area: the top's cells and header banks at 62%,   91,100      238.6
the four lanes at their outline
stack: strips, two lanes and the link channel,   \-          246.3
8 + 110.16 + 10 + 110.16 + 8 um
spine: the top's cells, the banks and their      106,700     258.2
halos at 62% (34,200 um2) between the lane
pairs
===============================================  ==========  ==============

The spine sets the core. At 105,000 cells it is about 413.2 x 258.2 um, a
die of about 417.5 x 262.5 um, with a spine of 413.2 - 2 x 135.97 =
141.2 um. The top's floorplan (commit ba239db) applies the same rule to its
netlist of 97,571 cells and sets the core at 408.7 x 255.4 um with a spine
of 136.7 um. The height left over the stack, 9.1 um there, goes to the
channel.

The block's contents (the cells and all 16 macros, 55,560 um2) then fill
the core to 52%, where the requirements ask for 62% and release 1.0 reached
61.8%. A flat block of these contents would need 89,600 um2 at 62%, a core
of 378.6 x 236.6 um at 1.6:1 and a die of 382.9 x 240.9 um. Most
of the difference lies in the strips and the channel over the lanes, about
10,300 um2 that hold only the link and parts of the slices, and in the
lanes' margins, 4,200 um2, while the spine holds all of the top's logic at
62%, as review row X3 asks. Keeping the lanes at 65% and the spine at 62% is
therefore not compatible with 62% over the core, and the four-lane block's
utilization stands as a miss against the requirement until that is
decided. The stack alone would allow a core of about 394 x 246 um (57%), with
the spine at about 69%.

Lane boundary
-------------

The lane has one clock, ``clk``, and one synchronous reset, ``rst``, which the
top's core reset synchronizer drives, so there is no crossing inside it. The
ports' meanings are given in *Lane ports*. The table gives how each one
meets the lane's flops.

=====================  ===  =====  ==========  ============================================
Port                   Dir  Width  Registered  Logic between pin and flop
=====================  ===  =====  ==========  ============================================
``clk``                in   1      \-          the lane's clock tree
``rst``                in   1      yes         the reset tree to the flops that have one
``enc_in_valid``       in   1      yes         two gates to the staging write and the
                                               write pointers
``enc_in_ready``       out  1      yes         compare of the block count and the write
                                               buffer
``enc_in_data``        in   256    yes         write buffer, and through a 2:1 mux to the
                                               write-staging data pins
``enc_in_last``        in   1      yes         write pointers and block flags
``enc_in_depth10``     in   1      yes         block flags
``enc_in_budget``      in   2      yes         block flags
``enc_out_valid``      out  1      yes         none
``enc_out_ready``      in   1      yes         output beat and valid flops
``enc_out_data``       out  256    yes         2:1 mux of the payload register by beat
``enc_out_last``       out  1      yes         compare of ``enc_out_bytes`` and the beat
``enc_out_header``     out  16     yes         none
``enc_out_bytes``      out  6      yes         none
``dec_cmd_valid``      in   1      yes         pending-command flops
``dec_cmd_ready``      out  1      yes         inverter
``dec_cmd_header``     in   16     yes         pending-command flops
``dec_cmd_depth10``    in   1      yes         pending-command flops
``dec_cmd_budget``     in   2      yes         pending-command flops
``dec_cmd_slot``       in   4      yes         pending-command flops
``dec_cmd_zero``       in   1      yes         pending-command flops
``dec_data_valid``     in   1      yes         payload buffer enables, and the decoder's
                                               issue logic (deep, see below)
``dec_data_ready``     out  1      yes         compare of the payload count
``dec_data``           in   256    yes         payload buffer, and stage A's window shift
                                               (deep, see below)
``dec_data_last``      in   1      yes         payload buffer and context flags
``dec_data_used``      out  1      no          from ``dec_data_valid`` in the same cycle
``rs_done``            out  64     yes         none
``rs_error``           out  16     yes         none
``rs_rd_valid``        in   1      yes         two gates to the read-staging enable
``rs_rd_ready``        out  1      yes         inverter
``rs_rd_slot``         in   4      yes         2:1 mux to the read-staging address
``rs_rd_beat``         in   2      yes         2:1 mux to the read-staging address
``rs_rd_data``         out  256    yes         none, the staging wrapper's read register
``rs_rd_data_valid``   out  1      yes         none
``rs_free_valid``      in   1      yes         slot decode to the status flops
``rs_free_slot``       in   4      yes         slot decode to the status flops
``scan_en``            in   1      yes         scan enables (0 in ``func``)
``scan_in``            in   4      yes         first flop of each chain
``scan_out``           out  4      yes         last flop of each chain
=====================  ===  =====  ==========  ============================================

That is 1,190 pins, 564 inputs and 626 outputs. Every output but
``dec_data_used`` comes from a flop through at most a 2:1 mux or a compare
of state. Every input reaches a flop or a memory pin, and all but two do so
through one to three gates. The two exceptions lie on the decode path.
A payload beat that arrives for an idle context is aligned as it arrives, so
``dec_data`` passes the buffer's 2:1 mux, the stream select and the 384-bit
shift by the read pointer (nine levels of 2:1 mux) into ``b_window``, and
``dec_data_valid`` passes the decoder's issue logic into ``b_valid`` and the
select of the 768 stream flops. This is what lets group 0 be aligned at edge
1 or 2 of the latency table, so it stays, and the two ports get a
separate budget (below).

``dec_data_used`` is (buffer not empty or ``dec_data_valid``) and the
decoder's ready, so it is the lane's only path from an input to an output in
one cycle. It stays unregistered because a beat that finds the buffer empty
goes straight to the decoder and returns its credit in the same cycle. The
credit loop is L + 5 cycles, 45 at the design latency, and six credits hold
three two-beat blocks, which the lane decodes in 48 cycles. A register on
``dec_data_used`` would make the loop L + 6 and lower the latency up to
which a lane decodes at full rate from 43 to 42 cycles, and by the same
count the workload run's measured 47 cycles to 46, on a margin that is
already an open item (``decode_buffer_margin``).

Port budgets
------------

The lane's port budgets are set in the lane's constraints from the top's
wire lengths, and they are not locked. As released, they count from the mean
clock arrival at the registers. The first cut gives the top 60% of the
period before each lane input and after each lane output (428 ps of input
or output delay) and the lane the other 40% (286 ps, less the 21 ps of
uncertainty). The payload beat's ports and the credit's port take a
separate budget:

==================================  ==========  ==========  =======================
Lane ports                          Input       Output      Lane's time (ps)
                                    delay (ps)  delay (ps)
==================================  ==========  ==========  =======================
every other port, ``rst``           428         428         286
included
``dec_data_valid``, ``dec_data``,   250         \-          464
``dec_data_last``
``dec_data_used``                   \-          250         464 from a flop, 214
                                                            from ``dec_data_valid``
``scan_in``, ``scan_out``           4,000       4,000       bounded in ``func``,
                                                            timed in ``shift``
==================================  ==========  ==========  =======================

With the first cut the feedthrough would need 428 + 428 = 857 ps of the
693 ps that the uncertainty leaves. The top crosses twice on it, first from
the NoC R slice through the ID compare and the wire to the farthest lane,
then from the lane back to the header cache and its credit counter. Each
crossing gets 250 ps, and the lane keeps 714 - 21 - 2 x 250 = 193 ps between
its pins for the empty test, one AND and the pin buffers. The two budgets
bind the other paths of the two ports as well, since the top has to meet
them for the feedthrough anyway, and no path exception is needed.

``dec_data`` and ``dec_data_last`` leave the R slice's register with
``dec_data_valid`` and cross the top beside it, so they share its 250 ps.
With the first cut the lane's placement ended at -54.7 ps (TNS -25.7 ns) on
860 endpoints from these two ports into the decoder's window, which needs
about 430 ps inside the lane against the 265 ps left. With 250 ps the placed
lane meets timing with +11.4 ps (run L2). The sign-off configuration of the
lane holds the same budgets.

Every functional input is launched by a flop of the top, so none changes
before a flop's clock-to-output at FF, and the lane's minimum input delay is
20 ps after the mean clock arrival. Counted from 0 ps, the inputs of the
tile buffers (50 ps of hold) could not be padded at FF within their budget at
SS, and run L3 ended at -2.1 ps of hold in the route gate. With 20 ps run L4
ends at +18.2 ps of setup and +9.9 ps of hold, and the feedthrough keeps
+32.7 ps of its 193 ps. What the top's clock adds at FF is repaired on the
top's side from the flat timing.

Sign-off times the top with the lane's timing models and does not judge flat
timing. The project's flat timing check (``make flat-timing``) times the
two levels together: each level's final
netlist and SPEF, both modes, setup at SS and hold at FF, with the limits'
uncertainty and 5% OCV. It fails on negative slack and reports the worst
path through ``dec_data_used`` and through each crossing below. The lane's
timing models are written from its routed layout, one corner a session,
from an SDC without ``set_driving_cell``, as the released views are.

Decode crossings
----------------

The decode latency of 18 cycles has no spare cycle, so no register is added
on the decode path. The path crosses the lane boundary four times, each in
one cycle, and the floorplan keeps each within its cycle for all four lanes:

=========================  ========================  ===============  =============  ============
Crossing                   From, to                  Longest wire     Top (ps)       Lane (ps)
=========================  ========================  ===============  =============  ============
``dec_data_valid``,        NoC R slice, lane         every lane,      250            464
``dec_data``,                                        about 130 um
``dec_data_last``
``rs_done``                lane, output sequencer    south lane,      428            286
                                                     about 210 um
``rs_rd_valid``,           output sequencer, lane's  south lane,      428            286
``rs_rd_slot``,            read staging              about 210 um
``rs_rd_beat``
``rs_rd_data``             read register, R arbiter  south lane,      428            286
                           and codec R slice         about 210 um
=========================  ========================  ===============  =============  ============

The staging read's lane part includes the run across the lane to the read
staging macro, about 98 um, because the macros stand away from the pins
(below). The read register of the staging wrapper is placed near the pins,
so ``rs_rd_data`` leaves the lane almost at once and the top has its whole
share for the wire and the R arbiter. The encode path and the handshakes
without a latency target (``enc_in_*``, ``enc_out_*``, ``dec_cmd_*``,
``rs_free_*``) may take a register slice in the top where a wire needs one.

The flat timing of lane run L4 and the top's layout run T9 (*Checks across
both levels of the four-lane top*) does not close yet. At SS ``dec_data``
misses by up to 25.6 ps (lane 3) and the staging read by 3.9 ps (lane 0),
while ``rs_done`` keeps at least +183 ps, ``rs_rd_data`` +17 ps and the
feedthrough +3.0 ps. The core reset into the lanes' decoders misses by up
to 28.2 ps. Every crossing holds by +59 ps or more at FF. The NoC R slice
stands halfway between the two rows of ``dec_data`` pins, and its port side
has no time to spare either, so the crossing needs a lane that reads
``dec_data`` sooner than its budget, or ``dec_data`` pins nearer the channel
in every lane. A copy of the slice's register for each lane (run T7) moved
the miss to the port side and was taken out again.

Top changes for four lanes
--------------------------

Each change keeps ``LANES`` = 1 as released, with every size and register
of release 1.0 (see *Release 1.0* below). The changes are in the RTL of
commit c152b7a, and the write cap's count checks were changed in commit
26e09e2.

The conflict table cannot pass 64 entries, because the entry number travels
in the six low bits of the 8-bit NoC ID, and the NoC ports stay as released.
Left alone at four lanes, the writes would hold about 60 entries and leave
reads three, which a hit holds for 52 cycles, so the block would decode
3 x 64 / 52 = 3.7 samples a cycle in all. The writes are therefore capped.
At three and four lanes they hold at most 48 of the 64 entries
(``WRITE_ENTRIES`` of ``conflict_table``; 46 up to the throughput changes
below), and the reads keep 16 and never take more, of which they can use 15
while the writes hold all 48, since a read never takes the last free entry.
At one and
two lanes the cap equals the table, which then has 24 entries a lane, and
the generate branch builds no counter.

The cap is one count over all lanes, not a share per lane, because the
lanes take blocks in turn and so hold about the same number each. In one
cycle the count adds the write insert and subtracts every write retirement
(a header B, or a payload write that fails or is dropped), and the insert
compares the count of the cycle's start with the cap, so a retirement frees
room for the next cycle's insert. A write block that finds the writes at
their cap waits with its data in the codec W channel, as it does for an
address already in the table. The rule was model-checked before its RTL,
and both protocol models pass with it (*Protocol models*).

The table asserts that the count equals its write entries and that no
write is inserted at the cap. Both checks run only in a cycle in which the
count moves. As first written they ran in every cycle with the reset low,
the cycles before the first reset included, and in the lane's first whole
sign-off run every gate-level run from a random start failed on them
(*Lane block: sign-off runs*).

The cap is set by the time for which a write holds its entry. At the design
NoC latency of 40 cycles a write block holds it about 194 cycles in the
four-lane bench, 80 of them in the lane's encoder, and the shortest holds
are 183 to 187 cycles. At the goal of 3.8 samples a lane cycle the four
lanes take 15.2 / 64 blocks a cycle, so the writes need
194 x 15.2 / 64 = 46 entries.
A sweep of the cap in the bench confirmed it (sizing record, *Write cap*).
A larger cap raises encoding and lowers decoding, a smaller one lowers
encoding and does not help decoding, and 46 gives the best figure in the
worse of the two directions. On the plan's mean read hold of 55 cycles the
reads' 17 entries would allow 17 x 64 / 55 = 19.8 samples a cycle. In the
bench a read holds its entry for 78 cycles, because header writes leave
their line out of the cache and about half the blocks of a fresh frame hold
their entries through a fill, and the reads' share then limits decoding
together with the lanes' read staging (see *Throughput at four lanes*).

The sequencer's burst places and the slave's write tracker hold 16 in
release 1.0. At four lanes a single-block read holds a burst place for about
134 cycles, so 16 places would read 16 x 64 / 134 = 7.6 samples a cycle, and
single-block writes would reach about 5.3. Both therefore grow by 16 a lane.
The sequencer has one burst place for each read-staging slot, and one codec
ID may hold one burst fewer than the sequencer has places. The tracker's
pointers wrap, so its size is rounded up to a power of two, 64 at three and
four lanes, and its tag, which travels with each block along the write path
and back with the completion, widens from four bits to six. A stream of
single-block reads needs 134 / 4 = 34 places, and single-block writes
194 / 4 = 49 tracker entries, which the table's cap limits first.

A bypass B carries only its codec ID, so the tracker matches it to the
oldest waiting bypass entry of that ID. Up to 16 entries the search is the
released rotation by the head and a priority chain. At 64 entries that one
search missed the clock by 500 ps in synthesis, so above 16 entries the
oldest candidate is found without either. The first candidate at or after
the head wins, and if there is none the first candidate below the head.
Each is found one-hot in groups of eight: a group is taken when it has a
candidate and no lower group has one, and an entry when no lower entry of
its group is a candidate.

The ring node stands in the spine beside the range table, not at the west
edge. Its 1,680 quasi-static descriptor bits (16 descriptors of 105 bits)
then stay inside the spine, and only the ring's 36 port signals come in from
the west edge.

Queue sizes at four lanes
-------------------------

The queues of the top take these sizes from ``LANES``. The write blocks and
header slots keep the six a lane of review rows Q12 and Q15.

==============================  ========  =========  =====================================
Queue                           One lane  Four       Rule
                                          lanes
==============================  ========  =========  =====================================
write tracker                   16        64         16 a lane, rounded up to a power
                                                     of two
sequencer burst places          16        64         16 a lane
bursts a read ID                15        63         one fewer than the burst places
conflict table                  24        64         24 a lane, at most 64
write cap                       none      48         the table less 16, above two lanes
write blocks                    6         24         6 a lane
header slots                    6         24         6 a lane
sequencer beat places           2         3          3 above one lane
fill slots                      2         4          2 a lane, at most 4
parked blocks                   2         8          2 a lane
issue queue                     4         16         4 a lane
==============================  ========  =========  =====================================

Each lane has a command FIFO of 4, a payload-read FIFO of 7 and six
payload credits at any lane count. The credits match the lane's own payload
buffer, which cannot change, since ``pepino_lane`` takes no parameter. The
shared queues that do not grow are the two write items, the lookup FIFO of
2, the header-write FIFO of 2, the 8 read IDs, the order FIFO of 8, the
classifier's queue of 4 and the clear FIFO of 4.
Larger read-side queues made no measurable difference on the four-lane
bench, neither 16 parked blocks with a lookup FIFO of 4 nor 8 or 16 payload
credits a lane.

Throughput at four lanes
------------------------

The four-lane bench (``tb/pepino_rfc_x4_tb.sv``) passes all twelve runs of
``designs/pepino_rfc_x4.json`` on the RTL of commit c152b7a, before the
changes of the next section. The rates are the slowest lane's and the whole
block's, in samples a cycle:

=================  ==============  ==============  ==============  ==============
Run                Encode, a lane  Decode, a lane  Encode, block   Decode, block
=================  ==============  ==============  ==============  ==============
``workload``       3.680           3.296           14.72           13.22
``single_blocks``  3.712           3.296           14.85           13.20
=================  ==============  ==============  ==============  ==============

The ``latency`` run gives 18 cycles, which meets the goal. The throughput
misses the goals of 3.8 a lane and 15.2 for the block in both directions.
At a NoC latency of 43 cycles the workload falls to 3.60 and 3.14 a lane.
Commit 19db580 gives the same figures in these three runs, and the counts
below are from it.

Decoding is held by two limits of about the same size, so that lifting
either one alone leaves it near 3.3. We found them by counting stalls over
the workload run's measuring window, in a copy of the RTL with counters
added.

The first is the reads' share of the conflict table. Header writes allocate
nothing in the cache, so reads of a freshly written frame miss once a
group, and about half the blocks of each group then hold their entries
through the fill. A read holds its entry for 78 cycles on average, and the
reads' 17 entries then carry about 0.22 blocks a cycle, or 13.9 samples a
cycle for the block. The reads hold 16.3 entries on average, and a read
waits at the table insert in 1,294 of 1,750 cycles. The fills themselves
are not short. Each is issued four cycles after its miss, none waits on a
header write, and no block finds every fill slot taken, so more fill slots
or parked places cannot help.

The second is the lanes' read staging. Its single port takes the decoder's
writes first, and the sequencer reads one lane at a time in request order,
so a decoder write on the lane being read stops the whole output for a
cycle. A lane near full rate writes a beat about every four cycles, and the
output then loses about one cycle in five. In the window the sequencer was
stopped this way in 302 of 1,750 cycles and never waited for a beat to be
decoded, which puts the block at 16 x 1,448 / 1,750 = 13.2 samples a cycle.

We tried the candidate changes on copies outside the repository. The
figures are the workload run's, a lane, with the bench's NoC latency of 40
cycles:

====================================================  ======  ======
Change                                                Encode  Decode
====================================================  ======  ======
none                                                  3.680   3.296
an issue register for each lane in the header cache   3.680   3.304
read staging with a separate read port                3.680   3.352
prefetch of the next header group                     3.712   3.264
prefetch and the separate read port                   3.680   4.000
as above, and the cap at 47                           3.776   4.000
as above, and the header write sent to the NoC when   3.808   4.000
its read-modify-write starts
prefetch, and a one-beat buffer in the lane that      3.680   3.976
holds a decoder write while the sequencer reads
as above, the cap at 47 and the earlier header write  3.808   3.736
====================================================  ======  ======

The prefetch looks up the next header group when a lookup reaches the
first block of a group, within the same 4 KB page, and starts its fill if
the group is neither cached nor filling and two fill slots are free. It
cuts a read's mean hold to about 61 cycles and the reads' entries to 12.4,
but the output then stops on the staging port as before. The decode goal
therefore needs both the prefetch and a read-staging path on which a
decoder write does not stop the sequencer, which lies in the lane or in the
sequencer. A separate read port is only a bound. The one-beat buffer is a
change that could be built, and with it the cap of 47 that encoding needs
leaves the reads too few entries again, so the two directions still trade
against each other at 64 entries. The prefetch also changes the fills that
the ``hazards`` run sees, and that run then fails its checks that a header
line is fetched exactly once. More fill slots need a wider fill index at the header
cache's ports, a header write could install its line only together with
the other 15 headers of its group, and the tag option needs new NoC IDs.
None of the three was tried, since the fills are not short and the table
is only one of the two limits. The changes that were made instead are
those of the next section.

Encoding is held by the write cap. It rises with the cap and reaches 3.8
only at about 50 entries, where decoding falls to about 3.0 on the
committed RTL. Once the reads' holds are shortened, a cap of 47 and the
earlier header write together bring encoding to 3.808.

Changes that meet both goals
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Four changes together bring both directions to the goal in the bench. They
are in the RTL from commit 727f5dc, and each is switched off at one lane.

- The lane holds up to two decoder writes (``HOLD_WRITES`` of ``lane``, 2
  in ``pepino_lane`` and in the flat lanes of ``pepino_rfc`` above one
  lane). A staging read wins the port, and a
  decoder write that meets it waits in a hold register and goes into the
  macro in the next cycle without a read. One hold place gave only 3.744
  decode at a cap of 48.
- The header cache looks header groups up ahead of their reads, in cycles
  in which its bank port is free: the group of the read that waits at the
  table insert, and the next group in the same 4 KB page once a lookup
  reaches the second block of a group. A miss starts the fill only while
  two fill slots are free. With the first block as the trigger the
  ``hazards`` run fails, since single-block reads then see a second header
  read or none.
- The header write goes to the NoC when its read-modify-write starts, and
  the writes' cap is 48 of the 64 entries.
- Where the cap binds, a read takes no entry beyond the 16 that the cap
  leaves the reads, whether or not a write waits.

=================  ==============  ==============  ==============  ==============
Run                Encode, a lane  Decode, a lane  Encode, block   Decode, block
=================  ==============  ==============  ==============  ==============
``workload``       3.904           4.000           15.62           16.00
``single_blocks``  3.904           4.000           15.71           16.00
=================  ==============  ==============  ==============  ==============

All twelve runs of the four-lane bench pass on commit 727f5dc, the
``latency`` run gives 18 cycles, and release 1.0's bench passes its twelve
runs at 4.000, 3.992 and 18 cycles. At a NoC latency of 43 cycles the
workload gives 3.808 and 3.968 a lane. ``make equivalence-release`` proves
release 1.0's routed netlist, as ``make`` rebuilds it from commit c8c0daa,
equal to the RTL at one lane. Synthesis gives 44,502 cells for the lane
(42,232 before) and 113,186 for the top's own logic (111,448). The lane's
layout (run L5) routes with +3.9 ps of setup at SS and +4.7 ps of hold at
FF, against +18.2 and +9.9 ps on L4, and the larger lane moved the top's
north strip onto a mesh ground strap, so that the top's floorplan now grows
the core for the strip's power band (*Power grid and IR drop*).

The next-group prefetch can read one header group past the end of a
buffer's header table, within the same 4 KB page, and the interface states
so. The protocol models cover the reads' share rule, the fills ahead and
the early header write (*Protocol models*).

The header cache's unit bench (``tb/unit/Makefile.hc``) passes at one and
four lanes with seeds 1, 2 and 3. It changes header memory behind the cache
only under the disable-and-enable rule of *Requests that meet*. It waits
until the block has answered its reads and writes, rewrites the memory and
then clears the cache with an enable. Fills that no accepted read waits for
are counted as fills ahead, apart from the tests' fill counts. At one lane
any such fill fails the bench. At four lanes each must be of a group that a
read named since the last walk, either the group of a read at the port or
the next group in its page after a read of a group's second block, and at
most three may be out at once. Outside a walk no fill may be issued for a
group that the cache holds. The bench compares every installed line with
the data its fill brought, and it fails an install that starts after an
invalidation from a fill issued before it. At each header write's B a cached line must already
hold the new header, with the B as early as the top allows. The directed
tests cover a read of a group's first block alone, the last group of a
page, a read that waits behind a write of its block, the limit on fills
ahead, and header memory rewritten while a group fetched ahead is in
flight, back or installed. The bench fails on copies of the RTL that fetch
a wrong group ahead, that install a fill ahead issued before an enable, or
that send the early header write before its read-modify-write starts.

Release 1.0
-----------

Release 1.0 is unchanged by the top changes. Its bench passes its twelve
runs at 4.000 encode and 3.992 decode with a latency of 18 cycles, and
``make equivalence-release`` proved its routed netlist (layout run 35)
equal to the changed RTL at ``LANES`` = 1 in 41 s. The target was seen to
fail. On a copy of the RTL whose cap binds at one lane the equivalence
check came back undecided after 22 minutes, and the target failed.

Floorplan of the lane
---------------------

In the lane's frame its pins are on its east edge, which faces the spine
for the west pair. The two tile buffers stand in a column along the west
edge, read staging at the north end and write staging at the south end,
both in FN so that their M4 pins face the lane's logic across a 10 um
channel, which leaves about 98 um of logic between their pins and the
lane's pins. Were the buffers at the spine edge, about 1,080 of the 1,190
pins would sit in front of macros, which block M1 to M4, and would have to
cross them on M6 alone. The read register of the staging wrapper is placed
in a band along the pin edge, in the north corner beside the read-return
pins.

The pins are ordered along the 110 um edge, from north to south, so that
each bus meets its unit in the spine, the read return and the write data
toward the slave in the north and the payloads toward the master and the
NoC R slice in the south:

=====  ============================================  =====
Order  Ports                                         Pins
=====  ============================================  =====
1      ``rs_rd_*``, ``rs_done``, ``rs_error``,       350
       ``rs_free_*``
2      ``enc_in_*``                                  262
3      ``clk``, ``rst``, ``scan_*``, at the middle   11
4      ``enc_out_*``                                 281
5      ``dec_cmd_*``, ``dec_data*``                  286
=====  ============================================  =====

The pins alternate between M4 and M6 and keep 3 um from the corners. The
99.8 um between hold about 2,080 M4 tracks and 1,560 M6 tracks, of which the
M6 supply straps cover about one in six. The 595 pins of each layer take
about one M4 track in three and a half and nearly one free M6 track in two.

Floorplan of the top
--------------------

==============  =====================  ====================================================
Region          Size (um)              Contents
==============  =====================  ====================================================
north strip     full width x 8         codec AXI slices, centered on the spine
south strip     full width x 8         NoC AXI slices but the R slice, centered on the
                                       spine
link channel    full width x 10 and    link stage 1 at the west edge, stage 2 at the
                the spare height, at   east edge, the link's repeaters
                mid-height
lanes           4 x (135.97 x 110.16)  lanes 0 and 1 flush with the west edge, 2 and 3
                                       with the east, the even lane above the channel.
                                       The pins face the spine, and the east pair is
                                       mirrored (MY).
spine           136.7 x 239.4, from    the slave's write split and R arbiter toward the
                strip to strip         north, the master's arbitration and response
                                       routing toward the south, the NoC R slice in a
                                       band between the two rows of ``dec_data`` pins,
                                       the header cache, the range and conflict tables,
                                       the ring node
==============  =====================  ====================================================

The header cache stands as two rows of two ways, one row at the middle of
each half of the spine, each way a data bank in FN and a tag bank in N
facing one 10 um pin channel, as released. With their 2 um halos the eight banks take
4 x (20.72 + 12.36) x 46 = 6,090 um2. The spine holds the top's cells, the
banks and their halos at 62% by construction, and the floorplan check reads
61.9% with the synthesized cells and 60.0% after placement (commit
0c81dc4). Fences hold the slices in the strips and the link stages at the
channel's ends, and soft blockages keep the other cells, the ring node's
included, in the spine. The plan's spine of about 120 um for 80,000 cells
(review row X3) did not yet hold the ring node (row X2, 7,101 cells) or the
larger sequencer and write tracker (row X4). Each 1,000 cells more in the top
widen the core by about 0.7 um.

The lanes take M1 to M6, so no top route crosses a lane east to west. The
link and the other east-west routes of the top run in the strips and the
channel, and the top's north-south routes run in the spine and, on M7 alone,
over the lanes. The channel's 10 um have about 640 horizontal tracks on M2,
M4 and M6, and the link takes 288 of the 364 on M4 and M6 (79%). The channel's
share of the spare height adds about 3 um to that. The M6 power straps are
kept out of the channel as they are out of the released link band. Link
stage 1 to stage 2 is a single cycle over the whole width, about 409 um,
with repeaters in the channel.

The first global route of the top crowded the spine's flanks beside the
link channel, where the north lanes' ``dec_data`` and the south lanes'
``rs_rd_data`` turn into their pins, the link crosses and the header rows
then stood against the channel. ``dec_data`` missed by up to 86.7 ps into
every lane, from a NoC R slice in the south strip about 220 um from the
north lanes. The R slice therefore stands in the spine halfway between the
two rows of ``dec_data`` pins, and the port side takes the longer wire
within its 380 ps. The header rows moved to the middle of each half of the
spine, the spare height went to the channel, and the R channel of each AXI
port is centered on its edge. At global route the worst slack went from
-86.7 to -40.7 ps, ``dec_data`` from -86.7 to -25.9 ps, and the share of
the die above capacity from 2.7% to 2.0% (commit 7be56fb).

===================  =======  ======  ===============================================
Pins                 Edge     Layers  Place
===================  =======  ======  ===============================================
``s_axi_*``          north    M5, M7  over the spine, the R channel at the middle of
                                      the edge and the others either side, ``clk``
                                      and ``rst_n`` at the middle
``m_axi_*``          south    M5, M7  over the spine, the R channel at the middle of
                                      the edge and the others either side
``link_in_data``     west     M4, M6  at the channel's height
``link_out_data``    east     M4, M6  at the heights of ``link_in_data``
ring                 west     M4, M6  in the north strip, ``ring_clk`` first
test                 west     M4, M6  in the south strip
===================  =======  ======  ===============================================

The ring's 36 pins run east in the north strip to the ring node, and the 66
test pins in the south strip to the spine, so neither shares the channel
with the link.

Power grid and IR drop
----------------------

The 3% limit on each rail is shared between the levels, because their drops
add. The top takes 2.0% (14 mV at TT) and the lane 1.0% (7 mV).

=====  ========================================  ======================  ==============
Level  Grid                                      Drop counted            Supply pins
=====  ========================================  ======================  ==============
lane   M1 and M2 rails, M5 straps (0.12 um at    from its M6 straps to   M6, the straps
       5.4 um, also on the macros' M4 pins),     its cells               across the
       M6 straps (0.288 um at 5.4 um)                                    whole lane
top    M1 and M2 rails, M5 and M6 straps as      from the M9 pins to     M9
       released in the spine, strips and         its cells, and down to
       channel, M7 straps over the lanes, M8     the lanes' M6 straps
       and M9 mesh
=====  ========================================  ======================  ==============

The top's M7 straps over the lanes join its M8 and M9 mesh to the lanes' M6
straps, which the top feeds across each lane's whole area. Inside the lane
only the rails, the M5 straps and their vias remain. At 4.8 uA/um2, one and
a half times the released block's average on the workload, the estimates
are:

========================================================  =========
Part                                                      Estimate
========================================================  =========
lane: rails and their vias up to M5                       0.8 mV
lane: M5 straps, 5.4 um between M6 straps of their net    0.4 mV
top: lane M6 straps, 10.8 um between M7 straps            0.5 mV
top: M7 straps, 10.8 um between M8 straps                 0.6 mV
top: V6 and V7, four cuts at each crossing                1.7 mV
top: M8 and M9 mesh                                       1.2 mV
========================================================  =========

A lane's part is about 1.2 mV (0.2%) against 7 mV. The M7 figure assumes a
strap of each net every 10.8 um, 0.544 um wide (0.74 ohm/um from the kit's
M7 resistance), and scales with the square of the pitch over the width. The
top's path down to a lane is about 4.0 mV (0.6%). The top's cells see the released grid
at the released density, which sign-off run S5 read at 1.47% for the whole
flat block, so about 1.5% against 2.0%. A lane cell then sees about 0.7% in
all. These figures are estimates until the sign-off runs of both levels.

The strips beside the lanes have M5 straps only in a band of about 6 um
between a lane's halo and the core's edge, and each band needs an M8 strap
of each net inside it: the mesh's own, or a pair of 1 um band straps clear
of the mesh, which the grid stage adds and cuts back over the spine. The
south band stands where the south strip puts it, but the north band moves
with the core's height against the mesh's pitch of 10.8 um. At some heights
a mesh ground strap lies in the north band with no room for a pair beside
it, so the floorplan grows the core by two rows at a time until the band
serves. At commit 727f5dc it grew by eight rows, from 262.98 to 265.14 um.
A single band strap of the missing net beside the mesh strap was tried
first, and the grid stage drew no strap there, so the pair rule stands.

Each SRAM macro takes 2.5 mW at both levels. The top counts each lane copy
with the power that the lane's sign-off run reports.

Layers
------

=====  ==================  ============================  ===================
Level  Signals             Supply                        Signal pins
=====  ==================  ============================  ===================
lane   M2 to M6            M1, M2, M5, M6                M4 and M6 on the
                                                         spine edge
top    M2 to M7, only M7   M1, M2, M5, M6, M7 over the   as released
       over the lanes      lanes, M8, M9
=====  ==================  ============================  ===================

M1 holds only the cells' own shapes at both levels. The lane's abstract
obstructs M1 to M6 over its whole outline.

Clocking across the boundary
----------------------------

The lane's flow builds a tree from its ``clk`` pin, which is in the middle
of the spine edge, to its flops and its two SRAMs. The SRAMs are scheduled
early as released, each through a buffer one level above the nearest leaf,
about 59 ps before the registers at SS. In run L4 the tree has 217 LVT
buffers and 130 to 194 ps of insertion at SS. The lane's insertion delay is
the clock tree path of its timing models.

The top's tree, from ``clk`` at the middle of the north edge, drives three
kinds of sink with separate targets, so that the tree builder does not
balance the macros as one group:

=====================  =============================================================
Sinks                  Target at SS
=====================  =============================================================
the top's flops        the mean arrival T
four lane ``clk``      T less the lane's insertion delay, so that the lane's flops
pins                   are clocked with the top's. The tree builder reads that
                       delay from the lane's timing model (114 to 165 ps at SS).
eight header SRAMs     early on buffers of their own, one level above the nearest
                       leaf, as released (23 to 30 ps before the registers' mean)
=====================  =============================================================

T is therefore at least the lane's insertion delay plus the trunk to the
farthest lane pin, which is a south lane's, about 260 um from the clock port.
On the global routes the registers' leaves come out about 60 ps later than
the tree's estimate while the long nets to the lane pins do not, so the
route stage adds LVT buffers in front of each lane pin until it leads the
mean by the lane's insertion again (commit e59ea67). The flops of both
levels are clocked together: every register of either level must lie within
30 ps of the mean ``clk`` arrival of both levels, at SS and at FF. On the
first routed layouts they lie within 26.8 ps at SS (362.8 to 413.5 ps) and
29.3 ps at FF. The two trees do not scale alike from SS to FF, and what differs
at FF is found by the flat timing check's hold and repaired on the top's
side of the boundary, so the lane's layout stays as signed off. The clock
check of both levels (``make check-level-clocks``) counts the flops of both
levels in its skew figure. ``ring_clk`` reaches the ring node in the spine
alone.

Resets
------

The lane's ``rst`` is the top's ``core_rst``, the output of the core reset
synchronizer ``u_core_reset_sync``, active high and synchronous at the
lane's flops. The lane has
no other reset and no synchronizer. The assertion reaches the lane through
the synchronizer's set and is bounded at the top, like the other core
registers, by four core periods from ``rst_n``, the lanes' ``rst`` pins
included. The release comes from the synchronizer's clocked output and is
timed in one cycle, with the first-cut budget at the lane pin. In test mode
the synchronizer is bypassed at the top, so ``rst`` follows ``rst_n`` and is
controllable in scan. A core reset clears the four lanes with the rest of
the core, and a ring reset leaves them alone.

Above one lane the lanes' ``dec_data_valid`` is gated by the port guard's
absorbing register alone, and not by its ``absorbing`` term, which also
holds the synchronized core reset. In the cycles before the guard's
register is set a beat on
``m_axi_r`` can then reach a lane that is being cleared with the rest of
the core, and ``m_axi_rready`` still takes it as before. The header cache's
payload count and the other receivers keep the full term. This keeps the
NoC side's core reset synchronizer off the paths into every lane's decoder,
which missed by up to 19.9 ps in the top's sign-off run TS3. Release 1.0
keeps the full term, and ``make equivalence-release`` proved its routed
netlist of layout run 35 equal to this RTL at ``LANES`` = 1, before the
reset mends changed release 1.0's NoC side.

Test
----

Every lane flop is a scan flop, since the lane has no synchronizer and no
link stage. The lane has four chains on its scan ports, inserted and
stitched in the lane's flow. The ports are in the lane's RTL wrapper, which
ties ``scan_out`` to zero, so that the RTL, the netlist, the abstract and the
timing models agree. At the top each lane chain is a separate chain, wired
in the top's RTL from ``scan_in[k]`` through lane k/4's chain k mod 4 to
``scan_out[k]``, so that the top's RTL, netlist and layout agree at the lanes'
pins. ``scan_en`` reaches the lanes through the top's enable tree.

==========  ====================  ============  ==================================
Chains      Where                 Clock         Flops
==========  ====================  ============  ==================================
0 to 15     lane ``i`` carries    ``clk``       2,239 each, a quarter of the
            chains 4i to 4i+3                   lane's 8,956
16 to 30    top                   ``clk``       1,299 or 1,300 each
31          top, ring node        ``ring_clk``  1,750, as released
==========  ====================  ============  ==================================

The lane's chains are those of its layout runs (*Lane block: layout runs*)
and the top's those of its first placement (commit 15ec517). The top's 21,867
registers less the 618 of the link stages and the synchronizers, which are on
no chain, and the 1,750 of the ring domain leave 19,499 for chains 16 to 30.
With the top changes the top synthesizes to 24,389 registers, and its
placement (layout run T6) puts 22,021 of them on chains 16 to 30, 1,468 or
1,469 a chain. The lanes' chains are the longest, so they set
the shift length at 2,239 cycles, 22.4 us a load at 100 MHz, against 1,750
in release 1.0. The target is that no top chain is longer than a lane chain,
which holds while the top's ``clk`` chains have fewer than
15 x 2,239 = 33,585 flops. The scan-shift simulation runs through every
chain of the top with the lanes' netlists.

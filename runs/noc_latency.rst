===================
NoC latency sweep
===================

The queues of the block are sized for a NoC latency ``L`` of 40 cycles
(29 ns at 714 ps), which is also the testbench's default. This record
measures how far the one-lane block keeps 3.8 samples a lane cycle as the
NoC gets slower, in each direction on its own and in both together. The
latency of the chip's NoC is not known to the block, so no figure here is a
claim about the chip.

Method
======

The NoC model of the testbench takes three plusargs. ``+noc_read_latency=N``
sets the read latency: from the AR handshake to the edge after which the
first R beat may be valid, so the first beat is taken ``N + 1`` edges after
the AR at the earliest. ``+noc_write_latency=N`` sets the write latency,
counted the same way from the handshake of the last W beat to the B.
``+noc_latency=N`` sets both. Each defaults to 40, so the committed runs are
unchanged. The runs that slow the NoC for a while (``core_reset``,
``ring_reset``, ``hazards``, ``ring_link``) go back to these values.

The ``workload`` run writes 230 four-block bursts of 10-bit blocks and reads
each burst back after its B. It measures over a window of 2,000 cycles once
both directions stream. ``+budget=256|320|384`` sets the budget (320 by
default) and ``+read_blocks=1|2|4`` the blocks a read burst carries (4 by
default). At 320 bits 35 of the 55 block cases take two payload beats, at
384 bits 34 of 53, and at 256 bits none of 59. The ``latency`` run gives the
decode latency at each point.

The bench was built with the optimizer off for the sweep (``tb/run.sh``
with ``VERILATOR_FLAGS="-MAKEFLAGS OPT_FAST=-O0 -MAKEFLAGS OPT_SLOW=-O0
-MAKEFLAGS OPT_GLOBAL=-O0"``), which changes run time only: the default
points repeat the committed figures (4.000 and 3.992), and eight points
repeated on the standard build of ``tb/run.sh`` gave the same figures and
the same hang. Each point is one command, for example::

    build/tb/obj/Vpepino_rfc_tb +test=workload +lanes=1 +budget=384 \
        +noc_read_latency=60 +period_ns=0.714
    build/tb/obj/Vpepino_rfc_tb +test=latency +lanes=1 +noc_latency=100 \
        +period_ns=0.714

Results
=======

Samples a lane cycle, encode / decode, in the workload run. A dash marks a
run that hung (see below).

============  ===============  ===============  ===============  =========
L             Read only        Write only       Both             Decode
                                                                 latency
============  ===============  ===============  ===============  =========
*320 bits*
40            4.000 / 3.992    4.000 / 3.992    4.000 / 3.992    18 (17)
60            4.000 / 3.320    4.000 / 3.992    4.000 / 3.280    18 (17)
100           4.000 / 2.200    3.520 / 3.272    3.520 / 1.624    18 (17)
150           4.000 / 1.408    2.400 / 3.288    2.400 / 1.032    18 (17)
*384 bits*
40            4.000 / 3.984    4.000 / 3.984    4.000 / 3.984
60            4.000 / 3.280    4.000 / 3.992    4.000 / 3.264
100           4.000 / 2.176    3.520 / 3.272    3.520 / 1.656
150           4.000 / 1.408    2.400 / 3.232    2.400 / 1.120
*256 bits*
40            4.000 / 3.984    4.000 / 3.984    4.000 / 3.984
60            4.000 / 3.992    4.000 / 3.992    4.000 / 3.760
100           4.000 / 2.808    3.552 / 3.200    3.552 / 1.528
150           4.000 / 1.944    2.400 / 3.200    2.400 / 1.024
============  ===============  ===============  ===============  =========

The decode latency column is the ``latency`` run's figure, with its
16-block burst in parentheses, and is the same whichever direction is slow:
it counts from the first payload beat at ``m_axi_r``, after the NoC. The
points at a write latency of 150 hung before the fix below, and are from the
bench built with it.

Points between the table's rows set the supported latencies:

==================  ===========  ===========================================
Direction           Sustains     Points
                    3.8 up to
==================  ===========  ===========================================
read, decode        47 (320 and  3.840 at 47, 3.792 at 48 (320 bits); 3.840
                    384 bits),   and 3.784 (384); 3.816 at 70 and 3.776 at
                    70 (256)     71 (256)
write, encode       92           3.808 at 92, 3.776 at 93 (320 bits)
write, decode       76 (320)     3.816 at 76, 3.768 at 78; at 384 bits still
                                 3.896 at 75, at 256 bits 3.992 at 75
both, decode        47           3.840 at 47, 3.792 at 48 (320 and 384)
both, encode        48           3.968 at 49 (320 bits); 4.000 up to 60
                                 otherwise
==================  ===========  ===========================================

The block therefore keeps 3.8 samples a lane cycle in both directions up to
a NoC latency of 47 cycles (33.6 ns). Single-block reads (``+read_blocks=1``)
decode 3.992 at 320 bits and 3.984 at 384 at the design latency, as
four-block reads do, now that the sequencer has 16 burst places. At 56 and
70 cycles in both directions the run decodes 3.424 and 2.912, the figures
that the specification gives for those points.

What limits
===========

A slow read side is limited by the six payload credits first. The model
read rate falls at 47 to 48 cycles, a little later than the 43 that the
specification derives for a stream of two-beat blocks, because a third of
the blocks at 320 bits take one beat. At 256 bits the blocks take one beat,
the credits hold six blocks, and decoding holds to 70 cycles, where the
reads' share of the conflict table and then the four lane commands limit.
Encoding does not depend on the read latency.

A slow write side is limited by the six header slots, held L + 7 cycles
each, which cover one payload every 16 cycles up to L = 89; encoding falls
below 3.8 from 93. Decoding falls earlier, from about 77, because the
writes then hold more conflict-table entries and the reads trail the
writes' B.

Lane hang at long write back-pressure
-------------------------------------

From a write latency of 121 cycles (120 passes) the workload run stops on
its watchdog with the NoC idle, at every budget::

    workload at 320 bits, 4-block reads, NoC read latency 40 and write latency 121 cycles
    ERROR: watchdog, nothing completed for 8000 cycles; NoC idle 1; codec waits for AW of
    write 35 (burst 35); W beat 13 of write 27 (burst 27); B of write 26 (burst 26);
    BENCH FAIL

A debug copy of the bench, outside the repository, showed the lane at the
watchdog with six blocks staged, two not yet read by pass 1, four between
pass 1 and pass 3, the encoder's output empty, the steering's block queue
full (six) and every header slot free. The cause is in ``lane_encoder``:
its selection queue has four places with two-bit pointers, and pass 3
starts only while ``queue_write != queue_read``. Once four selections wait,
which happens when the payload writer has been held back for about four
blocks (here by the header slots at L + 7 = 128 cycles or more), the
pointers are equal and pass 3 never starts again. With assertions built in
(``--assert``) the run still ends only on the watchdog; no RTL assertion
fires. This is review row Q26.

The pointers now carry a third bit, so that four waiting selections read as
full. The ``hazards`` run ends with 24 four-block bursts behind a write
latency of 300 cycles, read back and checked. Built with the two-bit
pointers it fails on the watchdog at burst 11, and with the fix it passes,
as do the other eleven runs. The workload then passes at write latencies of
121 and 150 (encode 3.008 and 2.400 at 320 bits) and the ``latency`` run at
150.

Larger latencies
================

The queue rules of the specification (*Queue sizes*, *Header cache*) give
the sizes that each larger figure needs. ``PAYLOAD_BEATS`` is the payload
buffer and its credits, ``CREDIT_WIDTH`` the width of the credit count in
the header cache, which must hold ``PAYLOAD_BEATS + 1`` without wrapping.

=====================  =========  =========  =========  ==================
Queue                  L = 60     L = 100    L = 150    Rule
=====================  =========  =========  =========  ==================
payload beats          10         14         20         2 ceil((L + 5)/16)
credit count (bits)    4          4          5          holds beats + 1
payload-read FIFO      11         15         21         beats + 1
lane commands          4 (no      6          9          ceil((L + 41)/16)
                       change)                          - 3
header slots           6 (no      7          10         ceil((L + 7)/16)
                       change)
write tracker          16 (no     20         26         single-block
                       change)                          bursts,
                                                        ceil((2L + 114)/16)
conflict table         26         33         43         writes + reads + 1
=====================  =========  =========  =========  ==================

Rows above the header slots follow the read latency and the rest the write
latency; the conflict table is given for both directions at ``L``. Its
writes hold about ceil((178 + 2(L - 40)) / 16) + 4 entries (18, 23 and 29)
and its reads ceil((L + 12)/16) + 2 (7, 9 and 13). All three sizes stay
within the 64 entries that six ID bits can name. The write tracker's tag
grows from four bits to five at 100 and 150 cycles. Today's
``CREDIT_WIDTH`` of ``$clog2(PAYLOAD_BEATS + 1)`` is wide enough at 10, 14
and 20 beats; it wraps only where ``PAYLOAD_BEATS + 1`` is a power of two
(7, 15), as row Q1 of the design review found for seven. Each payload beat
costs about 1,480 cells, from the 2,960 that two more beats were estimated
at, so the buffer grows by about 5,900, 11,800 and 20,700 cells; at 20
beats a macro would be the cheaper store. The encoder fix above is needed
before any write latency of 121 cycles or more can be used.

Not run
=======

Write latency alone was not bisected at 256 and 384 bits beyond 75 cycles.
The other runs (``core_reset``, ``ring_reset``, ``hazards`` and so on) were
run at the default latency only. No point was run from a random start or
on a netlist.

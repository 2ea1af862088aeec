=============
Design review
=============

The plan was reviewed before design work by reviewers who had no part in it
and worked from the requirements and the plan alone. Each finding below is a
concrete case that broke the plan, with the fix that the specification now
carries and the test or run that covers it. Findings P1 to P6 come from a
second reading of the plan against the AXI4 rules, made after the first
specification was written.

Tests are named by their bench run (``+test=NAME`` of
``tb/pepino_rfc_tb.sv``) or unit bench.

First review
============

===  ==================================  ========  ==============================  ================================
ID   Failing case                        Severity  Fix                             Covered by
===  ==================================  ========  ==============================  ================================
R1   8-bit block, 256-bit budget, split  serious   The header carries the MSB      model vectors with partly cut
     3 with 230 bits of MSB codes. The             length in bytes, codes are      planes at every budget
     header gave only the used length,             padded to a byte and the LSB    (``tests/cases``); runs
     so the decoder had to parse all 16            planes follow them, so every    ``vectors`` and ``latency``
     groups before merging any LSB, and            LSB position is known from the
     the first beat left at cycle 23.              header.
R2   Blocks P and Q share an uncached    serious   Fills are tracked by header     protocol model (``make model``);
     header line. A read of P fetches              group. A header write waits     run ``hazards`` (read of a
     the line, the write of Q updates              while a fill of its group is    block while its neighbour is
     memory and misses, and the fill               in flight, and no fill is       written)
     then installs Q's old header.                 issued while a header write to
                                                   its group waits for its B.
R3   The parser's loop (align, find the  serious   The loop holds two registers    decoder unit bench; placed
     fourth zero, add) needs about                 and alternates between two      timing at SS in ``runs/``
     720 ps against 560 ps.                        blocks, with no timing
                                                   exception.
R4   Reads of freshly written frames     serious   Non-blocking header cache with  run ``workload``
     miss once per line, and one fill              four fills, each fetching the   (``decode_samples_per_lane_cycle``)
     at a time gives 1.4 samples a                 headers of 16 blocks in one
     cycle a lane.                                 beat; a 64-entry conflict
                                                   table.
R5   Lanes 1 and 2, the north strip and  serious   The header cache moves to a     floorplan stage, the floorplan
     the header row need 175.6 um of a             center column; lanes 0 and 1    check and the layout picture
     172 um height.                                west, lanes 2 and 3 east.
R6   A multi-block read of ID 1 starts   serious   Read-staging slots are          run ``bypass``
     while a later block waits on a                reserved before the header
     miss; bypass data of ID 2 then                lookup, and ``s_axi_r`` is
     blocks the NoC R slice and                    granted beat by beat, so
     neither burst completes.                      bypass data never waits
                                                   behind a compressed burst.
R7   A failed payload write still gets   serious   Every codec response carries    run ``errors``
     its header written; a failed fill             the worst NoC response behind
     is installed and reads as zero                it; a failed payload write
     with OKAY.                                    skips its header; a failed
                                                   fill is not installed.
R8   A core reset during a two-beat NoC  serious   ``s_axi`` VALID and READY are   run ``core_reset``
     write leaves the W burst open and             low from the assertion; the
     shifts every later write.                     NoC guard is reset only with
                                                   both resets and closes the
                                                   open burst with WSTRB 0.
R9   A flat 10-bit block at mid-scale    serious   The first MSB sample is sent    model vectors of flat, step and
     sets ``k`` from the first residual            raw, ``k`` comes from the other ramp blocks at both depths and
     and is stored lossy although                  63 residuals, and every split   all budgets; run ``vectors``
     ``k = 0`` codes it in 87 bits.                is also costed at ``k = 0``.
R10  Carry-save sums resolve two cycles  minor     The passes overlap on a fourth  lane unit bench (cycles per
     after a pass, so with three block             block register.                 block); run ``workload``
     registers a lane loses a cycle a
     block.
R11  An SRAM clock built 50 ps early at  minor     The instance estimate counts    first clock-tree run in
     SS is only 28 ps early at FF, so              the hold buffers.               ``runs/``
     most SRAM inputs need a hold
     buffer.
R12  A frame 864 samples wide ends each  minor     None in hardware. Marked        run ``malformed``
     row with a partial block, which               buffers hold whole blocks, as
     gets SLVERR.                                  the interface document states.
===  ==================================  ========  ==============================  ================================

Second reading
==============

===  ==================================  ========  ==============================  ================================
ID   Failing case                        Severity  Fix                             Covered by
===  ==================================  ========  ==============================  ================================
P1   Bypass reads of IDs 1 and 2 whose   serious   ``s_axi_r`` is granted beat by  run ``bypass`` with interleaved
     data the NoC interleaves. With                beat and bypass beats pass      NoC read data
     whole-burst arbitration beat 2a               through as they come.
     waits at the head of ``m_axi_r``
     and beat 1b behind it.
P2   ``rst_n`` alone falls while         serious   The NoC channel slices belong   run ``core_reset`` (reset
     ``m_axi_awvalid`` waits for READY.            to the guard's reset domain. A  between clock edges, AWVALID
     Dropping VALID breaks AXI, and a              VALID already high is held      held)
     reset that falls between edges can            with its payload until
     make the guard count a request                accepted, and new requests
     the NoC never saw.                            wait until the guard is idle.
P3   A 16-block read at 384 bits waits   serious   A compressed burst starts on    run ``latency`` (long burst)
     for 32 payload beats before its               its first decoded beat;
     first beat leaves, against 18                 bypass beats of other IDs can
     cycles.                                       interleave with it.
P4   A bypass AW issued ahead of its     serious   A bypass AW goes to the NoC     run ``bypass`` (bypass AW behind
     data deadlocks when the data of an            only when its first data beat   stalled compressed data)
     earlier compressed burst waits for            is at the head of the codec W
     staging space.                                channel.
P5   Two later reads of one ID take all  serious   Read-staging slots are          run ``hazards`` (three reads of
     read-staging slots while the first            reserved in request order,      one ID)
     waits on a fill; it can never                 before the header lookup.
     issue and the later ones can never
     answer.
P6   Two writes of one ID to block X go  serious   A write block takes its         run ``hazards`` (two writes of
     to different lanes, and the later             conflict-table entry in         one block)
     one reaches memory first.                     request order before its data
                                                   goes to a lane, and waits for
                                                   any older entry of the block.
===  ==================================  ========  ==============================  ================================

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

.. list-table::
   :header-rows: 1

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - 8-bit block, 256-bit budget, split 3 with 230 bits of MSB codes. The header gave only the used length, so the decoder had to parse all 16 groups before merging any LSB, and the first beat left at cycle 23.
     - serious
     - The header carries the MSB length in bytes, codes are padded to a byte and the LSB planes follow them, so every LSB position is known from the header.
     - model vectors with partly cut planes at every budget (``tests/cases``); runs ``vectors`` and ``latency``
   * - R2
     - Blocks P and Q share an uncached header line. A read of P fetches the line, the write of Q updates memory and misses, and the fill then installs Q's old header.
     - serious
     - Fills are tracked by header group. A header write waits while a fill of its group is in flight, and no fill is issued while a header write to its group waits for its B.
     - protocol model (``make model``); run ``hazards`` (read of a block while its neighbour is written)
   * - R3
     - The parser's loop (align, find the fourth zero, add) needs about 720 ps against 560 ps.
     - serious
     - The loop holds two registers and alternates between two blocks, with no timing exception.
     - decoder unit bench; placed timing at SS in ``runs/``
   * - R4
     - Reads of freshly written frames miss once per line, and one fill at a time gives 1.4 samples a cycle a lane.
     - serious
     - Non-blocking header cache with four fills, each fetching the headers of 16 blocks in one beat; a 64-entry conflict table.
     - run ``workload`` (``decode_samples_per_lane_cycle``)
   * - R5
     - Lanes 1 and 2, the north strip and the header row need 175.6 um of a 172 um height.
     - serious
     - The header cache moves to a center column; lanes 0 and 1 west, lanes 2 and 3 east.
     - floorplan stage, the floorplan check and the layout picture
   * - R6
     - A multi-block read of ID 1 starts while a later block waits on a miss; bypass data of ID 2 then blocks the NoC R slice and neither burst completes.
     - serious
     - Read-staging slots are reserved before the header lookup, and ``s_axi_r`` is granted beat by beat, so bypass data never waits behind a compressed burst.
     - run ``bypass``
   * - R7
     - A failed payload write still gets its header written; a failed fill is installed and reads as zero with OKAY.
     - serious
     - Every codec response carries the worst NoC response behind it; a failed payload write skips its header; a failed fill is not installed.
     - run ``errors``
   * - R8
     - A core reset during a two-beat NoC write leaves the W burst open and shifts every later write.
     - serious
     - ``s_axi`` VALID and READY are low from the assertion; the NoC guard is reset only with both resets and closes the open burst with WSTRB 0.
     - run ``core_reset``
   * - R9
     - A flat 10-bit block at mid-scale sets ``k`` from the first residual and is stored lossy although ``k = 0`` codes it in 87 bits.
     - serious
     - The first MSB sample is sent raw, ``k`` comes from the other 63 residuals, and every split is also costed at ``k = 0``.
     - model vectors of flat, step and ramp blocks at both depths and all budgets; run ``vectors``
   * - R10
     - Carry-save sums resolve two cycles after a pass, so with three block registers a lane loses a cycle a block.
     - minor
     - The passes overlap on a fourth block register.
     - lane unit bench (cycles per block); run ``workload``
   * - R11
     - An SRAM clock built 50 ps early at SS is only 28 ps early at FF, so most SRAM inputs need a hold buffer.
     - minor
     - The instance estimate counts the hold buffers. The memories are clocked 18 to 29 ps before the registers' mean at SS and 10 to 21 ps at FF, and in layout run 30 hold repair added 2,542 buffers, 183 of them before the 992 memory inputs, and 3,399 in all with those of global route.
     - layout runs 15, 16 and 30 (``runs/layout.rst``, ``hold.rpt``)
   * - R12
     - A frame 864 samples wide ends each row with a partial block, which gets SLVERR.
     - minor
     - None in hardware. Marked buffers hold whole blocks, as the interface document states.
     - run ``malformed``

Second reading
==============

.. list-table::
   :header-rows: 1

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P1
     - Bypass reads of IDs 1 and 2 whose data the NoC interleaves. With whole-burst arbitration beat 2a waits at the head of ``m_axi_r`` and beat 1b behind it.
     - serious
     - ``s_axi_r`` is granted beat by beat and bypass beats pass through as they come.
     - run ``bypass`` with interleaved NoC read data
   * - P2
     - ``rst_n`` alone falls while ``m_axi_awvalid`` waits for READY. Dropping VALID breaks AXI, and a reset that falls between edges can make the guard count a request the NoC never saw.
     - serious
     - The NoC channel slices belong to the guard's reset domain. A VALID already high is held with its payload until accepted, and new requests wait until the guard is idle.
     - run ``core_reset`` (reset between clock edges, AWVALID held)
   * - P3
     - A 16-block read at 384 bits waits for 32 payload beats before its first beat leaves, against 18 cycles.
     - serious
     - A compressed burst starts on its first decoded beat; bypass beats of other IDs can interleave with it.
     - run ``latency`` (long burst)
   * - P4
     - A bypass AW issued ahead of its data deadlocks when the data of an earlier compressed burst waits for staging space.
     - serious
     - A bypass AW goes to the NoC only when its first data beat is at the head of the codec W channel.
     - run ``bypass`` (bypass AW behind stalled compressed data)
   * - P5
     - Two later reads of one ID take all read-staging slots while the first waits on a fill; it can never issue and the later ones can never answer.
     - serious
     - Read-staging slots are reserved in request order, before the header lookup.
     - run ``hazards`` (three reads of one ID)
   * - P6
     - Two writes of one ID to block X go to different lanes, and the later one reaches memory first.
     - serious
     - A write block takes its conflict-table entry in request order before its data goes to a lane, and waits for any older entry of the block.
     - run ``hazards`` (two writes of one block)

Review of later changes
=======================

The changes made after the first synthesis (two lanes, the lanes' payload
buffers and credits, the set clear after a failed header write, the
encoder's streaming passes, the ring's reset behaviour and the reset of the
LAST outputs) were reviewed against the requirements and the specification
alone, by a reviewer who had no part in them. Rows Q10 to Q16 record the
move to one lane and the storage sized for it, with the failing cases found
in the runs while it was made. These rows have since had the same kind of
review, by a reviewer who had no part in them and worked from the
requirements and the plan alone. Its findings are rows Q17 to Q25. Row Q26
is a fault that the NoC latency sweep found after the RTL freeze.

.. list-table::
   :header-rows: 1

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - Q1
     - At 320 and 384 bits nearly every block is two beats, so six buffered beats cover a credit loop of 48 cycles. If the loop is the NoC's 46 cycles plus the block's own five stages, a lane idles 3 cycles in 51 and decodes 3.76 samples a cycle.
     - serious
     - Open. At the testbench's NoC of 40 cycles the block decodes 3.992 in the workload run (320 bits) and 3.984 at 384 bits, measured on a copy of the bench with the budget set by hand. With every block two beats at 384 bits it falls to 3.912 at 44 cycles and 3.752 at 46. Eight beats give 3.992 at 46 cycles for about 2,960 more cells. Seven would need a wider credit counter, since the check of the count plus a block's beats against the depth wraps in three bits.
     - open item ``decode_buffer_margin``
   * - Q2
     - The credit return was specified as a beat leaving the buffer, so a beat that bypasses the empty buffer would never return its credit and a lane would hang after six.
     - serious as written
     - The specification was wrong, not the design: ``dec_data_used`` counts every beat the decoder takes, from the buffer or straight. The port table now says so.
     - run ``workload`` (thousands of direct beats without a hang)
   * - Q3
     - A set clear after a failed header write runs over four cycles and can interleave with an install of another group into the same sets, leaving that group's lines partly present, so a later miss installs a second copy.
     - serious as written
     - Already handled in the RTL. An install waits while a clear is queued or running, and a clear starts only between installs. The specification did not say so and left the clear out of the bank priority. It now gives both, and the header cache asserts that a clear and an install never overlap.
     - header-cache unit bench, ``clear_meets_install_0`` to ``_15`` (a failed header write to one group against the install of another group in the same sets, at 16 timings) and its check that every cached group is whole in one way. Four timings fail when an install does not wait for a queued clear, and three when a clear does not wait for a running install.
   * - Q4
     - With four core periods allowed on reset paths, a far flop could leave reset after the port has accepted a transfer.
     - none
     - Holds: the four periods bound only the assertion paths from the reset pins through the synchronizers' set pins. The release comes from the synchronizer's clocked output and is timed in one cycle like any path.
     - placed timing at SS in ``runs/``
   * - Q5
     - A ring frame in the first cycle after the release meets a node still held by its synchronized reset.
     - serious
     - Already handled: the node's input register has no reset, so the word taken at the release edge reaches the served stage as the reset ends. The interface now says how.
     - run ``ring_reset``; ring unit bench
   * - Q6
     - A ring reset between the two words of a frame that a node forwards sends word 0 alone to the next node.
     - minor
     - Fixed. A node sends word 0 on only when word 1 arrives behind it, so the next node drops a lone word 0.
     - ring unit bench, lone word 0 case (fails on the earlier node)
   * - Q7
     - At power-up with only the core reset pulsed, the NoC side stays unknown.
     - minor
     - The interface now requires both resets together for four cycles at power-up, as the reset check assumes.
     - ``make xcheck``
   * - Q8
     - At two lanes the block is 170,000 cells, above the 110,000 at which one level fits a whole sign-off run, so the first exit criterion cannot be run yet.
     - serious
     - ``LANES`` is 1 and the control units' storage is sized for one lane (Q10 to Q16), 103,963 synthesized cells.
     - synthesis; open items ``placed_instances`` and ``one_level_fit`` until a placed run confirms it
   * - Q9
     - The sizing section and the floorplan placed the two lanes differently.
     - minor
     - Fixed in the specification.
     - floorplan check
   * - Q10
     - At one lane the output sequencer comes back to the same lane right after a block's fourth beat, while its pick of that lane's done bits still shows the old slot. It read beat 0 of the next block before the lane had expanded it, so 10 of the 12 runs failed with one wrong beat, and a malformed block read OKAY.
     - serious
     - The sequencer skips the cycle after it frees a slot when it stays on the same lane.
     - every run at one lane (``vectors``, ``latency``, ``bypass``, ``hazards``)
   * - Q11
     - With 16 conflict-table entries at one lane, the write blocks, with those that wait for the lane, took each entry as it was freed. A read never takes the last free entry, so no read entered the table during the workload run's measuring window.
     - serious
     - 24 entries, with two write items and six write blocks a lane, so writes hold at most 15 entries and reads keep nine. The table grows by 24 a lane up to 64.
     - run ``workload`` (both figures)
   * - Q12
     - With four places in the write-block queue the workload encoded only 3.2 samples a cycle. The blocks in the encoder's three passes fill the queue, so the next block reaches the lane late.
     - serious
     - Six places a lane.
     - run ``workload`` (``encode_samples_per_lane_cycle``)
   * - Q13
     - With one payload-read FIFO place for each of the six credits, a credit returned in a beat's arrival cycle issued a read in the cycle in which the FIFO, still full, popped that beat's read, and the push was lost.
     - serious
     - Seven places, one more than the credits.
     - run ``workload`` (assertion ``payload FIFO overflow``)
   * - Q14
     - Two fill slots instead of the four of R4. Reads that miss a new header group on every block are held to two blocks in about 45 cycles, 2.8 samples a cycle.
     - minor
     - Accepted. Reads of a frame miss once in 16 blocks and look up to 16 blocks ahead, so one fill hides behind the group before it; the workload run decodes 3.99 samples a cycle.
     - run ``workload``; run ``hazards`` (both slots busy)
   * - Q15
     - With four header slots a lane, a slot is held for the NoC latency plus 7 cycles, so with a NoC of 56 cycles payload writes waited for a slot and the workload encoded 3.97 samples a cycle, and with 70 cycles 3.26, where 16 slots kept 4.0.
     - minor
     - Six slots a lane, which keep 4.0 at 56 and 70 cycles. Decoding falls at those latencies with the first sizes too, because of the payload buffer (Q1): 3.42 and 3.02 there, 3.42 and 2.91 here.
     - run ``workload`` with the NoC latency changed by hand; runs ``core_reset``, ``ring_reset``, ``hazards`` and ``ring_link`` at 200 to 1,000 cycles (function only)
   * - Q16
     - Smaller queues with no failing case found: 2 parked blocks instead of 16, an issue queue of 4 instead of 8, lookup and header-write FIFOs of 2 instead of 4, 4 lane commands instead of 16 and 2 sequencer beat places instead of 3.
     - none
     - Each covers one lane's 43-cycle fill or payload round trip, or a few cycles of arbitration, as the specification derives.
     - every run; header-cache and control unit benches
   * - Q17
     - The floorplan still describes the two-lane core of 310.2 x 194.4 um with 12 macros. At one lane the block has 10 macros (two tile buffers and eight cache banks, 7,326 um2) and about 15,100 um2 of cells, which fill that core to 37% against the 62% required. The outline rule gives about 241 x 150 um, and no placement of the single lane beside the center column is written.
     - serious
     - Fixed. The Floorplan section gives the one-lane outline (241.164 x 151.200 um at 61.8%), the ten macros and their 25 mW, the stack west of the header cache's two rows, and the link band through the stack's channel.
     - floorplan stage, ``make check-floorplan``, ``make check-utilization`` and the layout picture
   * - Q18
     - The read side had no stated NoC latency, and each resized read queue has its own limit. At 320 and 384 bits six payload credits hold three two-beat blocks over a loop of L + 5 cycles, so decoding falls above L = 43 (3.76 at 46 with every block two beats). The four lane commands, with the decoder's pending command and two contexts, hold seven blocks over L + 41 cycles, enough up to 71. In mixed traffic the writes hold more table entries as L grows (19 at 70), and at 256 bits the reads' share limits decoding from about 56 cycles (3.40 at 70). At 70 cycles the workload run decodes 2.91 where the first sizes gave 3.02 (Q15), so the smaller queues of Q16 do cost throughput beyond the design latency.
     - serious
     - Open. The specification now states the design latency of 40 cycles, full rate up to 43, and for each read queue its rule, the latency from which it limits decoding and the decoding there. A slower NoC needs more credits first, and eight would cover 59 cycles.
     - open item ``decode_buffer_margin``; run ``workload`` with the NoC latency and the budget changed by hand
   * - Q19
     - As specified, a fill waits while any header write of its group is counted and keeps its slot while it waits, but only a fill in flight stops new header writes of its group. A header write is counted for about 48 cycles and one can start every 16, so a writer that keeps rewriting blocks of group G always has one counted, and a read of G that misses never gets its fill. Compressed reads stop once the 16 read-staging slots are reserved, and the starved fill holds one of the two slots.
     - serious (from before the move to one lane, and worse with two slots)
     - Already handled in the RTL. A header write waits while a fill of its group is allocated and not yet installed, the wait for its issue included, so a waiting fill holds back new header writes of its group and waits only on those already started, each of which ends at its own B. The specification's conflict-table rules still name only a fill in flight, and the message model still has no writer that repeats and no liveness check.
     - header-cache unit bench, ``fill_starvation`` (a header write of the group every 16 cycles, each counted for about 50 cycles behind a slow B, and a read of the group that misses, whose fill must leave within 200 cycles). It fails when header writes wait only for a fill in flight, because the fill then leaves only after the writes stop.
   * - Q20
     - As specified, a header write's merge takes any later data-bank write to its set, fill installs included. A header write for block X (group G, way 2, set s) reads its line in cycle r, and a fill of another group G' for the same sets returns at r + 1 with way 2 as its victim. Its installs land before the header write's bank write at r + 5, the merge takes the line of G', and X's header is written into that line. A later read of that block of G' gets X's header with OKAY. The models leave this case out.
     - serious (from before the move to one lane)
     - Already handled in the RTL, which keeps the two apart and forwards no install into the merge. An install waits while a header write is between its bank read and its bank write, and a header write does not start during an install or in the cycle in which one starts. The specification's header-cache section still says that installs are forwarded, and the pipeline model still leaves eviction out.
     - header-cache unit bench, ``install_meets_merge_0`` to ``_31`` (a header write that hits group G in the way that a fill of another group in the same sets takes as its victim, at 32 timings) and its check of every cached line and every lane command against memory. Three timings fail when installs and header writes are not kept apart.
   * - Q21
     - The specification called the 16 scan chains balanced in length. Chain 15 holds the ``ring_clk`` domain alone, 1,750 flops, against 1,422 or 1,423 on each of chains 0 to 14, so it is 23% longer and sets the shift time.
     - minor
     - The specification gives the lengths from the flow's chain report. They stay unbalanced, because the library has no lockup latch and the ring domain keeps its own chain.
     - floorplan check (chains); ``make scan-shift``
   * - Q22
     - Q14 and the header cache section gave 2.8 samples a cycle for reads that miss on every block, and said that lookups run up to 16 blocks ahead. A fill holds its slot about 55 cycles, from the lookup that allocates it to two cycles after its install, and the two waiting blocks take both parked places, so such reads get two blocks every 56 cycles, 2.3 samples a cycle. The lookups run only about ten blocks ahead, as far as the issue queue, the check and issue stages, the four lane commands and the decoder's pending command reach. A two-dimensional fetch that moves into a new column of header groups misses on every row.
     - minor
     - Accepted, and the text corrected. Ten blocks still cover one fill at one miss in 16 blocks. More fill slots and parked places would serve all-miss reads faster if they turn out to matter.
     - run ``workload``; run ``hazards`` (both slots busy)
   * - Q23
     - The conflict table grows by 24 entries a lane but stops at 64, because the entry number travels in six bits of the NoC ID. At four lanes the writes can hold about 60 entries and leave reads three, which a hit holds for 52 cycles, so the whole block decodes at most 3 x 64 / 52 = 3.7 samples a cycle.
     - minor (one lane is built)
     - The specification states that ``LANES`` of 3 or 4 is not supported as the table stands, and that it would need a cap on the write entries of each lane or a wider entry field.
     - none at one lane; a build above two lanes needs the workload run at its size
   * - Q24
     - The plan gave no size to the write tracker, the sequencer's burst queue or the per-ID read counts. The tracker holds 16 bursts, and a stream of single-block writes holds each entry about 194 cycles at the design latency, which fills it with the 15 write blocks of the conflict table and one burst waiting for its entry. The burst queue holds 8 bursts against 16 read-staging slots, so single-block reads keep only eight blocks in flight and decode 3.82 samples a cycle at the design latency (3.99 with four-block bursts) and 3.28 at 56 cycles. The per-ID counts allow 8 IDs with 15 bursts each.
     - minor
     - Fixed: the burst queue has 16 places, one for each read-staging slot. The tracker keeps full rate up to a NoC of 71 cycles and the per-ID counts cover one ID's four-beat bypass bursts, so both are large enough at the design latency. All three are in the specification's queue table with their derivation.
     - a stream of single-block reads and writes on the testbench, added by hand (3.82 with 8 places and 4.00 with 16, at 40 cycles); every bench run passes with 16; no committed run measures single-block reads
   * - Q25
     - The sequencer's skip of the cycle after a slot free on the same lane (Q10) was not in the specification, and the latency budget ended at cycle 17 while the ``latency`` run measures 18.
     - minor
     - Read-path step 7 now gives the skip rule. The budget counts from the edge at which the first beat is taken at ``m_axi_r`` to the edge at which the first expanded beat is taken at ``s_axi_r``, and reaches 18 when group 0 waits for the second payload beat.
     - run ``latency``; every run at one lane (Q10)
   * - Q26
     - The NoC latency sweep hung the workload run from a write latency of 121 cycles. The encoder's selection queue has four places and two-bit pointers, and pass 3 starts only while they differ. When the payload writer waits for about four blocks (the header slots run out behind slow B responses), four selections fill the queue, the pointers are equal again, the queue reads as empty and the lane stops for good.
     - serious
     - Fixed. The pointers carry a third bit, so that four waiting selections read as full.
     - run ``write_stall`` (24 four-block bursts behind a write latency of 300 cycles, read back and checked); it hangs on the watchdog without the fix

Tests
=====

Every row is held against a test below, with its state on this tree. Bench
runs are those of ``design.json`` and ``tb/run.sh``; "by hand" marks a run
of the same bench with plusargs that the committed list does not hold (the
commands are in the run record *NoC latency sweep*). "Not run here" means
that the check exists but was not repeated for this table; its last result
is in the README or in ``runs/``.

.. list-table::
   :header-rows: 1

   * - Row
     - Test or run
     - What it checks
     - State
   * - R1
     - ``make check-model``; runs ``vectors`` and ``latency``
     - every model block case written and read back bit-exact at all budgets, cut planes included; decode latency
     - passes
   * - R2
     - run ``hazards``; protocol model (``make model``)
     - a read beside its header-line neighbour's write, header writes held behind a fill until its beat
     - bench run passes; the model is outside CI and was not run here
   * - R3
     - decoder unit bench; layout timing at SS
     - one group a cycle with two blocks alternating; setup slack of the parser loop
     - not run here; layout run 34 closes setup with +15.8 ps (flow) and sign-off S4 at SS
   * - R4
     - run ``workload``
     - 3.992 samples a lane cycle decoded
     - passes
   * - R5
     - ``make check-floorplan``
     - the one-lane floorplan of Q17, which replaced the plan's
     - not run here (CI)
   * - R6
     - run ``bypass``
     - bypass data of ID 2 completes while a compressed read of ID 1 waits on a miss
     - passes
   * - R7
     - run ``errors``
     - no header after a failed payload write; a failed fill is not installed and reads as zero with its error
     - passes
   * - R8
     - run ``core_reset``
     - open W burst finished with WSTRB 0 after a core reset, later writes in place
     - passes
   * - R9
     - model vectors; run ``vectors``
     - flat, step and ramp blocks at both depths and all budgets
     - passes (bench)
   * - R10
     - lane unit bench; run ``workload``
     - at most 16 cycles a block; 4.000 samples a lane cycle encoded
     - bench passes; lane unit bench not run here
   * - R11
     - layout runs 15, 16 and 30; sign-off hold
     - hold slack with the memories clocked early
     - not run here (layout runs record, second sign-off run)
   * - R12
     - run ``malformed``
     - a row of 864 samples: whole blocks written, the half block refused
     - passes
   * - P1
     - run ``bypass``
     - bypass reads of two IDs with NoC data interleaved beat by beat
     - passes
   * - P2
     - run ``core_reset``
     - reset between edges with AWVALID held; no AR issued in the reset but the one offered
     - passes
   * - P3
     - run ``latency``
     - a 16-block burst at 384 bits starts 17 cycles after its first payload beat
     - passes
   * - P4
     - run ``bypass``
     - bypass AWs behind compressed data that a NoC with W held back stalls
     - passes
   * - P5
     - run ``hazards``
     - three reads of one ID, the first missing and the others taking every staging slot
     - passes
   * - P6
     - run ``hazards``
     - two writes of one block, on one ID and on two
     - passes
   * - Q1
     - run ``workload`` by hand with ``+noc_read_latency`` and ``+budget``
     - decode rate against the read latency at 320 and 384 bits
     - open (``decode_buffer_margin``): 3.840 at 47 cycles, 3.792 at 48
   * - Q2
     - run ``workload``
     - thousands of beats taken straight by the decoder, no hang
     - passes
   * - Q3
     - header-cache unit bench, ``clear_meets_install_0`` to ``_15``
     - a clear against an install at 16 timings, every group whole in one way
     - not run here
   * - Q4
     - sign-off timing
     - reset release paths timed in one cycle
     - not run here (second sign-off run)
   * - Q5
     - run ``ring_reset``; ring unit bench
     - a ring frame in the first ``ring_clk`` cycle after the release is served
     - bench run passes; ring unit bench not run here
   * - Q6
     - ring unit bench, lone word 0 case
     - a lone word 0 is dropped and the next frame served
     - not run here
   * - Q7
     - ``make xcheck``
     - no unknown control output after both resets from an unknown start
     - not run here
   * - Q8
     - synthesis and layout
     - instance count at one lane
     - open (``placed_instances``): 119,496 instances against 80,000
   * - Q9
     - ``make check-floorplan``
     - lane placement against the floorplan
     - not run here (CI)
   * - Q10
     - every bench run at one lane
     - no beat read from staging before it is expanded
     - passes
   * - Q11
     - run ``workload``
     - reads enter the table in the measuring window (decode 3.992)
     - passes
   * - Q12
     - run ``workload``
     - 4.000 samples a lane cycle encoded
     - passes
   * - Q13
     - run ``workload`` built with ``--assert``
     - the header cache's ``payload FIFO overflow`` assertion
     - passes; the simulator compiles the RTL's immediate assertions without ``--assert``, so ``tb/run.sh`` and sign-off's bench builds check it
   * - Q14
     - runs ``workload`` and ``hazards``
     - frame reads at full rate; six groups missing at once, each fetched once
     - passes
   * - Q15
     - run ``workload`` by hand with ``+noc_latency``; runs ``core_reset``, ``ring_reset``, ``hazards`` and ``ring_link``
     - 4.000 / 3.424 at 56 cycles and 4.000 / 2.912 at 70; function at 200 to 1,500 cycles
     - passes (figures as the row gives)
   * - Q16
     - every bench run; unit benches
     - no queue overflow or hang at the smaller sizes
     - bench runs pass; unit benches not run here
   * - Q17
     - floorplan stage, ``make check-floorplan``, ``make check-utilization``
     - one-lane outline at 61.8%
     - not run here (CI)
   * - Q18
     - run ``workload`` by hand with ``+noc_read_latency``, ``+noc_write_latency`` and ``+budget``
     - each read queue's limit against the NoC latency
     - open (``decode_buffer_margin``): full rate in both directions up to 47 cycles. The sweep found a hang from a write latency of 121 cycles, row Q26, now fixed
   * - Q19
     - header-cache unit bench, ``fill_starvation``
     - a fill of a group that a writer keeps rewriting must leave within 200 cycles
     - passes (the fill leaves after 56 cycles); fails with ``FILL_WAIT`` taken out of the group's filling state
   * - Q20
     - header-cache unit bench, ``install_meets_merge_0`` to ``_31``
     - an install of another group landing between a header write's read and its bank write, at 32 timings
     - passes; three timings fail with both interlocks taken out
   * - Q21
     - ``make check-floorplan`` (chains); ``make scan-shift``
     - chain lengths and shift through every chain
     - not run here
   * - Q22
     - runs ``workload`` and ``hazards``
     - one miss in 16 blocks at full rate; more groups than fill slots
     - passes; no run measures the 2.3 samples a cycle of reads that all miss
   * - Q23
     - none at one lane
     - table share above two lanes
     - does not apply at ``LANES`` = 1
   * - Q24
     - run ``workload`` by hand with ``+read_blocks=1``
     - single-block reads against the 16 sequencer places
     - 3.992 at 320 bits and 3.984 at 384 (not in the committed list)
   * - Q25
     - run ``latency``
     - 18 cycles, 17 for the long burst
     - passes
   * - Q26
     - run ``write_stall``
     - compressed writes behind a write latency of 300 cycles, read back
     - passes; hangs on the watchdog with the two-bit pointers

The resets of *Resets* in the specification are checked in mid-traffic, each
with an access in the first cycle after its release:

.. list-table::
   :header-rows: 1

   * - Case
     - Run
     - What it checks
     - State
   * - ``rst_n`` alone
     - ``core_reset`` (seeds 1 and 2)
     - every ``s_axi`` VALID and READY low from the assertion; an AW held until accepted; the open W burst finished with WSTRB 0; no new AR in the reset; late B and R taken; configuration kept; traffic after it
     - passes
   * - first cycle after ``rst_n``
     - ``core_reset``
     - a bypass write and a compressed read offered in the first cycle after a release between edges complete with the right data; the READYs rise two edges after the release, at once in test mode
     - passes
   * - ``ring_rst_n`` alone
     - ``ring_reset``
     - a compressed write and two reads in the core complete as compressed; every register reads 0; later accesses pass through
     - passes
   * - first cycle after ``ring_rst_n``
     - ``ring_reset``
     - a ring read in the first ``ring_clk`` cycle is served and reads 0; a codec write offered in the first or second ``clk`` cycle after the release passes through (the ring reset leaves the codec port alone)
     - passes
   * - both
     - ``core_reset``, last step
     - with an open NoC W burst and reads out, every ``s_axi`` and ``m_axi`` VALID low 1 ps after the assertion and at every edge while both are low, ``ring_out_valid`` low; the NoC model is reset with the block
     - passes; added for this table
   * - first cycle after both
     - ``core_reset``, last step
     - a ring read in the first ``ring_clk`` cycle, a bypass write and a read of raw payload in the first ``clk`` cycle complete with the right data; every register of descriptor 0 reads 0; compressed traffic after a new enable
     - passes; added for this table

The step for both resets was seen to fail. With the guard's reset tied off
in a copy of the RTL outside the repository (``guard_rst_n`` held high),
both ``core_reset`` runs fail, first on ``m_axi VALID high with both resets
asserted`` in the cycle of the assertion and then on the watchdog with the
first-cycle accesses unanswered, while the other ten runs pass.

Four-lane derivative
====================

The plan's part on the four-lane derivative (``pepino_rfc_x4`` with the lane
hardened as ``pepino_lane``) was reviewed before design work on it, by a
reviewer who had no part in it and worked from the requirements, the plan
and the released specification. Rows X1 to X5 are faults and X6 to X10
lesser concerns. The fixes are in the specification's part *Four-lane
derivative* and in *Pepino-RFC interface*, *Four-lane block*. Runs are those
of the four-lane bench (``+test=NAME`` of ``tb/pepino_rfc_x4_tb.sv``, listed
in ``designs/pepino_rfc_x4.json``), which prints the slowest lane's rate and
the whole block's.

.. list-table::
   :header-rows: 1

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - X1
     - The conflict table's entry travels in the six low bits of the 8-bit NoC ID, so the table stays at 64 entries at four lanes. Writes arrive every 4 cycles and hold an entry for at least 178 cycles, which with the blocks waiting for the lanes comes to about 60 entries. Reads get three, a hit holds one for 52 cycles, and the block decodes at most 3 x 64 / 52 = 3.7 samples a cycle in all, against 15.2.
     - serious
     - The NoC ports stay as released. At three and four lanes the writes hold at most 46 of the 64 entries, and the reads keep 18, of which they can use 17. The cap is one count over all lanes, which takes an insert and the write retirements of one cycle together. The rule was model-checked first (commit a32ddbe) and is in the RTL of commit c152b7a. The tag option, which takes the entry out of the NoC ID, was not taken. This also answers Q23, which left three and four lanes unsupported.
     - protocol models with the cap (``make model``); the count's assertions in the conflict table; runs ``workload`` (``decode_samples_per_cycle``, ``decode_samples_per_lane_cycle``), ``hazards`` and ``single_blocks``; the sweep of the cap (sizing record, *Write cap*)
   * - X2
     - The ring node at the west end of the link channel drives 1,680 quasi-static descriptor bits to the range table in the spine. The lanes block every horizontal layer up to M6, and the 10 um channel has about 640 horizontal tracks, 288 of them for the link, against about 2,000 wanted. The node's 7,101 cells also need about 1,660 um2 against the 1,410 um2 of the channel's west half.
     - serious
     - The ring node stands in the spine beside the range table. Only the ring's 36 port signals come in from the west edge, and they run east in the north strip, not in the channel.
     - the top's floorplan stage and floorplan check; the first global route of the top (overflow, use of the link channel)
   * - X3
     - The spine of 93 x 204 um holds about 80,900 cells (11,700 um2) beside the header banks and their halos, 87% full after synthesis and about 98% after the tree and repair, against 62%.
     - serious
     - The spine is sized for all of the top's cells and the header banks with their halos at 62%, the lanes at 65% inside their own outline. With the lane's outline of 135.97 x 110.16 um that makes the spine 136.7 um wide and the core 408.7 x 255.4 um for the floorplan's 97,571 cells, and about 141 um and 413 x 258 um at 105,000. The block's contents then fill the core to 52%, not the 62% that the requirements set, because the strips and the channel over the lanes hold almost nothing. The specification records that as a miss until it is decided.
     - the top's first placement (utilization by region, congestion map, layout picture); the floorplan check
   * - X4
     - The sequencer's burst places (16) and the slave's write tracker (16) do not scale with ``LANES``. At four lanes a single-block read holds a place for about 134 cycles, so the block reads at most 16 x 64 / 134 = 7.6 samples a cycle (1.9 a lane), and single-block writes reach about 5.3. The workload's four-block bursts hide it.
     - serious
     - Both grow by 16 a lane (commit c152b7a). At four lanes the sequencer has 64 places, one for each read-staging slot, and one codec ID may hold 63 bursts. The tracker has 64 entries, a power of two for its pointers, and its tag widens to six bits along the write path. Above 16 entries the tracker finds the oldest bypass candidate one-hot in groups of eight, because the released rotation and priority chain missed the clock by 500 ps at 64 entries. Single-block reads need 34 places and single-block writes 49 tracker entries, and the write cap limits single-block writes first.
     - run ``single_blocks`` (single-block reads and single-block writes with every lane busy), against 3.8 samples a cycle a lane and 15.2 for the block
   * - X5
     - ``dec_data_used`` follows the ``dec_data_valid`` input in the same cycle. With the first-cut budgets the lane's constraints put 428 ps before the input and 428 ps after the output, 857 ps against 693 ps, so the lane's timing fails in every copy.
     - serious
     - The feedthrough stays, since the payload credit loop is sized on it and a register would lower full-rate decoding from 43 to 42 cycles of NoC latency. ``dec_data_valid`` and ``dec_data_used`` take 250 ps each in the lane's constraints and sign-off configuration, which leaves the lane 193 ps between its pins, and the flat timing check (``make flat-timing``) times the whole path.
     - the lane's sign-off timing; the flat timing check's worst path through ``dec_data_used`` of each lane; run ``workload`` (credits returned without a hang)
   * - X6
     - The decode path crosses the lane boundary four times in single cycles (``dec_data``, ``rs_done``, the staging read and ``rs_rd_data``), and the plan protected two. For a south lane ``rs_done`` and the read request run 150 to 200 um to the north sequencer.
     - minor
     - All four crossings stay within one cycle for every lane, none takes a register stage, and each has its budget in the specification. ``dec_data`` also feeds the decoder's window shift inside the lane, about 430 ps, so it shares the 250 ps of ``dec_data_valid``, with which it leaves the NoC R slice. With the first cut the placed lane ended at -54.7 ps on 860 endpoints of that shift.
     - the flat timing check's crossing report (five worst paths a lane); run ``latency`` (``decode_latency_cycles``, the largest over the four lanes)
   * - X7
     - The tree builder balances the macro sinks as one group, while the header SRAMs want to be clocked about 50 ps early and the lanes' ``clk`` pins early by the lane's insertion delay, about 260 to 300 ps.
     - minor
     - The lanes' ``clk`` pins, the header SRAMs and the top's flops get separate targets, so that the flops of both levels are clocked together at SS. What differs at FF is repaired on the top's side.
     - the clock check of both levels (``make check-level-clocks``); the flat timing check's hold at FF
   * - X8
     - With the tile buffers at the spine edge, about 1,080 of the lane's pins sit in front of macros and must cross them on M6 alone, about 85% of its tracks.
     - minor
     - The tile buffers stand along the lane's far edge in FN, read staging at the north end and write staging at the south end, and the read register of the staging wrapper lies in a band by the pins.
     - the lane's floorplan check and first global route
   * - X9
     - The top's locked cell ceiling (200,000) lies above the 110,000 cells that one level fits, so it cannot trigger the fall-back of hardening the header cache, and the size check allows 1.5 times the setting.
     - minor
     - The ceilings are sanity bounds. The top's synthesis is judged against 105,000 cells, above which the header cache, with the conflict table and its eight memories, is hardened as a second block.
     - the top's synthesis count in the sizing record
   * - X10
     - The released CI took 27 to 32 minutes for one level. The lane's and the top's flows in sequence, a four-lane bench and two equivalence proofs come to about 40 minutes.
     - minor
     - The lane's flow and the top's synthesis run side by side in ``make ci``, and CI stays under 60 minutes.
     - the CI time on a clean clone

.. list-table::
   :header-rows: 1

   * - Row
     - Test or run
     - What it checks
     - State
   * - X1
     - ``make model`` with the write cap; runs ``workload``, ``hazards`` and ``single_blocks``; the cap sweep
     - no deadlock or lost order with the cap; reads enter the table at four lanes and decode at 3.8 a lane and 15.2 in all
     - Passes on commit 727f5dc. ``make model`` on 4 threads passes both models with the cap and the four-lane changes (transactions 3,215,371 states in about 105 s, pipeline 136,802 states in 73 to 85 s; 655,075 and 12,181 states with the cap alone), and ``WRITES_CAPPED`` and ``COUNT_SAME_CYCLE`` each make their model fail when turned off. All twelve runs pass on commit c152b7a, and ``workload`` encodes 3.680 and decodes 3.296 a lane (14.72 and 13.22 in all), against 3.8 and 15.2. Decoding does not rise when the cap is lowered (3.27 at 40). It is held by the reads' share of the table, whose entries reads of a freshly written frame hold about 78 cycles through their group's fill, together with the lanes' read staging, whose single port stops the output sequencer when the decoder writes the lane being read (specification, *Throughput at four lanes*). The count's assertions run only when the count moves (commit 26e09e2), since the lane's first sign-off run failed every gate-level run from a random start on them before the first reset. Trials on copies of the RTL decoded 4.0 only with both an early fetch of the next header group and a staging read that a decoder write does not stop. Commit 727f5dc holds four such changes (two hold registers for decoder writes in the lane, header groups fetched ahead, the header write sent at its read-modify-write, a cap of 48 with the reads kept to their share while a write waits), each off at one lane, and its ``workload`` run encodes 3.904 and decodes 4.000 a lane (15.62 and 16.00 in all), confirmed by the bench check of lane sign-off run LS4. The models' switches for the new rules (``HEADER_B_AFTER_LINE``, ``STALE_FILLS_ON_ENABLE``, ``JOIN_AHEAD_PREFETCH``, ``READS_KEEP_SHARE``) each fail their model when turned off (*Protocol models*)
   * - X2
     - floorplan check and first global route of the top
     - ring node in the spine, overflow and use of the link channel
     - the floorplan check passes on the placed top with the ring node between the lanes (commit 0c81dc4). The first global routes left 2.7% and then 2.0% of the die above capacity, with no gcell edge short of tracks, the crowding at the spine's flanks beside the channel (commit 7be56fb)
   * - X3
     - floorplan check and first placement of the top
     - utilization of the spine, the lanes, the strips and the channel
     - the spine reads 61.9% with the synthesized cells and 60.0% placed (commit 0c81dc4). Over the core the block is at 52%, a miss against 62%
   * - X4
     - run ``single_blocks``
     - single-block reads and writes at 3.8 a lane and 15.2 in all
     - Passes on commit 727f5dc: ``single_blocks`` reaches 3.904 encode and 4.000 decode a lane (15.71 and 16.00 in all). On commit c152b7a it reached 3.712 and 3.296 (14.85 and 13.20), held as in X1
   * - X5
     - lane sign-off timing; ``make flat-timing``
     - slack of the feedthrough inside the lane and through both levels
     - the lane's layout run L4 keeps +32.7 ps of the feedthrough's 193 ps after extraction (*Lane block: layout runs*). The flat check passes it in every lane, +19.9 to +34.4 ps at SS on L4 and the top's first routed layout, and +3.0 to +36.1 ps on L4 and top run T9, +8.5 to +35.3 ps on L4 and T10, and +46.7 to +73.2 ps on L5 and T11 (*Checks across both levels of the four-lane top*). The lane's whole sign-off runs LS1 to LS4 passed setup in functional mode at every corner (+4.7 ps at SS in LS4; *Lane block: sign-off runs*)
   * - X6
     - ``make flat-timing`` (crossing report); run ``latency``
     - slack of each decode crossing in each lane; at most 18 cycles on every lane
     - passes on lane run L5 and top run T11, failed before. The lane's side meets with the 250 ps budget (+11.4 ps placed in run L2, +18.2 ps routed in L4). At the top's global route ``dec_data`` missed by 86.7 ps with the NoC R slice in the south strip and by 25.9 ps with it in the spine between the lanes (commit 7be56fb). The flat check on L4 and the top's first routed layout misses ``dec_data`` by up to 15.5 ps (lanes 0, 1 and 3), the staging read by 10.2 ps (lane 0) and ``rs_rd_data`` by 0.2 ps (lane 1) at SS, and ``rs_done`` keeps at least +221 ps. On L4 and top run T9 ``dec_data`` misses by up to 25.6 ps (lane 3) and the staging read by 3.9 ps (lane 0), ``rs_rd_data`` keeps +17.2 ps and ``rs_done`` +183 ps (*Checks across both levels of the four-lane top*). On L4 and T10, with the ECO stage, ``dec_data`` misses by up to 15.0 ps (lane 3) and the staging read by 4.4 ps (lane 0), ``rs_rd_data`` keeps +17.7 ps and ``rs_done`` +184 ps; the worst flat paths into the lanes are ``dec_data_valid`` from the core reset synchronizer. On L5 and T11 (commit 727f5dc), with the lanes' ``dec_data_valid`` gated by the port guard's register alone, every crossing passes at SS: ``dec_data`` +3.0 ps or more (lane 0), the staging read +9.2 ps, ``rs_rd_data`` +16.2 ps and ``rs_done`` +186 ps. Run ``latency`` gives 18 cycles on commits c152b7a, d572b5a and 727f5dc
   * - X7
     - ``make check-level-clocks``; ``make flat-timing`` at FF
     - skew over the flops of both levels; hold across the boundary
     - passes on L4 and the top's first routed layout: the registers of both levels lie within 26.8 ps of their mean at SS and 29.3 ps at FF, against 30, and flat hold at FF holds by +3.8 ps. On L4 and top run T9 they lie within 23.0 and 18.7 ps, and flat hold holds by +5.3 ps; on L4 and T10 within 22.8 and 18.5 ps, with flat hold +9.7 ps and hold +9.4 ps at FF in top run TS3; on L5 and T11 within 18.4 and 21.0 ps over 60,617 registers, with flat hold +9.1 ps (*Checks across both levels of the four-lane top*). The top's tree leads each lane pin by the lane's insertion from its timing model (114 to 165 ps at SS) and the header SRAMs by 23 to 30 ps (commit e59ea67)
   * - X8
     - lane floorplan and first routing
     - pin edge clear of macros, M4 and M6 use at the pins
     - passes on run L4: the lane's floorplan check, and routing with no router violation and 11 gcell edges over the derated capacity, each with free tracks; on run L5, with the lane's hold registers, 30 edges one track over and no router violation (*Lane block: layout runs*)
   * - X9
     - synthesis of the top (``make DESIGN=pepino_rfc_x4 synth``, sizing record, *Four-lane top* and *Four-lane changes*)
     - the top's own cells against 105,000
     - Fails. With the changes of commit c152b7a the top has 111,561 cells and 24,389 registers, against 97,571 cells on the released top logic, 6,561 above 105,000. The 64-entry tracker accounts for about 7,000 to 10,000 cells of the difference and the 64 burst places for about 2,700 to 6,000. On commit 727f5dc, with the throughput changes, the top has 113,186 cells. Open: the header cache has not been hardened as a second block
   * - X10
     - ``make ci`` on a clean clone
     - CI time
     - passes: ``make ci`` over both levels passed on a clean clone of commit 6f5b090 with an empty HOME in 56 minutes, the lane's flow and views beside the bench checks and the top's synthesis, then the top's flow (runs README, run T5). A first clean-clone run on commit ecbfc1d stopped at the top's floorplan after 33 minutes, because the lane's views were not written in CI; commit 6f5b090 writes them. On commit cfc59bf, with the top's ECO stage, ``make ci`` passed on a clean clone with an empty HOME in 63 minutes while the top's whole sign-off run TS2 used 8 cores beside it, so the time on an idle machine is not measured there. On commit ffb9278 it passed on a clean clone with an empty HOME in 54 minutes, beside the top's whole sign-off run TS3 at 8 cores. On commit 596f117, with the new hazards check, it passed in 48 minutes, with no other run beside it after its first four minutes. On commit 8a562de, with the frozen RTL of 727f5dc, it passed on a clean clone with an empty HOME in 47 minutes, beside the top's whole sign-off run TS4 at 8 cores, and on commit e0b41df, with the ECO stage's port buffers and the bench's new mutant checks, in 37 minutes with no other run beside it

The released rows hold at four lanes as well, and the four-lane bench runs
each of the released cases with every lane busy. The cases that only four
lanes reach are held against these runs:

.. list-table::
   :header-rows: 1

   * - Case
     - Run
     - State
   * - blocks given to lanes 1 to 3 (the one-lane coverage exclusion goes)
     - every run; coverage at both levels
     - every run passes on commits c152b7a and 727f5dc. Coverage is 100% of lines and branches at the lane in its sign-off runs LS1 to LS3 (*Lane block: sign-off runs*), and at the top 100% of lines and 965 of 966 branches in run TS3, one branch of the write tracker not reached (*Four-lane top: sign-off runs*)
   * - conflict table and header fills with four lanes in flight, a read beside its line neighbour's write in another lane
     - ``hazards``, ``workload``
     - passes on commits c152b7a and 727f5dc
   * - ``m_axi_r`` shared by four payload streams, the fills and bypass data
     - ``workload``, ``bypass``
     - passes on commits c152b7a and 727f5dc
   * - each reset alone and both together in mid-traffic with every lane busy, and an access in the first cycle after each
     - ``core_reset``, ``ring_reset``, ``both_reset``
     - passes on commits c152b7a and 727f5dc
   * - the released format, error, refusal and link cases through four lanes
     - ``vectors``, ``errors``, ``malformed``, ``ring_link``
     - passes on commits c152b7a and 727f5dc

These stay open after the top's changes for four lanes:

- Throughput (X1, X4). The bench misses 3.8 samples a lane cycle and 15.2
  for the block in both directions, at 3.68 and 3.30 a lane in the
  workload. Decoding is held by the reads' share of the table and by the
  lanes' read staging together, and needs an early fetch of the next
  header group and a staging read that a decoder write does not stop.
  Neither has been done.
- Size (X9). The top's own logic is at 111,561 cells, above the 105,000 at
  which the header cache is hardened as a second block, and that block has
  not been made.
- Layout. The top's layout and the checks across both levels (X2, X3 and
  X5 to X7) are of the RTL before the changes, and have to be run again on
  it.

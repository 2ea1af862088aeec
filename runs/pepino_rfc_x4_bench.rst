=======================================
Four-lane top: testbench and mutants
=======================================

The bench of ``pepino_rfc_x4`` is its own top, ``tb/pepino_rfc_x4_tb.sv``,
over the body that release 1.0's top also includes
(``tb/pepino_rfc_bench.svh``). It runs the twelve runs of
``designs/pepino_rfc_x4.json`` with all four lanes busy. A monitor at the
NoC port follows the lanes' turns: every payload read must carry the lane
of its block's turn, and payload writes must leave in block order. The
throughput and latency figures are left to sign-off's goals, so a run that
misses them still passes when every check of function holds. The runs
below are sign-off's bench check (``signoff run signoff/pepino_rfc_x4.toml
--only lock,design,bench -j 4``) at commit 57518ab, which holds the top's
four-lane changes (commit c152b7a). The lane's configuration runs the same
bench through the lane's four instances and passes as well.

Runs
====

=============  =======  ===================================================
Run            Seconds  Figures and what the run holds
=============  =======  ===================================================
workload       0.8      encode 3.680 and decode 3.296 samples a lane
                        cycle (slowest lane), 14.720 and 13.216 for the
                        block
latency        0.5      18 cycles (18, 17, 18, 18 by lane); 17 for the
                        16-block burst
vectors        3.9      325 block and 78 decode cases, each through every
                        lane
bypass         0.5
errors         0.9
core_reset     0.3      every lane encodes two blocks and decodes two at
                        the assertion
ring_reset     0.5      as core_reset
hazards        4.4      adds the requests that meet at four lanes
malformed      0.3
ring_link      2.3
single_blocks  0.6      encode 3.712 and decode 3.296 a lane, 14.848 and
                        13.200 for the block
both_reset     2.2      then all 16 descriptors carry traffic
all            17.1     against 40 s
=============  =======  ===================================================

Every run passes. The latency meets its goal of 18 cycles, and the
workload's four throughput figures miss theirs (3.8 a lane and 15.2 for the
block in each direction), as the single-block rates do. The design review
keeps rows X1 and X4 open for them. Release 1.0's bench still passes its
twelve runs with its figures (4.000, 3.992, 18 and 17), and its runs are
unchanged apart from the vectors run, which now has four more cases.

Each new check was first seen to fail. A copy of the RTL outside the
repository whose read split skips lane 3 fails the workload, latency and
vectors runs with lines such as::

    ERROR: payload read of 1000000180 on lane 0, which was given no such block (cycle 5304)

and a copy of the vectors with one bit of one expected block flipped
(``+cases=``) fails the vectors run::

    ERROR: codec read 136 (blocks from 4) id 06 addr 1000000200: 1 beats differ, first beat 4

Mutants
=======

We ran sign-off's mutants check (``--only mutants -j 4``, about 20 minutes)
after each change to the bench. The bars are 26 of 30 in the whole draw and
14 of 20 in control logic, and a run that hangs counts as caught.

===  =======  ===========  ========  ========================================
Run  Commit   Whole draw   Control   Survivors that led to a change
===  =======  ===========  ========  ========================================
1    d838297  22 of 30     16 of 20  0, 13, 14, 15, 21, 22
2    afaa67d  25 of 30     16 of 20  14, 15, 21
3    b81ebe7  27 of 30     17 of 20  15
4    9481155  27 of 30     17 of 20  15
5    391df72  28 of 30     17 of 20
6    57518ab  28 of 30     17 of 20
===  =======  ===========  ========  ========================================

In run 1 every case went through one lane only, so a fault in one lane's
copy (mutants 0 and 14) met few cases. The vectors run now repeats its
cases once a lane, each pass starting both turns one lane further on.
Mutants 13 and 22 sat in descriptors that no run used (a read's busy index
and the enable snapshot of descriptor 12), so both_reset now programs all
16 and reads the busy flags with one write and one read in flight.

Mutant 14 (one lane's first pass, bit 8 of a 10-bit mapped residual) then
still survived, because no case stored at split 0 had a residual large
enough to move the Rice parameter. The vectors gained four 10-bit blocks at
384 bits of small noise with one large jump. Mutant 21 breaks the fill
check's compare at conflict-table entry 43 only. Writes reach that entry
only with many in flight, and fills are checked one at a time in order, so
a fill met a header write whose B had already come. hazards now fills the
entries round by round, four at a time, with the NoC spacing its B
responses 25 cycles apart; hand-made copies of the fault at entries 2, 17,
30, 43 and 45 all fail.

Mutant 15 writes the ID of the read split's entry 5 only in cycles without
a new take. An ID taken in its first cycle at the head then finds the entry
holding the ID before it, and a read of the other kind on that ID no longer
waits. Our first test of it took the new ID into another entry. hazards now
holds one to seven ID entries with other reads, then takes a 64-beat bypass
read on a new ID in its first cycle at the head, with a compressed read of
that ID behind it. Hand-made copies of the fault at each of entries 1 to 7
fail from two random starts.

These survive:

- Mutant 5 (lane 0's count of staged blocks, bit 1 stuck at 1) shows only
  when a lane holds 16 blocks in write staging. At four lanes the write
  blocks ahead of the lanes stop at 24, about six a lane: with the NoC AW
  held, the codec W channel stopped after 27 blocks.
- Mutant 6 marks the wrong fill slot stale when an enable lands in the very
  cycle in which a fill leaves. A fill that leaves one cycle later may be
  installed, and the bench cannot tell the two cycles apart at the ports.
- In control logic, mutants 91 (lane 3's selection-queue pop, not analysed
  further), 99 (lane 1's
  ``rs_error`` clear, which changes no output, as mutant 93 of release 1.0)
  and 104 (lane 0's flag for a block without payload; such a block decodes
  from an empty stream to the same zeros).

Mutants in the lane
-------------------

The lane's sign-off configuration (``signoff/pepino_lane.toml``) draws its
mutants from the lane alone and judges them by this bench, with the lane
in its four places. A mutant of the module is therefore in all four lanes.
The lane's first whole sign-off run caught 25 of 30 against the bar of 26.
We ran the lane's check (``signoff run signoff/pepino_lane.toml --only
mutants -j 4``) twice and the top's twice more, with these results. The
mutant numbers are those of each check's own draw, so the lane's mutant 0
and the top's are different faults.

=====  ===========  =======  ===========  ========  ===========================
Run    Check        Commit   Whole draw   Control   Survivors
=====  ===========  =======  ===========  ========  ===========================
LS1    lane         ba4f654  25 of 30     19 of 20  0, 6, 14, 16, 26; 100
7      lane         6a81ec1  28 of 30     19 of 20  0, 26; 100
8      lane         b2002e8  28 of 30     19 of 20  0, 26; 100
9      top          363bc34  27 of 30     17 of 20  0, 5, 6; 91, 99, 104
10     top          6d09333  28 of 30     17 of 20  5, 6; 91, 99, 104
=====  ===========  =======  ===========  ========  ===========================

LS1 is the lane's whole sign-off run, taken from its record, with the
control survivor after the semicolon. Run 7 was started on commit 6a81ec1,
but the new decode vectors were written into the working tree before its
bench ran a single case, so it already judged the mutants with them. Run 8
is the same check on the commit that holds them. Both pass the lane's
bars, and sign-off now reports that nothing fails under the lane's open
item for mutants, which can be closed. Runs 9 and 10 are the top's check
(``signoff run signoff/pepino_rfc_x4.toml --only mutants -j 4``). Commit
363bc34 differs from b2002e8 only in the specification.

Three survivors of LS1 sit in the prefix finder (``dec_prefix``). It marks
where each of a group's four prefixes starts with a one-hot vector over the
52-bit field, and for every start and run length it has one term. A mutant
in one of those terms shows only in a group whose prefixes reach exactly
that start with exactly that run:

- Mutant 6 (``run[35][0]``, the run of zero ones at bit 35, stuck at 0)
  needs a fourth prefix of no ones at bit 35, behind three prefixes of 32
  ones in all.
- Mutant 14 drops bit 37 from the run of eleven ones at bit 31, so it needs
  a fourth prefix of eleven ones at bit 31.
- Mutant 16 drops the term for a second prefix of nine ones at bit 5, behind
  a first prefix of four.

No case of the vectors held any of these, and the long-prefix blocks of the
vectors run put their runs of eleven at other starts. Rather than add three
blocks for three terms, we had the vector generator write decode cases that
hold a run of every length from 0 to 12 at every start the four prefixes can
reach (bit 0, bits 1 to 13, 2 to 26 and 3 to 39), 988 start and run pairs
in 481 groups and 49 cases. The vectors run sends them through every lane.
With them, ``tb/run.sh`` timed the vectors run at 4.4 s (3.9 s in the table
above) and all twelve runs at 18.7 s on commit b2002e8, on a shared
machine. A hand-made copy
of each of the three faults, placed in lane 0 only, fails the vectors run
with the new vectors and passes it with the old ones::

    ERROR: codec read 803 (decode case 79) id 01 addr 1005092780: 3 beats differ, first beat 1
    ERROR: codec read 378 (decode case 88) id 03 addr 1005082c00: 4 beats differ, first beat 0
    ERROR: codec read 1277 (decode case 118) id 05 addr 10050a3b00: 3 beats differ, first beat 1

The decoder's unit test catches all three with the new vectors as well.

Two survivors change no output of the top, so we left them:

- Mutant 0 holds ``wr_error`` at 0, so the lane never sets ``rs_error``.
  The lane flags a nonzero header that fails its header check, and the
  header cache applies the same check before the command leaves and has
  then already set the slot's response to SLVERR. The output sequencer only
  raises a beat's response to SLVERR where ``rs_error`` is set, so every
  read answers the same (this is the argument for release 1.0's mutant 93).
  A hand-made copy passes all twelve runs. It fails the decoder's unit
  test at the first malformed header, because that test checks the
  decoder's error output directly.
- Mutant 26 loads ``stream_b`` from stage A's stream also in a cycle in
  which stage A keeps its context, which overwrites the other context's
  stream. We found no legal input under which that stream is still needed.
  Stage A keeps its context only when no group goes from it, and a block
  that has all its payload beats always goes, so a block that stays in
  stage A is waiting for a beat. Beats go to the older block first. If the
  block in stage A is the older one, the other has no beat yet, and its
  first beat rewrites the whole stream. If it is the younger one, the older
  block would take stage A if it still had groups to parse. Stage B reads
  ``stream_b`` only in the cycle after a swap. A hand-made copy passes all
  twelve runs and the decoder's unit test. The
  sign-off check's proof at the lane's ports ran out of time without a
  verdict either way.

Control mutant 100 (``ctx_wanting[1]`` stuck at 0 in the done condition)
survives too. It was not analysed further, since the control draw passes
at 19 of 20.

The top's draw lost a mutant with the new vectors (run 9). Its mutant 0,
in lane 0, drops bit 3 from the lane's test for split 0, so a block at
split 8 is taken as one without LSB planes and its groups no longer wait
for the second payload beat. Group 0 then reads the second beat's LSBs as
zero if it is aligned in the very cycle in which the first beat arrives,
and the batched decode reads make that a matter of chance. An earlier run
of the top's check caught it in one pass only, on decode case 66 (the only
two-beat case at split 8). With the new cases the timing of the later
passes moved, and run 9 missed it. The
vectors run now also reads every two-beat decode case that has LSB planes
on its own, each through the next lane, so over the four passes every lane
decodes each of them while idle. An idle decoder keeps the waiting block
in stage A, so group 0 is aligned in the cycle of the first beat every
time. Run 10 catches mutant 0 there::

    ERROR: codec read 427 (decode case 66 alone) id 03 addr 1004082100: 1 beats differ, first beat 0

These 15 reads in each pass add 5 us of simulated time to the vectors
run's 36 us. In the sign-off check's own bench runs, made four at a time
on the shared machine, the twelve runs took 34.4 s in run 10 against
30.1 s in run 9. Reading them four at a time, one for each lane, would win
most of that back, but that form has not been through the check yet.

Survivors of runs 9 and 10
==========================

We made each survivor of run 10 by hand in a copy of the RTL outside the
repository. A lane mutant goes only into the lane that the draw names (the
copy checks its own instance path), and mutant 6 is in the header cache,
of which there is one. On the bench of commit ffb9278 all five copies pass
all twelve runs. Two of the draw's one-line descriptions can be read two
ways, and copies of both readings settled which one survives.

Mutant 6, an enable in the cycle a fill leaves
----------------------------------------------

Mutant 6 drops bit 0 of the fill slot where the header cache marks the
fills that an enable finds in flight. A fill of slot 1 (or 3) that leaves
in the enable's own cycle is then not marked, and slot 0 (or 2) is marked
in its place. The first half shows only in that one cycle, which the ports
do not pin down. The second half shows if the lower slot is allocated and
still waiting to issue: its fill leaves after the enable and brings the
table as it is now, yet it is neither installed nor joined, so the next
read of its group fetches the group again. No run ever had a fill waiting
behind another one at an enable.

hazards now fills the NoC AR slice with two bypass reads, lets fill slot 1
wait behind them and allocates slot 0 behind slot 1 (the NoC IDs of the
two fills confirm the slots). Descriptor 1 is then enabled while the NoC
takes a single AR, one cycle later in each of seven rounds. The rounds
start 357 ring cycles apart, exactly 5,000 clk cycles, so both clocks are
in the same phase every time and the enable reaches the cache at the same
offset. Once the walk is over, the group fetched by slot 0 must hit. The
hand-made copy fails in round 3, the round in which slot 1 leaves in the
enable's cycle::

    ERROR: round 3: a group fetched after an enable missed when read again (cycle 30821)

The real RTL passes all seven rounds. The rounds add about 25 us of
simulated time to the hazards run (39 us before).

That copy changed the compare of every fill slot, and the draw does not.
Sign-off's mutant 6 changes the compare of slot 3 alone, which these rounds
never use, so they do not catch it. Sign-off run TS4 on commit 727f5dc
still reports it, and the section on the survivors of TS4 below gives the
test that does.

Mutant 104, the decoder's error bit
-----------------------------------

Bit 17 of the decoder's ``block_t`` is ``error``. The zero flag is bit 18,
so our reading after run 10, a block without payload, was wrong. A copy
with lane 0's zero flag stuck at 0 hangs the vectors, errors and hazards
runs::

    ERROR: watchdog, nothing completed for 8000 cycles; NoC idle 1; codec waits for R beat 4 of read 20 (failing fill) id 5;

With the error bit stuck at 0, lane 0 never sets ``rs_error``. That is the
lane draw's mutant 0 in one lane, and it changes no output for the same
reason. The decoder flags only a nonzero header that fails its check, and
the header cache applies the same rule (split against the depth, k against
its maximum, MSB bytes against the budget, and no MSB bytes below the full
depth) before the command leaves, so the slot's response is SLVERR
already. The output sequencer raises a beat to SLVERR only where
``rs_error`` is set and the slot's response is not DECERR. A copy of the
real RTL with a monitor in the output sequencer counted 528 beats read
with ``rs_error`` set in the vectors run, and every one had SLVERR as its
slot response. The mutant is equivalent, and its copy passes all twelve
runs.

Mutant 99, the free of ``rs_error``
-----------------------------------

Mutant 99 inverts the free condition of ``rs_error`` alone. A copy with
the whole condition inverted, ``rs_done`` included, hangs eleven of the
twelve runs, because every slot's done bits then clear in each cycle
without a write::

    ERROR: watchdog, nothing completed for 8000 cycles; NoC idle 1; codec waits for R beat 4 of read 29 (half the staging) id 9;

With ``rs_error`` alone, lane 1 clears the flag of every slot that is
neither written nor freed in a cycle, and the freed slot keeps it for one
cycle more. A slot is read again only after the decoder has written it
anew, so a stale flag is never read, and a flag lost early is one that the
slot response already carries (as for mutant 104). This is release 1.0's
mutant 93 in one lane. The mutant is equivalent, and its copy passes all
twelve runs.

Mutant 91, lane 3's selection-queue pop
---------------------------------------

Mutant 91 pops lane 3's selection queue on ``pack_first_2`` alone, without
``pack_landing_2``. Both are ``pack_read`` two registers later, and the
first one also needs beat 0, so outside a reset the first implies the
second. Only the landing registers are reset. The two can differ only in
the first two cycles after a reset edge that met pass 3 reading beat 0. If
the reset still holds at the third edge, the extra pop acts on the queue
pointers, the count and ``pack_valid`` while they are held in reset, and
the pass 3 registers that it loads are loaded again by the next real pop
before ``pack_valid`` rises. The interface asks for ``rst_n`` to be held
for at least four cycles, and the synchronizer keeps the lane's reset one
edge longer, so the lane always sees at least five reset edges. The mutant
is therefore equivalent for every reset that the interface allows. A core
reset of one or two edges, which it does not allow, would underflow the
queue count; we did not simulate one. A copy of the real RTL with a
monitor on lane 3 never saw ``pack_first_2`` without ``pack_landing_2`` in
the core_reset, ring_reset and both_reset runs, and the hand-made copy
passes all twelve runs.

Mutant 5, lane 0's count of staged blocks
-----------------------------------------

Mutant 5 holds bit 1 of lane 0's count of staged blocks at 1. The count
then never reads 16, so lane 0 would take a 17th block over one that pass
3 has not yet read. That needs 16 blocks waiting in lane 0, which the top
cannot send. Blocks go to the lanes strictly in turn, and the payload
writer takes encoded blocks in the same turn. While lane 0's oldest staged
block waits for pass 3, every block sent after it, to any lane, therefore
still holds its conflict-table entry, which it gives back only at its
header write's B. Sixteen blocks in lane 0 would hold 15 x 4 + 1 = 61
write entries, and above two lanes the writes are capped at 46. A copy of
the real RTL with a monitor on every lane saw at most 5 staged blocks in
the workload and single_blocks runs and 6 in hazards, whose held NoC AW
and W stop the writes. The mutant is equivalent at the four-lane top, and
its copy passes all twelve runs.

With the new rounds, ``tb/run.sh`` on a shared machine took these times
(seconds, all runs together, the figures unchanged). Release 1.0's bench
still prints 4.000, 3.992 and 18, and the four-lane bench 3.680, 3.296 and
18.

==============  ======  =====  =================
Bench           Before  After  Of which hazards
==============  ======  =====  =================
release 1.0     4.1     4.6    0.6 to 1.2
four lanes      13.6    19.1   3.6 to 7.2
==============  ======  =====  =================

The four-lane vectors run, which did not change, went from 3.0 to 4.8 s
between the two timings, so part of the rise is the machine's load.

Survivors 6 and 24 of sign-off run TS4
======================================

Sign-off run TS4 on commit 727f5dc drew the same thirty mutants. Two of its
survivors now have checks that catch them.

===  =========================  =============================================
No.  Place                      Change
===  =========================  =============================================
6    ``header_cache.sv``, 1154  bit 0 of ``fill_slot_q`` stuck at 0 in slot
                                3's compare ``fill_slot_q == FILL_WIDTH'(i)``,
                                where an enable marks the fills in flight
                                stale
24   ``reset_sync.sv``, 24      ``!rst_n_in`` stuck at 1 in
                                ``u_ring_reset_sync``, so test mode holds the
                                ring domain in reset
===  =========================  =============================================

Mutant 6, slot 3's stale mark
-----------------------------

The stale mark on line 1154 is one compare for each of the four fill
slots, and the draw took the one for slot 3 (Yosys's ``$eq`` of
``fill_slot_q`` with the constant 3, in the netlist that the mutants check
elaborates). With bit 0 stuck at 0 that compare never holds, so a fill of
slot 3 that leaves in the enable's cycle is not marked stale. It is
installed once the walk is over, and the next read of its group hits
instead of fetching the group again. The other three slots behave as
before.

The rounds of the section above still meet the enable's cycle on the RTL
of 727f5dc. Prints from the header cache in the hazards run show the
enable reaching the cache 45 cycles after the ring edge that starts it, in
every round, and slot 1's fill leaving 42 + r cycles after that edge in
round r. Slot 1 therefore leaves in the enable's cycle in round 3 (cycle
30057), and a copy with all four compares changed still fails there. The
drawn mutant touches slot 3 only, which those rounds never reach.

Above one lane, hazards now runs the seven rounds twice. The first sweep is
the one above, and after the walk it also reads the held group once more.
The second sweep holds slot 3. Three reads of other groups take slots 0 to
2 while the NoC keeps their read data back, two bypass reads fill the AR
slice, and the held group's fill takes slot 3 and waits behind them. The
enable and the single AR then come at the same offsets as in the first
sweep. A fill that leaves in or before the enable's cycle counts as stale,
so its group is fetched again after the walk, and one that leaves later is
installed and hits. Both slots must give the same result in every round,
and the first sweep must have rounds on both sides of the enable's cycle.
A change of the RTL's timing that takes the enable out of the sweep
therefore fails the run rather than leaving the check blind. The NoC IDs
confirm the slots (``C0`` to ``C2`` for the groups ahead, ``C3`` for the
held group). The real RTL prints::

    enable rounds: held group fetched again (F) or hit (h) after the walk: FFFFhhh

Release 1.0's top has two fill slots, so its bench runs the first sweep
only, as before.

Mutant 24, the ring reset in test mode
--------------------------------------

In test mode each reset synchronizer passes its raw reset straight
through. Mutant 24 takes the raw term of the ring synchronizer as 1, so
the ring domain stays in reset for as long as ``test_mode`` is high. The
core reset's check in test mode keeps ``test_mode`` high for only eight
core cycles (5.7 ns), and whether a ring clock edge falls in that window
depends on where the run is by then. In our build of the RTL one does, the
held ring reset clears the descriptors, and a hand-made copy of the mutant
fails the core_reset run::

    ERROR: unexpected bypass AR id 06 addr 1000001400 (cycle 2984)

Sign-off's build runs the mutants on its own netlist of the RTL, with its
own start values. There the core_reset run takes a slightly different
course (3,440 cycles without a mutant, against 3,442 in our build), and
mutant 24 passes it, as it passes ring_reset and both_reset.

The ring_reset run of both benches now ends with a ring reset in test
mode. ``test_mode`` rises, ``ring_rst_n`` is held low for three ring
cycles and released between edges, and a register write (word 1 of
descriptor 0) and its read are sent in the first ring cycles after the
release. Both frames must come back served within 20 ring cycles, the read
with the written value, while test mode still holds. Test mode then falls
once the synchronizer has flushed, and the enables must read zero, because
the reset cleared the descriptors. The mutant holds the ring in reset for
the whole time the frames travel, so this check does not depend on the
phase of the two clocks.

Results
-------

We judged each mutant in two forms. One is a hand-made copy of the RTL
outside the repository, with the one line changed (for mutant 24 in the
ring synchronizer only). The other is the netlist that sign-off's mutants
check simulates, generated from the same draw, with the mutant switched on
by its plusarg and the check's start of all ones. With no mutant on, that
netlist passes all twelve runs of the new bench.

====================  ========================  ==============================
Mutant                Bench of 727f5dc          New bench
====================  ========================  ==============================
6, hand-made copy     hazards passes            hazards fails
6, sign-off netlist   hazards passes            hazards fails
24, hand-made copy    core_reset fails          core_reset and ring_reset fail
24, sign-off netlist  core_reset, ring_reset    ring_reset fails
                      and both_reset pass
====================  ========================  ==============================

On the new bench both forms fail the new checks with these lines::

    ERROR: round 3: the group held in fill slot 3 was a hit after the walk, in slot 1 fetched again (cycle 80773)
    ERROR: 0 of 2 ring frames sent right after a ring reset in test mode came back (cycle 4339)

The real RTL passes all twelve runs of both benches, and the figures are
unchanged. The four-lane bench prints 3.904 encode and 4.000 decode
samples a lane cycle (15.616 and 16.000 for the block), 3.904 and 4.000
(15.712 and 16.000) for single blocks, and a latency of 18 cycles (17 for
the 16-block burst). Release 1.0's bench prints 4.000, 3.992, 18 and 17.
``tb/run.sh`` took these times on a shared machine, in seconds for all
twelve runs, with the two runs that changed:

============  ======  =====  ==========  ==========
Bench         Before  After  hazards     ring_reset
============  ======  =====  ==========  ==========
release 1.0   2.7     2.4    0.7, 0.7    0.1, 0.1
four lanes    10.4    11.4   3.7, 4.6    0.2, 0.2
============  ======  =====  ==========  ==========

The new rounds add 35,021 cycles (25 us) to the four-lane hazards run,
which now simulates 123,518 cycles. Release 1.0's hazards run is cycle for
cycle the same (59,936 cycles). The ring reset in test mode adds 296 cycles
to the four-lane ring_reset run and 294 to release 1.0's.

The slot 3 sweep keeps its slots at ``+noc_latency=0`` as well and gives
the same pattern there. The slot 1 sweep still reports its 14 slot errors
at that latency ("round 0: the held group was not fetched by fill slot 1"
and the like), as it did before.

Not checked
===========

A build of the bench with ``--assert``, by the simulator with Verilator's
semantics, passed every run. (The simulator compiles the RTL's immediate
assertions, which are all its assertions, without ``--assert`` too, so
the sign-off build checks them as well.) The netlists were not simulated (sign-off's gatesim check). Coverage
at the top, as the same CI run's bench check measured it, stays at 100% of
2,270 lines and 1,003 of 1,004 branches, and at the lane at 100% of 857
lines and 322 branches.

Sign-off's mutants check was run on the new bench afterwards, by the CI
run on a clean clone of e0b41df (``make ci``, the four-lane bench check):
it caught 30 of 30 (two more proved equivalent) and 17 of 20 in control,
with 91, 99 and 104 surviving in control as in TS4. When the new checks
were made, the check's netlist was built here by ``tb/run.sh`` with the
check's start values rather than by the check, and only mutants 6 and 24
were switched on (6 in hazards, 24 in core_reset, ring_reset and
both_reset). The hand-made copy of mutant 6 ran only the hazards run on
either bench. Other NoC latencies than 0 and the default were not tried.

On commit 6d09333 the four-lane bench was run only as the sign-off check's
own bench runs before its mutants (all twelve pass), not by ``tb/run.sh``,
and the lane's check was not run again on it. Release 1.0's bench was not
run on these commits, because its build did not finish in the time we had,
although it shares the vectors run and the new cases. The hand-made copies of the
prefix-finder faults were built against the vectors of b2002e8, and the
fault of the top's mutant 0 was checked only as sign-off's own mutant. Other commits to the top's RTL landed while
these runs were made (the scan wiring and the write arbiter's drain ready,
commit d572b5a), and runs 8 to 10 include them.

========================================================
Budget code 3, four-lane rates and the NoC side's resets
========================================================

Six faults were found on commit 6c22a7c: the encoder took budget code 3 as
448 bits, the four-lane top encoded below 3.8 samples a lane cycle at 256
bits, ``pepino_rfc`` with four flat lanes decoded 3.35, a request queued in
a NoC slice (and a queued W beat's strobes) left after a core reset, the
core reset's asynchronous assertion reached running NoC-side flops through
gates, and an overlap of the two resets reset the NoC side while the NoC
still owed responses. This record gives the mends, the tests that show
them, and the layouts built on the mended RTL. All runs were made on this
machine at the thread counts that the Makefile pins.

Mends
=====

The encoder's entry now maps budget code 3 to 2 (``lane_encoder``), where
the budget enters the lane's encoder, so passes 2 and 3 and the packer see
384 bits as the decoder does. The conflict table applies the reads' share
in every cycle, not only in a cycle in which a write waits at its insert
port, and the flat lanes above one lane get ``HOLD_WRITES`` of 2 as
``pepino_lane`` has it.

The NoC side now takes the core reset only through a two-flop synchronizer
in ``clk``, so it acts at the second edge after ``rst_n`` falls. Once it
absorbs, the AW and AR slices drop the request waiting in their second
entry, the W order is pushed only as an AW enters the slice's output
register, the guard counts requests at their port handshake, and the W
slice loads a waiting beat with zero strobes at the edge where the strobe
clear starts. The NoC side is reset only after both resets, each
synchronized into ``clk``, have been held together for 1,024 cycles, by a
register that a counter without a reset sets. The functional constraints
bound ``rst_n`` by four core periods only to the registers that the core
reset clears, and the crossing entries of scheme ``other`` from ``rst_n``
name the same registers.

The first release layout on the mended RTL (run 37 below) missed setup by
61.6 ps at SS. A repeat of the flow on 6c22a7c (run 36) met by 18.3 ps, so
the RTL was the cause. Synthesis does not take the case analysis of
``test_mode``, and it timed ``ring_rst_n`` from its 4 ns input budget
through the test-mode terms into the NoC slices and into the ring reset's
new synchronizer as paths of one ``clk`` cycle. They were 185 to 365 ps out
of its reach, and it relaxed the whole clock around them. The NoC side's
synchronizers now take the reset synchronizers' second flops, and the NoC
side's reset is its register alone, a scan flop. In functional mode
nothing changed, and run 38 met.

=======================================  =========  =========  =========
Synthesis of release 1.0                 6c22a7c    run 37     run 38
=======================================  =========  =========  =========
Clock missed by, estimate (ps)           150        702        248
Latest path                              AR slice   read       lane
                                         to range   split's    encoder
                                         table      header
                                                    address
Cells                                    105,235    105,964    105,734
=======================================  =========  =========  =========

Tests
=====

Each test below was run on the RTL of 6c22a7c and on the mended RTL, with
the same bench.

==========================  =====================================  ==============================  ==========
Test                        On 6c22a7c                             Mended                          Where
==========================  =====================================  ==============================  ==========
Budget code 3 block         header 7552 for 6d43, read SLVERR      header 6d43, 48 bytes, OKAY     ``vectors``
                            zeros (both benches)                   (both benches)                  run
Four-lane rates at 256      encode 3.744 (10-bit, second case of   4.000 and 4.000                 ``workload``
bits                        the run)                                                               run, x4
Reads' share                read took entry 15 beyond a share of   passes                          table unit
                            8 with no write waiting                                                bench
Four flat lanes, 320 bits   decode 3.264 and 3.328                 3.904 encode, 4.000 decode      ``make
                                                                                                   flat-lanes``
Queued AW or AR at a core   AW 0x81 and AR 0x80 left after the     passes                          ``core_reset``
reset (port monitor)        take while the port drained                                            runs
W beat after a cleared      waiting beat left with WSTRB ffffffff  passes                          W slice
header beat                                                                                        unit bench
Core reset with skewed      guard holds one read with none due,    passes (seeds 1 and 2)          NoC side
arrival (four states)       no request leaves again                                                unit bench
Overlap of the two resets   stale codec R and a read-split         passes, both orders             ``ring_reset``
                            completion error                                                       runs
Both resets in traffic      m_axi_w and m_axi_aw VALID fell        passes                          ``core_reset``,
                            before READY                                                           ``both_reset``
==========================  =====================================  ==============================  ==========

The four-lane rates with the mended conflict table, from the ``workload``
run's rate options (``+rate_budget``, ``+rate_depth``, ``+rate_blocks``) at
a NoC latency of 40 cycles, slowest lane and whole block, encode / decode:

====  =====  ======  ===============  ================
Bits  Depth  Bursts  Lane             Block
====  =====  ======  ===============  ================
256   8      four    4.000 / 4.000    16.000 / 16.000
256   8      single  4.000 / 4.000    16.000 / 16.000
256   10     four    4.000 / 4.000    16.000 / 16.000
256   10     single  4.000 / 4.000    16.000 / 16.000
320   8      four    3.920 / 4.000    15.696 / 16.000
320   8      single  3.920 / 4.000    15.712 / 16.000
320   10     four    3.904 / 4.000    15.648 / 16.000
320   10     single  3.920 / 4.000    15.696 / 16.000
384   8      four    3.920 / 3.984    15.680 / 15.964
384   8      single  3.936 / 4.000    15.744 / 16.000
384   10     four    3.920 / 4.000    15.712 / 16.000
384   10     single  3.920 / 4.000    15.728 / 16.000
====  =====  ======  ===============  ================

These were made on commit f67d651 (the conflict table's mend and its
bench), before the reset mends were merged. On commit 1ac78da sign-off's
bench check of release 1.0 passed its twelve runs, coverage and mutants
(survivor 93 in control), with 4.000 encode, 3.992 decode and 18 cycles.

Mutant 7 of the four-lane top (the write tracker's ``id_q[e] ==
bypass_id`` stuck at 0 for entry 25, so that entry never matches a bypass
B) survived the bench on 1ac78da, since no run put a bypass write into
that entry. The ``bypass`` run now ends with one bypass write more than the
tracker has entries (commit c8a59b3). Hand-made copies of the tracker,
built without assertions so that only the bench could catch them, each
failed the ``bypass`` run on its watchdog: at four lanes the copy of
mutant 7 stopped at the new writes ("codec waits for B of write 142
(tracker entry pass 28)"), and at one lane a copy whose entry 9 never
matches stopped at an earlier write. With assertions, the one-lane copy
stopped on the tracker's own assertion of a bypass B with no outstanding
write. The unchanged tracker passes the run at one and four lanes.

Layouts
=======

=====  ============  ========  =========  =====  =====  =======  ===========
Run    Commit        WNS (ps)  Hold (ps)  Ovfl   SLVT   Cells    Route gates
=====  ============  ========  =========  =====  =====  =======  ===========
36     6c22a7c       +18.3     +9.6       2      10.0%  120,336  pass
37     a17fbfd       -61.6     +10.2      3      7.1%   121,848  setup fails
38     1ac78da       +23.7     +8.1       3      10.2%  121,180  pass
39     ef25474       +23.3     +8.6       2      9.8%   121,355  pass
L6     a17fbfd       +12.1     +7.4       29     17.3%  49,429   pass
T13    1ac78da       +9.6      +8.9       248    18.4%  151,676  pass
=====  ============  ========  =========  =====  =====  =======  ===========

WNS and hold are the flows' own figures after extraction, at SS and FF.
The route gates (``make check-route``) read +23.8 ps and +7.5 ps on run
38, +12.0 and +6.5 ps on L6, and +9.8 and +8.5 ps on T13, with no router
violation, and the routed netlists of L6 and T13 were proved equal to the
RTL. The lane's design files did not change between a17fbfd and 1ac78da,
so T13 read L6's views. Every overflowed gcell edge still had free tracks.

Run 39 is run 38's flow from the hold stage on, with scan shift as a
second mode of the hold repair (commit ef25474, RTL of 1ac78da): the
functional constraints hold ``scan_en`` at 0, so the flow never repaired
hold from the scan inputs to the chains' first flops, which sign-off
times in shift mode. The stage added 3,070 hold buffers against run 38's
2,540 and read a worst shift-mode hold of +10.0 ps after its repair. The
route gates read +23.7 ps and +7.6 ps.

Sign-off
========

The whole run S6 (``make signoff``, commit 1ac78da's layout, run 38) was
started with the crossing entries of 761683f. Its crossing check failed two
items: the new synchroniser entry named ``rst_n`` and ``ring_rst_n``, which
match no crossing, and by naming ``ring_rst_n`` it made the check take that
input as asynchronous, so 1,718 crossings from it into the ring node were
unlisted. The entry from ``rst_n`` of scheme ``other`` matched 896
crossings, all into the registers that the core reset clears, and none on
the NoC side. With the entries of 2c7497d, partial runs of the crossing
check alone passed 10 of 10 items on run 38 and 11 of 11 on T13::

    PASS  crossings    10 of 10 items passed, 218 s
    PASS  crossings    11 of 11 items passed, 243 s

S6's slack check failed three items, shift-mode hold at SS, TT and FF on
one endpoint (``scan_in[15]`` to ``u_ring_node.in_data_q[0]``'s scan
input, -11.5, -16.5 and -20.4 ps), where the ring node's input register
heads chain 15 with no hold buffer before it. Run 39 mends it in the flow.

S6's gate-level simulation failed all 24 items from its random starts,
each with ``noc payload AR id 93: burst 1 lock 1 cache 1 prot 7 qos c``
at cycle 1, and with ring frames judged before the first ring reset: the
NoC side keeps its random power-up state until both resets have been held
for 1,024 cycles, and the bench's NoC model took requests from the first
cycle. The bench now holds the NoC model's READY outputs low until the
NoC side has been reset, and judges the ring port only after the ring
reset (commit a455128). All 48 gate-level runs (12 runs, from all ones
and three random starts) then passed on run 38's routed netlist, in
sign-off's own gate-level build with the new bench. S6's DRC, mutants and
remaining checks had not ended when the session's time ran out, and S6
has no verdict line.

Sign-off's slack check alone passed on run 39 (42 of 42 items: setup
+30.7 ps at SS, shift-mode hold +2.6 ps at FF on the same endpoint), on
lane run L6 (36 of 36) and on top run T13 (42 of 42, setup +12.8 ps, hold
+8.7 ps), so the lane and the top need no change for shift mode.

Run S7
------

S7 was the whole run ``make signoff`` (``-j 4``, ``--record``) in a
checkout of commit c8a59b3, on layout run 39 in its build folder, with
sign-off's output folder empty at the start. Sign-off took 133 minutes,
most of them in the exception audit at SS, and ended::

    PASS  crossings    10 of 10 items passed, 292 s
    PASS  slack        42 of 42 items passed, 2781 s
    PASS  bench        16 of 16 items passed, 2867 s
    PASS  coverage     5 of 5 items passed, 3150 s
    PASS  gatesim      24 of 24 items passed, 4739 s
    PASS  drc          3 of 3 items passed, 5368 s
    PASS  mutants      2 of 2 items passed, 5855 s
    PASS  exceptions   3 of 3 items passed, 7987 s
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS pepino_rfc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Its figures: setup +30.7 ps at SS (a lane decoder path), hold +7.5 ps at
FF in ``func`` and +2.6 ps at FF in ``shift`` (``scan_in[15]`` to the ring
node's first scan flop, +15.1 ps at TT), static drop 1.64% on VDD and
1.46% on VSS, 130.4 mW at TT, 105,724 synthesized cells, 22 exceptions on
9,075 endpoints (23 on 31,918 in S5, before the ``rst_n`` bound was narrowed to the registers that the core reset clears), coverage
99.41% of lines and 99.59% of branches, mutants 30 of 30 and 19 of 20 in
control (survivor 93, as before), encode 4.000 and decode 3.992 samples a
lane cycle, latency 18 cycles. The crossing check counted 896 crossings
from ``rst_n``, all into the registers that the core reset clears, and
1,718 from ``ring_rst_n`` into the ring node. The figures are in
``runs/signoff.csv``.

The project's own checks then ran in the same ``make signoff`` and all
passed: the route gates (setup +23.7 ps at SS, hold +7.6 ps at FF), the
cell audit (no instance off the list, SLVT 9.80% of 121,355 instances),
utilization 61.92%, the clock check (``clk`` skew 20.1 ps at SS and 16.5
ps at FF), the outline, scan shift through all 16 chains, the four-state
reset check with inputs at zero and at X, and the equivalence check, which
proved the routed netlist equal to the RTL in functional mode.

Lane and top
------------

The lane's whole run LS5 on L6 gave ``SIGNOFF PASS pepino_lane: 27
passed`` (``pepino_lane_signoff.rst``). The top's whole run on T13 has not
been made. Partial runs of sign-off on T13 (``--only``, beside LS5 and a
CI run) passed slack, gate-level simulation (24 of 24 items from random
starts), rtl, electrical, crossings, size, structure, placement,
equivalence, grid, LVS, parasitics, corners, power, IR and macros; DRC,
routing, clocks, levels, sdc, constrained and exceptions had not ended
when they were stopped. A CI run on a clean clone of 857268b rebuilt L6
and T13 byte for byte, and its bench checks passed for both levels, with
mutant 7 of the top caught.

Not run or open
===============

- Sign-off's whole runs on these layouts are recorded in the README as
  they were made; those not made are open there.
- The test of the W beat after the header beat fails on 6c22a7c only in
  the W slice's unit bench. At the top the leaked beat goes out at or
  before the take cycle, where the mended rule allows it, so the top-level
  runs fail on 6c22a7c through the queued-request and both-reset checks.
- The four-lane rate check fails on 6c22a7c only as the second case of the
  ``workload`` run (3.744). Run alone, every case reaches 3.856 or more on
  6c22a7c. The share check of the table's unit bench does not depend on
  what ran before.
- The skewed-arrival test runs only in the four-state simulator, since in
  Verilator a forced port keeps its first value.
- The mended NoC side adds a path from ``m_axi_awready`` to the W order's
  write enable. It met timing in runs 38 and T13.
- The conflict table's unit bench still exits non-zero on its older
  reused-entry check, on 6c22a7c and on the mended RTL alike.
- The four-lane bench's runs took 33 to 37 s together under load, near
  the 40 s that sign-off allows.

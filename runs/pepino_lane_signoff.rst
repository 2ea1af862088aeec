=========================
Lane block: sign-off runs
=========================

Sign-off run LS1 was the first whole run of the lane block
(``signoff run signoff/pepino_lane.toml -j 4``, 47 minutes), on lane layout
run L4 (commit ba4f654, final stage). The lane's RTL and layout were those
of that commit. Its bench is the four-lane top's bench with the lane in
place, and the top's RTL around it was the working tree of the time, which
held the first, uncommitted form of the top's four-lane changes (the
conflict table's write cap, the scaled sequencer and write tracker). The
verdict::

    SIGNOFF FAIL pepino_lane (not signed off): 24 passed; failed: mutants, gatesim, slack, record

Passed
======

Structure, placement, grid, LVS, electrical, parasitics, corners, macros,
equivalence, crossings, power, RTL pairing, the constraint checks, routing,
the bench (15 of 15), coverage (100% of lines and branches at the lane),
static drop and DRC.

==========================  ==============================  ==================
Figure                      Value                           Bar
==========================  ==============================  ==================
Setup, func, SS             +18.7 ps                        >= 0
Hold, func, FF              +9.0 ps                         >= 0
Static drop                 0.59% (4.1 mV)                  lane's 1.0%
DRC                         0 on the sampled windows        clean
Clock latency and skew      174 ps, 14.5 ps                 \-
Port skew                   6.9 ps                          \-
Power at TT                 40.7 mW (tile buffers est.)     \-
==========================  ==============================  ==================

Failed
======

- **slack.** Hold in scan shift missed by 0.8 ps at SS, 5.4 ps at TT and
  8.9 ps at FF, at 356 endpoints at FF, all from ``dec_data`` inputs into
  the payload buffer::

      fail hold/shift/FF: -0.008939 ns (at least 0), dec_data[74] to u_lane.payload_entry[1][74]$_DFFE_PP_/D; 356 of 18275 endpoints miss

  The shift constraints let the functional inputs arrive at 0 ps, while
  the functional ones count from 20 ps, because a flop of the top launches
  every such input. That holds in shift as well, so the shift constraints
  and the lane's sign-off configuration now give the functional inputs the
  same 20 ps floor and keep 0 ps for the scan ports. The flat timing check
  across both levels had already read +3.8 ps of hold at FF in shift on the
  same layouts.
- **gatesim.** Every run failed on the synthesized netlist from a random
  start, on an assertion of the uncommitted conflict-table write cap in
  the top's RTL (``write count differs from the write entries``), before
  reset had acted. The lane's own netlist was not at fault. The assertion
  must hold off while the table is in reset.
- **mutants.** 25 of 30 caught, against 26. The survivors are in the
  lane's decoder (``wr_error`` stuck at 0, three in the prefix finder's
  run and start terms, and the context swap). They need bench cases, at
  the top.
- **record.** The lane's figures are not in ``runs/signoff.csv`` yet; a
  run with ``--record`` writes them.

The bench figures of this run came from the uncommitted top RTL and are
not quoted as the four-lane block's.

Run LS2
=======

Sign-off run LS2 was the lane's second whole run (``signoff run
signoff/pepino_lane.toml -j 6 --record``, 51 minutes), from a clean clone of
commit b2002e8 with the lane's build copied in. The layout is still run L4,
whose stages the flow found up to date, and the top's RTL around the lane
is committed: the write cap with its count checked only when it moves
(26e09e2), the lane chains wired at the top (d572b5a) and the bench's new
decode vectors (b2002e8). The verdict::

    SIGNOFF FAIL pepino_lane (not signed off): 25 passed; failed: mutants, record; open: gatesim

========  ======================================  =======================================
Check     LS1                                     LS2
========  ======================================  =======================================
slack     hold in shift -8.9 ps at FF             passes, with the 20 ps input floor
mutants   25 of 30, 19 of 20 in control           28 of 30 (one more proved equivalent),
                                                  19 of 20 in control
gatesim   every run, from every start             from random start seed3 only
record    not written                             23 figures written
========  ======================================  =======================================

The mutants and record checks failed only on the pending rows that LS1
had left, since nothing failed under them (``fail pending/*: nothing fails
under the pending row``). Both rows are gone. The survivors are mutants 0
(``wr_error`` stuck at 0) and 26 (the context swap stuck at 1) in the whole
draw and 100 (``ctx_wanting[1]`` stuck at 0) in control.

Gate-level simulation now fails only from one of its three random starts.
With seed 3 every test stops at time 0 on an assertion of the conflict
table in the top's RTL around the lane::

    [0] %Error: conflict_table.sv:315: Assertion failed in pepino_rfc_x4_tb.dut.u_rfc.u_header_cache.u_table.unnamedblk10: conflict_table: retirement of the wrong kind of entry

The runs from zeros, from ones and from the other two seeds pass every
test. The assertion reads the table's random state before the first reset
has reached it, as the count check did in LS1. The lane's own netlist is
not at fault. The bench is to hold the design's assertions off until the
core reset has been applied, which covers every module at once, and the row
``pepino_lane:gatesim`` stays in ``signoff/pending`` until a whole lane run
passes.

The figures of this run (power 40.7 mW, setup +18.7 ps, hold +9.0 ps,
42,232 synthesized cells) are those of LS1. The bench figures in the record
are the four-lane block's, since the lane is tested where it stands.

Run LS3
=======

Sign-off run LS3 was the lane's third whole run, ``make DESIGN=pepino_lane
signoff-level SIGNOFF_FLAGS=--record`` (``-j 4``, 38 minutes), on a clean
clone of commit 111016e whose build folder started empty. The flow rebuilt
the lane at four threads to the same figures as run L4 (setup +18.2 ps at
SS, hold +9.9 ps at FF, 191 hold buffers), and the run judged that layout.
It is the first whole lane run since the bench holds the design's
assertions off until the power-on reset has reached its registers
(bf8f355). The verdict::

    SIGNOFF PASS pepino_lane: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Gate-level simulation passed 24 of 24 items, the random starts included,
which closes the one check that LS2 left open. Every other figure equals
LS2's, and the record that the run wrote is the committed one.

=========================  ================================
Figure                     LS3
=========================  ================================
Setup, func, SS            +18.7 ps
Hold, func, FF             +9.0 ps
Static drop                0.59% (4.1 mV)
Power at TT                40.7 mW (tile buffers estimated)
Mutants                    28 of 30, 19 of 20 in control
Lines and branches         100% and 100%
DRC                        0 on 36 sampled windows of 168
Synthesized, placed        42,232 cells, 47,032 instances
=========================  ================================

The survivors are those of LS2 (mutants 0 and 26, and 100 in control).
The route gates and the equivalence check, which the same target runs
after sign-off, passed too (setup +18.0 ps at SS, hold +8.1 ps at FF).

Run LS4
=======

Sign-off run LS4 is the lane's fourth whole run, ``make DESIGN=pepino_lane
signoff-level SIGNOFF_FLAGS=--record`` (``-j 4``, 37 minutes for the
checks), on a clean clone of commit 727f5dc, whose build folder started empty.
It judges layout run L5, the lane with two hold registers for decoder
writes. The verdict::

    SIGNOFF PASS pepino_lane: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

=========================  ================================  ================================
Figure                     LS3                               LS4
=========================  ================================  ================================
Setup, func, SS            +18.7 ps                          +4.7 ps
Hold, func, FF             +9.0 ps                           +5.3 ps
Static drop                0.59% (4.1 mV)                    0.63% (4.4 mV)
Power at TT                40.7 mW (tile buffers estimated)  42.5 mW (tile buffers estimated)
Mutants                    28 of 30, 19 of 20 in control     28 of 30, 19 of 20 in control
Lines and branches         100% and 100%                     100% and 100%
DRC                        0 on 36 sampled windows of 168    0 on 36 sampled windows of 168
Synthesized, placed        42,232 cells, 47,032 instances    44,500 cells, 48,808 instances
Bench, a lane              3.680 encode, 3.296 decode        3.904 encode, 4.000 decode
=========================  ================================  ================================

The survivors are those of LS3 (mutants 0 and 26, and 100 in control). The
route gates (setup +4.0 ps at SS, hold +5.5 ps at FF) and the equivalence
check, which the same target runs after sign-off, passed too. The record
that the run wrote is the committed one.


Run LS5
=======

Sign-off run LS5 is the lane's fifth whole run, ``make DESIGN=pepino_lane
signoff`` (``-j 4``, ``--record``, 60 minutes for the checks beside other
runs), in a checkout of commit 857268b, on lane run L6 in its build folder
(``resets_and_rates.rst``), with sign-off's output folder empty at the
start. The lane's design files are those of 1ac78da; the bench is that of
c8a59b3 (the NoC model and ring monitor held until the resets act, and the
bypass run's writes through every tracker entry). The verdict::

    SIGNOFF PASS pepino_lane: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

=========================  ================================  ================================
Figure                     LS4                               LS5
=========================  ================================  ================================
Setup, func, SS            +4.7 ps                           +10.1 ps
Hold, func, FF             +5.3 ps                           +7.4 ps (shift mode the same)
Static drop                0.63% (4.4 mV)                    0.71% on VSS (5.0 mV)
Power at TT                42.5 mW (tile buffers estimated)  43.1 mW (tile buffers estimated)
Mutants                    28 of 30, 19 of 20 in control     28 of 30, 19 of 20 in control
Lines and branches         100% and 100%                     100% and 100%
Synthesized cells          44,500                            44,658
Bench, a lane              3.904 encode, 4.000 decode        3.904 encode, 4.000 decode
=========================  ================================  ================================

The survivors are those of LS4 (mutants 0 and 26, and 100 in control).
Gate-level simulation passed 24 of 24 items from its random starts. The
route gates (setup +12.0 ps at SS, hold +6.5 ps at FF) and the
equivalence check, which the same target runs after sign-off, passed too.
The record that the run wrote is the committed one.

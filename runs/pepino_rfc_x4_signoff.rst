============================
Four-lane top: sign-off runs
============================

Sign-off run TS1 was the first whole run of the top
(``signoff run signoff/pepino_rfc_x4.toml -j 4``), on top layout run T4 and
the views of lane layout run L4, from a clean clone of commit ecbfc1d with
those layouts copied into its build folder. Its RTL is the released top
logic at four lanes (commit 708a5be), without the four-lane changes of
commit c152b7a, because T4 was built from it. The lanes were judged by
their Liberty views as given, as sign-off times a hardened block.

Results
=======

Checks that passed: lock, size, design, structure, placement, grid, LVS,
parasitics, electrical, corners, power, macros, coverage, the bench (16 of
16 items), gate-level simulation (24 of 24 items) and routing. Power counts each lane with the 40.74 mW of its own run
LS1, and the header memories at their typical views plus 2.5 mW each, so
it is an estimate.

Checks that failed:

- **crossings**, 7 of 8 items: 48 crossings had no entry. ``ring_rst_n``
  reaches the NoC-side registers and the lanes' ``dec_data_valid`` through
  the guard reset, and the top's ``scan_in`` ports reach the lanes' scan
  inputs, which the layout joins to them::

      fail unlisted/func: 48 crossings with no [[crossing]] entry: ring_rst_n (asynchronous) to u_rfc.u_header_cache.payload_beats_q[3][2] (clk), scan_in[15] (asynchronous) to u_rfc.gen_lane_block[3].u_lane.scan_in[3] (clk)

  The top's configuration now lists both with their reasons (commit
  7b0ac7d), and the crossings check alone then passed on the same layout.
- **equiv** and **rtl**, macros: 16 of 2,728 macro inputs differ, the
  lanes' ``scan_in`` pins, which the RTL ties low and the layout's scan step
  joins to the top's ports. The rtl check also left 7 of 21,867 registers
  undecided beside them (``hdr_out_entry_q`` of the response router and
  ring node outputs). Wiring the lane chains in the RTL removes the
  difference. The project's own equivalence check, with ``scan_in`` held at
  0, proves the routed netlist equal to the RTL.
- **slack**, 41 of 42 items: setup in func at SS missed by 31.8 ps at 13
  endpoints::

      fail setup/func/SS: -0.031807 ns (at least 0), u_rfc.gen_lane_block[3].u_lane/enc_out_last to u_rfc.gen_lane_block[2].u_lane/enc_out_ready; 13 of 45816 endpoints miss

  This is the path that the flow's route gate reported at -30.0 ps.
- **ir**, 1 of 2 items: the static drop on VSS is 2.05% against the top's
  share of 2.0%::

      fail drop/VSS: 2.0474 % (at most 2), 14.3 mV at u_rfc.gen_lane_block[3].u_lane (342.846, 64.149)

Each miss stands in ``signoff/pending``.

Not finished
============

The run was stopped after 2 hours 7 minutes, before these checks had
reported: DRC (its deck was on the last of its 80 windows), mutants, the
four constraint checks (exceptions, clocks, constrained and sdc, whose
timing audits at SS had run 90 minutes), levels, goals and record. They
are not judged here. Levels and goals would fail, since the lane's run LS1
failed and the bench's throughput misses its goals (``signoff/pending``),
and record would fail because the top's figures are not recorded yet. The
run therefore has no verdict line.

Run TS2
=======

Sign-off run TS2 (``signoff run signoff/pepino_rfc_x4.toml -j 8 --record``)
judged top layout run T9 (the RTL of d572b5a, with the lane chains wired,
and the flow of 97b32c2) and the views of lane layout run L4, from a clean
clone of commit a31ee13 with those layouts and lane run LS2's report copied
into its build folder. The machine was shut down while the run was still
going (its DRC check alone had taken 6,458 s), before the report was
written, so the run has no verdict line and no report file. The lines below
are those that its console had printed by then.

================  =========  ===========================================================
Check             Items      Result
================  =========  ===========================================================
equiv             6 of 6     pass, with the lanes' scan pins compared
crossings         10 of 10   pass
bench             16 of 16   pass
coverage          4 of 4     pass
rtl               6 of 6     pass
gatesim           24 of 24   pass
lvs               7 of 7     pass
electrical        13 of 13   pass
corners           17 of 17   pass
macros            15 of 15   pass
power             4 of 4     pass, each lane at LS2's 40.74 mW
ir                2 of 2     VDD 1.43% (9.98 mV), VSS 1.50% (10.5 mV), against 2.0%
mutants           2 of 2     pass; survivors 5 and 6, and 91 and 99 in the control draw
drc               3 of 3     pass on 233 windows, in 6,458 s
slack             41 of 42   setup in func at SS -25.0 ps, 83 of 50,860 endpoints
================  =========  ===========================================================

Lock, design, size, structure, placement, grid and parasitics passed too.
The one slack miss was setup in func at SS, -25.0 ps at 83 of 50,860
endpoints, with the worst path from ``u_rfc.u_core_reset_sync.sync_q1`` to
lane 3's ``dec_data_valid`` pin.

The wiring of the lane chains in the RTL cleared TS1's equivalence and rtl
misses, the two new configuration entries cleared crossings, and with the
grid changes of 5ebcf32, 69f6b4d and 97b32c2 the drop on VSS fell from 2.05%
to 1.50%. TS1's setup miss on the write arbiter's drain is gone, and the
worst path is now the core reset into lane 3's ``dec_data_valid``, beside
the ``dec_data`` crossings that the flow's route gate reports.

Not judged: routing, exceptions, clocks, constrained, sdc (their timing
audits in func and shift at SS had run over 70 minutes), levels, goals,
faults and record. Levels would have failed, since LS2 failed, and goals,
since the bench's throughput misses its goals.

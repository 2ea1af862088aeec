=========================
Whole sign-off, first run
=========================

The first whole ``signoff run signoff/pepino_rfc.toml -j 4`` judged a copy
of layout run 25 (``-D results=`` a copy of its synthesized netlist, final
DEF and GDS), with the RTL and bench of the checkout at the time. It took
about two hours on this machine and stayed within its memory at four jobs
(about 35 GB in use at the peak, with other work running).

These checks passed: lock, design, size, structure, grid, crossings (after
the crossings were listed, ``signoff/pepino_rfc.toml``), placement, LVS,
equiv, parasitics, corners, power, macros, IR drop, routing, bench,
coverage and gatesim. Antenna was not applicable (the kit has no antenna
rules). Some figures::

    PASS  equiv        6 of 6 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  coverage     3 of 3 items passed
    VDD  Worstcase IR drop: 1.41e-02 V   Percentage drop : 2.01 %
    VSS  Worstcase IR drop: 1.74e-02 V   Percentage drop : 2.49 %
    func SS setup slack 0.0754 ns, func FF hold slack 0.0064 ns

Four checks failed, each with its cause and what followed:

- electrical, ``port_buffers``: 311 ports met logic with no buffer between,
  such as ``m_axi_arvalid`` (a VALID gated by the reset) and
  ``m_axi_bresp[0]`` (straight into a slice register). Placement now
  buffers every port that switches (layout run 27).
- slack, removal in mode ``shift`` at SS, TT and FF (-37.1, -26.5 and
  -22.5 ps): ``rst_n`` to the set pins of the core reset synchronizer. In
  scan shift ``test_mode`` selects the raw reset around the synchronizer,
  so its flops feed nothing; the shift SDC now takes those pins off the
  removal check, with that reason beside it.
- rtl, registers and macros: 225 registers and 164 memory inputs were not
  proved equal to the RTL register by register. Synthesis names the bits of
  an array of vectors by their declared indices (``fill_group_q[0][39:5]``)
  where the comparison numbers them from zero, and it simplifies some
  next-state logic by conditions that hold from reset on. The project's
  equivalence check proves the routed netlist equal to the RTL from reset,
  so these registers are listed under ``[[retimed]]`` and rest on the
  comparison's random runs.
- drc: 127 ``M6.W.2`` markers (M6 at most 0.64 um wide across its
  direction) on the M6 pads of the stacked vias from the M5 straps to the
  1.6 um M8 straps, and 2 ``V0.M1.AUX.3`` markers inside standard cells
  where the router's M1 meets a cell's V0 (at 164.13, 82.22 and 131.52,
  81.14). The deck ran on 80 of the die's 400 windows. The via stack now
  keeps six rows of cuts, which makes its M6 pad 0.454 um tall. The
  ``V0.M1.AUX.3`` markers are not mended yet.

The run ended in about 2 h 15 min with ``SIGNOFF FAIL``: 23 checks
passed, and rtl, drc, slack, electrical, exceptions and record failed.
Clocks (16 of 16), sdc (21 of 21), constrained (19 of 19), mutants and
goals passed. The last checks (sdc, constrained, exceptions) waited on
sign-off's timing audit of each mode and corner, which ran from about the
45th minute to the end. Its main
figures::

    setup_slack_ns=0.021333 hold_slack_ns=-0.037147 power_mw=128.42
    die_area_um2=37953 core_area_um2=36244 wire_length_um=9.2346e+05
    bench_encode_samples_per_lane_cycle=4 bench_decode_samples_per_lane_cycle=3.992
    bench_decode_latency_cycles=18

The mutants check caught enough, and listed its survivors (such as a stuck
bit of the decoder's prefix window and a stuck high-bits compare of the
write classifier). Two more failures:

- exceptions: ``set_max_delay at constraints/pepino_rfc_shift.sdc:55`` has
  no reason. The shift SDC was edited while the run went on (the reset
  block above was added), so the check read line 55 of the new file for an
  exception of the old one, whose reason stood right above it. Every
  exception of the committed SDC has its reason; a whole run has not shown
  it yet.
- record: ``runs/signoff.csv`` has no row, since the run was made without
  ``--record``.

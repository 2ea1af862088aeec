==========================
Whole sign-off, second run
==========================

The second whole ``signoff run signoff/pepino_rfc.toml -j 8 --record``
judged a copy of layout run 30 (commit 40232b7, the frozen RTL), with the
fixes that the first run called for: port buffers, the shift SDC's
reset-synchronizer exception, the ``[[retimed]]`` registers and the M6 pads
of the power stacks. It ran at eight jobs and stayed within the machine's
memory (about 20 GB in use).

Fixed since the first run, as this run shows::

    PASS  slack        42 of 42 items passed
    OPEN  drc          3 of 4 items passed          (no M6.W.2 marker left)
    electrical: no port_buffers item fails

Passed as well: lock, size, design, structure, placement, grid, equiv,
bench, crossings, coverage, LVS, parasitics, corners, power, macros,
gatesim, routing, mutants and rtl, the last with the ``[[retimed]]``
registers resting on its random runs.

New or remaining misses, each listed in ``signoff/pending`` where it is
still open:

- electrical, slew in both modes at SS: 43 scan-enable pins over the
  0.32 ns limit, the worst 0.3393 ns at
  ``u_header_cache.gen_lane[0].u_pd_fifo.entry_q[0][2]$_DFFE_PP_/SE``.
  The functional SDC holds ``scan_en`` at 0, which hid the scan-enable
  tree from the flow's design repair. Placement and global route now
  repair it with ``scan_en`` free (layout run 31), and
  ``signoff run --only electrical`` on run 31 passes 13 of 13 items.
- ir, ``drop/VSS``: 3.0693% (at most 3), 21.5 mV at (123.3, 148.5) near
  the north edge, where the first run read 2.49%. The power stacks now have
  six rows of cuts instead of twenty, and the port buffers add load. No fix
  is in the grid yet.
- drc, ``V0.M1.AUX.3``: 5 markers in the sampled windows, where the
  router's M1 meets a standard cell's V0, as in the first run.

==========================
First placement at LANES=4
==========================

This run took the full netlist (``LANES`` at its default of 4) through the
flow up to detailed placement with ``make place``. The outline, the macros,
the pins, the power grid and the scan chains are as the specification lays
them out, and ``make check-floorplan`` passes on the result. Timing is at
the slow corner with ideal clocks, 5% OCV and 21 ps of setup uncertainty, and
hold is not repaired yet.

=====================================  =====================================
Figure                                 Value
=====================================  =====================================
Synthesized cells                      248,310 (52,929 registers)
Synthesized area                       51,598 um2, 16,662 um2 of it macros
Core                                   366.3 x 229.0 um (1.60:1), 62% at
                                       the floorplan
Placed cells                           269,698 (taps and macros aside),
                                       69% utilization
Scan flops                             52,311 (612 plain: link stages and
                                       synchronizers)
Chains 0 to 14 (``clk``)               3,370 or 3,371 flops each
Chain 15 (``ring_clk``)                1,750 flops
``scan_en`` tree                       2,276 buffers in 4 levels
Worst setup slack                      -149.1 ps
Total negative slack                   -166,296 ps
SLVT share                             7.8%
=====================================  =====================================

The worst path runs from the R channel slice's ``out_valid_q`` to its skid
register (-149.1 ps), where one enable loads the whole 256-bit data word.
Close behind are the slice outputs themselves, such as ``s_axi_rdata[123]``
at -266.7 ps in the run before, whose registers were placed far from the
north edge. Fencing the codec and NoC slices into their strips is the next
step. In an earlier run the decoder's worst path ran from
``c1_prefix_length[3]`` to ``c2_code[34]`` of the parser pipeline::

    Startpoint: gen_lane[1].u_lane.u_decoder.c1_prefix_length[3]$_DFF_P_
    Endpoint: gen_lane[1].u_lane.u_decoder.c2_code[34]$_DFF_P_
            703.4   data arrival time
            661.6   data required time
            -41.8   slack (VIOLATED)

The cell count is far above the locked ceiling of 160,000 and the plan's
86,000, so the RTL needs its cost cut (or ``LANES`` lowered) before the clock
tree and routing are worth running.

Reset bounds
============

The first placements missed by over 200 ps, and many of the worst paths
started at ``rst_n``. The functional constraints bounded every path from
``rst_n`` to 500 ps, meant for the reset synchronizers' set pins. The assertion also
passes the synchronizer's asynchronous set into the synchronous reset of
every core flop and into the reset gating of the AXI VALID and READY
outputs, so the bound held the whole core to 500 ps::

    Startpoint: rst_n (input port clocked by clk)
    Endpoint: m_axi_wvalid (output port clocked by clk)
     500.00  500.00   max_delay
    -380.00  120.00   output external delay
            -253.43   slack (VIOLATED)

We kept 500 ps into the synchronizers and gave the outputs one core period
and the flops' data pins four. That takes ``rst_n`` to be held for at least
four core periods, which the specification does not state yet.
``ring_rst_n`` reaches the core through the guard's synchronizer in the same
way, and there the ring's 4 ns budget left 1 ns for the path, so synthesis
estimated the clock as missed by 436 ps and relaxed it. It now gets the same
four core periods after the ring budget, and so do its paths through the
guard's gates to the NoC VALID outputs, which had missed by 70 ps.

======================================  ==========  ===============  ==========
Constraints                             WNS (ps)    TNS (ps)         Cells
======================================  ==========  ===============  ==========
``rst_n`` at 500 ps everywhere          -216.8      -1,118,718       269,980
Outputs at one period                   -193.9      -1,343,076       268,187
Core flops at four periods              -106.7      -226,122         269,764
``ring_rst_n`` alike                    -33.2       -13,696          265,709
``ring_rst_n`` to outputs alike         -149.1      -166,296         269,698
======================================  ==========  ===============  ==========

The RTL changed between these runs, so the cell counts differ and the rows
compare the constraints only roughly. The last row is the run at the top,
and it also shows how far placement moves from one run to the next on the
same netlist (the run before it, with the tighter output bound, ended at
-266.7 ps and -37,434 ps).

Grid and scan
=============

M6 and M8 both run east-west, so the mesh reaches the M5 straps through
stacked vias. With the M8 straps at their first offset, every VSS stack
landed on a VDD strap of M6, and the grid check found VSS cut off from its
M9 pins. The M8 pair now sits in the gap between two M6 pairs.

Timing-driven global placement buffers ``scan_en`` on its own, which left
the stitching with five loads instead of the scan enables. The first global
placement is therefore not timing driven, the stitching builds the
``scan_en`` tree, and the timing-driven pass runs after it.

Not checked
===========

The clock tree, hold, routing and extraction have not been run. The via cut
pitches on the M5 to M8 stacks and on M8 to M9 follow the kit's known
spacing rules but have not been through DRC. The M4 to M5 connection misses
on one header data bank's edge strap (a few vias) and IR drop is not yet
analyzed.

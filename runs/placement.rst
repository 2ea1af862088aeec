======================
Placement at LANES = 2
======================

With ``LANES`` at 2 the netlist is taken through the flow up to detailed
placement with ``make place``, which prints ``place_timing.rpt``. Timing is at
the slow corner with ideal clocks, 5% OCV and 21 ps of setup uncertainty, on
the scan netlist. Hold is not repaired yet. ``make check-floorplan`` passes,
and so does the early sign-off on ``place.def``.

=====================================  =====================================
Figure                                 Value
=====================================  =====================================
Synthesized cells                      186,060 (41,358 registers)
Synthesized area                       37,043 um2, 10,438 um2 of it macros
Core                                   310.2 x 194.4 um (1.60:1), 61.8% at
                                       the floorplan
Placed cells                           203,151 (taps and macros aside),
                                       69% utilization
Scan flops                             40,740 (612 plain: link stages and
                                       synchronizers)
Chains 0 to 14 (``clk``)               2,599 or 2,600 flops each
Chain 15 (``ring_clk``)                1,750 flops
``scan_en`` tree                       1,773 buffers in 4 levels
Worst setup slack                      +6.6 ps
Total negative slack                   0 ps
SLVT share                             9.4%
=====================================  =====================================

Every endpoint meets, and 29 are within 20 ps. The closest lie in the
lanes: the encoder's costing in ``u_pass2.g_width[10]`` (+6.6 ps, ``pair_k``
to ``low_k``), the decoder's ``b_window_inverted`` to ``result_pointer``
(+10.5 ps) and the encoder's ``k_stage`` into ``g_width[4]`` (+11.4 ps). The
closest outside the lanes is the read classifier's block offset (+12.4 ps).

Floorplan
---------

With two lanes the stacks take the outer slots, lane 0 in N at the west and
lane 1 in FN at the east, each with its pins towards its own logic strip.
The header cache stays in the middle, and the range table sits between the
stacks above it. The density map of ``pepino_rfc_placed.png`` is even, with
the slices' bands along both long edges. Lane 1's logic gathers in its east
strip, but the placer drew lane 0's towards the middle (its registers'
centroid lies at x = 140 um, the stack's pin edge at 77 um), and the west
strip holds the write steer instead. Timing meets as it is, so fencing the
lanes into their strips is left open.

Runs
----

=====  ================================================  ========  =========  ===========  ========  =====
Run    Change                                            Cells     WNS (ps)   TNS (ps)     Placed    SLVT
=====  ================================================  ========  =========  ===========  ========  =====
1      ``LANES`` = 2, flow as at ``LANES`` = 4           170,103   -64.8      -9,470.7     183,564   7.0%
2      Skid and FIFO heads registered, slice fences      170,658   -79.4      -99.9        186,763   8.8%
3      Repair cells inside a fence joined to it          171,266   -250.5     -602.2       187,228   9.0%
4      Second repair after legalization instead          171,266   +9.7       0.0          187,094   8.3%
5      Run 4's flow on newer RTL of the other units      184,968   -1.1       -1.1         201,906   8.8%
6      Classifier's header address add split             186,060   +6.6       0.0          203,151   9.4%
=====  ================================================  ========  =========  ===========  ========  =====

Cells are those of synthesis. The RTL of other units changed between runs 2
and 3, before run 5 and before run 6, so those rows compare the flow only
roughly. Run 6 is the one at the top.

In run 1, 680 endpoints failed, in a few groups. The write steer's block
FIFO started 500 of them, into the NoC AW slice, the write arbiter's order
FIFO, the response router and the encoders (-64.8 ps at worst). Its head was
read through a 24-to-1 multiplexer from ``read_pointer_q``, about 180 ps
before the logic that uses it. The read classifier's request FIFO did the
same into the NoC AR slice. The slices themselves missed by up to 24 ps on
58 paths from ``m_axi_awready`` to the NoC AW slice's data enables. The
other failing paths lay in the decoders (-50.7 ps, ``c1_k`` to ``c2_code``)
and the encoders' costing (``u_pass1.g_width``, -46.4 ps).

For run 2 we changed three things:

* The skid buffer's skid register now loads whenever it is empty, so its
  data path has no enable logic, and both valid flags are kept in one copy
  for every 32 data bits. A port's READY still reaches the enables of its
  output register, but through one OR gate for each group. The NoC W slice
  got the same treatment.
* The FIFO has a ``REGISTERED_HEAD`` option that keeps the head entry in
  its own register, loaded from the entry behind it a cycle ahead. The
  block FIFO and the read classifier's request FIFO use it.
* The registers of the codec slices are fenced into a band along the north
  edge and those of the NoC slices along the south edge, each band as tall
  as its registers need at 50% fill (about 3.5 um for 1,470 and 1,485
  registers).

That cleared the groups above, and TNS fell from -9,470.7 ps to -99.9 ps.
The two paths left were long wires driven through INVx1 repair inverters
with slews up to 370 ps::

    Startpoint: u_axi_slave.u_aw_slice.out_data_q[39]$_DFFE_PP_
    Endpoint: u_axi_slave.u_aw_classify.u_request_fifo.entry_q[3][39]$_DFFE_PP_
      22.06  347.97  182.70  339.39 ^ rebuffer5020/Y (INVx1_ASAP7_75t_R)
      20.46  312.75  234.19  614.48 v rebuffer5022/Y (INVx1_ASAP7_75t_R)
                                -79.44   slack (VIOLATED)

The repair had met timing (+14.0 ps in its own last row), but legalization
moved cells by up to 115.3 um. The repair places its buffers without regard
to the fences, and one that lands inside a fence is pushed out of it. In run
3 such cells were added to the fence's group instead, which kept them in the
band but far from their loads, and the worst path went to -250.5 ps. Run 4
drops that and repairs a second time on the legal placement, where the
cells stay put (largest move 0.0 um).

Run 5 failed on one endpoint, ``header_low5_q[17]`` in the write classifier
(-1.1 ps). Synthesis had built its 17-bit add as a ripple of AO21 cells, 20
levels from ``offset4_q[5]``. The add is now split into 9 and 8 bits, and
the carries join the high part in the next stage, where the address is
assembled. The middle part carries out either from its own sum or from the
low carry, never from both, so one increment of the high part remains.

Power grid
----------

On one header bank an M5 strap crossed the end of the macro's M4 rails, and
the grid step warned of 110 missing M4 to M5 vias (a data bank at
LANES = 4, the tag bank of way 1 at LANES = 2).
A strap gets a via only where it lies wholly on a rail, so the macro step
now moves the lane stacks and the header rows by whole sites until no strap
crosses a rail end. The center column has 1.08 um of extra room on each side
for this. The grid now builds without a warning.

First placement at LANES = 4
============================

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
spacing rules but have not been through DRC, and IR drop is not yet
analyzed. The first repair still places buffers inside the slice fences,
which legalization moves by up to 115 um before the second repair mends
their paths. The decoders' and encoders' paths of run 1 met in run 6 by
placement and repair alone, some with under 12 ps to spare.

CI runs at two lanes
====================

Runs 7 and 8 are the CI flow on clean clones of commits 7685e89 and
bae4a64, with nothing carried over. Run 7 took the payload buffers of the
lanes; run 8 added the fixed header merge, the lane indexes sized to
``LANES`` and the reset of the LAST bits.

============  ========  ==========  =======  ======  =========================
Run (commit)  WNS (ps)  TNS (ps)    Cells    SLVT    Core (um)
============  ========  ==========  =======  ======  =========================
7 (7685e89)   +9.0      0.0         200,461  9.2%    307.96 x 192.78, 61.9%
8 (bae4a64)   -17.0     -200.0      201,114  8.4%    308.18 x 192.78, 61.9%
============  ========  ==========  =======  ======  =========================

Run 8 misses by 17.0 ps, within the 36 ps (5% of the period) that we allow
at placement. Its worst path is the read classifier's offset add, from
``block2_q`` to ``offset_high3_q``, a carry chain of six AO22 cells that
synthesis built as a ripple::

    Startpoint: u_axi_slave.u_ar_classify.block2_q[24]$_DFF_P_
    Endpoint: u_axi_slave.u_ar_classify.offset_high3_q[15]$_DFF_P_
            668.12   data arrival time
            651.07   data required time
            -17.05   slack (VIOLATED)

The next one runs from ``rst_n`` through the reset gating to
``m_axi_awvalid`` (-7.4 ps). The offset add wants the same split into two
stages that closed the write classifier's header-address add in run 6. The
clock tree and hold repair are not run yet.

=======================
Pepino-RFC integration
=======================

Pepino-RFC goes to the SoC as one hard block, ``pepino_rfc``, built flat on
ASAP7 from the restricted cell list. It holds the whole design at
``LANES`` = 1 with its 10 SRAM macros, runs its core on ``clk`` at 1.4 GHz and
its register ring on ``ring_clk`` at 100 MHz, and has a single supply. The
chip places two instances of it. This document gives what the SoC team needs
to place, connect, time and test the block. The behaviour at the ports and
registers is in *Pepino-RFC interface*, and the floorplan and clocking are
derived in *Pepino-RFC specification*.

Figures below were read on the final layout of layout run 30 (frozen RTL)
unless they name another stage. The sign-off runs on it are recorded in
``runs/``, and the block is not signed off yet (see the README).

Block
=====

===========================  ==============================================
Item                         Value
===========================  ==============================================
Outline (die)                245.484 x 155.520 um, long side east-west
Core                         241.164 x 151.200 um (1.595:1), 2.16 um margin
Utilization                  61.8% at the floorplan (cells and macros over
                             the core)
Macros                       2 ``fakeram7_64x256`` (tile buffers),
                             4 ``fakeram_256x64`` and 4 ``fakeram7_256x32``
                             (header cache)
Standard-cell instances      120,486, 8.67% of them SLVT
Signal layers                M1 to M7
Supply layers                rails on M1 and M2, straps on M5, M6, M8 and
                             M9, pins on M9
Supplies                     ``VDD`` and ``VSS``
===========================  ==============================================

The outline is fixed at the floorplan, and the LEF abstract of each build
gives its size.

Technology set-up and cell list
===============================

The block reads only the restricted library. ``library/make_library.tcl``
builds it from the installed kit (``$FLOW_HOME/platforms/asap7``)::

    make library                                # into build/lib
    tclsh library/make_library.tcl OUTDIR       # anywhere else
    make check-library                          # cell list against the kit

The script filters each kit Liberty file of the AO, INVBUF, OA, SEQ and
SIMPLE families for RVT, LVT and SLVT at SS, TT and FF, and writes
``*_restricted.lib`` with one list a corner (``liberty_SS.list`` and so on).
The LEF views are the kit's own, unchanged (``lef.list``), and the cells
that were removed go to ``dont_use.txt``. The cells that remain are listed in
``library/cells.txt``, which is committed. A top that instantiates standard
cells next to the block should read the same library, or at least keep to
the same list.

The corners are the kit's:

======  =========  ===========
Corner  Supply     Temperature
======  =========  ===========
SS      0.63 V     100 C
TT      0.70 V     25 C
FF      0.77 V     0 C
======  =========  ===========

The memories come from the platform (``lef/`` and ``lib/NLDM/``). They have a
typical timing view only, which serves at every corner, so the constraints
derate them by 10% instead of 5%.

Constraints
===========

The block has two modes, each with its own SDC in ``constraints/``. Times are
in ps and loads in fF.

``pepino_rfc_func.sdc``
    Functional mode. ``clk`` at 714 ps and ``ring_clk`` at 10 ns, 21 ps of
    setup and 8 ps of hold uncertainty, 5% early and late derates on cells
    and nets (10% on the memories), ``scan_en`` and ``test_mode`` held at 0,
    a ``BUFx4_ASAP7_75t_R`` driving every input and 5 fF on every output,
    the port budgets below, the reset bounds and the clock crossings.

``pepino_rfc_shift.sdc``
    Scan shift. Both clocks at 10 ns, ``scan_en`` and ``test_mode`` held at
    1, the same uncertainty, derates, driver and load, and 4 ns in and out
    on every port. Ports of chain 15 and of the ring are timed against
    ``ring_clk``, every other port against ``clk``.

Port budgets count from the mean clock arrival at the block's registers,
not from the clock port. The SDCs get that arrival from the sign-off
installation's ``at_mean_arrival`` procedure, which adds a ``-reference_pin``
once the clock tree is built. The hand-off SDCs (see *Hand-off views*) are
written with those reference pins already resolved, so they read without
it.

Functional budgets:

===================================  ==========  ============  =========  ==========
Ports                                Edge        Clock         Input max  Output max
===================================  ==========  ============  =========  ==========
``s_axi_*``                          north       ``clk``       300        300
``m_axi_*``                          south       ``clk``       380        380
``link_in_data``, ``link_out_data``  west, east  ``clk``       250        250
``ring_in_*``, ``ring_rst_n``,       west        ``ring_clk``  4,000      4,000
``ring_out_*``
``scan_en``, ``test_mode``,          west        ``clk``       300        300
``scan_in``, ``scan_out``
``rst_n``                            north       ``clk``       0          \-
===================================  ==========  ============  =========  ==========

Every minimum is 0. Beyond the budgets, the functional SDC bounds these
paths with ``set_max_delay``. The bounds on the resets and the crossings
ignore clock latency and have no hold check.

=========================================  =====  ===================================
Paths                                      Bound  Reason
=========================================  =====  ===================================
from ``rst_n``                             500    asynchronous assertion, into the
                                                  reset synchronizers
``rst_n`` to every output                  714    VALID and READY fall through gates
``rst_n`` to every register                2,856  reset held for four core periods
from ``ring_rst_n``                        5,000  ring budget and 1 ns of wire
``ring_rst_n`` to registers and outputs    6,856  ring budget and four core periods
from ``scan_in``, to ``scan_out``          4,000  timed at 100 MHz in shift mode
between ``clk`` and ``ring_clk``           714    crossings through synchronizers
=========================================  =====  ===================================

The top must therefore hold each reset asserted for at least four cycles of
its clock, and both together for four ``clk`` cycles at power-up.

Pins
====

The pins lie on the die edge, each on a routing track of its layer, with
the interfaces on the edges that face their partners. The AXI buses run in
ascending bit order from west to east.

==========================  =====  ======  ==============================================
Pins                        Edge   Layers  Order
==========================  =====  ======  ==============================================
``s_axi_*``                 north  M5, M7  AW, W, B, AR and R channels from west to east,
                                           split in two halves around ``clk`` and
                                           ``rst_n``
``clk``, ``rst_n``          north  M7      at the middle of the edge (x = 121.424 and
                                           123.472 um)
``m_axi_*``                 south  M5, M7  AW, W, B, AR and R channels from west to east
``link_in_data``            west   M4, M6  bit 287 at the bottom (y = 60.300 um) to bit 0
                                           at the top (y = 90.192 um)
``link_out_data``           east   M4, M6  at the same heights as ``link_in_data``
ring and test               west   M4, M6  below the link, at a 0.5 um pitch: from the
                                           top ``ring_clk``, ``ring_rst_n``,
                                           ``ring_in_*``, ``ring_out_*``, ``scan_en``,
                                           ``test_mode``, ``scan_in``, ``scan_out``
==========================  =====  ======  ==============================================

Within a channel the signals follow the port list of *Pepino-RFC
interface* (for AW: ``awid``, ``awaddr``, ``awlen``, ``awsize``,
``awburst``, ``awlock``, ``awcache``, ``awprot``, ``awqos``, ``awvalid``,
``awready``). Neighbouring pins alternate between the two layers of their
edge. The exact edge, layer and centre of every pin are in ``pin_order.txt``,
which the pin step writes and the hand-off copies (one pin a line:
``name edge layer x_um y_um``).

The link pins span a band 30 um high, centred on the gap between the two
tile-buffer macros. Inside the block the link routes east-west on M6 (and
M4 away from the macros) in that band, and the M6 power straps leave it
free.

Hand-off views
==============

The views are built by make from one layout stage, the final one by
default::

    make handoff                        # views of the final layout
    make handoff HANDOFF_STAGE=cts      # views of an earlier stage
    make check-views                    # the consistency check alone

They are written into ``build/handoff/``:

===========================  ===============================================
File                         Contents
===========================  ===============================================
``pepino_rfc.gds``           final layout, cells and macros merged (final
                             stage only)
``pepino_rfc.lef``           abstract: size, pins, and obstructions over
                             every layer in use
``pepino_rfc.v``             netlist without taps and fillers
``pepino_rfc.spef``          parasitics of every net
``pepino_rfc_SS.lib``,       timing models, one a corner
``_TT.lib``, ``_FF.lib``
``pepino_rfc_func.sdc``,     constraints of each mode as read on this layout
``_shift.sdc``
``pin_order.txt``            every pin's edge, layer and position
``scan_chains.txt``          chain lengths and every scan flop's place and
                             polarity
``manifest.txt``             stage, source DEF and SHA-256 of each file
===========================  ===============================================

The views are written from the stage's DEF by the place-and-route tool,
one session a view (see ``tools/``). The layout session writes the
abstract, the netlist and the SPEF. ASAP7 has a single set of extraction
rules, so one SPEF serves every corner. Before routing the SPEF holds the
placement's estimates instead of an extraction.

Each timing model is written in a session with only its own corner's
Liberty loaded, since with several corners loaded every model gets the slow
corner's clock-to-output and hides hold problems at the top. The models are
written from the functional SDC without its ``set_driving_cell`` line, which
make removes, because the model writer would count the clock port's driver
into every arc. The models carry the block's clock insertion delay as their
clock tree paths. They leave out exceptions given with ``-to`` or
``-through`` (among them the bounds on the resets and on ``scan_out``), so
those arcs can be tighter in the model than in the block.

The SDC views are written by the timer after it has read the committed SDC
on the layout with the tree's parasitics, so they read in any timer without
the sign-off procedures. They are long, because the exceptions to every
register are written out pin by pin.

After the views, ``make handoff`` runs ``scripts/check_views.py``. It fails
when a file is missing or differs from the manifest, when the abstract, the
netlist, the three models and the pin order do not hold the same ports
with the same directions, or when a model was not written at its own
corner's supply and temperature.

The two instances
=================

Both instances use the same views. They are told apart only by their
place on the register ring, so no strap or parameter differs between them.

Ring
----

The ring is a chain of nodes on ``ring_clk``. Firmware's controller drives
the first node's ``ring_in_*``, each node's ``ring_out_*`` drives the next
node's ``ring_in_*``, and the last node's ``ring_out_*`` returns to the
controller with the answers. A frame is served by the node that receives it
with a hop count of zero, and every node passes a frame on two ``ring_clk``
cycles after it arrived. When the two instances are adjacent on the ring,
the one nearer the controller is addressed with hop count 0 and the other
with hop count 1. Both must take ``ring_clk`` from the controller's clock,
because a frame passes from node to node without a synchronizer. The ring
ports have 4 ns budgets on each side of the 10 ns period, and the top times
the connection between the instances with their timing models.

Range table
-----------

Each instance has its own 16 descriptors, written over the ring at
addresses ``16n`` to ``16n+9`` of that instance, with the busy and enable
flags at 256 and 257. Firmware programs the two instances independently,
and they may mark the same buffers. Their header caches are not coherent,
so before an instance reads a frame that the other one wrote, firmware disables
and enables the descriptor in the reading instance, which clears its
header cache.

Link
----

Each instance carries the 288-bit NoC link between two routers across its
slot. The link enters on ``link_in_data`` at the west edge and leaves on
``link_out_data`` at the east edge exactly two ``clk`` cycles later, through
two register stages without reset or logic. Bit ``n`` leaves at the height
at which it entered, so the routers' wires cross the block in a straight
band. Each side has 250 ps of the 714 ps period for the wire and the router.

Placement
---------

An instance can be placed as built (R0) or mirrored about its vertical axis
(MY). Mirrored, the link enters on the east edge and leaves on the west,
the ring and test pins lie on the east edge, and the AXI channels run from
east to west along their edges. The heights of the link pins do not change.
Mirrored copies should be placed with ``place_macro``, which keeps their
pins on the routing tracks.

Power grid and supply pins
==========================

The rails run on M1 and M2 in every row. Straps run on M5 (0.12 um at a
5.4 um pitch, which also joins the macros' M4 supply pins) and on M6
(0.288 um at 5.4 um), and the mesh on M8 and M9 (1.6 um at 21.6 um). Both
supply nets have their block pins on M9, as vertical straps 1.6 um wide that
run nearly the full height of the die, with ``VDD`` and ``VSS`` alternating.
Their positions are in the LEF abstract. The abstract obstructs M1 to M9 over the
whole outline, so the top routes nothing across the block, and its M9
supply wiring must land on these pins.

The static drop must stay within 3% of the supply on each rail, fed at the
M9 pins, with 2.5 mW in each macro. Sign-off read 3.07% on VSS for layout
run 30, over that limit, so the grid is still open (``signoff/pending``).

Scan and test mode
==================

Every flop except the two link stages, the synchronizers and the reset
synchronizers is a scan flop, stitched into 16 chains from ``scan_in[k]`` to
``scan_out[k]``:

=======  ============  ===================
Chain    Clock         Scan flops
=======  ============  ===================
0 to 14  ``clk``       1,433 or 1,434 each
15       ``ring_clk``  1,750
=======  ============  ===================

Chain 15 holds the ``ring_clk`` domain alone, because the library has no
lockup latch and no chain crosses clocks. The kit's scan flop has only an
inverted output, so the bit inverts at every flop of a chain, and
``scan_chains.txt`` gives each flop's polarity along its chain. The 612
flops of the link stages and the synchronizers are on no chain.

For shift, the tester holds ``scan_en`` and ``test_mode`` at 1 and runs both
clocks at 100 MHz. ``test_mode`` also bypasses the reset synchronizers, so
``rst_n`` and ``ring_rst_n`` act directly in test. ``scan_en`` drives every scan
enable through a buffer tree inside the block. In functional use the top
ties ``scan_en`` and ``test_mode`` to 0. Capture timing and pattern coverage
are not measured yet.

Clock insertion delay
=====================

The block's registers see each clock after the insertion delay of the
block's own tree. Each memory's clock pin has a buffer of its own one level above
the nearest leaf of the register tree, so the memories are clocked a little
before the registers. Figures without OCV derates, from the
clock check on the final layout with its extracted SPEF:

============  ======  ========================  ========  ==============
Clock         Corner  Flops, mean (range)       Skew      Memories
============  ======  ========================  ========  ==============
``clk``       SS      256 ps (248 to 277)       29 ps     222 to 238 ps
``clk``       FF      159 ps (153 to 174)       21 ps     137 to 149 ps
``ring_clk``  SS      263 ps (261 to 265)       4 ps      \-
``ring_clk``  FF      155 ps (153 to 157)       4 ps      \-
============  ======  ========================  ========  ==============

Layout checks
=============

Besides the sign-off run, four short scripts check what the SoC depends on
and sign-off does not measure. Each reads a DEF in OpenROAD, prints its
figures and fails on a miss. They read the final layout unless
``CHECK_STAGE`` names another, and ``make -k check-layout`` runs all four.

=======================  ====================================================
Target                   Holds
=======================  ====================================================
``audit-cells``          no instance off ``library/cells.txt`` (the three
                         memories and the kit's taps, fillers and decaps
                         aside), SLVT at most 32% of the standard-cell
                         instances
``check-utilization``    (cell area + macro area) / core area at 62% within
                         one point, cells without taps, fillers and decaps,
                         on the floorplan (``UTILIZATION_STAGE``)
``check-clocks``         a tree on ``clk``, every register timed, no SLVT cell
                         on any net of ``clk`` or ``ring_clk``, with the
                         insertion delay and skew at SS and FF
``check-outline``        core at 1.6:1 within 0.02, long side east-west,
                         supply pins on M9 alone, mesh on M8 and M9
=======================  ====================================================

An instance here is a standard cell of the netlist, tie cells, clock and
hold buffers included, as in the run table's cell counts. On the final
layout the cell audit, the clock check and the outline check pass, with no
instance off the list and 8.67% SLVT, and the utilization is 61.8% on the
floorplan. The same ratio is about 70% on the final layout, because scan, the clock tree and repair add cells, so the check
is judged on the floorplan, which holds the netlist as synthesized.

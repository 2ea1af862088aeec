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

Figures below were read on the final layout of layout run 34 (commit
638cf6b), which the closing sign-off run judged, unless they name another
run or stage. The hand-off views and the port timing are written from that
layout. The README gives the verdict of the closing run.

Block
=====

===========================  ==============================================
Item                         Value
===========================  ==============================================
Outline (die)                245.484 x 155.520 um, long side east-west
Core                         241.164 x 151.200 um (1.595:1), 2.16 um margin
Utilization                  61.7% at the floorplan (cells and macros over
                             the core)
Macros                       2 ``fakeram7_64x256`` (tile buffers),
                             4 ``fakeram_256x64`` and 4 ``fakeram7_256x32``
                             (header cache)
Standard-cell instances      121,041, 9.36% of them SLVT
Signal layers                M2 to M7 (M1 holds only the cells' own shapes)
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
``rst_n`` to the ``s_axi`` outputs         714    VALID and READY fall through gates
``rst_n`` to the core reset's registers    2,856  reset held for four core periods
from ``ring_rst_n``                        5,000  ring budget and 1 ns of wire
``ring_rst_n`` to registers                6,856  ring budget and four core periods
from ``scan_in``, to ``scan_out``          4,000  timed at 100 MHz in shift mode
between ``clk`` and ``ring_clk``           714    crossings through synchronizers
=========================================  =====  ===================================

The top must therefore hold each reset asserted for at least four cycles of
its clock, and both together for at least 1,030 ``clk`` cycles at power-up.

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

The views are built by make from one stage of one layout, the final stage
of ``build/pepino_rfc`` by default::

    make handoff                                  # views of the final layout
    make handoff HANDOFF_STAGE=cts                # views of an earlier stage
    make handoff HANDOFF_RESULTS=DIR HANDOFF_COMMIT=f0af2b4 \
        HANDOFF_RUN="layout run 35"               # a layout built elsewhere
    make check-views                              # the consistency check alone
    make check-views-selftest                     # the check on bad copies
    make handoff-doc                              # port timing into this document

``HANDOFF_RESULTS`` names a layout folder that the flow wrote (its stage's
DEF, ``pin_order.txt`` and ``scan_chains.rpt``), which make then reads as it
is and never rebuilds. ``HANDOFF_COMMIT`` is the commit whose flow built the
layout (the checked-out commit by default), ``HANDOFF_RUN`` names the run as
the run records do (*Runs*), and ``HANDOFF_SOURCE_NOTE`` says whether the
layout is the signed-off one. Its default is "best routed layout, not signed
off", which must be changed only for a layout with a ``SIGNOFF PASS``.

The views are written into ``build/handoff/``:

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
``make_library.tcl``,        technology set-up script and the cell list (see
``cells.txt``                *Technology set-up and cell list*)
``port_timing.rst``          the port timing table (see *Port timing*)
``manifest.txt``             source of the views and SHA-256 of each file
``README.txt``               source of the views, in words
===========================  ===============================================

The manifest and the README name the source: the DEF, the stage, the run,
the commit of the flow that built the layout, the commit of the views,
the flow's content key of the stage and the sign-off status. The views of
release 1.0 are from the final stage of layout run 35 (commit f0af2b4),
which the closing sign-off run S5 signed off (``SIGNOFF PASS``).

The views are written from the stage's DEF by the place-and-route tool,
one session a view (see ``tools/``). The layout session writes the
abstract, the netlist and the SPEF. ASAP7 has a single set of extraction
rules, so one SPEF serves every corner. Before routing the SPEF holds the
placement's estimates instead of an extraction.

Each timing model is written in a session with only its own corner's
Liberty loaded, since with several corners loaded every model gets the slow
corner's clock-to-output and hides hold problems at the top. The models are
written from a copy of the functional SDC without its ``set_driving_cell``
line (``build/handoff_work/views.sdc``), because the model writer would
count the clock port's driver into every arc. The models carry the block's
clock insertion delay as their clock tree paths. They leave out exceptions
given with ``-to`` or ``-through`` (among them the bounds on the resets and
on ``scan_out``), so those arcs can be tighter in the model than in the
block.

The SDC views are written by the timer after it has read the committed SDC
on the layout with the tree's parasitics, so they read in any timer without
the sign-off procedures. They are long, because the exceptions to every
register are written out pin by pin.

After the views, ``make handoff`` runs ``scripts/check_views.py``. It fails
when a file is missing or differs from the manifest, when the manifest does
not name its source, when the abstract, the netlist, the three models and
the pin order do not hold the same ports with the same directions and the
same bus ranges (the netlist's and the models' declared ranges included),
or when a model was not written at its own corner's supply and temperature.
``make check-views-selftest`` runs the same check on three bad copies of the
views, a TT model without the pin ``ring_in_valid``, a netlist that declares
``link_in_data[286:0]`` and a pin order without ``scan_out[15]``, and passes
only when each copy fails on the item it breaks and the views as they are
pass.

Port timing
===========

The tables below are written by ``scripts/port_timing.py`` from the three
timing models, and ``make handoff`` writes the same text into
``build/handoff/port_timing.rst``. Their first sentence names the run whose
views they were read from. The models are written in mode ``func``, which
holds ``scan_en`` and ``test_mode`` at 0, so those two ports have no arcs in
them, and the timing of scan shift is the one that the ``shift`` SDC view
gives. ``make handoff`` on a layout and then ``make handoff-doc`` replace
the generated text.

Closing run: S5, on layout run 35 (commit f0af2b4).

.. begin generated port timing

Generated by ``scripts/port_timing.py`` from the views of layout run 35
(commit f0af2b4), the layout that sign-off run S5 signed off (SIGNOFF PASS).
Every figure is in ps, read from the timing models at 20 ps of transition on
the clock and data pins and 5 fF on the outputs, and is the worst of the
group's pins and of rise and fall.

Inputs: setup is the time that data must arrive before the clock edge at the
clock port, and hold the time that it must stay after it. A negative setup
means that data may arrive after the edge, because the block's own clock
tree delays the capturing registers. The block's SDC bounds the paths of the
resets, ``scan_in`` and ``scan_out`` with ``set_max_delay`` instead of
timing them against a clock, and the models leave out the bounds given with
``-to`` or ``-through``, so the rows of those ports can be tighter than the
block needs.

=======================  ============  ====  ========  =======  ========  =======  ========  =======
Ports                    Clock         Pins  SS setup  SS hold  TT setup  TT hold  FF setup  FF hold
=======================  ============  ====  ========  =======  ========  =======  ========  =======
``s_axi_aw*``            ``clk``       72    50.4      180.9    20.4      141.6    8.0       122.1
``s_axi_w*``             ``clk``       290   24.4      153.4    -1.5      127.0    -7.4      113.9
``s_axi_bready``         ``clk``       1     -10.9     184.1    -22.6     141.3    -27.6     120.4
``s_axi_ar*``            ``clk``       72    37.6      137.8    2.6       114.3    -13.0     104.5
``s_axi_rready``         ``clk``       1     66.2      142.1    32.6      108.6    22.1      92.8
``m_axi_awready``        ``clk``       1     24.3      149.3    1.3       121.1    -6.1      107.4
``m_axi_wready``         ``clk``       1     36.2      144.9    14.9      115.0    6.7       100.8
``m_axi_b*``             ``clk``       11    -15.7     146.7    -33.8     122.3    -40.8     108.6
``m_axi_arready``        ``clk``       1     40.1      135.9    11.2      113.4    -0.9      101.4
``m_axi_r*``             ``clk``       268   17.6      156.8    -10.3     121.3    -21.6     109.1
``link_in_data[287:0]``  ``clk``       288   -41.7     152.6    -49.1     126.7    -51.0     111.4
``ring_in_*``            ``ring_clk``  17    408.6     55.8     251.6     53.7     165.3     56.2
``ring_rst_n``           ``clk``       1     37.2      \-       12.6      \-       -4.0      \-
``ring_rst_n``           ``ring_clk``  1     9.9       \-       -9.5      \-       -20.2     \-
``scan_in[14:0]``        ``clk``       15    199.8     173.8    112.2     133.9    60.8      114.1
``scan_in[15]``          ``ring_clk``  1     160.2     -42.5    86.9      -12.3    45.4      10.5
``rst_n``                ``clk``       1     371.8     \-       264.1     \-       211.7     \-
=======================  ============  ====  ========  =======  ========  =======  ========  =======

Without any arc in the models: ``scan_en``, ``test_mode``.

Outputs: the latest (max) and earliest (min) clock-to-output delay from the
clock edge at the clock port.

========================  ============  ====  ======  ======  ======  ======  ======  ======
Ports                     Clock         Pins  SS max  SS min  TT max  TT min  FF max  FF min
========================  ============  ====  ======  ======  ======  ======  ======  ======
``s_axi_awready``         ``clk``       1     519.9   378.2   387.1   276.5   314.4   219.1
``s_axi_wready``          ``clk``       1     486.0   377.2   357.6   275.1   287.9   216.8
``s_axi_b*``              ``clk``       9     501.8   403.5   355.0   294.2   286.6   231.8
``s_axi_arready``         ``clk``       1     535.1   373.3   401.5   275.5   327.6   220.7
``s_axi_r*``              ``clk``       266   509.0   360.9   379.2   263.4   307.5   208.1
``m_axi_aw*``             ``clk``       74    452.1   359.0   339.0   262.5   275.7   207.8
``m_axi_w*``              ``clk``       290   426.6   344.6   317.1   255.5   255.6   204.7
``m_axi_bready``          ``clk``       1     448.5   381.4   332.7   279.3   267.7   221.5
``m_axi_ar*``             ``clk``       74    427.8   348.6   312.9   259.6   253.0   209.2
``m_axi_rready``          ``clk``       1     457.4   392.3   342.4   294.4   278.9   239.3
``link_out_data[287:0]``  ``clk``       288   392.8   344.5   282.1   252.1   220.9   199.3
``ring_out_*``            ``ring_clk``  17    850.9   535.9   594.0   388.1   451.1   298.8
``scan_out[14:0]``        ``clk``       15    732.4   406.5   507.0   295.3   378.3   231.9
``scan_out[15]``          ``ring_clk``  1     743.3   701.9   519.6   493.0   393.4   373.7
========================  ============  ====  ======  ======  ======  ======  ======  ======

Paths from the resets to outputs through gates alone (no register), max and
min:

=============================  ====  ======  ======  ======  ======  ======  ======
Path                           Pins  SS max  SS min  TT max  TT min  FF max  FF min
=============================  ====  ======  ======  ======  ======  ======  ======
``ring_rst_n`` to ``m_axi_*``  5     393.8   331.4   280.1   234.3   217.1   179.8
``rst_n`` to ``s_axi_*``       5     253.3   176.8   195.9   133.6   163.0   109.2
``rst_n`` to ``m_axi_*``       5     229.3   167.0   170.8   125.4   139.2   101.9
=============================  ====  ======  ======  ======  ======  ======  ======

Clock tree paths of the models, from the clock port to the registers, min
and max:

============  ======  ======  ======  ======  ======  ======
Clock         SS min  SS max  TT min  TT max  FF min  FF max
============  ======  ======  ======  ======  ======  ======
``clk``       192.3   255.2   147.4   202.1   122.1   171.8
``ring_clk``  192.0   218.9   151.1   173.8   127.5   148.4
============  ======  ======  ======  ======  ======  ======

.. end generated port timing

The two instances
=================

Both instances use the same views. They are told apart only by their
place on the register ring, so no strap or parameter differs between them.

Orientation and placement
-------------------------

Both instances should be placed as built (R0). The block's pins are laid
out for one direction of data: the link enters on the west edge and leaves
on the east, the codec AXI is on the north edge and the NoC AXI on the
south. A mirrored copy keeps its pins but moves them to other edges:

===========  ====================  =================  =========================
Orientation  Link                  ``s_axi_*``        Other changes
===========  ====================  =================  =========================
R0 (N)       west to east          north              none
MY (FN)      east to west          north              ring and test pins on the
                                                      east edge, AXI channels
                                                      from east to west
MX (FS)      west to east          south              ``link_in_data[287]`` at
                                                      the top, ring and test
                                                      pins above the link,
                                                      ``clk`` and ``rst_n`` south
R180 (S)     east to west          south              both of the above
===========  ====================  =================  =========================

Only R0 keeps the link running from west to east and the codec AXI on the
north edge, so a mirrored copy needs a slot whose routers and codec
interconnect face the other way. The timing models hold for every
orientation, since mirroring changes no wire inside the block, but the top's
routes to the pins change. Each instance should be placed with
``place_macro``, which keeps its pins on the routing tracks. The M9 supply
pins repeat at 21.6 um, so two R0 instances whose x positions differ by a
multiple of 21.6 um sit under one top-level M9 grid.

The ring and test pins of both R0 instances lie on their west edges, below
the link. Stacked north and south with their west edges aligned, the two
instances are joined by a ring wire about one block height long (156 um).
Side by side, the wire from the western instance's ``ring_out_*`` to the
eastern one's ``ring_in_*`` must go around the western instance, because
the abstract obstructs every layer over it. Either fits the ring's 4 ns
budgets at 100 MHz, and the link of two abutted instances passes straight
through both at the same heights.

Ring and hop count
------------------

The ring is a chain of nodes on ``ring_clk``. Firmware's controller drives
the first node's ``ring_in_*``, each node's ``ring_out_*`` drives the next
node's ``ring_in_*``, and the last node's ``ring_out_*`` returns to the
controller with the answers. The hop count is not strapped in the block.
Firmware writes it into every frame (word 0, bits 14:11) as the number of
nodes that lie between the controller and the node it addresses, and every
node that passes the frame on decreases it by one. With the two instances
alone on the ring, the instance whose ``ring_in_*`` the controller drives
is addressed with hop count 0 and the other with hop count 1. Each further
node ahead of them adds one, and 16 nodes can be addressed in all. A frame
that returns with its done bit clear reached no node. Every node passes a
frame on two ``ring_clk`` cycles after it arrived, so the round trip takes
two cycles a node. Both instances must take ``ring_clk`` from the
controller's clock, because a frame passes from node to node without a
synchronizer. The top times the connection between the instances with
their timing models.

Resets
------

Both clocks must run while a reset is asserted, since the registers take the
reset at their clock edges. At power-up the top asserts ``rst_n`` and
``ring_rst_n`` together, holds both low for at least 1,030 ``clk`` cycles,
and holds ``ring_rst_n`` low for at least four ``ring_clk`` cycles (40 ns).
The NoC side of the block is reset only once both have been low together
for 1,024 ``clk`` cycles. The two may then
be released in either order, because every descriptor comes out of the ring
reset disabled, and all codec traffic passes through until firmware enables
one.

The ``ring_rst_n`` inputs of the two instances should come from one source.
A node in reset sends nothing on and drops what it receives, so the ring is
cut at that node. Firmware must send no frame until every node on the ring
has left its reset, and after a ring reset it must program the range table
again.

Later resets follow *Pepino-RFC interface*. A core reset alone is given
together with the codec engines', since it resets the codec side and keeps
the configuration. Before a ring reset alone, firmware must stop the codec
engines' traffic through that instance, because the reset disables every
descriptor and later accesses to a compressed buffer then pass through
uncompressed.

Buffers that both instances reach
---------------------------------

Each instance has its own range table, written over the ring at addresses
``16n`` to ``16n+9`` of that instance, with the busy and enable flags at
256 and 257. Both instances reach the same memory, so firmware may mark one
buffer in both. A buffer written through one instance should be read
through the same instance. This is the normal case, and it needs no further
care.

A compressed buffer can still be read through the other instance, with the
steps below, because both instances write the same format.

1. The reading instance's descriptor of the buffer must hold exactly the
   same base, limit, depth, budget and header base as the writing one's.
2. Every write to the buffer through the writing instance must have had
   its codec B response. A codec B follows the B of the block's header
   write, so memory then holds both payload and header.
3. The header caches are not coherent. Before the reading instance reads
   blocks written through the other one, firmware disables and then
   enables a descriptor in the reading instance, waiting after each write
   until the enable flag at address 257 shows it. A rising enable clears the
   whole header cache, and lookups wait for the 256 cycles that this takes.
   While the descriptor is disabled, accesses of its buffer through that
   instance pass through uncompressed, so the codec engines must not use it
   there until it is enabled again.

The two instances never order their accesses against each other, because
each has its own conflict table. Firmware must therefore never let one
instance read or write a block while the other writes it.

Link
----

Each instance carries the 288-bit NoC link between two routers across its
slot. The link enters on ``link_in_data`` at the west edge and leaves on
``link_out_data`` at the east edge exactly two ``clk`` cycles later, through
two register stages without reset or logic. Bit ``n`` leaves at the height
at which it entered, so the routers' wires cross the block in a straight
band. Each side has 250 ps of the 714 ps period for the wire and the router.

NoC latency
===========

The block's queues are sized for a NoC latency of 40 cycles of ``clk``
(29 ns). The latency of the chip's NoC is not known to the block, and the
SoC team must check it against the figures below. Latency is counted at the
block's ``m_axi`` pins: for a read from the AR handshake to the edge after
which the first R beat may be valid, so that beat is taken 41 cycles after
the AR at the design latency, and for a write from the handshake of the last
W beat to the B in the same way.

The testbench's ``workload`` run measures the one-lane block with either
direction slowed, or both (samples a lane cycle, encode / decode, 10-bit
blocks at 320 bits, four-block bursts):

=========  ===============  ===============  ===============
Latency    Read slowed      Write slowed     Both slowed
=========  ===============  ===============  ===============
40         4.000 / 3.992    4.000 / 3.992    4.000 / 3.992
60         4.000 / 3.320    4.000 / 3.992    4.000 / 3.280
100        4.000 / 2.200    3.520 / 3.272    3.520 / 1.624
150        4.000 / 1.408    2.400 / 3.288    2.400 / 1.032
=========  ===============  ===============  ===============

At 384 bits the figures are within 0.1 of these. At 256 bits every block is
one payload beat and decoding holds 3.8 to a read latency of 67 cycles (70
with reads alone). The
decode latency stays at 18 cycles (17 for a 16-block burst) at every point,
because it counts from the first payload beat at ``m_axi_r``.

The block sustains 3.8 samples a lane cycle in both directions up to a NoC
latency of **47 cycles** (33.6 ns) at 320 and 384 bits. With only the write
side slower, encoding holds to 92 cycles and decoding to 70. The first limit
on reads is the lane's six-beat payload buffer and its credits, and on
writes the six header slots.

The sweep first found the block hanging from a write latency of 121 cycles,
because a selection queue in the encoder read as empty when all four of its
places were full (review row Q26). That is fixed, and the ``hazards`` run
now writes behind a write latency of 300 cycles. A slow write side costs
throughput, as the table shows, but no longer stops the lane.

A slower NoC needs larger queues. Each row gives the size for that latency
in both directions (today's sizes in the last column):

=====================  ========  ========  ========  ========
Queue                  60        100       150       Today
=====================  ========  ========  ========  ========
payload beats          10        14        20        6
credit count (bits)    4         4         5         3
payload-read FIFO      11        15        21        7
lane commands          4         6         9         4
header slots           6         7         10        6
write tracker          16        20        26        16
conflict table         26        33        43        24
=====================  ========  ========  ========  ========

The payload buffer grows by about 1,480 cells a beat, so 60, 100 and 150
cycles cost about 5,900, 11,800 and 20,700 cells in the lane, before the
other queues. The derivation and the run commands are in the run record
*NoC latency sweep*.

Power grid and supply pins
==========================

The rails run on M1 and M2 in every row. Straps run on M5 (0.12 um at a
5.4 um pitch, which also joins the macros' M4 supply pins) and on M6
(0.288 um at 5.4 um), and the mesh on M8 (1.6 um at 10.8 um) and M9 (1.6 um
at 21.6 um). Both
supply nets have their block pins on M9, as vertical straps 1.6 um wide that
run nearly the full height of the die, with ``VDD`` and ``VSS`` alternating.
Their positions are in the LEF abstract. The abstract obstructs M1 to M9 over the
whole outline, so the top routes nothing across the block, and its M9
supply wiring must land on these pins.

The static drop must stay within 3% of the supply on each rail, fed at the
M9 pins, with 2.5 mW added to each macro. Sign-off run S5 read 1.47% on
VDD and 1.46% on VSS for layout run 35, with the worst places at the header
cache's macros.

Power
=====

Power comes from sign-off's power check, which runs the bench's workload on
the routed netlist with extracted parasitics, ``clk`` at 714 ps, in mode
``func``. It reports the corner that ``[power] corner`` names, TT by
default. The TT column is from the closing sign-off run S5 on layout run 35
(summed from its per-instance table, ``power/instances.tsv``, with every pin
annotated, and the macro allowance added as sign-off adds it), and the SS
column from the same check with the slow corner
(``signoff/pepino_rfc_power_ss.toml``, ``--only power``) on the same layout.

=================================  =======  =======
Power (mW)                         TT       SS
=================================  =======  =======
Internal                           85.0     75.5
Switching                          19.2     15.0
Leakage                            1.45     2.43
Macros, 2.5 mW each by the limits  25.0     25.0
Total                              130.7    118.0
The 10 macros, within the total    64.2     64.2
=================================  =======  =======

The figures are estimates. The memories have a typical view only, which
gives the ten of them 39.2 mW at this workload at every corner, and the
limits add 2.5 mW for each on top, so about half of the total rests on the
typical-only memory views and that allowance. The slow corner's lower
supply gives less internal and switching power in the cells, and its
leakage is higher. The IR drop check uses the TT power.

Scan and test mode
==================

Every flop except the two link stages, the synchronizers and the reset
synchronizers is a scan flop, stitched into 16 chains from ``scan_in[k]`` to
``scan_out[k]``:

===========================  ============  ==========
Chains                       Clock         Scan flops
===========================  ============  ==========
0 to 3, 5 to 8, 10 to 13     ``clk``       1,433 each
(12 chains)
4, 9 and 14                  ``clk``       1,434 each
15                           ``ring_clk``  1,750
all 16                                     23,248
===========================  ============  ==========

The lengths are from the flow's chain report of layout run 35, which the
hand-off copies as ``scan_chains.txt``. Chain 15 holds the ``ring_clk`` domain alone, because the library
has no lockup latch and no chain crosses clocks. The chains are therefore
not balanced, and chain 15 sets the shift length at 1,750 cycles, 17.5 us a
load at 100 MHz. The kit's scan flop has only an inverted output, so the bit
inverts at every flop of a chain, and ``scan_chains.txt`` gives each flop's
polarity along its chain. The 618 flops of the link stages and the
synchronizers are on no chain.

For shift, the tester holds ``scan_en`` and ``test_mode`` at 1 and runs both
clocks at 100 MHz, as the mode ``shift`` SDC times them. ``test_mode`` also
bypasses the reset synchronizers, so ``rst_n`` and ``ring_rst_n`` act
directly in test. ``scan_en`` drives every scan enable through a tree of
1,013 buffers in four levels inside the block. In functional use the top
ties ``scan_en`` and ``test_mode`` to 0. Capture timing and pattern coverage
are not measured yet.

Clock insertion delay
=====================

The block's registers see each clock after the insertion delay of the
block's own tree. Each memory's clock pin has a buffer of its own one level above
the nearest leaf of the register tree, so the memories are clocked a little
before the registers. Figures without OCV derates, from the
clock check (``check-clocks``) on the final layout of layout run 34, from
which the views are written, with its extracted SPEF:

============  ======  ========================  ========  ==============
Clock         Corner  Flops, mean (range)       Skew      Memories
============  ======  ========================  ========  ==============
``clk``       SS      238 ps (229 to 249)       19 ps     200 to 211 ps
``clk``       FF      143 ps (136 to 153)       17 ps     118 to 130 ps
``ring_clk``  SS      236 ps (230 to 238)       8 ps      \-
``ring_clk``  FF      142 ps (139 to 144)       5 ps      \-
============  ======  ========================  ========  ==============

The port budgets count from the mean arrival,
so the block's own timing does not depend on it, but a top must take the
insertion delay from the views of the layout that it integrates.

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

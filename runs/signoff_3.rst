==============================================
Sign-off of the grid and routing fixes, run 32
==============================================

Layout run 32 carries two changes to the flow of run 31, one for each miss
that the second whole run left open. We judged it with
``signoff run signoff/pepino_rfc.toml --only drc,ir,slack,electrical -j 4
-D results=build/run32`` (about an hour, most of it the DRC deck's 80
windows). The RTL, synthesis and constraints were those of run 31.

Static IR drop
==============

The second whole run read 3.07% on VSS near the north edge. The
specification's *Power grid* section splits the 21 mV budget over rails,
straps, stacks and mesh, and the thin M5 straps bind: with M8 at a pitch of
21.6 um the last VSS strap lay 18.7 um below the core's north edge, and the
M5 run from there fed the north slices from one side only. M8 now repeats
at 10.8 um, so every M5 run to a stack is half as long, there are twice as
many stacks, and the north edge is 7.9 um from the last VSS strap.

=======  ==========================  ==========================
Rail     Second whole run (run 30)   Run 32
=======  ==========================  ==========================
VDD      2.79% (19.5 mV)             1.79% (12.5 mV)
VSS      3.07% (21.5 mV)             1.46% (10.2 mV)
=======  ==========================  ==========================

The worst places have moved to the header cache. VDD's worst drop is at
(160.8, 91.0) beside the upper row of ways, and VSS's at a tag bank's pins
(133.2, 38.1), where each macro draws 6.4 mW (its view's 3.9 mW and the
2.5 mW that the limits add) from a small area. About 1.2 points are left
for hold and ECO buffers.

DRC V0.M1.AUX.3
===============

The deck found five markers where the router's M1 met a standard cell's V0.
The cause was the router itself, which routed signals on M1 and patched M1
beside the pins. Signals now route on M2 to M7, and the router reaches each
pin through V1. Run 32 has no signal segment or patch on M1, only the vias
up from the pins, so the whole class is gone, not only the sampled windows.
The route gates check this (``route_low_layers``): on run 31 they count
51,126 signal shapes on M1, on run 32 none.

::

    run 30:  OPEN  drc   3 of 4 items passed   (rule/V0.M1.AUX.3: 5 markers)
    run 32:  drc   3 of 4 items passed
             fail pending/rule/V0.M1.AUX.3: nothing fails under the pending row

The only failing item is the pending row itself, which is now removed.

Timing
======

Routing without M1 cost nothing at global route, and the new grid's stacks
left the detailed router without a violation. Setup at the end of the flow
rose from +1.3 to +22.6 ps.

==========================  ==============  ==============
Figure                      Run 31          Run 32
==========================  ==============  ==============
Flow, setup at SS (ps)      +1.3            +22.6
Flow, hold at FF (ps)       +7.1            +8.1
Sign-off, setup at SS (ps)  \-              +26.8
Sign-off, hold at FF (ps)   \-              +7.2
Electrical                  13 of 13        13 of 13
Hold buffers                \-              2,759
Cells                       119,496         120,161
==========================  ==============  ==============

Sign-off's setup slack is 4.2 ps above the flow's, and its hold 0.9 ps
below. The flow extracts with the same rules, so we left both as they are.

Not judged here
===============

This run left out every other check. The closing whole run judges them on
the final layout.

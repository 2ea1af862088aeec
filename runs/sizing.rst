=========================
First synthesis and LANES
=========================

The whole RTL was synthesized at full size on the restricted library at the
slow corner, first with ``LANES`` at 4 and then at 2, with ``make synth``
(``LANES=2`` on the command line for the second). The lane count is the only
sizing parameter; no function was cut or padded.

=======  ===================  ==========  ===========  ====================
LANES    Synthesized cells    Flops       Area (um2)   Macros
=======  ===================  ==========  ===========  ====================
4        245,620              about 52k   51,158       16
2        170,103              36,885      34,613       12
=======  ===================  ==========  ===========  ====================

The difference gives about 37,800 cells a lane and about 94,600 cells for
the rest of the block. The plan had 15,000 a lane and about 25,000 for the
rest. In unit synthesis the lane's encoder takes 21,500 cells (after a first
version of 33,700), its decoder 11,500, and outside the lanes the header
cache is the largest unit, with its lane command queues, fill buffers,
parking table and the stored header addresses of the conflict table.

Placement adds scan buffers, taps and repair, about 8% at ``LANES`` = 4
(245,620 synthesized, 265,709 placed), so ``LANES`` = 2 comes to about
184,000 placed instances. Of the allowed values, 2 comes nearest the
planned 80,000 placed instances, so ``LANES`` is set to 2. The block still
sustains 4 samples a cycle a lane in each direction; it carries 8 samples a
cycle each way instead of 16.

At 170,000 synthesized cells the block is above the locked ceiling's plan of
160,000 (the size check allows 1.5 times that) and well above the 110,000
cells at which one level is known to fit a whole sign-off run on this
machine. Going below the range (one lane) would still leave about 132,000
cells, because most of the excess is outside the lanes. The next work is
therefore on the control units' storage (the header cache's queues and
buffers, the slave's queues), which this record lists as open.

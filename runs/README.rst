====
Runs
====

Every layout run that decided something, at the slow corner with 5% OCV
and 21 ps of setup uncertainty. Runs up to 11 stop at placement with ideal
clocks. From run 12 on the clock tree is built and the slack is with
propagated clocks, at the last stage that the run reached (after
extraction for the final stage). Hold is the worst hold slack at FF after
hold repair, or at SS before it where the run stopped there. Ovfl counts the
gcell edges that the global router left over its derated capacity; every
one of them still had free tracks, so no run had a real overflow. DRC counts the router's violations
after detailed routing. Each run's record is named in the last column, and
a dash marks what the run did not measure.

===  =====  ===========  ========  ==========  =========  ====  ===  =====  =======  ==========  =============
Run  LANES  Stage        WNS (ps)  TNS (ps)    Hold (ps)  Ovfl  DRC  SLVT   Cells    Core (um2)  Record
===  =====  ===========  ========  ==========  =========  ====  ===  =====  =======  ==========  =============
L4a  4      placement    -216.8    -1,118,718  \-         \-    \-   \-     269,980  n/r         placement.rst
L4b  4      placement    -193.9    -1,343,076  \-         \-    \-   \-     268,187  n/r         placement.rst
L4c  4      placement    -106.7    -226,122    \-         \-    \-   \-     269,764  n/r         placement.rst
L4d  4      placement    -33.2     -13,696     \-         \-    \-   \-     265,709  n/r         placement.rst
L4e  4      placement    -149.1    -166,296    \-         \-    \-   7.8%   269,698  83,883      placement.rst
1    2      placement    -64.8     -9,470.7    \-         \-    \-   7.0%   183,564  n/r         placement.rst
2    2      placement    -79.4     -99.9       \-         \-    \-   8.8%   186,763  n/r         placement.rst
3    2      placement    -250.5    -602.2      \-         \-    \-   9.0%   187,228  n/r         placement.rst
4    2      placement    +9.7      0.0         \-         \-    \-   8.3%   187,094  n/r         placement.rst
5    2      placement    -1.1      -1.1        \-         \-    \-   8.8%   201,906  n/r         placement.rst
6    2      placement    +6.6      0.0         \-         \-    \-   9.4%   203,151  60,303      placement.rst
7    2      placement    +9.0      0.0         \-         \-    \-   9.2%   200,461  59,369      placement.rst
8    2      placement    -17.0     -200.0      \-         \-    \-   8.4%   201,114  59,411      placement.rst
9    2      placement    -17.0     -200.0      \-         \-    \-   8.4%   201,114  59,411      placement.rst
10   1      placement    +18.1     0.0         \-         \-    \-   7.9%   149,179  43,919      layout.rst
12   1      tree         -175.0    -21,175     \-         \-    \-   \-     \-       43,919      layout.rst
13   1      tree         -28.9     -45.8       \-         \-    \-   \-     \-       43,919      layout.rst
14   1      tree         +2.8      0.0         \-         \-    \-   8.8%   150,111  43,919      layout.rst
15   1      hold         +0.2      0.0         +10.0      \-    \-   \-     \-       43,919      layout.rst
16   1      hold         +4.7      0.0         +10.0      \-    \-   \-     \-       43,919      layout.rst
17   1      glob. route  -15.3     -455.8      +10.5      131   \-   \-     \-       43,919      layout.rst
18   1      glob. route  +2.3      0.0         +10.3      215   \-   \-     \-       43,919      layout.rst
19   1      glob. route  -3.4      -13.2       +10.8      17    \-   \-     \-       43,919      layout.rst
20   1      det. route   \-        \-          \-         \-    \-   \-     \-       43,919      layout.rst
21   1      det. route   -2.2      -2.2        +10.0      49    396  8.9%   150,379  43,919      layout.rst
22   1      det. route   +8.2      0.0         -41.7      45    0    8.4%   149,968  43,919      layout.rst
23   1      det. route   +11.2     0.0         +10.0      87    0    8.3%   114,007  36,244      layout.rst
24   1      det. route   +9.7      0.0         +10.4      15    6    7.2%   113,200  36,244      layout.rst
25   1      final        +11.5     0.0         +6.2       18    0    9.1%   117,361  36,244      layout.rst
26   1      final        +13.3     0.0         +6.5       30    0    7.9%   117,661  36,244      layout.rst
27   1      final        +16.6     0.0         +8.9       n/r   0    9.3%   119,169  36,244      layout.rst
28   1      final        +10.1     0.0         +7.9       2     0    9.3%   119,727  36,464      layout.rst
29   1      final        -4.5      -4.5        +9.2       n/r   0    8.7%   120,405  36,464      layout.rst
30   1      final        +2.2      0.0         +9.7       2     0    8.7%   120,486  36,464      layout.rst
31   1      final        +1.3      0.0         +7.1       1     0    9.2%   119,496  36,464      layout.rst
32   1      final        +22.6     0.0         +8.1       1     0    9.5%   120,161  36,464      layout.rst
33   1      final        +14.7     0.0         +9.9       1     0    9.7%   121,717  36,317      layout.rst
34   1      final        +15.8     0.0         +8.0       1     0    9.4%   121,041  36,464      layout.rst
35   1      final        +22.7     0.0         +8.2       2     0    8.4%   120,213  36,464      layout.rst
36   1      final        +18.3     0.0         +9.6       2     0    10.0%  120,336  36,464      resets_and_rates.rst
37   1      final        -61.6     -17,665     +10.2      3     0    7.1%   121,848  36,464      resets_and_rates.rst
38   1      final        +23.7     0.0         +8.1       3     0    10.2%  121,180  36,464      resets_and_rates.rst
39   1      final        +23.3     0.0         +8.6       2     0    9.8%   121,355  36,464      resets_and_rates.rst
L1   \-     placement    -54.7     -25,675     \-         \-    \-   12.2%  47,535   13,940      pepino_lane_layout.rst
L2   \-     placement    +11.4     0.0         \-         \-    \-   14.0%  46,290   13,934      pepino_lane_layout.rst
L3   \-     final        +15.0     0.0         +0.4       10    0    14.7%  47,312   13,934      pepino_lane_layout.rst
L4   \-     final        +18.2     0.0         +9.9       11    0    16.0%  47,032   13,934      pepino_lane_layout.rst
L5   \-     final        +3.9      0.0         +4.7       30    0    14.9%  48,808   14,393      pepino_lane_layout.rst
L6   \-     final        +12.1     0.0         +7.4       29    0    17.3%  49,429   14,411      resets_and_rates.rst
T1   4      placement    -38.1     -256.6      \-         \-    \-   10.4%  116,193  104,825     pepino_rfc_x4_layout.rst
T2   4      glob. route  -88.8     -35,460     +4.6       210   \-   \-     \-       104,383     pepino_rfc_x4_layout.rst
T3   4      glob. route  -86.7     -9,319      +6.4       222   \-   \-     \-       104,383     pepino_rfc_x4_layout.rst
T4   4      final        -30.0     -215.4      +3.9       219   0    18.0%  135,648  104,383     pepino_rfc_x4_layout.rst
T5   4      final        -27.9     -705.9      +5.8       172   0    18.2%  151,012  108,843     pepino_rfc_x4_layout.rst
T11  4      final        +4.8      0.0         +10.3      92    0    18.1%  150,962  112,479     pepino_rfc_x4_layout.rst
T12  4      final        +4.8      0.0         +10.3      92    0    18.1%  150,966  112,479     pepino_rfc_x4_layout.rst
T13  4      final        +9.6      0.0         +8.9       248   0    18.4%  151,676  112,479     resets_and_rates.rst
===  =====  ===========  ========  ==========  =========  ====  ===  =====  =======  ==========  =============

Run 9 is the CI flow on a clean clone of d6217bc, whose RTL and flow equal
run 8's; it repeats run 8 exactly. Runs 10 to 31 are the one-lane runs that
took the block through the clock tree and routing (``layout.rst``); run 11
only moved settings and repeated run 10, and is left out. Runs 20 and 22
stopped early: run 20 at the router's pin access, run 22 at hold repair
(its slack is global route's). Runs 30 and 31 are the flow at the RTL
freeze (commits f244a3d and 40cbb19). Run 32 routes
signals from M2 and doubles the M8 straps (commit d2b0c87). Run 33 adds the
register rename of synthesis and the encoder fix of review row Q26, and run
34 keeps the frozen outline on top of them (commit 638cf6b). Run 35 adds
the slot-response index of commit f0af2b4; it is the layout of release 1.0,
which ``make signoff`` built byte for byte from a clean checkout in
sign-off run S5. Two pictures of run 35 are kept here. ``pepino_rfc_layout.png``
shows the memories, the AXI strips, the link band and the ring node of the
final layout, and ``pepino_rfc_placed.png`` is the placement-density map of
its placed stage. ``make picture`` draws both. Run 36 repeats the flow on
6c22a7c, run 37 is the first on the mended RTL of the faults in
``resets_and_rates.rst`` (commit a17fbfd), and run 38 is the flow on
commit 1ac78da. Run 39 is run 38 with scan shift repaired for hold as a
second mode (commit ef25474); its stages up to the clock tree are run
38's, so ``pepino_rfc_run38_placed.png`` is the placement of both, and
``pepino_rfc_run39_layout.png`` is run 39's final layout. Lane run L6 (a17fbfd, whose lane files
1ac78da keeps) and top run T13 (1ac78da) are in the same record. Cells are placed
instances without taps, fillers and macros, after placement up to run 24
and at the end of the flow from run 25 on. Core is the core
area of the run's floorplan, where it was recorded (n/r where it was not). The synthesis counts
behind the choice of ``LANES`` are in ``sizing.rst``, the whole sign-off
runs in ``signoff_1.rst``, ``signoff_2.rst`` and ``signoff_4.rst``, the
own checks of scan and reset in ``dft_checks.rst``, and the checks across
the four-lane derivative's two levels in ``levels.rst``.

Runs L1 to L4 are of the lane block ``pepino_lane`` alone, for the
four-lane derivative, with ``make DESIGN=pepino_lane gds`` at four threads
(``pepino_lane_layout.rst``), and are not the placement runs L4a to L4e of
release 1.0 at ``LANES`` = 4. LANES does not apply to them, and their
picture is ``pepino_lane_placed.png``.

Runs T1 to T4 are of the four-lane top ``pepino_rfc_x4``, with ``make
DESIGN=pepino_rfc_x4`` at eight threads on the lane's views
(``pepino_rfc_x4_layout.rst``). Their cells are the top's own, the lanes
being four macros, and their core holds the lanes. Run T1 read the views
of the placed lane, whose model has no clock tree, so it stops at
placement; runs T2 and T3 were judged at global route. The picture
``pepino_rfc_x4_placed.png`` is of the latest run's placement. Runs T1 to T4 are of
the released top logic at four lanes; run T5 is the first on the top RTL
with the four-lane changes (commit c152b7a), as CI built it on a clean
clone of 6f5b090, beside a repeat of lane run L4. Runs T6 to T10, on the
way to the ECO stage, are in the same record. Lane run L5 and top run T11
are of the frozen RTL (commit 727f5dc), with the throughput changes and
the lanes' payload VALID gated by the port guard's register; the two
pictures are of their placements.

Sign-off runs
=============

Each sign-off run judged one layout run of the table above. A whole run
judges every check; the others judged the groups named.

====  ==========  =======  ======================================  =============
Run   Layout run  Commit   Checks                                  Record
====  ==========  =======  ======================================  =============
S1    25          \-       whole, ``-j 4``                         signoff_1.rst
S2    30          40232b7  whole, ``-j 8 --record``, stopped       signoff_2.rst
S3    32          d2b0c87  drc, ir, slack, electrical              signoff_3.rst
S4    34          638cf6b  whole, ``make signoff``, ``--record``   signoff_4.rst
S5    35          f0af2b4  whole, ``make signoff``, ``--record``   signoff_4.rst
R1    35          c8c0daa  whole, ``make signoff``, ``--release``  signoff_4.rst
R2    35          226956b  whole, ``make signoff``, ``--release``  release_run.rst
S6    38          \-       whole, ``make signoff``, stopped        resets_and_rates.rst
S7    39          c8a59b3  whole, ``make signoff``, ``--record``   resets_and_rates.rst
LS1   L4          ba4f654  whole lane, ``-j 4``                    pepino_lane_signoff.rst
TS1   T4          ecbfc1d  whole top, ``-j 4``                     pepino_rfc_x4_signoff.rst
LS2   L4          b2002e8  whole lane, ``-j 6 --record``           pepino_lane_signoff.rst
TS2   T9          a31ee13  whole top, ``-j 8 --record``, stopped   pepino_rfc_x4_signoff.rst
LS3   L4          111016e  whole lane, ``make``, ``--record``      pepino_lane_signoff.rst
TS3   T10         111016e  whole top, ``make``, ``--record``       pepino_rfc_x4_signoff.rst
LS4   L5          727f5dc  whole lane, ``make``, ``--record``      pepino_lane_signoff.rst
TS4   T11         727f5dc  whole top, ``make``, ``--record``       pepino_rfc_x4_signoff.rst
TS4b  T12         e2e072c  electrical, slack                       pepino_rfc_x4_signoff.rst
TS4c  T12         40d4751  lvs, routing, equiv, gatesim, macros,   pepino_rfc_x4_signoff.rst
                           grid
LS5   L6          857268b  whole lane, ``make``, ``--record``      pepino_lane_signoff.rst
====  ==========  =======  ======================================  =============

Besides these, ``noc_latency.rst`` records the bench's NoC latency sweep
(with the commit of its bench), ``pepino_rfc_x4_bench.rst`` the
four-lane top's bench and its mutant runs, and ``four_state_bench.rst`` the
release bench in the four-state simulator and the conflict table's unknown
write ready behind its failures. The power check at SS ran alone with
``signoff/pepino_rfc_power_ss.toml`` on layout runs 34 (117.9 mW) and 35
(118.0 mW), and the DRC deck ran alone on layout run 35 with ``--seed 7``,
which samples 80 other windows, and passed.

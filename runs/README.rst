====
Runs
====

Every layout run that decided something, at the slow corner with ideal
clocks (no tree yet), 5% OCV and 21 ps of setup uncertainty. No run has
reached the clock tree, so hold, global-route overflow and router DRC are
not measured yet (shown as a dash). Each run's record is named in the last
column.

===  =====  =========  ========  ==========  ====  ====  ===  ====  =======  ==========  =============
Run  LANES  Stage      WNS (ps)  TNS (ps)    Hold  Ovfl  DRC  SLVT  Cells    Core (um2)  Record
===  =====  =========  ========  ==========  ====  ====  ===  ====  =======  ==========  =============
L4a  4      placement  -216.8    -1,118,718  \-    \-    \-   \-    269,980  n/r         placement.rst
L4b  4      placement  -193.9    -1,343,076  \-    \-    \-   \-    268,187  n/r         placement.rst
L4c  4      placement  -106.7    -226,122    \-    \-    \-   \-    269,764  n/r         placement.rst
L4d  4      placement  -33.2     -13,696     \-    \-    \-   \-    265,709  n/r         placement.rst
L4e  4      placement  -149.1    -166,296    \-    \-    \-   7.8%  269,698  83,883      placement.rst
1    2      placement  -64.8     -9,470.7    \-    \-    \-   7.0%  183,564  n/r         placement.rst
2    2      placement  -79.4     -99.9       \-    \-    \-   8.8%  186,763  n/r         placement.rst
3    2      placement  -250.5    -602.2      \-    \-    \-   9.0%  187,228  n/r         placement.rst
4    2      placement  +9.7      0.0         \-    \-    \-   8.3%  187,094  n/r         placement.rst
5    2      placement  -1.1      -1.1        \-    \-    \-   8.8%  201,906  n/r         placement.rst
6    2      placement  +6.6      0.0         \-    \-    \-   9.4%  203,151  60,303      placement.rst
7    2      placement  +9.0      0.0         \-    \-    \-   9.2%  200,461  59,369      placement.rst
8    2      placement  -17.0     -200.0      \-    \-    \-   8.4%  201,114  59,411      placement.rst
9    2      placement  -17.0     -200.0      \-    \-    \-   8.4%  201,114  59,411      placement.rst
===  =====  =========  ========  ==========  ====  ====  ===  ====  =======  ==========  =============

Run 9 is the CI flow on a clean clone of d6217bc, whose RTL and flow equal
run 8's; it repeats run 8 exactly, and the committed picture
(``pepino_rfc_placed.png``) is of it. Cells are placed instances without
taps and macros. Core is the core
area of the run's floorplan, where it was recorded (n/r where it was not). The synthesis counts
behind the choice of ``LANES`` are in ``sizing.rst``, and the own checks of
scan and reset in ``dft_checks.rst``.

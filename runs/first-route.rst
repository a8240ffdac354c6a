First clock tree and route
==========================

The placed block of the trial placement went through the clock tree,
global route, antenna repair, detailed route, fill and the GDS merge on 8
threads: clock tree 27 s, global route 13 s, detailed route 19 s, final
report and GDS 56 s.

Clock trunk and balance
-----------------------

pclk runs from one ``clkbuf_16`` at the north-middle port on 930 um of
double-width met4 to the seven gates at the branch point, and the tree
builder builds a subtree below each gate. A second trunk stage cost
0.26 ns of insertion, so the trunk has one. Balancing the branch ends left
pclk skew at 0.65 to 0.71 ns after routing, because the free and window
branches carry the SRAM clock pins and spread 0.2 to 0.4 ns inside; the
branches are balanced at their midpoints instead.

Clock report of the routed block (slow corner, maximum-corner extraction):

======  ===============  ==========  =======  ============
Clock   Insertion (ns)   Target      Skew     Target
======  ===============  ==========  =======  ============
pclk    3.141 to 3.404   3.5         0.262    0.6
sclk    2.081 to 2.211   3.5         0.130    0.6
lclk    1.190 to 1.239   3.5         0.049    0.6
======  ===============  ==========  =======  ============

The seven regional gates sit at levels 2 to 4 with branch skews of 0.02 to
0.20 ns. 6,613 of 6,892 pclk flops (96.0%) are behind a regional gate,
against 85%. Small changes of the tree builder's options moved pclk
insertion between 3.07 and 3.75 ns, so the 0.1 ns of margin is thin.

Routing
-------

Global route with the stock 0.2 adjustment and with the adjustments that
served other flat sky130 blocks left one to four overflowing met2 edges in
the centre column. Only settings with no met4 reserve reached zero:
met1 to met4 at 0.20, 0.15, 0.05 and 0. Overflow is then 0, with the
tightest gcell at 112% beside the branch point. 236 antenna violations at
global route were repaired with 31 diodes (ratio margin 30), and detailed
route ends with 0 violations and 0 antenna violations.

Timing from the sign-off command's own extraction, slack in ns:

=====  ======================  ======================
Mode   Setup ss / tt / ff      Hold ss / tt / ff
=====  ======================  ======================
func   0.563 / 1.298 / 1.557   0.277 / 0.114 / 0.057
shift  0.585 / 1.298 / 1.557   0.277 / 0.114 / 0.057
=====  ======================  ======================

The worst setup path at the slow corner runs inside engine 1's divider
(``divisor`` to ``remainder``). The worst hold path is a sample port into
its port register at the fast corner. Clock-pin slew at the typical corner
is 140.5 ps against 150.

Not checked in this run: DRC and LVS by the kit's decks, IR drop. The full
sign-off run on this layout is recorded in ``first-signoff.rst``.

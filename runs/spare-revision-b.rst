Revision B with spare cells
===========================

Revision B (``conon_fex-spare``) is release 1.0's RTL, constraints,
outline, pins, pin order, straps, SRAM arrangement and trunk plan, with
the spare cells of the specification's plan (Spare cells) fixed in place
after the power grid and before global placement. Its flow is release
1.0's with two additions, both in ``flow/spare/config.mk``: the timing
repair after the tree holds every port buffer, as in the 100 MHz grade,
and each scan input gets its port buffer when the chains are stitched.
Every layout below was judged at global route and by the clock report
before routing went on.

Layouts
-------

A. The first plan, 18 clusters of 64 cells with four flops each and no
   tap points (1,152 cells, 7,973 um2). Placement kept all spares in
   their clusters, the global route had no overflow (tightest area 100%
   at the north-east corner of the top pipeline row) and the clock report
   met every target (pclk 3.038 ns, skew 0.283 ns). The plan's review
   then found eight faults (design review, DR-41 to DR-48).

B. After the review, 19 clusters (the derandomizer's control has its own)
   with six flops each (1,254 cells). Global route: no overflow, tightest
   area 102% of what detailed routing can fill, with no gcell over its
   capacity; clock report met (pclk 3.308 ns, skew 0.312 ns). The
   metal-only ECO's first trials on it left register outputs with new
   loads 170 to 260 um away and slews of 0.83 to 1.07 ns against the
   0.75 ns limit (``runs/spare-eco1.rst``), which no cluster could cure.

C. B with 96 tap points of four buf_2 and one buf_8 (1,830 cells with the
   ties, 13,328 um2). Global route: no overflow, tightest area 100%; clock
   report met. Its first sign-off run failed the electrical check's port
   buffers on ``scan_in[3]`` and ``scan_in[4]``: the chains are stitched
   after port buffering, so a scan input gets a buffer only if the repair
   after placement happens to put one on the chain's first wire. Release
   1.0's layout has one on every scan input; this one had none on two.

D. C with a buffer beside each scan input's pin, made when the chains are
   stitched. This is the layout.

Result
------

Release 1.0 from its release 3.1 sign-off run, revision B from the
sign-off run of its final layout and its own reports:

======================================  ======================  ======================
Figure                                  Release 1.0             Revision B
======================================  ======================  ======================
utilization after placement             46.0%                   46.2%
placed cells, fill and taps aside       42,705                  44,597, of them 1,830
                                                                spares and ties
cell area (um2)                         500,395                 515,541
worst setup, both modes                 +0.754 (crossing        +0.729 (the same bound)
                                        bound)
pclk registers, func / shift            +0.896 / +15.586        +0.843 / +15.578
sclk registers, func / shift            +13.507 / +28.106       +13.349 / +27.948
lclk registers, func / shift            +5.795 / +32.495        +5.699 / +32.399
input ports, func / shift               +3.230 / +18.826        +3.233 / +18.917
output ports, func / shift              +3.249 / +24.516        +3.380 / +24.314
recovery, func / shift                  +4.189 / +9.643         +3.284 / +9.653
removal, func                           +0.865                  +0.586
worst hold (fast corner)                +0.064                  +0.057
pclk insertion, skew (own report)       2.830 to 3.094, 0.264   2.825 to 3.085, 0.259
sclk insertion, skew                    2.520, 0.115            2.465, 0.237
lclk insertion, skew                    1.163, 0.037            1.097, 0.050
gates at level 2, gated share           7 of 7, 96.0%           7 of 7, 96.0%
global route                            0 over, tightest 99%    0 over, tightest 100%
power, typical, 5 mW an SRAM            120.04 mW               119.30 mW
static drop, VDD                        0.0395%                 0.0395%
router DRC, kit DRC, LVS                0, 0, matched           0, 0, matched
======================================  ======================  ======================

Setup per path group comes from ``scripts/setup_groups.tcl`` on each
sign-off run's own slow-corner extraction. Recovery in func loses
0.91 ns and removal 0.28 ns: the pclk reset's path to the gain-select
flags and the configuration banks runs through a different buffer chain
in the new placement, with both still far from their limits. The clock
power falls by 0.75 mW; the spares draw only leakage, which sign-off puts
at 0.17747 mW for the whole block in both layouts.

The tightest area lies at the north-east corner of the top pipeline row,
where the centre column's logic meets the SRAM's read pins, as in several
of release 1.0's clock variants.

Spare flops have their clocks on tie cells, so the clock report counts
them in neither the pclk total nor the gated share: 6,613 of 6,892 pclk
flops are behind a regional gate, as in release 1.0.

Own checks on the layout: clock report PASS, floorplan check all passed
(46.2% at placement; 8 chains hold all 7,651 scan flops, and the 114
idle spare flops stay out), spares check PASSED (1,658 of 1,658 free, every
tie's free sites clear), four-state run pass, scan shift pass in 1,277
cycles, equivalence of the routed netlist with the 1.0 RTL pass.

Sign-off
--------

The first sign-off run, on layout C, failed the electrical check's port
buffers alone (``scan_in[3]``, ``scan_in[4]``, fixed in D). The second,
on layout D, passed every check but the record, for which
``runs/signoff.csv`` had no row yet; a ``--record`` run of the checks that
give the recorded figures wrote them. The release run gave
(``runs/release-4.0.rst``)::

  SIGNOFF PASS conon_fex-spare: 30 passed; not applicable: frozen, rebuilt, levels, faults

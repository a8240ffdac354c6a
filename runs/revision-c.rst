Revision C: local clock gates
=============================

Revision C (``conon_fex-lp``) is the release 1.1 function with 120 local
clock gates on its low-duty register groups and idle SRAM clock pins, in
revision B's floorplan with its spares (the specification, Power). The
goal is sign-off's power at the workload of at most 110.0 mW, against
120.07 mW for release 1.1. The power analysis that the plan rests on is
``runs/power-analysis.rst``. Every timing, clock, power and IR figure
here rests on the typical-only SRAM view and is an estimate.

The layout in this record is that of commit 073d740 (``make lp-final``),
which the later commits leave as it is.

Clock tree trials
-----------------

The first RTL had 90 gates, some of 192 to 230 flops, and the plan left
the subtrees below the gates to the tree builder. Each trial below
changed the clock tree steps alone (``flow/clock_trunk.tcl``,
``flow/clock_balance.tcl``), except where it says RTL, and was judged on
the tree's estimate after the clock tree step, then routed where it
looked closed. Insertion is the latest pclk sink at the slow corner.

===  ================================================  =====================  =========================
Run  Change                                            Latest pclk sink       Finding
===  ================================================  =====================  =========================
1    local gates' nets built with the regional ones    3.4 to 4.0 ns          gated flops 1.0 to 1.3 ns
                                                                              after the rest of their
                                                                              branch
3    local subtrees first, then the regional trees     3.7 to 4.1 ns          the builder padded whole
                                                                              branches to the latest
                                                                              gate
5    gates moved to the middle of their loads          4.2 to 4.3 ns          gates drove four 0.04 pF
                                                                              roots at 0.8 to 1.0 ns
6    a clkbuf_16 root below each gate                  4.4 to 4.5 ns          roots drove 0.5 pF at
                                                                              0.8 ns of slew
10   our own leaves of 16 flops below each gate        3.2 to 4.2 ns          staging rows of 192 flops
                                                                              took 2.7 ns below their
                                                                              gates
13   RTL: no gate above 48 flops (120 gates)           2.9 to 3.8 ns          feed trees padded again
16   feeds of their own for the gates, plain trees,    3.5 to 3.7 ns          balanced within 0.41 ns
     evened out by delay cells ahead of the gates                             in every branch
19   as 16, roots where leaves spread, routed          3.635 ns routed        missed, window branch
20   SRAM gates fed apart from register gates,         3.313 ns routed,       met; sign-off failed 80
     routed                                            skew 0.463 ns          register clock pins over
                                                                              0.15 ns of slew (tt)
21   leaves split above 120 um                         3.769 ns routed        a level added, missed
22   clkbuf_16 leaves above 120 um                     3.443 ns routed        met, 0.157 ns slews left
24   clkbuf_16 leaves above 80 um                      3.389 ns routed        two leaves at 0.157 ns
25   parts split above 400 um, six leaves a gate       3.398 ns routed,       met; the layout
                                                       skew 0.355 ns
===  ================================================  =====================  =========================

Two causes ran through the trials. The tree builder, given the gates'
nets with the regional ones, either timed each gate's clock pin as a
plain sink or padded the branch to the latest gate, and its own roots
below a gate drove far more than a gate can. And a tree that reached
near register gates and far SRAM gates alike delivered the near gates as
late as the far ones, although those add most below them. The flow now
builds the leaves below each gate and a feed for each kind of sink below
each regional gate, leaves the feeds' nets to the tree builder as plain
trees, and evens out gates, feeds and branches with delay cells placed
just ahead of their clock pins (the specification, Power, Clock tree
with the local gates). Run 20's sign-off found the slews of a few leaves
over wide groups, such as an engine's ``post_energy`` registers spread
over 700 um; such leaves are now ``clkbuf_16`` and the widest parts are
split.

Release 1.0's and revision B's DEFs rebuilt byte for byte after the
first change of the shared clock scripts (every stage from the clock
tree on, compared by hash); the later changes touch only code that runs
where local gates exist, and the release run compares every earlier
final DEF again.

The layout
----------

Clock report of the layout (``make lp-clock-report``)::

  clock   flops srams depth      min      max   target     skew   target  result
  sclk      694     6    10    2.277    2.697    3.500    0.420    0.600  met
  pclk     6896    14    12    3.043    3.398    3.500    0.355    0.600  met
  lclk       65     0     5    1.138    1.146    3.500    0.008    0.600  met
  6617 of 6896 pclk flops behind a regional gate other than u_clock_control.u_gate_free.u_cell: 96.0% (target 85%)  met
  3661 of 6896 pclk flops behind a local gate: 53.1%

All seven regional gates stand at level 2, and every local gate meets the
insertion and skew targets within its own branch. Synthesis gives 33,550
cells (32,504 for release 1.1); placement leaves pclk +0.901 ns with
ideal clocks. Global route: one gcell edge on met2 one track over its
layer reserve, with free tracks left, as in revision B, and the tightest
gcell at 95% (revision B 100%). The clock structures add
2,703 um2 of gates, 10,311 um2 of leaves and 649 um2 of feeds and delay
cells; the cell area is 532,070 um2 against revision B's 515,541 um2.

Sign-off
--------

Run 20's layout, ``--only timing,power``: power 98.491 mW, setup
+0.673 ns, hold +0.093 ns, and the clocks item failed::

  FAIL  clocks       20 of 22 items passed, 346 s
        fail slew/func/tt_025C_1v80: 255.8 ps (at most 150), u_engine_1.post_channel[0]$_DFFE_PP_/CLK; 80 of 7655 pins over

On the layout, in groups (``--only timing,power,layout,decks``, then
``--only function,logic,project``), every check passed but ``crossings``,
``goals`` and ``record``::

  figures: die_area_um2=7.6707e+06 core_area_um2=7.4229e+06 cell_area_um2=5.3207e+05 wire_length_um=3.089e+06 power_mw=98.722 period_ns=24.95 setup_slack_ns=0.6859 hold_slack_ns=0.080899 timed_endpoints=43192 exceptions=34 excepted_endpoints=624 max_delays_ns=41.239
  PASS  drc          3 of 3 items passed, 2281 s
  PASS  lvs          10 of 10 items passed, 1230 s
  FAIL  crossings    6 of 8 items passed, 75 s
        fail qualified/u_accept_fifo.storage: u_accept_fifo.storage, u_config_fifo.storage, u_fragment_fifo.storage: matches no crossing that an earlier entry has not taken

The FIFO words' crossing entry named the storage arrays of the earlier
releases, and revision C's words sit in scopes of their own, split in
halves behind their gates. The entry now names the scopes by prefix;
crossings then passed on revision C and on release 1.1. ``goals`` had no
power or area figure in a run without the power and placement groups,
and ``record`` had no row until the ``--record`` run of the groups that
give the main figures. The mutants item passed with five survivors
within its bars, among them ``u_clock_control.packer_enable`` stuck at 1
and an engine's result-valid term in one packer entry's load; the
verification note lists the project's own mutants of every gate.

Power
-----

Sign-off's power at the workload, typical corner, 5 mW for each SRAM
(``python3 scripts/power_analysis.py`` on release 1.1's sign-off run of
release 4.0 and on this layout's)::

  group                      release 1.1 mW  revision C mW
  total                             120.066         98.722
  internal                           49.283         30.129
  switching                          20.605         18.415
  leakage                             0.177          0.177
  clock                              10.846          8.445
  sequential                         20.945         11.148
  combinational                      14.288         14.666
  macro                              73.987         64.463
  SRAM allowance (10 SRAMs)          50.000         50.000
  SRAM own Liberty power             23.987         14.463

The measures act on separate cells, so each saving can be read apart in
the same two runs. The SRAM gates alone change the SRAMs' own power:
9.52 mW, against 9.52 mW planned. The register gates act on the flops
behind them: the sequential group falls by 9.80 mW, against 9.69 mW
planned, and by unit the packer falls from 3.53 to 0.77 mW, the fragment
FIFO from 2.39 to 0.76, the window reader from 4.40 to 2.75, each engine
by 0.8 to 1.0 mW, the accept FIFO from 0.63 to 0.14 and the
configuration FIFO from 0.31 to 0.11. The clock tree falls by 2.40 mW,
the leaves below closed gates less what the gates, leaves and feeds
draw. The combinational group rises by 0.38 mW with the repair's new
buffers. The total is 98.72 mW, 11.3 mW under the goal and 2.3 mW better
than the plan's 101 mW, which left the clock tree's share out.

At the requirements' average accept rate of 1 MHz (``tests/power``'s
accept-rate stimulus, ``make accept-rate-power`` for release 1.1 and
``make lp-accept-rate-power``, the same 304 accepts at 1.013 MHz, each
fragment checked against the model):

==========================  =============  ===========
Group (mW)                  Release 1.1    Revision C
==========================  =============  ===========
clock                       7.573          5.974
sequential                  12.801         6.600
combinational               5.575          5.714
SRAMs' own view             20.503         9.519
total                       46.451         27.807
total with 10 x 5 mW        96.451         77.807
==========================  =============  ===========

This figure has no limit. It is taken with the project's own power
script at nominal extraction, on 308 us that include about 8 us of
configuration and drain.

Function
--------

The locked release 1.1 bench's twelve runs pass on the revision C RTL,
and sign-off's bench and gate-level items pass (twelve runs on the
synthesized and final netlists from random starts). The project's own
run of the twelve on the synthesized netlist with the kit's cell models
(``make lp-netlist-bench``) passes eleven; ``lclk_reset`` fails because
the bench expects ``frg_valid`` low 0.5 ns after the lclk reset while
the cell models delay each flop by 1 ns, and release 1.1's synthesized
netlist fails it the same way. The gate report, the mutants of every
gate and the equivalence with release 1.1 are in the verification note.

Hand-off
--------

``make lp-handoff`` wrote and read back all 17 views, the spare map
(1,658 spares free) and the abstract, which equals release 1.0's but for
the pins' antenna figures.

Not checked
-----------

* The SRAM's behaviour with its clock held low right after an access,
  chip select still latched, which the typical-only view cannot show.
* The post-route trim balances the seven branches again, not the local
  gates and feeds, which keep their balance from the estimate after the
  tree; the routed skew is 0.355 ns.

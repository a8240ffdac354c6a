Closure: gates on the trunk and pclk insertion
=============================================

The first routed block (``first-route.rst``) met the clock targets, but its
regional gates sat at levels 2 to 4 behind the balancing delay cells, and
pclk insertion was 3.404 ns against 3.5 ns with small changes of the tree
builder's options moving it between 3.07 and 3.75 ns. These runs put the
gates on the trunk and cut the insertion delay at its cause. All runs used
8 threads or fewer, and every timing figure rests on the typical-only
SRAM view, so it is an estimate.

Where the insertion came from
-----------------------------

On the routed first block the latest pclk sinks were derandomizer control
flops on the ungated branch, at 3.404 ns::

  pclk port                                   0.082
  pclk_trunk_0 clkbuf_16, 1,091 um of met4    0.546 at the gates' row
  two delay cells ahead of the gate           1.320 at the gate's clock pin
  u_gate_free sdlclkp_4                       1.664
  subtree, 8 levels, 2.8 mm of wire           3.404

The tree builder's log gave the reason for most of the padding: it had
built two subtrees 0.52 and 0.50 ns later than it could, to spare hold
buffers against later trees (its own words are kept in the tools
README, section Log excerpts of the closure). The balance then padded
every other branch to those, by their middles.

Attempts
--------

.. list-table::
   :header-rows: 1
   :widths: 8 52 40

   * - Run
     - Change
     - pclk at the clock report (slow corner)
   * - B
     - Delay cells moved between each gate and its subtree, branches
       balanced to the latest branch, tree builder told not to wait for
       later trees.
     - 2.691 to 3.064 ns, skew 0.373 ns, every gate at level 2
   * - D
     - B with the congestion changes (shared coefficient lookup,
       routability placement).
     - 2.902 to 3.328 ns. The ungated branch's estimate before routing was
       3.336 ns, its routed figure 3.133 ns, and the other branches were
       padded to the estimate.
   * - E
     - Balance timed on a global route of the placed block in place of
       the placement estimate.
     - 2.907 to 3.514 ns, missed: the global-route estimate of the ungated
       branch was 3.538 ns, further off. Dropped.
   * - F
     - Balance to the latest regional branch only, then a trim of the
       routed layout from extracted wires (``flow/clock_trim.tcl``).
     - 2.752 to 3.127 ns, skew 0.375 ns
   * - G
     - Each delay cell placed beside its subtree's root instead of beside
       the gate, after a variant with a tighter skew bound reached 3.579 ns:
       a ``clkbuf_1`` at the gate drove the wire to the packer subtree's
       root and added 0.8 ns.
     - 2.707 to 3.131 ns
   * - I
     - Placement density 0.38 (congestion record), balance tolerance 0.10
       ns (the smallest cell adds about 0.15 ns), and the trim aimed at
       the latest of all seven branches, after a variant left the ungated
       branch 0.5 ns after the regional ones (skew 0.645 ns).
     - 2.830 to 3.094 ns, skew 0.264 ns

The trim of run I found the routed branches ending by 3.147 ns on its own
extraction and added seven cells::

  [INFO FLW-0961] Routed branches end by 3.147 ns.
  [INFO FLW-0963] sky130_fd_sc_hd__clkbuf_2 below u_clock_control.g_engine_2.u_gate_engine_2.u_cell
  [INFO FLW-0963] sky130_fd_sc_hd__clkbuf_2 below u_clock_control.u_gate_engine_0.u_cell
  [INFO FLW-0963] sky130_fd_sc_hd__clkbuf_2 below u_clock_control.u_gate_engine_1.u_cell
  [INFO FLW-0963] sky130_fd_sc_hd__clkbuf_2 below u_clock_control.u_gate_free.u_cell
  [INFO FLW-0963] sky130_fd_sc_hd__clkbuf_2 below u_clock_control.u_gate_packer.u_cell
  [INFO FLW-0963] sky130_fd_sc_hd__clkbuf_2 below u_clock_control.u_gate_window.u_cell
  [INFO FLW-0963] sky130_fd_sc_hd__clkbuf_1 below u_clock_control.u_gate_packer.u_cell

Clock report of run I
---------------------

=============  =====  =====  =====  ==============  ======
Gate           Level  Flops  SRAMs  Insertion (ns)  Skew
=============  =====  =====  =====  ==============  ======
engine 2       2      835    0      2.959 to 3.041  0.082
configuration  2      929    0      3.008 to 3.052  0.044
engine 0       2      920    0      2.957 to 3.001  0.044
engine 1       2      920    0      3.001 to 3.038  0.037
ungated        2      279    4      2.830 to 3.062  0.232
packer         2      1,419  0      3.049 to 3.094  0.046
window         2      1,590  10     2.921 to 3.075  0.154
=============  =====  =====  =====  ==============  ======

sclk 2.406 to 2.520 ns, lclk 1.125 to 1.163 ns, 96.0% of the pclk flops
behind a regional gate. The clock report failed the first routed block
with six gates at levels 3 and 4, and passes this one.

The enable paths lost the delay that moved below the gates: each enable
flop is clocked at a leaf of the ungated branch and checked at a gate that
sees only the trunk. The worst clock-gating setup slack went from 7.430 ns
on the first block to 7.745 ns on run I (window gate), and hold at the
gates stays above 2.9 ns at the slow corner.

Under the options that moved it before
---------------------------------------

Each variant changed one option of the tree builder on top of run I's
scripts and was taken to the clock report (the options themselves are in
the tools README).

========================================  ==============  ======
Tree builder                              pclk (ns)       Skew
========================================  ==============  ======
as released (run I)                       2.830 to 3.094  0.264
skew bound 0.15 ns (0.25 released)        3.017 to 3.331  0.314
skew bound 0.35 ns                        2.830 to 3.094  0.264
sink slew aim 0.24 ns, clusters of 12     2.956 to 3.170  0.214
sink slew aim 0.24 ns, clusters of 16     2.872 to 3.257  0.385
========================================  ==============  ======

Every variant stays within 3.5 ns and 0.6 ns, and three of the five
within 3.2 ns. The spread of 0.24 ns, against 0.68 ns before, now comes
from the tree builder's own subtrees (a tighter skew bound lengthens the
window branch's subtree to the far SRAM clock pins), not from the
balancing, which follows whatever the latest branch is.

Not checked here: hold after the trim at every corner (the sign-off run
times it), and the trim's own extraction, which reads 0.05 to 0.14 ns
later than the clock report's final one; only its differences between
branches are used.

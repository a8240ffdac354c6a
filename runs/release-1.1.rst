Release 1.1
===========

Release 1.1 is commit 2702356: ECO 1 (the trailer's coefficient-write
bit, ``runs/eco-1.rst``) on the routed layout of release 1.0. In a fresh
clone of it beside the locked limits, with an empty build folder,
``make signoff NUM_CORES=8`` rebuilt release 1.0 from the RTL to GDS, ran
the project's own checks and the sign-off run of ``conon_fex``, then
applied ECO 1 to that routed database, ran the own checks of the ECO
layout and the sign-off run of ``conon_fex-eco1``, and wrote the setup
report per path group, on 8 threads in 77 minutes. ``make eco-handoff``
then wrote and read back every view of the ECO layout on 4 threads in
6 minutes and found its abstract equal to the released one.

The rebuilt ``6_final.def`` of release 1.0 is byte for byte the released
one, and the ECO's ``6_final.def`` is byte for byte the one of the ECO
runs in the work tree.

==========================  ========  =================================
Step                        Minutes   End
==========================  ========  =================================
release 1.0 to GDS          1.5       routed, filled, GDS written
own checks of release 1.0   1         all passing
sign-off of release 1.0     35        SIGNOFF PASS
ECO layout and GDS          1         48 cells added, no start cell moved
own checks of the ECO       1         all passing
sign-off of the ECO         38        SIGNOFF PASS
==========================  ========  =================================

Verdicts::

  SIGNOFF PASS conon_fex: 30 passed; not applicable: frozen, rebuilt, levels, faults
  SIGNOFF PASS conon_fex-eco1: 31 passed; not applicable: rebuilt, levels, faults

Both runs passed the lock check against the locked limits beside the
clone, and both record checks found all 17 figures within 2% of
``runs/signoff.csv``. The ECO's goals passed: 48 cells added (at most
210), 0 removed (150), 0 moved (0), 103 nets rerouted (300).

Own checks of release 1.0::

  check_floorplan: all passed (utilization 46.0 % of the core, 8 scan chains, 7651 scan flops)
  four-state: pass
  scan shift: pass, 1277 cycles
  equivalence: pass, build/checks/netlist/no_scan/6_final.v against the RTL
  clock report: PASS (pclk 2.830 to 3.094 ns, skew 0.264 ns, every gate at level 2, 96.0% gated)

Own checks of the ECO layout::

  check_floorplan: all passed (utilization 46.1 % of the core, 8 scan chains, 7655 scan flops)
  four-state: pass (patched RTL)
  scan shift: pass, 1279 cycles (chain 7 at 1151)
  equivalence: pass, build/eco1/checks/netlist/no_scan/6_final.v against the RTL (patched)
  clock report: PASS (pclk 2.830 to 3.097 ns, skew 0.267 ns, every gate at level 2, 96.0% gated)
  mutants of the change: 12 mutants, 0 survived

Sign-off of the ECO, check by check::

  PASS  lock         1 of 1 items passed, 0 s
  N/A   rebuilt      no [[rebuilt]] view is listed
  PASS  design       14 of 14 items passed, 2 s
  PASS  size         2 of 2 items passed, 10 s
  PASS  structure    6 of 6 items passed, 38 s
  PASS  equiv        6 of 6 items passed, 89 s
  PASS  bench        17 of 17 items passed, 123 s
  PASS  crossings    8 of 8 items passed, 151 s
  PASS  parasitics   3 of 3 items passed, 305 s
  PASS  electrical   19 of 19 items passed, 306 s
  PASS  corners      12 of 12 items passed, 307 s
  PASS  antenna      1 of 1 items passed, 308 s
  PASS  slack        45 of 45 items passed, 309 s
  PASS  placement    4 of 4 items passed, 311 s
  PASS  coverage     4 of 4 items passed, 313 s
  PASS  grid         7 of 7 items passed, 372 s
  PASS  gatesim      24 of 24 items passed, 374 s
  PASS  frozen       7 of 7 items passed, 391 s
  PASS  power        5 of 5 items passed, 397 s
  PASS  macros       7 of 7 items passed, 479 s
  PASS  clocks       22 of 22 items passed, 488 s
  PASS  constrained  19 of 19 items passed, 488 s
  PASS  exceptions   3 of 3 items passed, 488 s
  PASS  sdc          22 of 22 items passed, 489 s
  PASS  routing      6 of 6 items passed, 583 s
  PASS  ir           2 of 2 items passed, 616 s
  PASS  mutants      2 of 2 items passed, 676 s
  PASS  rtl          7 of 7 items passed, 699 s
  PASS  lvs          10 of 10 items passed, 1295 s
  PASS  drc          3 of 3 items passed, 2281 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        7 of 7 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  PASS  record       17 of 17 items passed, 0 s

Figures of the ECO layout: worst setup +0.754 ns in both modes (the
accept FIFO's crossing bound, as in release 1.0), pclk register paths
+0.895 ns, hold +0.059 ns (fast corner, the same scan path as in
release 1.0, which had +0.064 ns), 500,820 um2 of cells, 2.96 m of wire,
120.1 mW, IR drop 0.04%, LVS matched on 584,772 instances, window latency
11 pclk edges, accept interval 24 cycles. Setup per path group for both
layouts is in ``runs/eco-1.rst`` and the release notes.

Hand-off of the ECO layout::

  summary func ss_100C_1v60: 52 arcs, largest difference 0.0071 ns (scan_out[2] late rise), pass
  summary func tt_025C_1v80: 52 arcs, largest difference 0.0032 ns (busy early fall), pass
  summary func ff_n40C_1v95: 52 arcs, largest difference 0.0012 ns (scan_out[2] late rise), pass
  summary shift ss_100C_1v60: 52 arcs, largest difference 0.0071 ns (scan_out[2] late rise), pass
  summary shift tt_025C_1v80: 52 arcs, largest difference 0.0032 ns (busy early fall), pass
  summary shift ff_n40C_1v95: 52 arcs, largest difference 0.0012 ns (scan_out[2] late rise), pass
  sdc read-back: pass, every row within 0.010 ns
  handoff: 16 views present and not empty
  handoff: 263 DEF pins compared with the abstract, layer and rectangle
  handoff: pass
  eco-handoff: the abstract equals the released one

Not checked: a top-level merge of the GDS and a top-level router reading
the abstract; the hand-off netlist itself by simulation or proof; timing
at corners other than the three, and SRAM timing beyond the kit's
typical view, so every timing, clock, power and IR figure is an
estimate; DRC density, which the sign-off deck leaves out; the checks
that had nothing to judge (rebuilt, levels, faults, and frozen for
release 1.0); the mutants of the change that no port can see and the
testbench gaps of release 1.1 (verification note); ``make handoff`` of
release 1.0, whose views were written and checked in its own release run.
The setup report per path group reads the output ports 0.1 to 0.25 ns
lower than the sign-off command, so the documents quote the sign-off
command's output items.

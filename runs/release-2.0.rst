Release 2.0
===========

Release 2.0 is commit 7b05a04: the compact derivative
``conon_fex-compact`` beside releases 1.0 and 1.1, which stay as they
were. In a fresh clone of it beside the locked limits, with an empty
build folder, ``make signoff NUM_CORES=8`` rebuilt release 1.0 from the
RTL to GDS, ran the project's own checks and the sign-off run of
``conon_fex``, applied ECO 1 to that routed database, ran the own checks
of the ECO layout and the sign-off run of ``conon_fex-eco1``, then built
the compact derivative from the release 1.1 sources to GDS, ran its own
checks, its trunk plan and unit-region reports and the sign-off run of
``conon_fex-compact``, and wrote the setup report per path group of all
three, on 8 threads in 112 minutes. ``make compact-handoff``, started in the
same clone while the compact sign-off ran, wrote and read back every view
of the compact layout on 4 threads in 6 minutes.

Verdicts::

  SIGNOFF PASS conon_fex: 30 passed; not applicable: frozen, rebuilt, levels, faults
  SIGNOFF PASS conon_fex-eco1: 31 passed; not applicable: rebuilt, levels, faults
  SIGNOFF PASS conon_fex-compact: 30 passed; not applicable: frozen, rebuilt, levels, faults

The three final DEFs are byte for byte those of the work tree: release
1.0's and the ECO's are the released ones, and the compact one is attempt
B's (``runs/compact-floorplan.rst``). The GDS files differ from the work
tree's only in the date stamps of their library and cell records; read
record by record with the dates left out, they are equal.

==============================  ========  =================================
Step                            Minutes   End
==============================  ========  =================================
release 1.0 to GDS              2.5       routed, filled, GDS written
own checks of release 1.0       0.5       all passing
sign-off of release 1.0         35        SIGNOFF PASS
ECO layout and own checks       2.5       48 cells added, no start cell moved
sign-off of the ECO             36        SIGNOFF PASS
compact derivative to GDS       2.5       synthesized, routed, GDS written
own checks of the compact       0.5       all passing
sign-off of the compact         29        SIGNOFF PASS
setup report per path group     4.5       six tables, equal to the work tree's
==============================  ========  =================================

Own checks of release 1.0::

  check_floorplan: all passed (utilization 46.0 % of the core)
  four-state: pass
  scan shift: pass, 1277 cycles
  equivalence: pass, build/checks/netlist/no_scan/6_final.v against the RTL
  clock report: PASS (pclk 2.830 to 3.094 ns, skew 0.264 ns, every gate at level 2, 96.0% gated)

Own checks of the ECO layout::

  check_floorplan: all passed (utilization 46.1 % of the core)
  four-state: pass (patched RTL)
  scan shift: pass, 1279 cycles
  equivalence: pass, build/eco1/checks/netlist/no_scan/6_final.v against the RTL (patched)
  clock report: PASS (pclk 2.830 to 3.097 ns, skew 0.267 ns, every gate at level 2, 96.0% gated)
  mutants of the change: 12 mutants, 0 survived

Own checks of the compact layout::

  check_floorplan: all passed (utilization 58.0 % of the core, rows R0, MX, MX and MX, R0)
  four-state: pass (patched RTL)
  scan shift: pass, 1278 cycles (chains 694, 65, 1,150 x 5, 1,146)
  equivalence: pass, build/compact/checks/netlist/no_scan/6_final.v against the RTL (patched)
  clock report: PASS (pclk 2.631 to 2.847 ns, skew 0.216 ns, every gate at level 2, 96.0% gated)
  trunk plan and unit regions: written

All three runs passed the lock check against the locked limits beside the
clone, and all three record checks found their 17 figures within 2% of
``runs/signoff.csv``. The compact run's goals passed: die area
6,060,769 um2 (at most 6,060,770 and 7,670,700), accept interval 24
cycles (32), window latency 11 edges (14).

Sign-off of the compact derivative, check by check::

  PASS  lock         3 of 3 items passed, 0 s
  N/A   frozen       the configuration freezes nothing
  N/A   rebuilt      no [[rebuilt]] view is listed
  PASS  design       14 of 14 items passed, 3 s
  PASS  size         2 of 2 items passed, 11 s
  PASS  structure    6 of 6 items passed, 33 s
  PASS  bench        17 of 17 items passed, 99 s
  PASS  equiv        6 of 6 items passed, 101 s
  PASS  crossings    8 of 8 items passed, 144 s
  PASS  antenna      1 of 1 items passed, 206 s
  PASS  parasitics   3 of 3 items passed, 228 s
  PASS  grid         7 of 7 items passed, 230 s
  PASS  electrical   19 of 19 items passed, 238 s
  PASS  corners      12 of 12 items passed, 241 s
  PASS  slack        45 of 45 items passed, 243 s
  PASS  placement    4 of 4 items passed, 272 s
  PASS  coverage     4 of 4 items passed, 275 s
  PASS  power        5 of 5 items passed, 365 s
  PASS  macros       7 of 7 items passed, 367 s
  PASS  gatesim      24 of 24 items passed, 431 s
  PASS  constrained  19 of 19 items passed, 432 s
  PASS  clocks       22 of 22 items passed, 432 s
  PASS  exceptions   3 of 3 items passed, 434 s
  PASS  sdc          22 of 22 items passed, 437 s
  PASS  ir           2 of 2 items passed, 489 s
  PASS  routing      6 of 6 items passed, 497 s
  PASS  rtl          7 of 7 items passed, 623 s
  PASS  mutants      2 of 2 items passed, 627 s
  PASS  lvs          10 of 10 items passed, 1002 s
  PASS  drc          3 of 3 items passed, 1747 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        4 of 4 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  PASS  record       17 of 17 items passed, 0 s

Figures of the compact layout: worst setup +0.744 ns in both modes (the
accept FIFO's crossing bound, 0.010 ns thinner than release 1.0), pclk
register paths +0.946 ns, hold +0.070 ns (fast corner,
``smp_data[158]`` to its port register), 501,455 um2 of cells, 2.82 m of
wire, 119.3 mW, IR drop 0.039% on each rail, LVS matched on 374,516
instances, no DRC marker of 236 rules, window latency 11 pclk edges,
accept interval 24 cycles. The setup report per path group, with the
binding paths and the causes of the margins thinner than release 1.0's,
is in the release notes.

Hand-off of the compact layout::

  summary func ss_100C_1v60: 52 arcs, largest difference 0.0037 ns (busy early fall), pass
  summary func tt_025C_1v80: 52 arcs, largest difference 0.0017 ns (frg_valid early fall), pass
  summary func ff_n40C_1v95: 52 arcs, largest difference 0.0007 ns (busy late rise), pass
  summary shift ss_100C_1v60: 52 arcs, largest difference 0.0037 ns (busy early fall), pass
  summary shift tt_025C_1v80: 52 arcs, largest difference 0.0017 ns (frg_valid early fall), pass
  summary shift ff_n40C_1v95: 52 arcs, largest difference 0.0007 ns (busy late rise), pass
  sdc read-back: pass, every row within 0.010 ns
  handoff: 17 views present and not empty
  handoff: abstract 3481.6 x 1740.8 um, 261 of 261 RTL ports, supply pins VDD and VSS on met5
  handoff: 263 DEF pins compared with the abstract, layer and rectangle
  handoff: pass

The seventeenth view is the trunk plan report, which the hand-off now
carries for every release.

Not checked: a top-level merge of the GDS and a top-level router reading
the abstract; the hand-off netlist itself by simulation or proof; timing
at corners other than the three, and SRAM timing beyond the kit's
typical view, so every timing, clock, power and IR figure is an
estimate; DRC density, which the sign-off deck leaves out; the checks
that had nothing to judge (rebuilt, levels, faults, and frozen for
release 1.0 and the compact derivative); the mutants of the change that
no port can see and the testbench gaps of release 1.1 (verification
note); ``make handoff`` and ``make eco-handoff`` of releases 1.0 and 1.1,
whose views were written and checked in their own release runs. The
compact derivative has no frozen table, since nothing of it was released
before.

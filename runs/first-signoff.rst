First full sign-off
===================

The routed layout of ``first-route.rst`` (a snapshot of
``build/flow/results/6_final.def`` and ``6_final.gds`` with the synthesized
netlist) was judged by the whole sign-off run in both modes, on 8
threads. It took 45 minutes, 27 of them in the kit's DRC deck.

Verdict
-------

::

  N/A   frozen       the configuration freezes nothing
  N/A   rebuilt      no [[rebuilt]] view is listed
  PASS  lock         2 of 2 items passed, 0 s
  PASS  design       14 of 14 items passed, 2 s
  PASS  size         2 of 2 items passed, 12 s
  PASS  structure    6 of 6 items passed, 38 s
  PASS  equiv        6 of 6 items passed, 73 s
  PASS  bench        16 of 16 items passed, 86 s
  PASS  crossings    8 of 8 items passed, 143 s
  PASS  coverage     3 of 3 items passed, 159 s
  PASS  placement    4 of 4 items passed, 288 s
  PASS  antenna      1 of 1 items passed, 338 s
  PASS  parasitics   3 of 3 items passed, 432 s
  PASS  electrical   19 of 19 items passed, 434 s
  PASS  slack        45 of 45 items passed, 436 s
  PASS  corners      12 of 12 items passed, 437 s
  PASS  gatesim      22 of 22 items passed, 443 s
  PASS  power        5 of 5 items passed, 444 s
  PASS  grid         7 of 7 items passed, 465 s
  PASS  clocks       22 of 22 items passed, 598 s
  PASS  constrained  19 of 19 items passed, 598 s
  PASS  exceptions   3 of 3 items passed, 598 s
  PASS  macros       7 of 7 items passed, 600 s
  PASS  sdc          22 of 22 items passed, 603 s
  PASS  routing      6 of 6 items passed, 631 s
  PASS  mutants      2 of 2 items passed, 707 s
  PASS  ir           2 of 2 items passed, 721 s
  PASS  rtl          7 of 7 items passed, 728 s
  PASS  lvs          10 of 10 items passed, 1428 s
  PASS  drc          3 of 3 items passed, 2699 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        2 of 2 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  ERROR record       0 of 1 items passed, 0 s
  SIGNOFF FAIL conon_fex (not signed off): 29 passed; failed: record;
    not applicable: frozen, rebuilt, levels, faults

Every check of the design passed. The one failure is the record check,
because the project had no ``runs/signoff.csv`` yet::

  error run: runs/signoff.csv has no row for conon_fex: run once with
  --record, and commit it

A second whole run with ``--record`` on the same layout wrote the file
(``second-signoff.rst``).

Figures
-------

=====================================  =========================
Figure                                 Value
=====================================  =========================
setup slack (worst mode and corner)    +0.563 ns
hold slack (worst mode and corner)     +0.057 ns
clock latency, skew (sign-off's own)   3.306 ns, 0.218 ns
clock-pin slew at the typical corner   140.5 ps (limit 150)
port skew                              0.092 ns
cells (synthesis, logic)               32,906, 32,896
placed instances                       43,044
standard-cell area                     503,928 um2
utilization after routing              46.1%
wire length                            2.79 m
power at the workload                  118.3 mW (74.0 mW SRAMs)
static IR drop                         0.71 mV, 0.04%
DRC violations                         0
line and branch coverage               99.7%, 99.5%
mutants caught                         93% of all, 85% of control
=====================================  =========================

Notes the run printed, which the figures above rest on:

* paths that touch the SRAM are estimates, because its timing view is
  typical only, and its power is what its Liberty and the 5 mW per SRAM
  state;
* the IR drop is static, with ideal supplies on the 70 met5 pin shapes of
  each rail. The chip grid that feeds those pins is the top level's share
  of the limit (integration notes);
* activity comes from the workload run without cell delays, so glitch
  power is left out;
* the antenna check of this run did not see the SRAM inputs, since the
  kit's LEF has no antenna gate area. The configuration now reads the
  run-time LEF copy that has it, and an antenna run on the same layout
  passes with the SRAM inputs included.

Not judged by this run: ``frozen`` (nothing is frozen yet), ``rebuilt``
(no committed view), ``levels`` (one level), ``faults`` (no planted fault
of the project's own).

Sign-off from a clean checkout
==============================

``make signoff NUM_CORES=8`` in a fresh clone of commit 357c763 rebuilt
the block from the RTL to GDS in about 3 minutes, ran the project's own
checks on the routed block and then the whole sign-off run, which took
52 minutes. The rebuilt ``6_final.def`` is byte for byte the one the two
earlier runs judged.

Own checks::

  check_floorplan: all passed
  four-state: pass
  scan shift: pass, 1277 cycles
  equivalence: pass, build/checks/netlist/no_scan/6_final.v against the RTL
  clock report: PASS (pclk 3.141 to 3.404 ns, skew 0.262 ns, 96.0% gated)

Verdict::

  N/A   frozen       the configuration freezes nothing
  N/A   rebuilt      no [[rebuilt]] view is listed
  PASS  lock         2 of 2 items passed, 0 s
  PASS  design       14 of 14 items passed, 3 s
  PASS  size         2 of 2 items passed, 13 s
  PASS  structure    6 of 6 items passed, 51 s
  PASS  bench        16 of 16 items passed, 60 s
  PASS  equiv        6 of 6 items passed, 175 s
  PASS  crossings    8 of 8 items passed, 182 s
  PASS  coverage     5 of 5 items passed, 224 s
  PASS  antenna      1 of 1 items passed, 385 s
  PASS  grid         7 of 7 items passed, 414 s
  PASS  gatesim      22 of 22 items passed, 437 s
  PASS  placement    4 of 4 items passed, 439 s
  PASS  macros       7 of 7 items passed, 453 s
  PASS  parasitics   3 of 3 items passed, 513 s
  PASS  electrical   19 of 19 items passed, 514 s
  PASS  corners      12 of 12 items passed, 517 s
  PASS  slack        45 of 45 items passed, 518 s
  PASS  power        5 of 5 items passed, 526 s
  PASS  clocks       22 of 22 items passed, 754 s
  PASS  exceptions   3 of 3 items passed, 754 s
  PASS  constrained  19 of 19 items passed, 754 s
  PASS  sdc          22 of 22 items passed, 759 s
  PASS  routing      6 of 6 items passed, 832 s
  PASS  ir           2 of 2 items passed, 866 s
  PASS  rtl          7 of 7 items passed, 892 s
  PASS  mutants      2 of 2 items passed, 899 s
  PASS  lvs          10 of 10 items passed, 1759 s
  PASS  drc          3 of 3 items passed, 3003 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        2 of 2 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  PASS  record       17 of 17 items passed, 0 s
  SIGNOFF PASS conon_fex: 30 passed; not applicable: frozen, rebuilt,
    levels, faults

The record check compared the run's main figures with ``runs/signoff.csv``
and found all 17 within 2%. Timing, clock, power and IR figures rest on the
typical-only SRAM view and are estimates.

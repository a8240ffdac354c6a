Second full sign-off, with the record
=====================================

The same routed layout as ``first-signoff.rst`` was judged again by the
whole run, now with ``--record`` and with the sign-off configuration
reading the run-time SRAM LEF that carries antenna gate areas. The layout
is the one that ``make final`` builds at commit f6cadeb; a rebuild there
gave the same DEF byte for byte, and no RTL, constraint or flow file has
changed since. The run took 52 minutes on 8 threads, 36 of them in the
kit's DRC deck.

Verdict
-------

::

  N/A   frozen       the configuration freezes nothing
  N/A   rebuilt      no [[rebuilt]] view is listed
  PASS  lock         2 of 2 items passed, 0 s
  PASS  design       14 of 14 items passed, 3 s
  PASS  size         2 of 2 items passed, 12 s
  PASS  structure    6 of 6 items passed, 49 s
  PASS  bench        16 of 16 items passed, 51 s
  PASS  equiv        6 of 6 items passed, 158 s
  PASS  crossings    8 of 8 items passed, 162 s
  PASS  coverage     3 of 3 items passed, 250 s
  PASS  placement    4 of 4 items passed, 362 s
  PASS  antenna      1 of 1 items passed, 368 s
  PASS  gatesim      22 of 22 items passed, 380 s
  PASS  grid         7 of 7 items passed, 418 s
  PASS  parasitics   3 of 3 items passed, 486 s
  PASS  electrical   19 of 19 items passed, 488 s
  PASS  corners      12 of 12 items passed, 491 s
  PASS  slack        45 of 45 items passed, 491 s
  PASS  power        5 of 5 items passed, 498 s
  PASS  macros       7 of 7 items passed, 548 s
  PASS  clocks       22 of 22 items passed, 716 s
  PASS  constrained  19 of 19 items passed, 716 s
  PASS  exceptions   3 of 3 items passed, 717 s
  PASS  sdc          22 of 22 items passed, 720 s
  PASS  routing      6 of 6 items passed, 789 s
  PASS  mutants      2 of 2 items passed, 848 s
  PASS  ir           2 of 2 items passed, 849 s
  PASS  rtl          7 of 7 items passed, 885 s
  PASS  lvs          10 of 10 items passed, 1778 s
  PASS  drc          3 of 3 items passed, 3098 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        2 of 2 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  N/A   record       15 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS conon_fex: 29 passed; not applicable: frozen, rebuilt,
    levels, faults, record

Against the first run, the antenna check now covers the SRAM inputs and
still passes, and the run wrote ``runs/signoff.csv``, which later runs
compare their main figures with. The figures are those of the first run:
setup +0.563 ns, hold +0.057 ns, clock latency 3.306 ns and skew 0.218 ns
(sign-off's own), 118.3 mW at the workload, IR drop 0.04%, 0 DRC
violations, LVS matched.

The project's own checks passed on the same layout (``make own-checks``):
the clock report (pclk 3.141 to 3.404 ns, skew 0.262 ns, 96.0% of pclk
flops gated), the floorplan check, the four-state run, the scan flush of
the routed netlist (eight chains, 7,651 flops) and the equivalence proof of
the routed netlist against the RTL.

What this does not cover: the whole run was made on a snapshot of the
build rather than by ``make signoff`` from a clean checkout, and every
timing, clock and IR figure rests on the typical-only SRAM view, so it is
an estimate.

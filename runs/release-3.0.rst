Release 3.0
===========

Release 3.0 is commit db2db6e: the 100 MHz grade ``conon_fex-fast``
beside releases 1.0, 1.1 and 2.0, which stay as they were. In a fresh
clone of it beside the locked limits, with an empty build folder,
``make signoff NUM_CORES=8`` ran two lanes side by side. The first rebuilt
release 1.0 from the RTL to GDS, ran its own checks and the sign-off run of
``conon_fex``, applied ECO 1 to that routed database, ran the ECO's own
checks, its mutants and the release 1.1 power report, and the sign-off run
of ``conon_fex-eco1``. The second built the compact derivative and then the
grade from the release 1.1 sources to GDS, each with its own checks,
trunk plan and unit-region reports and sign-off run, the grade also with
its timing report by unit, the locked bench at both pclk periods and its
power report. The setup report per path group of all four followed. The
whole run took 89 minutes on 8 threads a lane, against 112 minutes for
the three configurations of release 2.0 in one lane. Each sign-off run
ended with its DRC check, after 39, 39, 30 and 38 minutes (release 1.0,
the ECO, the compact derivative and the grade).

Verdicts::

  SIGNOFF PASS conon_fex: 30 passed; not applicable: frozen, rebuilt, levels, faults
  SIGNOFF PASS conon_fex-eco1: 31 passed; not applicable: rebuilt, levels, faults
  SIGNOFF PASS conon_fex-compact: 30 passed; not applicable: frozen, rebuilt, levels, faults
  SIGNOFF OPEN conon_fex-fast (not signed off): 28 passed; open: power, ir; not applicable: frozen, rebuilt, levels, faults

The grade is OPEN on two items of ``tb/pending``, which its sign-off run
printed as open: ``power:period/pclk`` (the workload runs pclk at
11.764 ns, the locked bench's localparam, and the func mode signs off at
10 ns) and ``ir:run``, which needs that power. Every other check of the
grade passed.

The four final DEFs are byte for byte those of the work tree: release
1.0's, the ECO's and the compact one are the released ones, and the
grade's is the layout of the grade's record (``runs/fast-layout.rst``).
The setup report per path group gave the release notes' tables for all four.
All four runs passed the lock check against the locked limits beside the
clone, and their record checks found their figures within 2% of
``runs/signoff.csv``.

Own checks::

  release 1.0   check_floorplan: all passed (46.0 %); four-state: pass; scan shift: pass, 1277 cycles;
                equivalence: pass; clock report: PASS (pclk 2.830 to 3.094 ns, skew 0.264 ns)
  release 1.1   check_floorplan: all passed (46.1 %); four-state: pass; scan shift: pass, 1279 cycles;
                equivalence: pass (patched RTL); 12 mutants, 0 survived;
                clock report: PASS (pclk 2.830 to 3.097 ns, skew 0.267 ns)
  compact       check_floorplan: all passed (58.0 %); four-state: pass; scan shift: pass, 1278 cycles;
                equivalence: pass (patched RTL); clock report: PASS (pclk 2.631 to 2.847 ns, skew 0.216 ns)
  grade         check_floorplan: all passed (46.1 %); four-state: pass; scan shift: pass, 1278 cycles;
                equivalence: pass (the 1.1 RTL); clock report: PASS (pclk 2.927 to 3.318 ns, skew 0.392 ns);
                bench-periods: pass, all 12 runs at both periods (latency 11, interval 24 at each)

Every gate is at level 2 and 96.0% of the pclk flops are gated in all
four. The power reports gave 120.124 mW for release 1.1 at 85 MHz and
131.239 mW for the grade at 100 MHz, with sign-off's 5 mW for each SRAM.

Figures of the grade from its sign-off run: worst setup +0.669 ns in both
modes (the accept FIFO's crossing bound), pclk registers +0.888 ns, hold
+0.034 ns (fast corner, ``scan_in[4]`` to a staging flop's scan input),
513,596 um2 of cells, 2.98 m of wire, LVS matched on 586,491 instances, no
DRC marker of 236 rules, window latency 11 pclk edges and accept interval
24 cycles in its bench run. Its record check found its 16 figures within 2% of those that the grade's
last sign-off run in the work tree wrote to ``runs/signoff.csv``.

Sign-off of the grade, check by check::

  N/A   frozen       the configuration freezes nothing
  N/A   rebuilt      no [[rebuilt]] view is listed
  PASS  lock         3 of 3 items passed, 0 s
  PASS  design       14 of 14 items passed, 3 s
  PASS  size         2 of 2 items passed, 11 s
  PASS  structure    6 of 6 items passed, 35 s
  PASS  bench        17 of 17 items passed, 70 s
  PASS  equiv        6 of 6 items passed, 85 s
  PASS  crossings    8 of 8 items passed, 120 s
  PASS  coverage     4 of 4 items passed, 227 s
  PASS  placement    4 of 4 items passed, 235 s
  PASS  antenna      1 of 1 items passed, 279 s
  PASS  grid         7 of 7 items passed, 298 s
  PASS  macros       7 of 7 items passed, 372 s
  PASS  gatesim      24 of 24 items passed, 381 s
  OPEN  ir           0 of 1 items passed, 381 s
          error run: the workload's power is not known (period/pclk, as below)
  OPEN  power        4 of 5 items passed, 381 s
          fail period/pclk: the workload test=workload runs pclk at 11.764 ns, and the mode func signs it off at 10 ns
  PASS  parasitics   3 of 3 items passed, 457 s
  PASS  electrical   19 of 19 items passed, 492 s
  PASS  corners      12 of 12 items passed, 493 s
  PASS  slack        45 of 45 items passed, 495 s
  PASS  routing      6 of 6 items passed, 534 s
  PASS  rtl          7 of 7 items passed, 600 s
  PASS  clocks       22 of 22 items passed, 613 s
  PASS  exceptions   3 of 3 items passed, 613 s
  PASS  constrained  19 of 19 items passed, 613 s
  PASS  sdc          22 of 22 items passed, 613 s
  PASS  mutants      2 of 2 items passed, 621 s
  PASS  lvs          10 of 10 items passed, 1265 s
  PASS  drc          3 of 3 items passed, 2309 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        3 of 3 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  PASS  record       16 of 16 items passed, 0 s

Hand-off of the grade (``make fast-handoff`` in the same clone)::

  summary func ss_100C_1v60: 52 arcs, largest difference 0.0052 ns (scan_out[0] early fall), pass
  summary func tt_025C_1v80: 52 arcs, largest difference 0.0019 ns (frg_valid late fall), pass
  summary func ff_n40C_1v95: 52 arcs, largest difference 0.0018 ns (scan_out[2] early fall), pass
  summary shift ss_100C_1v60: 52 arcs, largest difference 0.0052 ns (scan_out[0] early fall), pass
  summary shift tt_025C_1v80: 52 arcs, largest difference 0.0019 ns (frg_valid late fall), pass
  summary shift ff_n40C_1v95: 52 arcs, largest difference 0.0018 ns (scan_out[2] early fall), pass
  sdc read-back: pass, every row within 0.010 ns
  handoff: 17 views present and not empty
  handoff: abstract 3916.8 x 1958.4 um, 261 of 261 RTL ports, supply pins VDD and VSS on met5
  handoff: 263 DEF pins compared with the abstract, layer and rectangle
  handoff: pass
  fast-handoff: the abstract equals release 1.0's but for the pins' antenna figures

The abstract's pins, layers, rectangles and obstructions equal release
1.0's. The pins' antenna figures differ, since they describe the grade's
own wiring behind each pin, and the top level's antenna check needs the
grade's. The hand-off took 7 minutes on 4 threads, after the sign-off run.

Not checked: sign-off's power and IR on the grade, which the locked
bench cannot serve (the own power report and a drop scaled from release
1.1 stand in, and are estimates); a case that loses a port buffer without
the grade's hold (two rebuilds of the compact attempt E kept theirs); a
top-level merge of the GDS and a top-level router reading the abstract;
the hand-off netlist itself by simulation or proof; timing at corners
other than the three, and SRAM timing beyond the kit's typical view, so
every timing, clock, power and IR figure is an estimate; DRC density,
which the sign-off deck leaves out; the checks that had nothing to judge
(rebuilt, levels, faults, and frozen but for the ECO); ``make handoff``,
``make eco-handoff`` and ``make compact-handoff``, whose views were
written and checked in their own release runs.

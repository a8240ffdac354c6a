Sign-off of the closed layout
=============================

The layout of run I (commit 4f1b93d) was judged by the sign-off command
in two parts on the work tree's build, on 8 threads: every check but DRC
and LVS with ``--record``, which wrote ``runs/signoff.csv`` (8.8 minutes),
and then DRC and LVS (28 minutes). The project's own checks ran on
the same build.

Own checks::

  check_floorplan: all passed (utilization 46.0 % of the core)
  four-state: pass, 814 sclk and 1629 lclk cycles, 29 accepts, 391 fragment words
  scan shift: pass, 1277 cycles
  equivalence: pass, build/checks/netlist/no_scan/6_final.v against the RTL
  clock report: PASS (pclk 2.830 to 3.094 ns, skew 0.264 ns, every gate at level 2, 96.0% gated)
  trunk plan, unit regions: written
  make handoff: pass (views present, abstract against the DEF, six timing views within
  0.010 ns of the timer, SDC read-back within 0.010 ns)

Verdict lines of the first part::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  design       14 of 14 items passed, 2 s
  PASS  size         2 of 2 items passed, 10 s
  PASS  structure    6 of 6 items passed, 31 s
  PASS  equiv        6 of 6 items passed, 58 s
  PASS  bench        17 of 17 items passed, 71 s
  PASS  coverage     4 of 4 items passed, 108 s
  PASS  crossings    8 of 8 items passed, 109 s
  PASS  antenna      1 of 1 items passed, 141 s
  PASS  placement    4 of 4 items passed, 199 s
  PASS  grid         7 of 7 items passed, 225 s
  PASS  macros       7 of 7 items passed, 240 s
  PASS  gatesim      24 of 24 items passed, 259 s
  PASS  parasitics   3 of 3 items passed, 281 s
  PASS  electrical   19 of 19 items passed, 282 s
  PASS  corners      12 of 12 items passed, 282 s
  PASS  slack        45 of 45 items passed, 282 s
  PASS  power        5 of 5 items passed, 299 s
  PASS  rtl          7 of 7 items passed, 406 s
  PASS  clocks       22 of 22 items passed, 412 s
  PASS  constrained  19 of 19 items passed, 412 s
  PASS  sdc          22 of 22 items passed, 412 s
  PASS  exceptions   3 of 3 items passed, 412 s
  PASS  ir           2 of 2 items passed, 433 s
  PASS  routing      6 of 6 items passed, 452 s
  PASS  mutants      2 of 2 items passed, 518 s
  PASS  goals        3 of 3 items passed, 0 s
  N/A   record       15 figures were written to runs/signoff.csv, not compared

The goals check now holds three goals, the die area among them
(7,670,661 um2 against 7,670,700). The antenna check reads the SRAM
inputs' gate areas from the macro's own netlist (0.222 and 0.6 um2) and
passes.

Verdict lines of the second part::

  PASS  lvs          10 of 10 items passed, 899 s
          note: black boxes, not checked inside: sky130_sram_2kbyte_1rw1r_32x512_8 (the kit's)
  PASS  drc          3 of 3 items passed, 1699 s
          note: density was not checked

The kit's DRC deck ran 236 rules with no marker, and LVS compared 584,722
instances, 44,954 nets and 263 ports with no open, short or port fault.
Together the two parts passed 29 checks. The record check only wrote its
figures in the first part, so the comparison with ``runs/signoff.csv``
is left to the release run from a clean checkout.

Figures, the worst slack in ns over every path group at each corner
(both modes alike). The worst setup path is the 2.0 ns bound on the
accept FIFO's write-pointer crossing, not a register path; the release
1.0 record gives setup by path group.

=====  =================  =================
Mode   Setup ss/tt/ff     Hold ss/tt/ff
=====  =================  =================
func   0.754/1.383/1.612  0.446/0.191/0.064
shift  0.754/1.383/1.612  0.446/0.191/0.064
=====  =================  =================

IR drop 0.04% (0.71 mV) with ideal supplies at the met5 pins, power
120.0 mW with 5 mW per SRAM, 2.95 m of wire, 32,336 synthesized cells.
Timing, power and IR figures rest on the typical-only SRAM view and are
estimates.

Not run here: the frozen, rebuilt, levels and faults checks, which have
nothing to judge in this configuration.

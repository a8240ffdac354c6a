Release 5.0
===========

Release 5.0 is commit a285717: revision C of the base layers,
``conon_fex-lp``, the release 1.1 function with 120 local clock gates in
release 1.0's outline with revision B's spares, beside releases 1.0 to
4.0, which are unchanged. Revision C's plan, trials and figures are in
``runs/revision-c.rst``.

Run
---

In a fresh clone of a285717 beside the lock, with ``build/`` linked to an
empty folder under /var/cache and an empty HOME, ``make signoff
NUM_CORES=8`` first built the patched sources' netlist and revision B's
layout, then ran two lanes of 8 threads side by side. The first rebuilt
release 1.0, ECO 1 on it and revision B with their checks and sign-off
runs, then revision C to GDS with its own checks (clock report,
floorplan check, four-state run, scan flush, equivalence of the routed
netlist with its RTL), its spares check, trunk plan, gate report and
gate-enable check, and its sign-off run. The second built the compact
derivative, the 100 MHz grade and the metal-only ECO on revision B with
their checks and sign-off runs. The setup report per path group of all
seven followed. The run took 137 minutes (19:28 to 21:46 UTC) and ended
with exit status 0.

Verdicts::

  SIGNOFF PASS conon_fex: 30 passed; not applicable: frozen, rebuilt, levels, faults
  SIGNOFF PASS conon_fex-eco1: 31 passed; not applicable: rebuilt, levels, faults
  SIGNOFF PASS conon_fex-spare: 30 passed; not applicable: frozen, rebuilt, levels, faults
  SIGNOFF PASS conon_fex-lp: 30 passed; not applicable: frozen, rebuilt, levels, faults
  SIGNOFF PASS conon_fex-compact: 30 passed; not applicable: frozen, rebuilt, levels, faults
  SIGNOFF PASS conon_fex-fast: 30 passed; not applicable: frozen, rebuilt, levels, faults
  SIGNOFF PASS conon_fex-spare-eco1: 31 passed; not applicable: rebuilt, levels, faults

Every run passed the lock check, and every record check found its
recorded figures within 2% of ``runs/signoff.csv``, revision C's among
them, so the file stays as it was.

Layouts
-------

The six earlier final DEFs equal those of release 4.0 byte for byte, and
their GDS digests (``scripts/gds_digest.py``, which leaves the date
stamps out) equal release 4.0's. Revision C's DEF equals that of the
layout in ``runs/revision-c.rst``:

====================  ===========  ==================
Configuration         DEF sha256   GDS digest
====================  ===========  ==================
conon_fex             69e65911     65e4fb29f7ffb415
conon_fex-eco1        4f8477a0     f957d2af304dd3dc
compact               38dd1e33     5b26210ce34b7fee
fast                  638371a0     227ce96dbf03ef6f
conon_fex-spare       31820310     8546454d8934811b
conon_fex-spare-eco1  ead1980d     8f430180ce78fbcb
conon_fex-lp          e91e1f33     b70075eea193f3b3
====================  ===========  ==================

Revision C from sign-off
------------------------

==========================================  ==========================================
Figure                                      Revision C
==========================================  ==========================================
power at the workload (goal at most 110.0)  98.722 mW, against 120.066 for release 1.1
setup, worst, both modes                    +0.686 ns, the accept FIFO's crossing bound
setup, pclk registers                       +0.855 ns, engine 0 ``products_first`` to
                                            ``shape_sum[29]``
hold, worst (fast corner)                   +0.081 ns, a scan path into
                                            ``u_gain_select.write_bunch[10]``
static IR drop                              0.033% on VDD, 0.032% on VSS
DRC, LVS                                    236 rules, no marker; LVS matched
mutants                                     27 of 30 and 18 of 20 caught
coverage                                    lines 100%, branches 96.5%
gate-level bench                            passes from three random starts and all
                                            ones, on both netlists
==========================================  ==========================================

Clock report (``build/lp/reports/clock_report.txt``): pclk 3.043 to
3.398 ns (skew 0.355 ns), sclk 2.277 to 2.697 ns, lclk 1.138 to
1.146 ns, all seven regional gates at level 2, 96.0% of the pclk flops
behind a regional gate and 53.1% behind a local gate, every local gate
within the targets. The gate report in the same run: 120 local gates,
120 within their planned duty, 31.2% of the pclk flop-clock edges
removed.

Afterwards, in the same clone
-----------------------------

* ``make lp-handoff`` wrote and read back all 17 views; the largest
  difference between a timing view and the timer was 6.8 ps (``busy``,
  slow corner), every SDC
  read-back row lay within 0.010 ns, the fast views were 2.72 to 2.89
  times faster than the slow ones (each corner written in a run of its
  own), the spares check passed with all 1,658 spares free, the spare
  map was written, and the abstract equals release 1.0's but for the
  pins' antenna figures.
* ``make lp-open-equivalence`` proved revision C with its local gates
  open equal to release 1.1's RTL and to its own RTL.
* ``make lp-gate-mutants``: 120 gates held closed, all caught by the
  bench; 120 held open, all passing the bench and failing the gate
  report for that gate alone; no survivor.

The pictures of revision C (``doc/figures/lp/`` as committed in 7b24237)
were drawn from the same layout in the work tree at commit 073d740.

Not run
-------

The project's own bench on revision C's synthesized netlist
(``make lp-netlist-bench``) is not part of ``make signoff``; run in the
work tree it passes eleven of twelve runs, with ``lclk_reset`` a listed
miss (the verification note).

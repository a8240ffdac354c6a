Release 4.0
===========

Release 4.0 is commit c8374c0: revision B of the base layers,
``conon_fex-spare``, with its spare cells, and ECO 1 made on it in metal
alone, ``conon_fex-spare-eco1``, beside releases 1.0 to 3.1, which are
unchanged.

Run
---

In a fresh clone of c8374c0 beside the lock, with ``build/`` linked to an
empty folder under /var/cache and an empty HOME, ``make signoff
NUM_CORES=8`` first built the patched sources' netlist and revision B's
layout, then ran two lanes of 8 threads side by side. The first rebuilt
release 1.0 to GDS with its own checks and sign-off run, ECO 1 on it with
its checks, mutants, power report and sign-off run, and revision B's own
checks, spare check, trunk plan and sign-off run. The second built the
compact derivative and the 100 MHz grade with their checks and sign-off
runs, then the metal-only ECO on revision B with its own checks (the
spares check, equivalence with the 1.1 RTL and the GDS comparison among
them) and its sign-off run. The setup report per path group of all six
followed. The run took 117 minutes (13:05 to 15:03 UTC) and ended with
exit status 0.

Two earlier starts of the same command did not finish. The first, on
commit 604df74, stopped after about 45 minutes when the disk filled: the
build folders of three earlier release runs were still on it. The second,
on 604df74 again from an empty build folder, was cut off after about
35 minutes, with the compact derivative's verdict printed (SIGNOFF PASS),
when the machine it ran on was shut down. This run is the third, on a new
machine, on c8374c0, which adds only the verification note's section on
revision B to 604df74; nothing that the build reads changed between them.

Verdicts::

  SIGNOFF PASS conon_fex: 30 passed; not applicable: frozen, rebuilt, levels, faults
  SIGNOFF PASS conon_fex-eco1: 31 passed; not applicable: rebuilt, levels, faults
  SIGNOFF PASS conon_fex-spare: 30 passed; not applicable: frozen, rebuilt, levels, faults
  SIGNOFF PASS conon_fex-compact: 30 passed; not applicable: frozen, rebuilt, levels, faults
  SIGNOFF PASS conon_fex-fast: 30 passed; not applicable: frozen, rebuilt, levels, faults
  SIGNOFF PASS conon_fex-spare-eco1: 31 passed; not applicable: rebuilt, levels, faults

Every run passed the lock check, and the record checks of revision B and
of the metal-only ECO found their 15 recorded figures within 2% of
``runs/signoff.csv``, so the file stays as it was.

Layouts
-------

The four earlier final DEFs equal those of release 3.1 byte for byte, and
their GDS digests (``scripts/gds_digest.py``, which leaves the date
stamps out) equal release 3.1's:

====================  ===========  ==================
Configuration         DEF sha256   GDS digest
====================  ===========  ==================
conon_fex             69e65911     65e4fb29f7ffb415
conon_fex-eco1        4f8477a0     f957d2af304dd3dc
compact               38dd1e33     5b26210ce34b7fee
fast                  638371a0     227ce96dbf03ef6f
conon_fex-spare       31820310     8546454d8934811b
conon_fex-spare-eco1  ead1980d     8f430180ce78fbcb
====================  ===========  ==================

The metal-only ECO's DEF has the md5 sum 4910829f, as in the work tree's
build from which ``runs/spare-eco1.rst`` took its figures, and revision
B's figures (setup per path group in both modes, hold, clock arrivals,
power, drop) equal those in ``runs/spare-revision-b.rst``.
``make spare-plan`` regenerated ``flow/spare/clusters.tcl`` from this
run's release 1.0 global route and found it unchanged.

From sign-off
-------------

================================  ===================  ===================
Figure                            Revision B           Metal-only ECO 1
================================  ===================  ===================
setup, worst, both modes          +0.729 ns            +0.729 ns
hold, worst (fast corner)         +0.057 ns            +0.057 ns
power, typical, 5 mW an SRAM      119.30 mW            119.34 mW
static drop, VDD / VSS            0.0395% / 0.0393%    0.0395% / 0.0393%
wire length                       2,941,313 um         2,955,404 um
DRC (236 rules), router DRC       0, 0                 0, 0
LVS                               matched, 585,576     matched, 585,576
                                  instances            instances
cells added, removed, moved,      n/a                  0, 0, 0, 0
resized
nets rerouted                     n/a                  159 (at most 300)
frozen table                      n/a                  8 of 8 items, 0
                                                       changes
================================  ===================  ===================

Sign-off's wire length of the ECO is 14,091 um over revision B's, as
``scripts/wire_change.py`` gave on the two DEFs.

Hand-off
--------

``make spare-handoff spare-eco1-handoff`` in the same clone, after the
run: revision B's 17 views present and not empty; its abstract
3916.8 x 1958.4 um with 261 of 261 RTL ports and supply pins on met5,
263 DEF pins equal to the abstract's in layer and rectangle, its
obstructions checked; its timing views read back in both modes at three
corners (84 clock-to-output arcs each, the slow corner 2.71 to 2.94
times the fast); the abstract equal to release 1.0's but for the pins'
antenna figures; the spares check PASSED on the final layout (1,658 of
1,658 free) and its spare map written. The metal-only ECO's GDS, netlist
and spare map were written, and its spares check PASSED (1,562 free and
96 used; tap points 367 of 384 buf_2 and 87 of 96 buf_8 free).

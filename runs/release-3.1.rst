Release 3.1
===========

Release 3.1 is commit 24790c9: the lock now holds the testbench and the
ECO 1 patch with the period plusargs, and the landing check's lock waiver
is gone, so a sign-off step passes on its verdict alone again. No RTL,
constraint or layout changed. It signs off the 100 MHz grade, whose power
and IR already passed at pclk 10 ns, and signs off releases 1.0, 1.1 and
2.0 again on the new bench.

Copying the lock in changed nothing in the work tree, and
``signoff run --only lock`` passed on all four configurations before the
run.

Run
---

In a fresh clone of 24790c9 beside the lock, with ``build/`` linked to an
empty folder under /var/cache, ``make signoff NUM_CORES=8`` ran its two
lanes of 8 threads for 78 minutes. Three sign-off runs passed in it. The
fourth, ``conon_fex-eco1``, was killed by the kernel when the machine ran
out of memory during its DRC check: two other sign-off runs of 4 threads
each, of the revision B work, had been started beside the two lanes. The
lane went on, as ``make signoff`` lets it, and the final check failed on
the missing verdict. Everything that comes before that sign-off run in
its lane (the ECO layout, its own checks, its mutants and the release 1.1
power report) had finished. The same command as the lane's,
``signoff run signoff/conon_fex-eco1.toml -j 8 --out
build/signoff/conon_fex-eco1``, was then run again alone in the same
clone, on the same build, for 38 minutes, followed by ``make
setup-groups``. The lanes and the second run took 116 minutes of wall
time in all.

Verdicts::

  SIGNOFF PASS conon_fex: 30 passed; not applicable: frozen, rebuilt, levels, faults
  SIGNOFF PASS conon_fex-eco1: 31 passed; not applicable: rebuilt, levels, faults
  SIGNOFF PASS conon_fex-compact: 30 passed; not applicable: frozen, rebuilt, levels, faults
  SIGNOFF PASS conon_fex-fast: 30 passed; not applicable: frozen, rebuilt, levels, faults

Every run passed the lock check, and its record check found every figure
within 2% of ``runs/signoff.csv`` (17 of 17 items), so the file stays as
it was.

Layouts
-------

The four final DEFs equal those of release 3.0 and of the run of
a40273e byte for byte. The GDS files differ from theirs only in the date
stamps of their library and cell headers: ``scripts/gds_digest.py``,
which leaves those out, gives the same digest for all three runs.

==============  ===========  ==================
Configuration   DEF sha256   GDS digest
==============  ===========  ==================
conon_fex       69e65911     65e4fb29f7ffb415
conon_fex-eco1  4f8477a0     f957d2af304dd3dc
compact         38dd1e33     5b26210ce34b7fee
fast            638371a0     227ce96dbf03ef6f
==============  ===========  ==================

The grade's hand-off views were written by ``make fast-handoff`` and read
back at release 3.0, from this same layout (DEF 638371a0, GDS digest
227ce96dbf03ef6f). They were not written again.

The grade from sign-off
-----------------------

Power at the typical corner on the workload with pclk at 10.000 ns, with
5 mW for each SRAM:

=======================  =======
Group                    mW
=======================  =======
Clock                    11.82
Sequential               24.36
Combinational            16.98
SRAM                     77.86
Total                    131.02
=======================  =======

Static drop: VDD 0.042556% (0.766 mV at ``u_derand_ram_0``), VSS
0.042333% (0.762 mV at ``u_derand_ram_2``). Setup +0.669 ns, hold
+0.034 ns, pclk insertion 3.206 ns at the registers' mean (sign-off's own
figure), as in release 3.0.

Every figure of the four runs equals that of the run of a40273e, and the
setup reports per path group of all four configurations in both modes
equal that run's line for line.

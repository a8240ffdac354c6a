Release 5.2
===========

Release 5.2 is commit 8484edb: the run-time copy of the SRAM's LEF states
each input's gate area less the share of the antenna rule that the
macro's own metal takes (the specification, Memories), every layout stage
and both ECOs redo when that copy changes, and revision B's balance takes
a delay cell out again where it overshoots its target. Every
configuration was laid out again. The measurement, the check of a layout
built before the change and the layouts after it are in
``runs/sram-antennas.rst``.

Runs
----

A first run, ``make signoff NUM_CORES=8`` in a fresh clone of 74952e2
(the new SRAM views and stamps alone), with ``build/`` linked to an
empty folder under /var/cache and an empty HOME, ended with exit status 2
after 67 minutes: release 1.0, ECO 1, the compact and the grade in
SIGNOFF PASS, and both lanes stopped at revision B's own clock report and
at the metal-only ECO's (pclk insertion 3.521 ns against 3.5 ns).
Revision C was not reached. The cause and the mend are in
``runs/sram-antennas.rst``.

The release run, in a fresh clone of 8484edb set up the same way, built
the patched sources' netlist and revision B's layout, then ran its two
lanes of 8 threads side by side, every layout from synthesis on with its
own checks, and the setup report per path group. It took 138 minutes
(00:07 to 02:25 UTC) and ended with exit status 0.

Verdicts::

  SIGNOFF PASS conon_fex: 30 passed; not applicable: frozen, rebuilt, levels, faults
  SIGNOFF PASS conon_fex-eco1: 31 passed; not applicable: rebuilt, levels, faults
  SIGNOFF PASS conon_fex-spare: 30 passed; not applicable: frozen, rebuilt, levels, faults
  SIGNOFF PASS conon_fex-lp: 30 passed; not applicable: frozen, rebuilt, levels, faults
  SIGNOFF PASS conon_fex-compact: 30 passed; not applicable: frozen, rebuilt, levels, faults
  SIGNOFF PASS conon_fex-fast: 30 passed; not applicable: frozen, rebuilt, levels, faults
  SIGNOFF PASS conon_fex-spare-eco1: 31 passed; not applicable: rebuilt, levels, faults

Every run passed the lock check, and every record check found its
figures within 2% of ``runs/signoff.csv`` as recorded from the layouts
of ``runs/reset-mends.rst`` (commit ba45781).

Layouts
-------

Release 1.0's, ECO 1's, the compact's and the grade's final DEFs equal
those of the first run; revision B's, the metal-only ECO's and revision
C's equal those built in the work tree at 8484edb
(``runs/sram-antennas.rst``):

====================  ===========  ==================
Configuration         DEF sha256   GDS digest
====================  ===========  ==================
conon_fex             f0472a84     c7e00562836cdc35
conon_fex-eco1        4cd31364     efb049a118a74dcb
compact               01bf079b     324ccdc786f7c86c
fast                  066bfe24     4958d8732b288d9e
conon_fex-spare       e6a8f041     91a4cf983cd02f43
conon_fex-spare-eco1  dd3ee2dd     b89ae0c3a1c5136d
conon_fex-lp          813eabdb     00dde0cda921c906
====================  ===========  ==================

Figures from sign-off
---------------------

Setup at the slow corner with OCV in both modes, hold at the worst
corner, power at the typical corner with 5 mW for each SRAM; the pclk
register group from ``make setup-groups`` in the same run. Every figure
rests on the typical-only SRAM view and is an estimate.

====================  ========================  ==================  =========  ===========================================
Configuration         Setup, worst (binding)    pclk registers      Hold       Hold path (fast corner)
====================  ========================  ==================  =========  ===========================================
conon_fex             +0.691 (crossing bound)   +0.758              +0.051     ``u_config.pending_valid`` to a packer scan
                                                                               input
conon_fex-eco1        +0.691 (crossing bound)   +0.758              +0.051     the same
conon_fex-compact     +0.707 (crossing bound)   +0.818              +0.050     ``scan_in[4]`` to a staging scan input
conon_fex-fast        +0.656 (engine 0 slice)   +0.656              +0.055     engine 2 ``energy_out[13]`` to a packer
                                                                               scan input
conon_fex-spare       +0.755 (crossing bound)   +0.977              +0.086     ``cmd_byte[4]`` to its port register
conon_fex-spare-eco1  +0.755 (crossing bound)   +0.977              +0.085     ``u_config.pending_valid`` to a packer scan
                                                                               input
conon_fex-lp          +0.750 (crossing bound)   +0.951              +0.072     engine 2 ``low_gain`` to a pedestal bank
                                                                               scan input
====================  ========================  ==================  =========  ===========================================

====================  ======  ======  =========================  ====================  ===============
Configuration         Power   IR (%)  Coverage, lines/branches   Mutants (all, ctrl)   LVS instances
                      (mW)
====================  ======  ======  =========================  ====================  ===============
conon_fex             119.97  0.040   786/786, 416/416           28/30, 17/20          584,242
conon_fex-eco1        119.99  0.040   795/795, 426/426           28/30, 17/20          584,296
conon_fex-compact     119.65  0.039   795/795, 426/426           28/30, 17/20          373,805
conon_fex-fast        131.78  0.043   795/795, 426/426           28/30, 17/20          587,713
conon_fex-spare       120.54  0.040   786/786, 416/416           27/30, 17/20          586,426
conon_fex-spare-eco1  120.59  0.040   795/795, 426/426           28/30, 17/20          586,426
conon_fex-lp          99.55   0.033   814/814, 417/432           27/30, 18/20          585,774
====================  ======  ======  =========================  ====================  ===============

DRC ran the kit deck's 236 rules with no marker on every GDS, LVS matched
every layout, and the antenna check found no violation on any layout
with the new SRAM views. The gate-level bench passed on the synthesized
and final netlists of every configuration. Revision C's power goal (at
most 110.0 mW) holds at 99.55 mW. ECO 1 added 49 cells and rerouted
98 nets (goals 210 and 300), and the metal-only ECO added none and
rerouted 166 (goals 0 and 300) with 98 spares wired, each with every
frozen item unchanged; ``packer_0`` keeps two NAND2 and two flops and no
``buf_8``.

The mutant survivors, within the check's bars in every configuration:
``u_link_out.output_data`` never reset, ``u_clock_control.packer_enable``
stuck at 1, ``u_config_fifo.write_binary[1]`` stuck at 1 in the
increment, the packer's result-slot condition stuck at 0, and
``u_packer.settle[1]`` inverted in its increment (in revision C an
engine's ``result_valid`` stuck at 0 in place of the slot condition). In revision B's
draw ``u_clock_control.want_window`` stuck at 1 (``rtl/conon_fex.v``
line 80) also survived, where release 1.0's, ECO 1's and the metal-only
ECO's draws set it aside: revision B's mutant figure is 27 of 30 (90%,
at least 85), the others' 28 of 30. A window gate held open changes no
port, so no bench run can catch it; it stands as a listed survivor.

Clock reports (``make *-clock-report`` in the lanes), ns:

====================  ====================  ====================  ====================
Configuration         pclk min to max,      sclk                  lclk
                      skew
====================  ====================  ====================  ====================
conon_fex             2.753-3.228, 0.475    1.775-1.896, 0.121    0.890-0.920, 0.029
conon_fex-eco1        2.753-3.228, 0.475    1.775-1.896, 0.121    0.891-0.921, 0.029
conon_fex-compact     2.663-3.095, 0.432    2.368-2.578, 0.210    1.442-1.455, 0.013
conon_fex-fast        2.835-3.160, 0.326    2.454-2.658, 0.204    1.183-1.210, 0.027
conon_fex-spare       2.691-3.131, 0.439    2.056-2.199, 0.143    1.106-1.130, 0.024
conon_fex-spare-eco1  2.692-3.139, 0.448    2.057-2.200, 0.143    1.107-1.131, 0.024
conon_fex-lp          2.990-3.458, 0.468    2.699-3.107, 0.408    1.321-1.348, 0.027
====================  ====================  ====================  ====================

Every regional gate stands at level 2, 96.0% of the pclk flops are
behind one (6,613 of 6,892 in release 1.0 and revision B, 6,617 of
6,896 elsewhere), and 53.1% of revision C's are behind a local gate.

Beside the run
--------------

* CI (``.ci/run`` on a fresh clone of 8484edb, empty HOME, 4 threads): 35
  passed, 0 failed, in 21 minutes.

Not run
-------

The hand-off views (``make handoff`` and the other hand-off targets),
the layout pictures under ``doc/figures/``, ``make eco-mutants``,
``lp-netlist-bench``, ``lp-gate-mutants``, ``lp-open-equivalence`` and
``lp-accept-rate-power`` were not run for this release; the hand-off
views and pictures in the documents are of the release 5.1 layouts. No
check of a GDS with the macros' own metal was run; the router's check
with the macros' metal stated as partial areas stands for it
(``runs/sram-antennas.rst``).

Release 5.1
===========

Release 5.1 is commit 83eb76e: the four reset mends in the sources of
every configuration, each configuration laid out again, and ECO 1 and
the metal-only ECO made again on the new release 1.0 and revision B
layouts. The defects, the mends, the bench runs and the layout trials
are in ``runs/reset-mends.rst``.

Run
---

In a fresh clone of 83eb76e beside the lock, with ``build/`` linked to an
empty folder under /var/cache and an empty HOME, ``make signoff
NUM_CORES=8`` built the patched sources' netlist and revision B's layout,
then ran its two lanes of 8 threads side by side, every layout from
synthesis on with its own checks, and the setup report per path group.
The run took 124 minutes (23:23 to 01:28 UTC) and ended with exit status
0.

Verdicts::

  SIGNOFF PASS conon_fex: 30 passed; not applicable: frozen, rebuilt, levels, faults
  SIGNOFF PASS conon_fex-eco1: 31 passed; not applicable: rebuilt, levels, faults
  SIGNOFF PASS conon_fex-spare: 30 passed; not applicable: frozen, rebuilt, levels, faults
  SIGNOFF PASS conon_fex-lp: 30 passed; not applicable: frozen, rebuilt, levels, faults
  SIGNOFF PASS conon_fex-compact: 30 passed; not applicable: frozen, rebuilt, levels, faults
  SIGNOFF PASS conon_fex-fast: 30 passed; not applicable: frozen, rebuilt, levels, faults
  SIGNOFF PASS conon_fex-spare-eco1: 31 passed; not applicable: rebuilt, levels, faults

Every run passed the lock check, with the extended configuration's limits
file in ``signoff/``, and every record check found its figures within 2%
of ``runs/signoff.csv`` as recorded from the layouts of
``runs/reset-mends.rst`` (commit ba45781).

Layouts
-------

Each final DEF equals the one built in the work tree at 83eb76e, from
which the pictures and hand-off views below were made:

====================  ===========  ==================
Configuration         DEF sha256   GDS digest
====================  ===========  ==================
conon_fex             bf24bced     ba40136f06f4ad32
conon_fex-eco1        4ac7c328     25693ac8bd8af837
compact               011776ea     3f0ea23298967236
fast                  6205f939     ac512ec42867a757
conon_fex-spare       20f94861     eda53375769304ea
conon_fex-spare-eco1  cf8488a7     785d5dec7a715bba
conon_fex-lp          a5442f30     0148f0a7af6bf979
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
conon_fex             +0.691 (crossing bound)   +0.753              +0.056     ``u_config.pending_valid`` to a packer scan
                                                                               input
conon_fex-eco1        +0.691 (crossing bound)   +0.753              +0.055     the same
conon_fex-compact     +0.707 (crossing bound)   +0.818              +0.050     ``scan_in[4]`` to a staging scan input
conon_fex-fast        +0.650 (engine 0 slice)   +0.650              +0.053     engine 2 ``energy_out[13]`` to a packer
                                                                               scan input
conon_fex-spare       +0.755 (crossing bound)   +0.981              +0.086     ``cmd_byte[4]`` to its port register
conon_fex-spare-eco1  +0.755 (crossing bound)   +0.981              +0.086     the same
conon_fex-lp          +0.750 (crossing bound)   +0.951              +0.072     engine 2 ``low_gain`` to a pedestal bank
                                                                               scan input
====================  ========================  ==================  =========  ===========================================

====================  ======  ======  =========================  ====================  ===============
Configuration         Power   IR (%)  Coverage, lines/branches   Mutants (all, ctrl)   LVS instances
                      (mW)
====================  ======  ======  =========================  ====================  ===============
conon_fex             119.97  0.040   786/786, 416/416           28/30, 17/20          584,250
conon_fex-eco1        119.99  0.040   795/795, 426/426           28/30, 17/20          584,305
conon_fex-compact     119.66  0.039   795/795, 426/426           28/30, 17/20          373,805
conon_fex-fast        131.78  0.043   795/795, 426/426           28/30, 17/20          587,715
conon_fex-spare       120.55  0.040   786/786, 416/416           28/30, 17/20          586,429
conon_fex-spare-eco1  120.59  0.040   795/795, 426/426           28/30, 17/20          586,429
conon_fex-lp          99.55   0.033   814/814, 417/432           27/30, 18/20          585,774
====================  ======  ======  =========================  ====================  ===============

DRC ran the kit deck's 236 rules with no marker on every GDS, and LVS
matched every layout. The gate-level bench passed on the synthesized and
final netlists of every configuration from three random starts and from
all ones. Revision C's power goal (at most 110.0 mW) holds at 99.55 mW.
ECO 1 added 49 cells and rerouted 101 nets (goals 210 and 300), and the
metal-only ECO added none and rerouted 166 (goals 0 and 300), each with
every frozen item unchanged.

The mutant survivors, within the check's bars in every configuration:
``u_link_out.output_data`` never reset, ``u_clock_control.packer_enable``
stuck at 1, ``u_config_fifo.write_binary[1]`` stuck at 1 in the
increment, the packer's result-slot condition stuck at 0, and
``u_packer.settle[1]`` inverted in its increment (in revision C an
engine's ``result_valid`` stuck at 0 in place of the slot condition).
Revision C's branch coverage leaves 15 of 432 branches, one of them the
``else`` at ``rtl/lp/fex_async_fifo.v`` line 216.

Clock reports (``make *-clock-report`` in the lanes), ns:

====================  ====================  ====================  ====================
Configuration         pclk min to max,      sclk                  lclk
                      skew
====================  ====================  ====================  ====================
conon_fex             2.765-3.218, 0.453    1.775-1.894, 0.119    0.888-0.917, 0.029
conon_fex-eco1        2.766-3.218, 0.453    1.775-1.894, 0.119    0.889-0.918, 0.029
conon_fex-compact     2.663-3.095, 0.432    2.368-2.578, 0.210    1.442-1.455, 0.013
conon_fex-fast        2.837-3.161, 0.324    2.456-2.659, 0.204    1.187-1.213, 0.026
conon_fex-spare       2.940-3.242, 0.302    2.053-2.203, 0.149    1.105-1.128, 0.023
conon_fex-spare-eco1  2.940-3.242, 0.302    2.054-2.203, 0.149    1.106-1.129, 0.023
conon_fex-lp          2.990-3.458, 0.468    2.699-3.107, 0.408    1.321-1.348, 0.027
====================  ====================  ====================  ====================

Every regional gate stands at level 2, 96.0% of the pclk flops are
behind one (6,613 of 6,892 in release 1.0 and revision B, 6,617 of
6,896 elsewhere), and 53.1% of revision C's are behind a local gate.

In the work tree
----------------

From the layouts of 83eb76e in the work tree, equal to the release run's:

* ``make handoff``, ``eco-handoff``, ``compact-handoff``,
  ``fast-handoff``, ``spare-handoff`` and ``lp-handoff`` wrote and read
  back every view: the largest difference between a timing view and the
  timer was 0.0051 ns (``scan_out[2]``, slow corner), every SDC read-back
  row lay within 0.010 ns, and the spares checks passed.
  ``spare-eco1-handoff`` wrote the metal-only ECO's GDS, netlist and spare
  map: 1,565 spares free and 93 used, ``packer_0`` with two flops, two
  NAND2 and no ``buf_8`` left.
* ``make eco-mutants``: the twelve mutants of ECO 1's change caught, none
  surviving.
* The pictures under ``doc/figures/``.
* CI (``.ci/run`` on a fresh clone of 83eb76e, empty HOME, 4 threads): 35
  passed, 0 failed.

Not run
-------

``make lp-netlist-bench``, ``lp-gate-mutants``, ``lp-open-equivalence``
and ``lp-accept-rate-power`` were not run for this release; sign-off's
gate-level bench item covers revision C's netlists, and the open-gate
equivalence and gate mutants last ran at release 5.0 on the unmended
sources.

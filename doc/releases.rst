Conon-FEX releases
==================

Conon-FEX is one flat sky130hd block, ``conon_fex``, at 85 MHz. Release
1.0 is the block as designed. The later releases change its routed layout
once (ECO 1), build the same function in a smaller outline and at
100 MHz, add spare cells to its base layers so that ECO 1 can be made
again in metal alone, and gate the clocks of the low-duty registers and
SRAM ports to save a sixth of the power. Every release was signed off by ``make signoff``
from a clean checkout, and its run record under ``runs/`` gives the steps
and the logs.

The figures come from the release runs, ``make signoff`` from a clean
checkout (``runs/release-1.0.rst``, ``runs/release-1.1.rst``,
``runs/release-2.0.rst`` of commit 7b05a04, ``runs/release-3.0.rst`` of
commit db2db6e, for the grade ``runs/release-3.1.rst`` of commit 24790c9,
for revision B and its metal-only ECO ``runs/release-4.0.rst`` of
commit c8374c0, and for revision C ``runs/release-5.0.rst`` of commit
a285717), with the project's own clock report and setup report per path
group. In the release 5.1 run (``runs/release-5.1.rst``, commit 83eb76e),
which laid every configuration out again with the reset mends, all seven
configurations ended in SIGNOFF PASS, the grade with its power and IR at
pclk 10 ns, and so they did in the release 5.2 run (``runs/release-5.2.rst``,
commit 8484edb), which laid every configuration out again with the SRAM
inputs' antenna areas. The runs of
releases 3.0, 3.1 and 4.0 and the run of commit a40273e between the first
two (``runs/bench-periods.rst``) rebuilt the 1.0, 1.1 and compact layouts
byte for byte, the later three the grade's too, and gave the same
figures. Setup and hold are the sign-off command's items. SRAM timing
and power rest on the kit's typical-only SRAM view (derated 10%), so
every timing, clock, power and IR figure here is an estimate.

The setup tables give setup per path group at the slow corner with OCV,
from each sign-off run's own extraction, by ``make setup-groups``. The
report runs in the sign-off command's timer, so its worst setup, output,
recovery and removal rows equal the sign-off items (the crossing bound's
0.7537 ns reads +0.754 in both). An earlier version ran in the router's timer,
which counts an output delay with a reference pin from that register's
early arrival and credits the clock path it shares with the launch, and
read the output ports 0.17 ns (1.0) and 0.25 ns (1.1) lower, with
``u_engine_0.quality_sum[47]`` to ``scan_out[2]`` as the binding path
(the tools README, Steps).

Release 5.2
-----------

Release 5.2 is commit 8484edb: the nets into the SRAMs held within the
antenna rule with the macros' own metal counted, and every configuration
laid out again. The antenna checks of the router and of sign-off count a
macro's gate areas but no metal inside it, and the macro's own met3 on
``clk0`` takes 226 of the 400 allowed (the specification, Memories). A
layout of release 1.0 built from the earlier sources read 556.97 on
``u_pipe_ram_1``'s ``clk0`` in the router's check with the macro's metal
stated as partial areas. The run-time SRAM LEF now states each input's
gate area less the share of the rule that the macro's metal takes, with
a tenth kept back (``scripts/sram_antenna.py``), so that the flow repairs
those nets and sign-off judges them; with it, sign-off's antenna check
fails that earlier layout. Every layout stage and both ECOs now redo when
the SRAM views change. Revision B's balance after routing takes a delay
cell out again where it overshoots its target, as revision C's did: on
the new wires a ``clkbuf_1`` had taken its pclk insertion to 3.521 ns.
The measurement and the layouts are in ``runs/sram-antennas.rst``.

``make signoff NUM_CORES=8`` from a clean checkout of 8484edb took 138
minutes and ended with all seven configurations in SIGNOFF PASS
(``runs/release-5.2.rst``)::

  SIGNOFF PASS conon_fex: 30 passed; not applicable: frozen, rebuilt, levels, faults
  SIGNOFF PASS conon_fex-eco1: 31 passed; not applicable: rebuilt, levels, faults
  SIGNOFF PASS conon_fex-spare: 30 passed; not applicable: frozen, rebuilt, levels, faults
  SIGNOFF PASS conon_fex-lp: 30 passed; not applicable: frozen, rebuilt, levels, faults
  SIGNOFF PASS conon_fex-compact: 30 passed; not applicable: frozen, rebuilt, levels, faults
  SIGNOFF PASS conon_fex-fast: 30 passed; not applicable: frozen, rebuilt, levels, faults
  SIGNOFF PASS conon_fex-spare-eco1: 31 passed; not applicable: rebuilt, levels, faults

Worst slack by path group, func mode, slow corner with OCV, from the same
run (ns; estimates on the typical-only SRAM view):

====================  ==============  ===============  ===========  ============  ===========
Configuration         pclk registers  crossing bounds  input ports  output ports  Hold, worst
====================  ==============  ===============  ===========  ============  ===========
conon_fex             +0.758          +0.691           +3.538       +3.184        +0.051
conon_fex-eco1        +0.758          +0.691           +3.538       +3.183        +0.051
conon_fex-compact     +0.818          +0.707           +3.558       +3.019        +0.050
conon_fex-fast        +0.656          +0.671           +2.047       +1.711        +0.055
conon_fex-spare       +0.977          +0.755           +3.485       +3.485        +0.086
conon_fex-spare-eco1  +0.977          +0.755           +3.485       +3.487        +0.085
conon_fex-lp          +0.951          +0.750           +3.447       +3.308        +0.072
====================  ==============  ===============  ===========  ============  ===========

Power at the workload (typical corner, 5 mW for each SRAM): 119.97 mW
(release 1.0), 119.99 (1.1), 119.65 (compact), 131.78 (grade at 100 MHz),
120.54 (revision B), 120.59 (metal-only ECO 1) and 99.55 mW (revision C,
goal at most 110.0). pclk insertion: 3.228 ns (release 1.0), 3.095
(compact), 3.160 (grade), 3.131 (revision B) and 3.458 ns (revision C).

Closed in release 5.2: the nets into the SRAMs within the antenna rule
with the macros' own metal counted, in every configuration (worst 307.7
of 400 in the router's check with that metal as partial areas, revision
C's ``u_pipe_ram_5`` ``addr1[5]``).

Open:

* No check of a top-level GDS with the macros' metal has been run; the
  router's check with the partial areas, measured on the macro's GDS,
  stands for it. Sign-off reads no partial areas and judges the reduced
  gate areas instead.
* In revision B's mutant draw ``u_clock_control.want_window`` stuck at 1
  survived (27 of 30, at least 85%): a window gate held open changes no
  port. The other draws set it aside.
* The hand-off views and the layout pictures were not made again; those
  in the documents, and the layout figures of the integration notes, the
  trunk plan and the specification, are of the release 5.1 layouts.
* The items left open at release 5.1 stand, with release 1.0's pclk
  insertion now 3.228 ns against its 3.2 ns aim and the grade's SRAM read
  slack 1.66 ns.

Release 5.1
-----------

Release 5.1 is commit 83eb76e (tag v5.1): four reset defects mended in
the sources of every configuration, and every configuration laid out
again. The defects were seen at the ports in simulation of the RTL of
releases 1.0 and 1.1 and revision C, with every input legal:

* an sclk reset cleared the lost-request flag, so a CONTROL write after
  it set the run enable although a weight write had been lost;
* a request completed in the last sclk cycle before an sclk reset was
  lost and set nothing;
* an lclk reset lost a status record offered at the east port, and no
  record carried lost-read;
* a window still being read at an sclk reset carried samples of a
  crossing taken after the reset, with the stale flag clear.

The lost-request flag and the pipeline write row now outlast an sclk
reset alone (a fourth reset synchronizer, low only while the sclk and
pclk resets meet), the decoder's strobe and packet state clear at the
first sclk edge in reset, and the fragment FIFO counts the word offered
at the east port until it is taken (the specification, Resets and FIFO
stop and clear; the interface note, Configuration requests and Resets).
The bench has one run for each defect, chained to an earlier run since
sign-off takes at most twelve entries; each fails on the RTL before the
mends and passes after them (the verification note). ECO 1's patch is
rebased on the mended sources. The layouts, revision C's clock-tree
trials and the sign-off in groups are in ``runs/reset-mends.rst``.

Revision C's pclk insertion rose to 3.74 ns on the mended sources. Its
local gates are now fed in groups of at most 12 within 400 um, delay
cells that overshoot their target are taken out again, and its branches
are balanced ahead of their feeds; the insertion is 3.458 ns. The other
configurations' flows are unchanged. ECO 1's scan walk and the metal-only
ECO's buffering of a spare gate with many loads were mended on the new
layouts, and the trunk plan and clock report pass over dummy loads and
antenna diodes on clock nets.

``make signoff NUM_CORES=8`` from a clean checkout of 83eb76e took 124
minutes and ended with all seven configurations in SIGNOFF PASS
(``runs/release-5.1.rst``)::

  SIGNOFF PASS conon_fex: 30 passed; not applicable: frozen, rebuilt, levels, faults
  SIGNOFF PASS conon_fex-eco1: 31 passed; not applicable: rebuilt, levels, faults
  SIGNOFF PASS conon_fex-spare: 30 passed; not applicable: frozen, rebuilt, levels, faults
  SIGNOFF PASS conon_fex-lp: 30 passed; not applicable: frozen, rebuilt, levels, faults
  SIGNOFF PASS conon_fex-compact: 30 passed; not applicable: frozen, rebuilt, levels, faults
  SIGNOFF PASS conon_fex-fast: 30 passed; not applicable: frozen, rebuilt, levels, faults
  SIGNOFF PASS conon_fex-spare-eco1: 31 passed; not applicable: rebuilt, levels, faults

Worst slack by path group, func mode, slow corner with OCV, from the same
run (ns; estimates on the typical-only SRAM view):

====================  ==============  ===============  ===========  ============  ===========
Configuration         pclk registers  crossing bounds  input ports  output ports  Hold, worst
====================  ==============  ===============  ===========  ============  ===========
conon_fex             +0.753          +0.691           +3.533       +3.173        +0.056
conon_fex-eco1        +0.753          +0.691           +3.533       +3.171        +0.055
conon_fex-compact     +0.818          +0.707           +3.558       +3.019        +0.050
conon_fex-fast        +0.650          +0.671           +2.028       +1.706        +0.053
conon_fex-spare       +0.981          +0.755           +3.486       +3.566        +0.086
conon_fex-spare-eco1  +0.981          +0.755           +3.486       +3.567        +0.086
conon_fex-lp          +0.951          +0.750           +3.447       +3.308        +0.072
====================  ==============  ===============  ===========  ============  ===========

Power at the workload (typical corner, 5 mW for each SRAM): 119.97 mW
(release 1.0), 119.99 (1.1), 119.66 (compact), 131.78 (grade at 100 MHz),
120.55 (revision B), 120.59 (metal-only ECO 1) and 99.55 mW (revision C,
goal at most 110.0).

Closed in release 5.1: the four reset defects in every configuration,
each with a bench run that fails before the mend, and the interface
note's rules for the lost-request flag across an sclk reset, a word
offered at the east port at an lclk reset and a window in flight at an
sclk reset.

Open:

* Revision C's pclk insertion, 3.458 ns, leaves 0.04 ns of the 3.5 ns
  target (0.10 ns in release 5.0).
* The grade's tightest gcell reads 103% at global route, above our 100%
  aim; the router finished it with no violation.
* Release 1.0's pclk insertion (3.218 ns) is above the 3.2 ns aim of its
  plan and the compact derivative's (3.095 ns) above its 3.0 ns aim
  (DR-30), both within the 3.5 ns target.
* The window run reaches only windows that end at row 0, and before the
  mends only its reset right after the accept failed.
* The mutant survivors listed in the release record stand within the
  check's bars.
* Revision C's open-gate equivalence, gate mutants, own netlist bench
  and 1 MHz power were not run again on the mended sources.

Release 5.0
-----------

Release 5.0 adds revision C of the base layers, ``conon_fex-lp``: the
release 1.1 function with ECO 1 folded into its sources (``rtl/lp``) and
120 local clock gates behind the gate wrapper, on the low-duty register
groups and on the SRAM ports that had clock edges without an access, in
release 1.0's outline with revision B's spares (the specification,
Power). The power analysis of release 1.1 and revision B
(``runs/power-analysis.rst``) found 11.2 mW in 4,062 enable flops loaded
in under 10% of the cycles and 9.5 mW in idle SRAM clock edges. A fresh
reader reviewed the plan and revision B's tap points (DR-49 to DR-56).
Revision C's layout and sign-off in groups are in ``runs/revision-c.rst``:

* Power at the workload 98.72 mW against 120.07 mW for release 1.1 (goal
  at most 110.0 mW), and 27.8 mW against 46.5 mW at the requirements'
  average accept rate of 1 MHz without sign-off's SRAM allowance.
* pclk insertion 3.398 ns and skew 0.355 ns through the local gates, the
  seven regional gates at level 2, 96.0% of the pclk flops behind a
  regional gate and 53.1% behind a local gate.
* Setup +0.686 ns in both modes (the accept FIFO's crossing bound; pclk
  registers +0.855 ns), hold +0.081 ns, static IR 0.033%.
* The gate report, 240 mutants of the gates' enables with no survivor,
  and the proof of revision C with its local gates open against release
  1.1 (the verification note).

``make signoff NUM_CORES=8`` from a clean checkout of commit a285717 took
137 minutes and ended with all seven configurations in SIGNOFF PASS, the
six earlier final DEFs equal to release 4.0's byte for byte; revision C's
views were then written and read back (``runs/release-5.0.rst``)::

  SIGNOFF PASS conon_fex: 30 passed; not applicable: frozen, rebuilt, levels, faults
  SIGNOFF PASS conon_fex-eco1: 31 passed; not applicable: rebuilt, levels, faults
  SIGNOFF PASS conon_fex-spare: 30 passed; not applicable: frozen, rebuilt, levels, faults
  SIGNOFF PASS conon_fex-lp: 30 passed; not applicable: frozen, rebuilt, levels, faults
  SIGNOFF PASS conon_fex-compact: 30 passed; not applicable: frozen, rebuilt, levels, faults
  SIGNOFF PASS conon_fex-fast: 30 passed; not applicable: frozen, rebuilt, levels, faults
  SIGNOFF PASS conon_fex-spare-eco1: 31 passed; not applicable: rebuilt, levels, faults

Open:

* Revision C's SRAM gates hold an SRAM's clock low right after an
  access, with its chip select still latched, which the typical-only
  view cannot show to be safe (``runs/revision-c.rst``, Not checked).
* The project's own bench on revision C's synthesized netlist fails
  ``lclk_reset`` on its 0.5 ns check against the cell models' 1 ns flop
  delay, as on release 1.1's netlist; it stays a listed miss (the
  verification note, Not checked).
* Revision B's tap points leave 13 derandomizer read address and base
  registers 287 to 744 um from a tap in release 4.0's layout (design
  review, DR-52).

Release 4.0
-----------

Release 4.0 is commit c8374c0 (tag v4.0): revision B of the base layers,
``conon_fex-spare``, release 1.0 with 1,658 spare cells (19 clusters of
the usual kinds and 96 tap points of buffers, 13,328 um2, 3.4% of the
cell area) fixed in place before placement (the specification, Spare
cells; ``runs/spare-revision-b.rst``), and ECO 1 made again on it from
those spares alone, ``conon_fex-spare-eco1``: no cell added, removed,
moved or resized, and only the contact, metal 1 to 4 and via 1 to 3
layers changed (``runs/spare-eco1.rst``). Releases 1.0 to 3.1 are
unchanged and build as before.

Revision B's layout (layout D, ``runs/spare-revision-b.rst``) is
``doc/figures/spare/layout.png`` as committed in 604df74.
``runs/figures/spare-cells.png`` marks
its 19 spare clusters and 96 tap points, and
``runs/figures/spare-eco1-used.png`` the 96 spares that the metal-only
ECO wired, both drawn from the layouts of commit 2996c7b.

Sign-off
~~~~~~~~

``make signoff NUM_CORES=8`` from a clean checkout of commit c8374c0
(release 4.0) rebuilt release 1.0 to GDS, ECO 1 on it, the compact
derivative and the 100 MHz grade from the release 1.1 sources, revision B
and the metal-only ECO 1 on it, passed the project's own checks on all six
layouts, and printed six verdicts in its two lanes of 8 threads
(117 minutes, ``runs/release-4.0.rst``)::

  SIGNOFF PASS conon_fex: 30 passed; not applicable: frozen, rebuilt, levels, faults
  SIGNOFF PASS conon_fex-eco1: 31 passed; not applicable: rebuilt, levels, faults
  SIGNOFF PASS conon_fex-spare: 30 passed; not applicable: frozen, rebuilt, levels, faults
  SIGNOFF PASS conon_fex-compact: 30 passed; not applicable: frozen, rebuilt, levels, faults
  SIGNOFF PASS conon_fex-fast: 30 passed; not applicable: frozen, rebuilt, levels, faults
  SIGNOFF PASS conon_fex-spare-eco1: 31 passed; not applicable: rebuilt, levels, faults

Releases 1.0, 1.1, 2.0, 3.0 (the grade) and 4.0 are signed off at that
commit, whose four earlier final DEFs equal those of releases 3.0 and 3.1.
Revision B's views and spare map and the metal-only ECO's GDS, netlist
and spare map were written and read back from that run's layouts (``make
spare-handoff spare-eco1-handoff``). The grade's hand-off views were
written by ``make fast-handoff`` and read back at release 3.0 from the same
layout (DEF sha256 638371a0), and were not written again. The views of
releases 1.0, 1.1 and 2.0 were written and checked in their own release
runs. ``tb/pending`` is empty.

Spares and the metal-only ECO
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Revision B carries 1,658 spares and 172 tie cells: 19 clusters of six
scan flops with reset, NAND2, NOR2, inverters, AOI21, OAI21, MUX2, XOR2,
buffers of two drives, hold delay cells and antenna diodes, one or more
in every unit region, and 96 tap points of five buffers on a 150 um grid
over the registers (the specification, Spare cells). Against release
1.0 it keeps every target with a similar margin (``runs/spare-revision-b.rst``
has the table by figure and path group). ECO 1 made on it in metal alone,
beside ECO 1 on release 1.0 (``runs/spare-eco1.rst``):

==============================================================  ==============================  ==================================================
Figure                                                          ECO 1 on release 1.0            ECO 1 in metal alone on revision B
==============================================================  ==============================  ==================================================
cells added, removed, moved, resized                            48, 0 (78 fillers taken out     0, 0, 0, 0; no filler touched
                                                                and refilled), 0, 0
spares used, by kind                                            none                            96: NAND2 28, NOR2 12, inverter 6, XOR2 2,
                                                                                                AOI21 2, MUX2 1, scan flop 4, buf_2 21, buf_8 16,
                                                                                                diode 4
spares left                                                     none                            1,562 of 1,658; packer_0 has 0 of 12 NAND2 and
                                                                                                2 of 6 flops left, config_0 1 of 8 NOR2,
                                                                                                engine_2_0 0 of 2 buf_8
nets rerouted (sign-off)                                        103                             159 (estimate about 190, bound 300)
new wire (routed)                                               6.06 mm on 48 new nets,         12.44 mm on 92 new nets, +14.09 mm in all
                                                                +6.33 mm in all
worst setup through the new logic, the script's own extraction  +3.80 ns                        +3.18 ns
worst hold of the block                                         +0.059 ns                       +0.057 ns
packer branch insertion                                         3.097 ns                        3.087 ns (3.083 ns in revision B)
layers changed                                                  base layers (new cells, fill)   contact, metal 1 to 4, via 1 to 3
                                                                and metal
==============================================================  ==============================  ==================================================

Closed and open
~~~~~~~~~~~~~~~

Closed in revision B: its spare-cell plan (kinds, counts, sites from
release 1.0's placement and congestion map, inert state, how sign-off
sees the spares, and ECO 1 mapped onto them), reviewed once with eight
findings fixed (design review, DR-41 to DR-48); four layouts, of which
the last is the layout; its sign-off configuration, which includes
release 1.0's locked limits; its own checks (clock report, trunk plan,
floorplan check, the check of every spare and of its tie's free sites,
scan flush, four-state run, equivalence of the routed netlist with the
1.0 RTL); its hand-off views with the spare map; and its landing checks.
Closed in the metal-only ECO 1: its estimate, written before its first
sign-off run; its script, which fails on any change of a cell or its
place; its sign-off configuration with a frozen table that keeps the
base layers, placement, pins, outline and clock tree but for the four
used spare flops, and goals of no cell added, removed, moved or resized;
its own checks (as revision B's, with equivalence against the 1.1 RTL
and a comparison of its GDS layers with revision B's); its GDS, netlist
and spare map.

Open:

* Revision B's tap points were added after the spare-cell plan's review,
  when the plan's test, ECO 1, showed that the clusters alone leave
  register outputs with stubs of 170 to 260 um; no fresh reader has
  reviewed them (``runs/spare-revision-b.rst``).
* After the metal-only ECO, packer_0 has no NAND2 left and two of its six
  flops; the packer's next fix takes them from packer_1, 215 um away.
  One register read by the ECO, ``u_engine_0.valid_out``, takes its new
  loads 181 um away without a tap, within the slew limit. No run record
  gives that figure; the ECO script names each such net in its log.
* Revision B's pclk insertion read 3.04 to 3.37 ns over its four layouts
  with the same tree options; the layout has 3.085 ns. Its recovery
  margin in func is 3.28 ns against release 1.0's 4.19 ns, from a
  different buffer chain on the pclk reset.
* The flows of releases 1.0 to 3.1 stitch the scan chains after port
  buffering, so a scan input has a port buffer only where the repair
  after placement put one; all their layouts have one on every scan input
  and pass sign-off's port-buffer item. Revision B's flow buffers every
  scan input when the chains are stitched, after its first layout lacked
  two.

Release 3.1
-----------

Release 3.1 is commit 24790c9 (tag v3.1): the lock holds the testbench
and the ECO 1 patch with the period plusargs. The 100 MHz grade is signed
off, its function group and power workload run with pclk at 10 ns, and
releases 1.0, 1.1 and 2.0 are signed off again on the new testbench.
The layouts are unchanged: the four final DEFs equal release 3.0's byte
for byte, and the GDS files but for their date stamps
(``runs/release-3.1.rst``).

Closed: the testbench's period plusargs. Sign-off runs the grade's
function group and power workload with pclk at 10 ns, and releases 1.0,
1.1 and 2.0 at their own periods, with the same figures as before.

Power of the grade
~~~~~~~~~~~~~~~~~~

Power at the typical corner from the bench's workload run, each
configuration at its own pclk period, from sign-off's power check
(``runs/bench-periods.rst``) and from the project's own report (``make
eco-power-report``, ``make fast-power-report``). Both include 5 mW for each
SRAM in the SRAM group, and rest on the typical-only SRAM view:

================================  =============================  =======================  ======  =======================  =========================
Group (mW)                        Release 1.1, 85 MHz, sign-off  100 MHz grade, sign-off  Change  Release 1.1, own report  100 MHz grade, own report
================================  =============================  =======================  ======  =======================  =========================
Clock                             10.85                          11.82                    +8.9%   10.90                    11.94
Sequential                        20.95                          24.36                    +16.3%  20.98                    24.39
Combinational                     14.29                          16.98                    +18.8%  14.27                    17.07
SRAM, with 50.00 mW of allowance  73.99                          77.86                    +5.2%   73.98                    77.84
Total                             120.07                         131.02                   +9.1%   120.12                   131.24
================================  =============================  =======================  ======  =======================  =========================

The static drop at that power, with ideal supplies at the met5 pins, is
0.0426% (0.766 mV) on VDD and 0.0423% (0.762 mV) on VSS in the grade,
against 0.0395% and 0.0393% in release 1.1, the worst points at the same
two derandomizer SRAMs.

Release 3.0
-----------

Release 3.0 is commit db2db6e (tag v3.0): the 100 MHz grade
``conon_fex-fast``, release 1.1's sources synthesized for pclk at
10.000 ns (0.300 ns of setup uncertainty) and laid out in release 1.0's
outline with its pins, straps and SRAM arrangement. The RTL is
unchanged: the trial at 10 ns met every path, and what bound was the
clock tree and the global route (the specification, Clocks and regional
gating, 100 MHz grade; ``runs/fast-trial.rst``, ``runs/fast-layout.rst``).
The grade has its own generated constraints, a wider sink-cluster span
in the tree builder, larger routing reserves, and holds every port's
buffer through the repair after the tree. Its release run ended in
SIGNOFF OPEN, with power and IR open, and release 3.1 signed it off.

The grade's layout (reserves 0.20, 0.20, 0.20 and 0.15,
``runs/fast-layout.rst``) is ``doc/figures/fast/layout.png`` as committed
in 9c20c9a.

Setup per path group
~~~~~~~~~~~~~~~~~~~~

The 100 MHz grade, with the binding paths of both modes (sign-off's own
extraction of the grade's layout):

==================  =======  =======  ==========================================================================  ============================================================
Group, slow corner  func     shift    Binding path in func                                                        Binding path in shift
==================  =======  =======  ==========================================================================  ============================================================
pclk registers      +0.888   +15.738  engine 0, ``remainder[3]`` to ``remainder[26]``                             ``u_pipe_ram_2`` ``dout1[8]`` to ``u_gain_select.flags[3]``
sclk registers      +14.054  +28.653  ``u_decoder.accept_seen`` to ``u_accept_fifo.storage[1][22]``               the same
lclk registers      +5.021   +31.721  ``u_fragment_fifo.read_binary[0]`` to ``u_link_out.output_data[8]``         the same
input ports         +2.172   +20.078  ``scan_in[3]`` to ``u_engine_0.time_sum[8]`` (scan input)                   ``cmd_accept`` to ``u_decoder.drop_count[3]``
output ports        +1.667   +24.556  ``u_engine_0.slice[40]`` to ``scan_out[5]``                                 ``u_decoder.busy_register`` to ``busy``
crossing bounds     +0.669   +0.669   ``u_accept_fifo.write_gray[1]`` to ``write_gray_stage1[1]`` (2.0 ns bound)  the same
recovery            +3.687   +9.550   ``u_pclk_reset_sync.stage2`` to engine 2 ``products_first``                 ``lclk_rst_n`` to ``u_lclk_reset_sync.stage2`` (10 ns bound)
removal             +0.847   none     ``u_pclk_reset_sync.stage2`` to ``u_config.time_bank[189]``
==================  =======  =======  ==========================================================================  ============================================================

In the grade the pclk scan ports keep their 5 ns budgets in a 10 ns
period, so the func input and output ports lose 1.06 and 1.58 ns against
release 1.0, about the 1.76 ns that the period loses. Recovery on pclk
loses 0.50 ns for the same reason. The lclk registers lose 0.77 ns, and
the crossing bound 0.085 ns, to the new placement. The clock-gating setup
of the six gated regional gates is +5.90 (engine 2), +5.94 (configuration),
+5.94 (engine 0), +5.91 (engine 1), +5.95 (packer) and +5.91 ns (window),
from the final extraction (``make fast-units``); the ungated gate's enable
is tied high. The worst hold, +0.034 ns at the fast corner, is
``scan_in[4]`` into a staging flop's scan input, in both modes.

Closed and open
~~~~~~~~~~~~~~~

Closed in the 100 MHz grade: its trial with the unchanged sources at
10 ns, recorded by unit and path group with the twenty worst paths; its
plan, reviewed once with eight findings fixed or listed (design review,
DR-33 to DR-40), which needs no RTL change; its generated constraints;
its layout runs, of which the one that kept every gcell at or below 100%
with no overflow and every clock target is the layout; its sign-off
configuration, which includes its own locked limits and not release
1.0's; its own checks (clock report, trunk plan, unit regions, floorplan
check, scan flush, four-state run, equivalence of the routed netlist
with the 1.1 RTL, the release 1.1 bench at both pclk periods, the power
report); its hand-off views, written and read back, with an abstract
equal to release 1.0's but for the pins' antenna figures (``make
fast-handoff``); and its landing checks.

Open:

* The grade's SRAM read paths keep 1.73 ns of slack on the typical-only
  view, which tolerates an SRAM clock to output of about 2.2 ns at the slow
  corner (2.8 ns at 85 MHz). No slow-corner view of the macro exists, and
  the only 100 C view, of a smaller sibling, reads far slower (design
  review, DR-34).
* The grade's pclk insertion is 3.318 ns, but it moved between 3.07 and
  3.79 ns over the grade's runs with the same options, and its tightest
  gcell is at 100%, with no routing margin (``runs/fast-layout.rst``). Every
  rebuild of the grade is judged on its own clock report and global route.
* The grade's hold on port buffers has not been shown on a failing case:
  the compact derivative's attempt E, rebuilt with the first gap
  widened by 49 um and with the second gap 100 or 51 um, kept a buffer on
  ``sclk_rst_n`` (``runs/fast-layout.rst``). The grade holds 256 port buffers
  and passes sign-off's port-buffer item; releases 1.0 to 2.0 keep their
  flow unchanged.

Release 2.0
-----------

Release 2.0 is commit 7b05a04 (tag v2.0): the compact derivative
``conon_fex-compact``, release 1.1's sources (the 1.0 RTL with
``eco/eco1.patch``) synthesized afresh and laid out in the outline of a
55% starting utilization, 128 x 64 pitches of 27.2 um (3,481.6 x
1,740.8 um, 55.2%), with its own floorplan, pin positions and trunk
lengths (the specification, Floorplan, Compact derivative;
``runs/compact-floorplan.rst``). Ports, pin order, clocks, modes,
constraints, scan chains and targets are release 1.1's. The outline is
21% smaller than release 1.0's.

The compact derivative's layout (attempt B, ``runs/compact-floorplan.rst``)
is ``doc/figures/compact/layout.png`` as committed in 2ff373a.

Setup per path group
~~~~~~~~~~~~~~~~~~~~

The compact derivative, with the binding paths of both modes:

==================  =======  =======  ==========================================================================  ============================================================
Group, slow corner  func     shift    Binding path in func                                                        Binding path in shift
==================  =======  =======  ==========================================================================  ============================================================
pclk registers      +0.946   +15.418  engine 0, ``y[0]`` to ``square_high[17]``                                   ``u_pipe_ram_0`` ``dout1[4]`` to ``u_gain_select.flags[0]``
sclk registers      +14.796  +29.395  ``u_decoder.accept_seen`` to ``u_accept_fifo.storage[3][23]``               the same
lclk registers      +5.103   +31.803  ``u_fragment_fifo.read_binary[2]`` to ``u_link_out.output_data[23]``        the same
input ports         +3.502   +19.576  ``frg_ready`` to ``u_link_out.fragment_open``                               ``cmd_accept`` to ``u_decoder.drop_count[3]``
output ports        +3.357   +23.780  ``u_engine_1.divisor[20]`` to ``scan_out[3]``                               ``u_decoder.busy_register`` to ``busy``
crossing bounds     +0.744   +0.744   ``u_accept_fifo.write_gray[0]`` to ``write_gray_stage1[0]`` (2.0 ns bound)  the same
recovery            +3.738   +9.327   ``u_pclk_reset_sync.stage2`` to ``u_config.time_bank[182]``                 ``lclk_rst_n`` to ``u_lclk_reset_sync.stage1`` (10 ns bound)
removal             +0.919   none     ``u_pclk_reset_sync.stage2`` to ``u_config.time_bank[126]``
==================  =======  =======  ==========================================================================  ============================================================

Margins thinner than release 1.0's, with their causes:

* lclk registers, 0.69 ns in both modes: the read-pointer decode of the
  fragment FIFO is mapped to smaller gates (``and3_1`` where 1.0 has
  ``and3_4``), 0.66 ns slower from clock to D. The wire (297 um) and the
  later lclk tree cost only 0.03 ns.
* Crossing bound, 0.010 ns: 22 um more wire between bit 0's two gates
  of the Gray write pointer. The bound ignores clock latency.
* Recovery in func, 0.45 ns: the pclk reset reaches the configuration
  registers in the north band through three hold buffers and a chain of
  13 buffers (1,894 um routed), and the launch (ungated branch) and
  capture (configuration branch) share only the trunk, so the clock
  reconvergence credit falls from 0.173 to 0.049 ns.
* pclk registers in shift, 0.17 ns: the SRAM read into ``flags[0]`` shares
  less of the window subtree with its capture flop (credit 0.160 against
  0.285 ns), and its data run 1,597 um against 1,370.
* ``busy`` in shift, 0.74 ns: from the register's Q to the port takes
  2.49 ns against 1.82 ns, because one 957 um span of the net has no
  repeater, and the port budget counts from a mean sclk arrival 0.17 ns
  earlier.
* Recovery in shift, 0.32 ns: ``lclk_rst_n`` enters at the north edge 661 um
  from its synchronizer and arrives after 1.056 ns, where 1.0's worst
  reset input, ``pclk_rst_n``, took 0.762 ns. The 10 ns bound ignores clock
  latency.

Hold at the fast corner is thinner on the input ports (``smp_data[158]``
has +0.070 ns against +0.212 ns in 1.0), because its port path holds an
input buffer and a ``clkbuf_4`` (0.180 ns) where 1.0 has a
``clkdlybuf4s50_1`` (0.326 ns). The block's worst hold, +0.070 ns, is
better than 1.0's +0.064 ns.

Closed and open
~~~~~~~~~~~~~~~

Closed in the compact derivative: its floorplan plan, reviewed once with
three findings fixed; five laid-out arrangements, of which the one that
kept every gcell at or below 100% and every clock target is the layout;
its sign-off configuration, which includes both locked limits files; its
own checks (clock report, trunk plan, unit regions, floorplan check, scan
flush, four-state run, equivalence of the routed netlist with the 1.1
RTL); its hand-off views, written and read back (``make
compact-handoff``); and its landing checks.

Open:

* The compact layout's tightest gcell is 99%, at the mouth of the first
  pipeline channel, so it has no routing margin; the wider channel that
  would give one was laid out and lost a port buffer in timing repair
  (``runs/compact-floorplan.rst``, attempt E).
* The flows of releases 1.0 to 2.0 do not keep an input port's buffer
  through the timing repair after the clock tree: in the compact
  attempt E the repair removed the only buffer of ``sclk_rst_n``, and only
  sign-off's electrical check saw it. Their layouts keep every port
  buffer, and the grade's flow holds them (``FEX_KEEP_PORT_BUFFERS``).
* The compact derivative's insertion aim of 3.0 ns was met (2.847 ns),
  but it rests on the tree builder's result, not on a derivation that
  holds before the tree (design review, DR-30).

Release 1.1
-----------

Release 1.1 is commit 2702356: ECO 1 on the routed layout of release
1.0. Bit 24 of the fragment trailer marks every fragment whose fit or
zero suppression may have read a coefficient register in two states
(interface note, Coefficient writes). The change is a patch in ``eco/``
and a script on the routed 1.0 database (``runs/eco-1.rst``). The patch's
testbench part now follows the testbench's period plusargs; its RTL and
model parts are unchanged byte for byte.

Release 1.1 adds 48 cells to release 1.0's layout and moves none
(``runs/figures/eco-1-cells.png``). Its setup per path group is given
beside release 1.0's, under `Release 1.0`_.

Open:

* The coefficient-write bit is checked exactly only while the link takes
  every word; under backpressure its outcome is free by the interface
  note. A write carrying the lost-request flag can never meet a window
  being fitted, so that statement of the note is not verified at the
  ports. These and the other testbench gaps and the mutants that no port
  can see are listed in the verification note (Conon-FEX verification,
  Not checked).

Release 1.0
-----------

Release 1.0 is commit b36a96b: the block as designed
(``runs/release-1.0.rst``). Its RTL and constraints are unchanged. Its
testbench now reads the pclk and lclk periods from the command line
(``+pclk_period_ns``, ``+lclk_period_ns``, beside sclk's ``+period_ns``),
with release 1.0's periods as defaults, and every run of releases 1.0,
1.1 and 2.0 prints the same figures as before
(``runs/bench-periods.rst``). Its floorplan and pin scripts now share
their SRAM and pin procedures with the derivative, and ``make`` still
rebuilds its layout byte for byte.

Its layout, the routed layout of run I (``runs/closure-clock.rst``,
built from commit 4f1b93d), is ``doc/figures/layout.png`` as committed in
a95fe47.

Setup per path group
~~~~~~~~~~~~~~~~~~~~

Releases 1.0 and 1.1:

==================  ========  =========  ========  =========  ==========================================================================
Group, slow corner  1.0 func  1.0 shift  1.1 func  1.1 shift  Binding path in func (1.0 and 1.1)
==================  ========  =========  ========  =========  ==========================================================================
pclk registers      +0.896    +15.586    +0.896    +15.586    engine 2, ``y[0]`` to ``energy_low[22]``
sclk registers      +13.507   +28.106    +13.507   +28.106    ``u_decoder.accept_seen`` to ``u_accept_fifo.storage[2][23]``
lclk registers      +5.795    +32.495    +5.795    +32.495    ``u_fragment_fifo.read_binary[2]`` to ``u_link_out.output_data[17]``
input ports         +3.230    +18.826    +3.230    +18.826    ``frg_ready`` to ``u_link_out.output_data[26]``
output ports        +3.249    +24.516    +3.251    +24.516    engine 2 ``time_sum[24]`` to ``scan_out[5]``
crossing bounds     +0.754    +0.754     +0.754    +0.754     ``u_accept_fifo.write_gray[2]`` to ``write_gray_stage1[2]`` (2.0 ns bound)
recovery            +4.189    +9.643     +4.189    +9.643     ``u_pclk_reset_sync.stage2`` to ``u_derandomizer.read_base[5]``
removal             +0.865    none       +0.866    none       ``u_pclk_reset_sync.stage2`` to ``u_config.energy_bank[131]``
==================  ========  =========  ========  =========  ==========================================================================

In shift mode, with every clock at 40 ns, the pclk register paths of
releases 1.0 and 1.1 are bound by an SRAM read into gain select, the
input ports by ``cmd_accept`` and the output ports by ``busy``, as in the
compact derivative.

Closed and open
~~~~~~~~~~~~~~~

Closed in releases 1.0 and 1.1: the specification, interface note and
design review table, with the closure changes and ECO 1 reviewed once
more; the reference model and the self-checking testbench (twelve runs,
all passing, 100% of lines and branches but the excluded DROP_COUNT
saturation, mutants above both bars); the RTL of every unit at full
size, frozen at release 1.0; constraints for both modes; synthesis,
floorplan, power grid, scan, placement, the pclk trunk with its gates at
the first branches, routing with a trim of the branches from extracted
wires, the GDS; ECO 1 as a patch and a script on the routed 1.0
database, with its own sign-off configuration, frozen table and goals;
the hand-off views of both releases, each read back and checked; the
project's own checks on both layouts (clock report, trunk plan,
floorplan check, scan flush, four-state run, equivalence of the routed
netlist, and the mutants of the change).

Open:

* pclk insertion is 3.097 ns on release 1.1 (3.094 ns on 1.0), but
  tree-builder option changes moved release 1.0 up to 3.331 ns, so the
  3.2 ns aim holds for three of five variants (``runs/closure-clock.rst``).
  3.5 ns held in all.
* The tightest global-route gcell reads 99% on release 1.0 and 99% to 104%
  across the clock variants; every layout change is judged again at
  global route (``runs/closure-congestion.rst``). The ECO routed its own nets
  incrementally and was not judged that way.
* IR drop is static with ideal supplies at the met5 pins; the chip grid's
  share is the top level's (integration notes, Outline and supply).

Commands
--------

The commands of every configuration, with their build folders. Release
1.0 builds under ``build/flow/``; every target of its flow and checks
runs for a derivative or revision under that configuration's prefix and
folder (``compact-``, ``fast-``, ``fast-trial-``, ``spare-``, ``lp-``).

==========================================================  ================================================================
Command                                                     What it does
==========================================================  ================================================================
``scripts/ci.sh``                                           the test command and landing check: testbench, coverage and
                                                            mutants, flow to placement, equivalence, early sign-off,
                                                            floorplan check, scan flush, four-state run, the ECO's patched
                                                            sources through the sign-off front end with the release 1.1
                                                            bench, and for the compact derivative, the 100 MHz grade and
                                                            revisions B and C their lock and design checks, flow to
                                                            placement, equivalence, early sign-off and floorplan check; the
                                                            grade's generated constraints and its bench with pclk at 10 ns;
                                                            the check of the spares on revision B's and revision C's placed
                                                            layouts; revision C's gate report and gate-enable check; the
                                                            metal-only ECO's lock and design checks
``make synth``, ``floorplan``, ``place``                    synthesis, the floorplan, and synthesis through detailed
                                                            placement, a DEF per stage under ``build/flow/results/``;
                                                            ``make all`` is ``place``, ``picture`` and ``check-floorplan``,
                                                            and ``ci-place`` the placement alone, as CI runs it
``make cts``, ``grt``, ``route``, ``final``                 clock tree, global route, detailed route with fill and the trim
                                                            of the branches, and the final DEF and GDS of release 1.0
``make own-checks``                                         ``final``, ``clock-report``, ``check-floorplan``,
                                                            ``four-state``, ``scan-sim`` and ``equivalence`` on the routed
                                                            block
``make clock-report``, ``trunk-plan``, ``unit-regions``     the clock report, and the reports behind the trunk plan and the
                                                            floorplan table
``make check-floorplan``                                    the floorplan check on the placed block
``make scan-sim``, ``four-state``, ``equivalence``          the scan flush on a netlist, the four-state run of the RTL, and
                                                            the equivalence proof of a netlist against the RTL
``make units``                                              setup by path group and unit, the worst distinct paths with
                                                            their stages, each gate's enable and the synchronizers'
                                                            settling, after placement and routing (``fast-units`` and
                                                            ``fast-trial-units`` for the grade and its trial)
``make picture``, ``layout-pictures``                       the placement picture, and the routed layout and global-route
                                                            congestion pictures, under ``doc/figures/``
``make clean``                                              removes the configuration's build folder
``make eco-src``, ``eco-synth``                             the patched copy of the sources (release 1.1) and its netlist
``make eco-layout``                                         ECO 1 on the routed 1.0 database: the release 1.1 layout, DEF
                                                            and GDS under ``build/eco1/results/``
``make eco-clock-report``, ``eco-own-checks``               the same clock report and own checks on the ECO layout, against
                                                            the patched RTL
``make eco-mutants``                                        the mutants of the changed logic against the patched testbench,
                                                            through ``mutant-runs``
``make eco-picture``                                        the ECO's cells on the release layout,
                                                            ``runs/figures/eco-1-cells.png``
``make handoff``, ``eco-handoff``                           GDS, LEF abstract, netlist, SPEF per corner, Liberty per mode
                                                            and corner, SDC, pin order, clock report and trunk plan report
                                                            of release 1.0 under ``build/handoff/``, or of release 1.1 under
                                                            ``build/eco1/handoff/``, read back and checked; the ECO's
                                                            abstract must equal the released one. ``handoff-sdc-readback``
                                                            is the read-back of the hand-off SDC alone
``make compact-NAME``                                       any target above for the compact derivative, under
                                                            ``build/compact/`` (``compact-place``, ``compact-final``,
                                                            ``compact-own-checks``, ``compact-handoff``, ...)
``make fast-NAME``                                          any target above for the 100 MHz grade, under ``build/fast/``
                                                            (``fast-place``, ``fast-final``, ``fast-own-checks``,
                                                            ``fast-trunk-plan``, ...); ``make fast-trial-NAME`` builds the
                                                            trial under ``build/fast-trial/``
``make fast-bench-periods``                                 the release 1.1 bench's twelve runs at pclk 11.764 ns and at
                                                            10.000 ns, through ``bench-periods`` and ``+pclk_period_ns``
``make fast-power-report``, ``make eco-power-report``       power of the grade at 100 MHz and of release 1.1 at 85 MHz from
                                                            the same workload, by group, through ``power-report``
``make fast-handoff``                                       the grade's views under ``build/fast/handoff/``, read back, with
                                                            an abstract that must equal release 1.0's
``make fast-sdc-check``                                     the grade's committed constraints against their generator,
                                                            ``scripts/fast_sdc.sh``
``make spare-NAME``                                         any target above for revision B, under ``build/spare/``
                                                            (``spare-place``, ``spare-final``, ``spare-own-checks``,
                                                            ``spare-check-spares``, ...); ``check-spares`` is the spares'
                                                            own check
``make spare-plan``                                         the spare clusters' sites and tap points again, from release
                                                            1.0's routed placement and congestion map, compared with
                                                            ``flow/spare/clusters.tcl``
``make spare-eco1-layout``, ``make spare-eco1-own-checks``  ECO 1 in metal alone on the routed revision B under
                                                            ``build/spare-eco1/``, and its own checks: clock report,
                                                            floorplan check, spares check, scan flush, equivalence with the
                                                            release 1.1 RTL and the GDS comparison of its layers with
                                                            revision B's (``spare-eco1-clock-report`` alone; the
                                                            ``metal-eco-*`` targets are their steps)
``make spare-handoff``, ``make spare-eco1-handoff``         revision B's views and spare map, read back, with an abstract
                                                            that must equal release 1.0's but for the pins' antenna figures;
                                                            the metal-only ECO's GDS, netlist and spare map
``make spare-pictures``                                     revision B with its spares marked, and the spares that the
                                                            metal-only ECO wired
``make power-analysis``                                     power by group, unit, cell kind, enable duty, clock branch and
                                                            SRAM port from the sign-off power runs of release 1.1 and
                                                            revision B
``make lp-NAME``                                            any target above for revision C, under ``build/lp/``
                                                            (``lp-place``, ``lp-final``, ``lp-own-checks``,
                                                            ``lp-check-spares``, ``lp-trunk-plan``, ...)
``make lp-gate-report``, ``lp-gate-enables``                each local gate's enable duty on the workload against its
                                                            group's plan, and the check that every register block and SRAM
                                                            port behind a local gate loads on that gate's enable
``make lp-gate-mutants``                                    each local gate's enable held at 0 and at 1, against the bench
                                                            and the gate report
``make lp-open-equivalence``                                revision C with its local gates held open, proved equal to
                                                            release 1.1's RTL and to its own
``make lp-netlist-bench``                                   the bench's runs on revision C's synthesized netlist with the
                                                            kit's cell models
``make accept-rate-power``, ``make lp-accept-rate-power``   power at the requirements' average accept rate of 1 MHz, on
                                                            release 1.1's or revision C's layout; ``accept-rate-rtl`` runs
                                                            the same stimulus on the RTL
``make lp-handoff``, ``make lp-gates-picture``              revision C's views and spare map, read back, with an abstract
                                                            that must equal release 1.0's but for the pins' antenna figures;
                                                            its local gates, leaves, feeds and regional gates drawn over its
                                                            placed cells
``make signoff``                                            the seven configurations from synthesis, each with its own
                                                            checks and its sign-off run, from a clean checkout, in two
                                                            lanes side by side (release 1.0, 1.1 and revisions B and C;
                                                            the compact derivative, the grade and the metal-only ECO;
                                                            ``signoff-lane-1`` and ``signoff-lane-2``), then the setup
                                                            report per path group; fails unless every configuration ends
                                                            PASS or OPEN
``make setup-groups``                                       setup slack per path group and mode from the seven sign-off
                                                            runs
``signoff run signoff/NAME.toml``                           the project's sign-off of ``conon_fex`` (release 1.0),
                                                            ``conon_fex-eco1`` (1.1), ``conon_fex-compact`` (2.0),
                                                            ``conon_fex-fast`` (3.0), ``conon_fex-spare`` and
                                                            ``conon_fex-spare-eco1`` (4.0) and ``conon_fex-lp`` (5.0)
==========================================================  ================================================================

Folders
-------

===================  ================================================================
Folder               Contents
===================  ================================================================
``rtl/``             the Verilog of release 1.0, one module per file; ``rtl/lp/``
                     revision C's changed modules
``model/``, ``tb/``  the reference model and the testbench of release 1.0;
                     ``tb/pending`` holds the open items (none at present)
``eco/``             ECO 1: the patch to the RTL, model and testbench, the script on
                     the routed database, the design description of the patched copy,
                     the mutants of the change, and the metal-only script on
                     revision B
``tests/``           the scan flush and four-state benches, the activity dump,
                     accept-rate stimulus and gate-duty counter of the power
                     reports, the open-gate wrapper of revision C's equivalence, and
                     its gates' planned duties (``tests/cases/``)
``constraints/``     SDC for the ``func`` and ``shift`` modes;
                     ``constraints/fast/func.sdc``, generated, for the grade
``flow/``            floorplan, pins, power grid, scan, clock trunk, routing hooks,
                     SRAM views; ``flow/compact/`` holds the compact derivative's
                     settings, floorplan and design description, ``flow/fast/`` the
                     grade's and its trial's settings and design description,
                     ``flow/spare/`` revision B's settings, spare-cell contents and
                     sites, ``flow/lp/`` revision C's settings
``tools/``           everything that names the team's tools: make includes, synthesis
                     script, versions
``scripts/``         the project's own checks and the landing check
``signoff/``         the seven sign-off configurations and the locked limits
``doc/``             specification, interface note, design review, verification,
                     integration notes, clock trunk plan, release notes
``runs/``            run table and run records
===================  ================================================================

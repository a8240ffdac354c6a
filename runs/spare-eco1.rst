Metal-only ECO 1 on revision B
==============================

ECO 1 (the release 1.1 function, ``eco/eco1.patch``) is made again on the
routed revision B, from its spare cells alone, by ``eco/spare_eco1.tcl``
(``make spare-eco1-layout``). The script maps the change onto the spare
kinds as the specification's table gives (51 gates and 4 flops), takes
for each gate the nearest free spare of its kind to the mean of what the
gate joins, lifts the spare's inputs off its tie net and wires it. The
four flops join the packer branch's nearest leaf net and scan chain 7.
New nets longer than a gate drives well get the spare buffer nearest
their driver, register outputs that gain far loads get a tap from the
nearest spare buffer, and nets that break the antenna rule after routing
get a spare diode. The touched nets are routed again incrementally. The
script fails if any cell, fill included, is added, removed, moved,
resized or turned.

Estimate
--------

This estimate was written from the script's trial runs on the routed
revision B before the configuration's first sign-off run.

* Cells added, removed, moved and resized: none. The script fails on any
  change of a cell, its place or orientation, fill included.
* Nets rerouted: the trial runs redid the wires of 122 to 156 nets: about
  90 new nets (51 gate outputs, 4 flop outputs, the outputs of 12
  repeaters and of up to 25 taps), about 35 start nets that gain a pin
  (the configuration, engine and packer registers the change reads, the
  storage tree of bit 24, the clock leaf, the reset, the scan enable and
  the scan link) and the tie nets that give up a spare. ECO 1 on release
  1.0 redid 86 nets and sign-off counted 103, so the router's neighbours
  add about a fifth: about 190. Bound: 300.

Trials
------

* The first run stopped at bit 24 of the fragment FIFO: in revision B the
  net into its storage flops comes from an ``or4_4``, not from a buffer or
  inverter as in release 1.0. The flagged bit now takes over every load of
  that net, and the script first checks that the net reaches nothing but
  the sixteen storage flops, through buffers at most.
* The second run failed the script's own base-layer check: the router's
  antenna cure at the end of detailed routing had added seven cells
  (``antload*``). Detailed routing now leaves antennas out, and each net
  that breaks the rule takes a spare diode.
* On the layout of 18 clusters, the script's extracted timing showed 26
  slew violations: spare buf_2 repeaters driving nets of 500 um and more,
  and register outputs whose new loads lay 170 to 260 um away
  (``u_packer.result_slot`` from 0.26 to 1.07 ns, engine 2's
  ``channel_out[1]`` from 0.34 to 0.89 ns, against 0.75 ns). A cluster
  lies a few hundred um from most registers, so no rule of the script
  could cure the second kind, and the plan gained the tap points
  (``runs/spare-revision-b.rst``).
* With the tap points, a register's tap is taken next to the register
  itself, where one cuts the stub by a quarter or more, and nets over
  400 um take a buf_8. The script's extracted timing then showed no slew,
  capacitance or fanout violation.

Sign-off runs
-------------

The first sign-off run, on layout C of revision B, failed the electrical
check on the port buffers of ``scan_in[3]`` and ``scan_in[4]``, which
revision B itself lacked (``runs/spare-revision-b.rst``). Its frozen,
slack, structure, equivalence and crossing checks had passed. On the final
layouts, two more runs were stopped by the machine's memory, one by hand
and one by the kernel, with four sign-off runs side by side. Every check
that had finished in them passed, frozen among them (8 of 8 items). A run
of the checks that give the recorded figures (``--record``) and a run of
the rest but DRC then passed every check they held. The release run gave
the whole verdict (``runs/release-4.0.rst``)::

  SIGNOFF PASS conon_fex-spare-eco1: 31 passed; not applicable: rebuilt, levels, faults

Result
------

===========================================  ======================  ==========================
Figure                                       ECO 1 on release 1.0    ECO 1 in metal alone on
                                                                     revision B
===========================================  ======================  ==========================
cells added                                  48                      0
cells removed, moved, resized                0 (78 fillers taken     0, 0, 0 (no filler
                                             out, refilled), 0, 0    touched)
logic from the change                        27 gates, 4 flops       51 spare gates, 4 spare
                                                                     flops
buffers and diodes                           12 taps, 4 slew         25 taps, 12 repeaters
                                             buffers, 1 antenna      (21 buf_2, 16 buf_8 in
                                             buffer                  all), 4 diodes
spares used                                  none                    96 of 1,658
nets rerouted (sign-off)                     103                     159 (estimate about
                                                                     190, bound 300)
new wire, routed                             6,060 um on 48 nets     12,442 um on 92 nets
wire added in all                            +6,333 um               +14,091 um
worst setup through the new logic            +3.80 ns                +3.18 ns
(the script's extraction)
worst hold of the block (sign-off)           +0.059 ns               +0.057 ns
packer branch, latest sink                   3.097 ns                3.087 ns (3.083 in
                                                                     revision B)
layers changed                               base layers and metal   mcon, met1 to met4, via
                                                                     to via3
===========================================  ======================  ==========================

The new wire is ``scripts/wire_change.py`` on the start and ECO DEFs of
each. The metal-only ECO takes twice the wire: its gates sit in the
clusters and tap points, not beside the registers they read, and every
long net runs to a spare buffer and on from it.

The used spares, by cluster, after the ECO (free of placed, kinds with a
use only):

==============  =======  =======  ======  ======  =======  ======  ======  ======  =====  =======
Cluster         sdfrtp   nand2    nor2    inv     a21oi    mux2    xor2    buf_2   buf_8  diode
==============  =======  =======  ======  ======  =======  ======  ======  ======  =====  =======
config_0        6/6      5/12     1/8     6/8     3/4      2/2     2/4     2/4     1/2    4/4
config_1        6/6      11/12    7/8     8/8     4/4      2/2     4/4     3/4     1/2    3/4
engine_2_0      6/6      4/12     4/8     7/8     4/4      2/2     4/4     4/4     0/2    3/4
packer_0        2/6      0/12     8/8     6/8     3/4      1/2     4/4     3/4     0/2    2/4
derandomizer    6/6      12/12    8/8     8/8     4/4      2/2     4/4     4/4     1/2    4/4
link            6/6      12/12    8/8     7/8     4/4      2/2     4/4     4/4     2/2    4/4
tap points      n/a      n/a      n/a     n/a     n/a      n/a     n/a     367/384 87/96  n/a
==============  =======  =======  ======  ======  =======  ======  ======  ======  =====  =======

Every other cluster is untouched. packer_0 gave all twelve NAND2, so the
packer's next fix takes them from packer_1 (215 um away), and keeps two
flops there and six in packer_1.

The GDS comparison with revision B (``scripts/compare_gds.py``, in
``make spare-eco1-own-checks``) finds every placement and every cell
below the top unchanged, and wiring changed on mcon, met1, via, met2,
via2, met3, via3 and met4: 878, 552, 1,965 and 402 um2 of XOR on met1 to
met4. The li1 pads of the new contacts lie on the cells' own li1 pins, so
the li1 layer as a whole is unchanged. met5, via4 and every pin shape are
unchanged.

Own checks on the ECO layout: clock report PASS (the packer branch 3.039
to 3.087 ns, against 3.037 to 3.083 ns in revision B, with 1,423 sinks;
6,617 of 6,896 pclk flops gated, 96.0%), floorplan check all passed (8
chains hold 7,655 flops, 110 idle spare flops out), spares check PASSED
(96 used, 1,562 free), scan shift pass in 1,279 cycles, equivalence of the
routed netlist with the release 1.1 RTL, and the GDS comparison.

Integration notes
=================

These notes are for the top level that places six ``conon_fex`` blocks
on the read-out ASIC. The block is one flat sky130hd level with its own
three clocks and resets, ten SRAMs inside, and its supply on met5 straps
that continue the top-level grid.

The layout figures and hand-off views described here are those of the
release 5.1 layouts (commit 83eb76e) and their views. Release 5.2
(commit 8484edb) laid every configuration out again, with the SRAM
inputs' antenna areas of the specification (Memories), and its
hand-off views were not written or read back; a top level takes the
views of the release it places (``make handoff`` and the other hand-off
targets). Release 5.2's sign-off figures and clock reports are in the
release 5.2 run record, section Figures from sign-off.

Outline and supply
------------------

* Die 3,916.8 x 1,958.4 um, 144 x 72 pitches of the 27.2 um top-level
  grid, long side east-west. The block must be placed on that grid.
* Signals route inside the block on met1 to met4. met5 carries only the
  supply straps, which are the block's supply pins ``VDD`` and ``VSS``.
  There are 70 of each, 1.6 um wide, running east-west across the core
  from x = 20.24 to 3,896.66 um, so they stop about 20 um short of the
  west and east edges. Their centres lie on the top-level grid, measured
  from the block's origin:

  =====  ==================  ==============================
  Net    Strap centres (um)  First and last
  =====  ==================  ==============================
  VSS    13.6 + 27.2k        40.8 and 1,917.6 (k = 1 to 70)
  VDD    27.2k               54.4 and 1,931.2 (k = 2 to 71)
  =====  ==================  ==============================

* The top level joins the straps with its own met5 straps of the same net
  on the same tracks, either across the whole block or brought in from
  the east and west edges over the margin to the ends of the block's
  straps. The die height is 72 pitches, so the straps stay on the same
  nets' tracks in every orientation of the block.
* Over the block the top level may route on met5 only, and only outside
  the straps, keeping met5 spacing from them. met1 to met4 belong to the
  block, and the abstract obstructs them. Coupling from top-level wires
  into the block's signals is not in the block's timing.
* The static IR-drop limit of the specification is 3% per rail. The block
  is planned for at most 1.5% of it, with 5 mW per SRAM at full activity,
  and the other 1.5% is the top level's share for the grid that feeds the
  met5 pins. The top level must hold its own drop to that share, for each
  of the six blocks at once.

Pins
----

The pins are placed by ``flow/pins.tcl`` in the floorplan step, which
also writes the pin order, one pin a line with its edge, layer, port and
x and y in um from the die origin. ``make floorplan`` copies it to
``build/flow/reports/pin_order.txt``, and the hand-off carries it as
``pin_order.txt``. The positions follow from the script and the die
alone, snapped to the routing tracks. The west and east pins are met3
rectangles 0.3 um wide that reach 0.8 um into the block, and the north
and south pins are met2 rectangles 0.14 um wide that reach 0.49 um in.
Ports are listed from south to north and from west to east. Wires that
reach the pins come to the die edge, the sclk tree's met3 and met4 within
0.04 um of the north edge beside its port, so blocks placed side by side
need at least the met3 and met4 spacing between their edges.

===================  =====  =================================================  ==========================================
Edge                 Layer  Ports                                              Pin centres (um)
===================  =====  =================================================  ==========================================
west (x = 0)         met3   ``smp_data[0]`` to ``smp_data[191]``,              y = 90.10 to 1,510.62, about 7.4 apart
                            ``smp_valid``
west                 met3   ``cmd_byte[0]`` to ``cmd_byte[7]``,                y = 1,560.26 to 1,660.22, about 10 apart
                            ``cmd_strobe``, ``cmd_accept``, ``busy``
east (x = 3,916.8)   met3   ``frg_data[0]`` to ``frg_data[31]``,               y = 809.54 to 1,139.34, about 10 apart
                            ``frg_valid``, ``frg_ready``
north (y = 1,958.4)  met2   ``sclk_rst_n``, ``sclk``, ``pclk_rst_n``,          x = 1,898.19, 1,918.43, 1,938.21,
                            ``pclk``, ``lclk``, ``lclk_rst_n``                 1,958.45, 1,978.23, 1,998.47
south (y = 0)        met2   ``scan_in[0]`` to ``scan_in[7]``, ``scan_en``,     x = 1,798.37 to 2,118.53, about 20 apart,
                            ``scan_out[0]`` to ``scan_out[7]``                 ``scan_en`` at 1,958.45
===================  =====  =================================================  ==========================================

Timing at the boundary
----------------------

The port budgets count from the mean clock arrival at the block's port
registers (``at_mean_arrival`` in the SDC), so the top level sees each
budget relative to that arrival, not to the clock port.

=====================================  =========  ==============
Interface                              Clock      Budget
=====================================  =========  ==============
``smp_data``, ``smp_valid``            sclk       input 10.0 ns
``cmd_byte``, ``cmd_strobe``,          sclk       input 12.5 ns
``cmd_accept``
``busy``                               sclk       output 12.5 ns
``frg_data``, ``frg_valid``            lclk       output 5.0 ns
``frg_ready``                          lclk       input 5.6 ns
resets                                 async      10 ns bound
=====================================  =========  ==============

Every input is driven by ``sky130_fd_sc_hd__buf_4`` and every port sees
10 fF in the block's constraints. The minimum input and output delays
are 0 ns.

Clocks
------

pclk is one trunk from the north-middle port to the regional gates at the
centre of the die. The Conon-FEX clock trunk plan gives the trunk, the
gates and the trees as routed. Insertion delay at the slow corner is at
most 3.5 ns per clock, SRAM clock pins included. On the release 5.1
layout (commit 83eb76e) the clock report measured:

=====  =============  ===========  =========
Clock  Earliest (ns)  Latest (ns)  Skew (ns)
=====  =============  ===========  =========
sclk   1.775          1.894        0.119
pclk   2.765          3.218        0.453
lclk   0.888          0.917        0.029
=====  =============  ===========  =========

The top level balances each clock port to the latest arrival. The spread
below it is the block's own skew, which the block's timing already
includes. lclk is locked to sclk at the chip level, but no path joins
them inside the block. pclk is asynchronous to both.

In shift mode every clock port runs at 25 MHz, ``scan_en`` is 1 and
every clock gate is open, while every SRAM chip select and every reset
synchronizer output is held inactive. Each chain runs from
``scan_in[n]`` to ``scan_out[n]`` on one clock:

==========  =====  ===========
Chain       Clock  Flops
==========  =====  ===========
0           sclk   696
1           lclk   76
2 to 6      pclk   1,149 each
7           pclk   1,147
==========  =====  ===========

These are the lengths of the release 5.1 layout, 7,664 scan flops in
all. The stitch step reports them, and ``make scan-sim`` writes them to
``build/checks/scan_sim/lengths.txt``. It fails if the netlist's count
of scan flops differs from the chains' total. The longest chain takes
1,149 shift cycles to load or unload.

Resets
------

Each reset port is active low. A reset is asserted asynchronously and
released through a two-flop synchronizer in its own domain. The third
rising edge after the port rises is the first that the domain works on,
or the fourth when the port rises inside the synchronizer's setup window.
At the ports the first cycles after the release therefore look like the
reset itself. While a domain is in reset its ports take
nothing. In shift mode the reset ports have no effect.

At power-up ``sclk_rst_n`` and ``pclk_rst_n`` must be low together. Only
then is the lost-request flag cleared; after a power-up in which they
are never low together the flag keeps its power-on value, and a write to
CONTROL cannot set the run enable until the command byte 0x05 clears the
flag.

sclk reset (``sclk_rst_n``):

* During the reset and the first cycle after, ``smp_*`` and ``cmd_*``
  are not taken and ``busy`` is 1. The bunch, event and fill counters
  restart, a command packet in progress is abandoned, and no pipeline
  SRAM is written.
* Accept records still queued in the accept FIFO are lost and not
  counted. A window whose record had left the FIFO is read from its own
  crossings. The lost-request flag is kept.
* Afterwards the first crossing taken is crossing 0, with bunch 0 and
  event 0. ``busy`` stays 1 while the sclk side of the accept FIFO is
  stopped, then shows the busy request again. A window that reaches rows
  written before the reset is flagged stale and carries zeros.

pclk reset (``pclk_rst_n``):

* During the reset and the first cycle after, ``busy`` is 1 from the
  fourth sclk edge after the assertion at the latest, and accepts are
  dropped and counted. Words already in the fragment FIFO can still reach
  the east port for two pclk cycles and three lclk cycles after the
  assertion. A word offered there stays until it is taken, and the abort
  trailer follows it if a fragment was open.
* Afterwards the registers hold their defaults with the run enable off,
  so ``busy`` stays 1 and accepts are dropped and counted until the host
  reloads the registers and sets the run enable. The first fragment after
  the reset carries the pclk-reset flag. The window stamp's cycle counter
  is 0 in the cycle that ends with the third pclk edge after the port
  rises.

lclk reset (``lclk_rst_n``):

* During the reset and the first cycle after, ``frg_valid`` is 0,
  ``frg_ready`` is not taken, and the fragment FIFO is emptied.
* Afterwards no word of the interrupted fragment follows. The next
  fragment's header carries the resumed flag, and the next status record
  carries lost-read if the FIFO or the east port held words.

A reset of one domain also stops the crossing FIFOs on both sides until
both have cleared. Accept records still queued when a pclk reset stops
the accept FIFO's sclk side are counted as dropped. Configuration
requests queued in a stopped FIFO, or sent while it is stopped, are lost
and set the lost-request flag, which the command byte 0x05 clears. The
flag is kept through a reset of any one domain and cleared only while
``sclk_rst_n`` and ``pclk_rst_n`` are low together.

This section follows the Conon-FEX interface (sections Resets, Accepts,
Configuration requests and Fragment stream) and the Conon-FEX
specification (sections Resets and FIFO stop and clear).

Release 1.1
-----------

Release 1.1 is ECO 1 on the routed layout of release 1.0: bit 24 of the
fragment trailer becomes the coefficient-write bit (interface note,
Coefficient writes). For the top level:

* Nothing changes at the boundary. The outline, the pins, their order and
  shapes, the supply straps and the abstract are those of release 1.0;
  the sign-off configuration of the ECO keeps them frozen, and
  ``make eco-handoff`` fails unless the new abstract equals the released
  one.
* The link framer and the read-out system may read trailer bit 24, which
  was 0 in release 1.0. A fragment with the bit set can mix two
  coefficient sets among its channels.
* The netlist, the SPEF files, the Liberty views and the hand-off SDC
  come from the ECO layout, under ``build/eco1/handoff/``, and replace
  those of release 1.0. 49 cells were added in the packer's and the
  configuration registers' areas and no start cell moved. In the
  read-back of the hand-off SDC every port row of the ECO layout lies
  within 3 ps of release 1.0's in both modes (the resets' setup rows).
* Scan chain 7 holds four more flops (1,151). The scan ports are
  unchanged.

Compact derivative
------------------

``conon_fex-compact`` is release 1.1 in a smaller outline, for a top level
that needs the area (the specification, Floorplan, Compact derivative).
It is a separate block with its own views, under
``build/compact/handoff/`` (``make compact-handoff``), and takes the
place of a ``conon_fex`` in the top level's floorplan. For the top level:

* Die 3,481.6 x 1,740.8 um, 128 x 64 pitches of the 27.2 um grid, long
  side east-west, 1.61 mm2 less per block than release 1.0 and 9.66 mm2
  less for six. The block must be placed on the grid.
* The met5 supply straps keep the grid: 62 of each net, 1.6 um wide,
  from x = 20.24 to 3,461.50 um. VSS lies at 13.6 + 27.2k um
  (40.8 to 1,700.0, k = 1 to 62) and VDD at 27.2k um (54.4 to 1,713.6,
  k = 2 to 63). The die height is an even number of pitches, so the
  straps stay on their nets' tracks in every orientation, as in 1.0.
* Every port keeps its edge, layer and order. Positions and pitches are
  release 1.0's scaled by 128/144 and snapped to the routing tracks, so
  the top level's channels to the block shrink with it:

  ===================  =====  =============================================  ======================================
  Edge                 Layer  Ports                                          Pin centres (um)
  ===================  =====  =============================================  ======================================
  west (x = 0)         met3   ``smp_data[0]`` to ``smp_data[191]``,          y = 79.90 to 1,342.66, about 6.6 apart
                              ``smp_valid``
  west                 met3   ``cmd_byte[0]`` to ``cmd_byte[7]``,            y = 1,386.86 to 1,475.26, about 8.9
                              ``cmd_strobe``, ``cmd_accept``, ``busy``       apart
  east (x = 3,481.6)   met3   ``frg_data[0]`` to ``frg_data[31]``,           y = 719.10 to 1,012.86, about 8.9 apart
                              ``frg_valid``, ``frg_ready``
  north (y = 1,740.8)  met2   ``sclk_rst_n``, ``sclk``, ``pclk_rst_n``,      x = 1,687.51, 1,705.45, 1,722.93,
                              ``pclk``, ``lclk``, ``lclk_rst_n``             1,740.87, 1,758.35, 1,776.29
  south (y = 0)        met2   ``scan_in[0]`` to ``scan_in[7]``,              x = 1,598.73 to 1,883.01, about 17.8
                              ``scan_en``, ``scan_out[0]`` to                apart, ``scan_en`` at 1,740.87
                              ``scan_out[7]``
  ===================  =====  =============================================  ======================================

* Clock arrivals at the slow corner, from the clock report of the compact
  layout (SRAM clock pins included):

  =====  =============  ===========  =========
  Clock  Earliest (ns)  Latest (ns)  Skew (ns)
  =====  =============  ===========  =========
  sclk   2.368          2.578        0.210
  pclk   2.663          3.095        0.432
  lclk   1.442          1.455        0.013
  =====  =============  ===========  =========

  The latest sclk and lclk arrivals are 0.68 and 0.54 ns later than in
  release 1.0, and the latest pclk arrival 0.12 ns earlier. The 76 lclk
  flops (the fragment FIFO's read side and the output register) sit at
  the east end of the north band, beside the east pins, 2.1 mm from the
  port on average against 1.4 mm in 1.0.
* The scan chains hold 696 (sclk), 76 (lclk), 1,150 on chains 2 to 6 and
  1,146 on chain 7 (pclk), 7,668 flops in all, as stitched by location in
  the new placement. The longest chain takes 1,150 shift cycles.
* The netlist, SPEF files, Liberty views, hand-off SDC, pin order, clock
  report and trunk plan report come from the compact layout. Its port
  timing differs from release 1.1's by the new clock arrivals and wires,
  so the top level must time it with its own views.

What stays: the function of release 1.1 with trailer bit 24, the ports,
clocks, modes, port budgets, constraints, reset behaviour, the IR share of
1.5% each for the block and the top level, and the set of hand-off views
with the checks made on them.

100 MHz grade
-------------

``conon_fex-fast`` is release 1.1 with pclk at 100 MHz, for a top level
whose PLL can give the faster clock (the specification, Clocks and
regional gating, 100 MHz grade). It has its own views under
``build/fast/handoff/`` (``make fast-handoff``) and takes the place of a
``conon_fex`` in the same spot of the top level's floorplan.

What changes for the top level:

* The PLL setting: pclk at 10.000 ns, with 0.300 ns of setup uncertainty
  in the functional mode. The shift mode keeps every clock at 40 ns.
* The timing views. The netlist, SPEF files, Liberty views and hand-off
  SDC come from the grade's own layout, which was synthesized and laid
  out anew, so its port timing differs from release 1.1's by the new
  clock arrivals, wires and port buffers. Clock arrivals at the slow
  corner, SRAM clock pins included:

  =====  =============  ===========  =========
  Clock  Earliest (ns)  Latest (ns)  Skew (ns)
  =====  =============  ===========  =========
  sclk   2.456          2.659        0.204
  pclk   2.837          3.161        0.324
  lclk   1.187          1.213        0.026
  =====  =============  ===========  =========

  The latest sclk and lclk arrivals are 0.77 and 0.30 ns later than in
  release 1.1, and the latest pclk arrival 0.06 ns earlier.
* The power: sign-off gives 131.78 mW at the typical corner from the
  workload with pclk at 10 ns, against 119.99 mW for release 1.1, both
  with 5 mW for each SRAM. The static drop is 0.043% on VDD and 0.042% on
  VSS, against 0.040% and 0.039% for release 1.1, far inside the block's
  1.5% share. The grade's limits sign off the drop at 3%, so the
  top level must check the sum of the two levels, as for every release.
* The window stamp counts 10 ns cycles, and the figures of the interface
  note that count pclk cycles shorten in time (the interface note, 100 MHz
  grade).

What stays: the outline (3,916.8 x 1,958.4 um), the pins with their
edges, layers, positions and order, the met5 straps on the 27.2 um grid,
the clocks' entry at the north middle, the eight scan chains (696, 76,
1,150 on chains 2 to 6 and 1,146 on chain 7, 7,668 flops), the function of
release 1.1, the port budgets and the reset behaviour. The abstract equals
release 1.0's, which ``make fast-handoff`` checks.

Revision B and its metal-only ECO
---------------------------------

``conon_fex-spare`` is release 1.0 with spare cells in its base layers
(the specification, Spare cells), so that a later fix of the block costs
only metal masks. It has its own views under ``build/spare/handoff/``
(``make spare-handoff``) and takes the place of a ``conon_fex`` in the
same spot of the top level's floorplan.

* The function, ports, clocks, modes, port budgets, constraints and reset
  behaviour are release 1.0's. The outline, the pins with their edges,
  layers, positions and order, and the met5 straps are release 1.0's too,
  and ``make spare-handoff`` fails unless the abstract equals release
  1.0's but for the pins' antenna figures.
* The spare map (``spare_map.txt`` in the hand-off folder) lists every
  spare with its group, kind, place and state, for later fixes: 19
  clusters and 96 tap points, 1,658 spares and 172 tie cells.
* The timing views come from revision B's own layout, which was placed
  and routed anew around the spares, so its port timing differs from
  release 1.0's by the new clock arrivals and wires. Clock arrivals at the
  slow corner, SRAM clock pins included:

  =====  =============  ===========  =========
  Clock  Earliest (ns)  Latest (ns)  Skew (ns)
  =====  =============  ===========  =========
  sclk   2.053          2.203        0.149
  pclk   2.940          3.242        0.302
  lclk   1.105          1.128        0.023
  =====  =============  ===========  =========

* The scan chains hold 696 (sclk), 76 (lclk), 1,149 on chains 2 to 6 and
  1,147 on chain 7 (pclk), as in release 1.0. The idle spare flops are in
  no chain.

``conon_fex-spare-eco1`` is ECO 1, the release 1.1 function, made on the
routed revision B from its spares alone. Its GDS differs from revision
B's only in the contact, metal 1 to 4 and via 1 to 3 layers
(``scripts/compare_gds.py``), so its base masks are revision B's. For the
top level it is release 1.1 at the boundary: trailer bit 24 is the
coefficient-write bit, and the pins, outline and straps do not change.
Its GDS, netlist and spare map are under ``build/spare-eco1/handoff/``
(``make spare-eco1-handoff``). Scan chain 7 holds the four spare flops of
the slot flags (1,151 flops). Its wiring differs from revision B's, so a
top level that times the block flat extracts the ECO's GDS, or reads the
SPEF of its layout, not revision B's.

Revision C
----------

``conon_fex-lp`` is revision C of the base layers: the release 1.1
function (trailer bit 24 is the coefficient-write bit) with local clock
gates on its low-duty registers and SRAM clock pins (the specification,
Power), in release 1.0's outline with revision B's spares. It takes the
place of any earlier ``conon_fex`` in the same spot of the top level's
floorplan. Its views are under ``build/lp/handoff/`` (``make lp-handoff``).

What stays:

* The function at the ports is release 1.1's. Ports, clocks, modes, port
  budgets, constraints and reset behaviour do not change.
* The outline, the pins with their edges, layers, positions and order,
  and the met5 straps are release 1.0's; ``make lp-handoff`` fails unless
  the abstract equals release 1.0's but for the pins' antenna figures.
* The spare map lists revision B's 19 clusters and 96 tap points, at
  their sites, all 1,658 spares free.
* The scan chains hold 696 (sclk), 76 (lclk), 1,150 on chains 2 to 6 and
  1,146 on chain 7 (pclk), 7,668 flops. In shift mode every local gate is
  open, as the regional gates are.

What changes for the top level:

* Power at the workload is 99.55 mW against 119.99 mW for release 1.1,
  both with sign-off's 5 mW for each SRAM. At the requirements' average
  accept rate of 1 MHz, without that allowance, it is 27.81 mW against
  46.45 mW, measured on the release 5.0 sources and layouts (revision C's
  run record). A top level that sums the blocks' power for its grid takes
  the lower figure.
* The static IR drop is 0.033% on VDD and 0.032% on VSS, against 0.040%
  and 0.039% for release 1.1, with ideal supplies at the met5 pins; the
  top level checks the sum with its own grid as before.
* Clock arrivals at the slow corner, SRAM clock pins included, come later
  than release 1.1's, and every register behind a local gate has one
  more stage; the top level balances each clock port to the latest
  arrival as before:

  =====  =============  ===========  =========
  Clock  Earliest (ns)  Latest (ns)  Skew (ns)
  =====  =============  ===========  =========
  sclk   2.699          3.107        0.408
  pclk   2.990          3.458        0.468
  lclk   1.321          1.348        0.027
  =====  =============  ===========  =========

* The SRAM clocks are gated: an SRAM sees clock edges only in the cycles
  of its accesses, apart from the pipeline SRAMs' write ports, which
  write at every crossing. A top level that models the SRAMs' power from
  their clock rate takes the gated rates from the block's netlist.
* The timing views, netlist and SPEF come from revision C's own layout;
  a top level that times the block flat extracts its GDS or reads its
  SPEF, not an earlier release's.
* The clock report and the trunk plan report list the 120 local gates
  beside the seven regional gates, which stay at level 2 on the trunk's
  first branches.

Hand-off
--------

The top level receives the GDS, the LEF abstract, the final netlist, a
SPEF for each of the slow, typical and fast corners, a Liberty timing view
for each mode at each of these corners, the SDC of both modes, the pin
order, the clock report and the trunk plan (Conon-FEX clock trunk plan,
with the figures of the clock report and the trunk plan report).
``make handoff`` writes them under ``build/handoff/`` and reads each one
back. The hand-off SDC files stand alone (see Constraints). SRAM timing
rests on the kit's typical-only view derated by 10%, so every timing
figure of the block is an estimate until a slow-corner view of the SRAM
exists.

The abstract has the size of the die and the pin shapes of the layout. It
blocks li1 to met4 over the whole die, except that every pin shape is kept
clear by the minimum spacing of its layer. met5 carries only the supply
straps, which are pins, and has no obstruction, so the top level may route
on met5 between the straps. The hand-off check compares the abstract with
the routed DEF. The die size must be equal, every pin must have the same
layer and rectangles, the obstructions must cover the core on met1 to
met4, no obstruction may overlap a pin shape, and met5 must have no
obstruction.

What was checked on each view, and what was not:

.. list-table::
   :header-rows: 1
   :widths: 14 46 40

   * - View
     - Checked
     - Not checked
   * - GDS
     - A copy of the final GDS, in which the pin shapes are also copied to
       the drawing datatype (20) so that top-level wires join them. The
       hand-off finds it present and not empty. Sign-off runs the kit's
       DRC and LVS on this same file.
     - The hand-off runs no DRC or LVS itself. Sign-off ran the kit's DRC
       and LVS on the release 5.1 layout's GDS and found it clean. No
       top-level merge has been tried.
   * - LEF abstract
     - Compared with the RTL ports and the routed DEF as above, and its
       supply pins have shapes on met5 only.
     - The antenna figures of the pins, and use by a top-level router.
   * - Netlist
     - Present and not empty. It is written from the same database as the
       netlists that the equivalence check proves against the RTL and the
       scan flush simulates.
     - This file itself is neither proved nor simulated. Taps, fill and
       decap cells are left out of it.
   * - SPEF, three corners
     - Present and not empty. Each is read back by the timing views of its
       corner and by their comparison with the timer.
     - Against another extractor or the parasitics of sign-off.
   * - Liberty, six views
     - See Timing views.
     - See Timing views.
   * - SDC, func and shift
     - See Constraints.
     - See Constraints.
   * - Pin order
     - A copy of the floorplan step's file, present and not empty. We
       compared it once with the development layout, and all 261 signal
       pins lie on the listed layer at the listed position.
     - The hand-off does not compare it with the layout.
   * - Clock report
     - The report of the routed block, present and not empty. Its make
       target fails when a clock target is missed or a gate is not at
       level 2.
     - Nothing beyond the report's own checks.

Timing views
------------

There is one view for each mode and corner, six in all, named
``conon_fex_MODE_CORNER.lib``. Each is written in a router session of its
own with one corner's cell Liberty, because with several corners loaded
the fast view took the slow clock-to-output times. The session reads the
SPEF of its corner, which is extracted once with the kit's max, nom or min
rules and read by the views of both modes. The constraints are a copy of
the mode's SDC without the ``set_driving_cell`` lines, since the model
writer would otherwise count the port driver into every arc.

=====  =======================  ===========================================
Mode   ``scan_en``              Clocks
=====  =======================  ===========================================
func   0, by case analysis      sclk 24.95 ns, pclk 11.764 ns, lclk 12.475 ns
shift  1, by case analysis      40 ns each
=====  =======================  ===========================================

The top level must read the views with these conventions:

* The setup and hold arcs hold the block's derates (0.95 early, 1.05
  late), and the delay arcs (clock to output and clock tree) hold none.
  The block's cell must be derated like the top level's own cells, with
  no derate on timing checks.
* Every arc counts from the clock pin. With ideal clocks the router takes
  a clock as arriving at the registers inside and moves the block's clock
  pins earlier by the view's insertion delay, so the arcs hold as written
  only with propagated clocks.
* The func views keep the ``scan_in`` and ``scan_out`` arcs, because the
  kit's scan flops check their scan input whatever the scan enable is,
  and each ``scan_out`` is driven by the last flop of its chain. Only the
  arcs of ``scan_en`` itself are gone. The views of the two modes differ
  only in their minimum period.
* The views leave out the exceptions that name inner pins, so they can be
  slightly pessimistic.

``make handoff`` compares each view with the router's own timing of the
routed block and fails if an arc differs by more than 0.010 ns or is
missing from the view. One session times the block with the view's
Liberty, SPEF and SDC copy. A second reads the view as the one cell of a
wrapper, as the top level would, with propagated clocks from the ports,
no input slew, and the load and global derates of the SDC. Each view is
sampled on 13 ports, each with a rising and a falling transition at the
port and with setup and hold (or late and early), so 52 figures in all:

=====================================================  =====  ==============
Ports                                                  Clock  Arcs
=====================================================  =====  ==============
``smp_data[0]``, ``smp_valid``, ``cmd_byte[0]``,       sclk   setup, hold
``cmd_strobe``, ``cmd_accept``, ``scan_in[0]``
``frg_ready``                                          lclk   setup, hold
``scan_in[2]``                                         pclk   setup, hold
``busy``, ``scan_out[0]``                              sclk   clock to output
``frg_data[0]``, ``frg_valid``                         lclk   clock to output
``scan_out[2]``                                        pclk   clock to output
=====================================================  =====  ==============

A setup figure is the data path delay from the input to the register,
less the clock insertion delay to the register, plus the register's setup
time, which is how the model writer defines it. A hold figure is the
insertion delay less the data path delay plus the hold time. Each is the
worst over the registers that the input reaches. We checked the
definition by hand on ``cmd_strobe`` in func mode at ss_100C_1v60, on the
development snapshot of commit f1744c1. Its worst setup path for a
falling input had 0.875 ns of data delay, 1.968 ns of early clock
insertion and a setup time of 0.682 ns, which gives -0.411 ns, the first
entry of that view's ``fall_constraint`` table. In the view of the
release 5.1 layout the entry is -0.4434 ns, and the hand check has not
been repeated on it.

The figures below come from the release 5.1 layout (commit 83eb76e).
Each row is the summary line of one view in
``build/handoff/work/view_comparison.txt``, which also holds every
compared figure.

=====  ============  ====  ==================  ==========================
Mode   Corner        Arcs  Largest difference  Arc
=====  ============  ====  ==================  ==========================
func   ss_100C_1v60  52    0.0044 ns           ``scan_out[2]`` early fall
func   tt_025C_1v80  52    0.0022 ns           ``busy`` early rise
func   ff_n40C_1v95  52    0.0015 ns           ``scan_out[2]`` early rise
shift  ss_100C_1v60  52    0.0044 ns           ``scan_out[2]`` early fall
shift  tt_025C_1v80  52    0.0022 ns           ``busy`` early rise
shift  ff_n40C_1v95  52    0.0015 ns           ``scan_out[2]`` early rise
=====  ============  ====  ==================  ==========================

The check arcs agree to 0.1 ps. The output arcs differ by a few
picoseconds, because the view tabulates delay at a few loads and the
timer interpolates between them.

We have not checked:

* the arcs outside the sample, among them the other bits of each bus, the
  resets' arcs, the pulse width, period and insertion arcs of the clock
  pins, and the pin capacitances and limits,
* input slews and loads other than none and 10 fF,
* the views against the sign-off timer, since both sides of the
  comparison use the router's.

Constraints
-----------

The hand-off SDC of each mode stands alone. It is written by
``scripts/handoff_sdc.tcl`` from the mode's constraints, as sign-off reads
them on the routed block, and its first lines name the script and the
layout. It contains:

* the three clocks, their uncertainty, and propagated clocks,
* ``scan_en`` held by case analysis, at 0 in func as at sign-off and at 1
  in shift,
* the driving cell and load of the ports, the derates and the 0.75 ns
  slew limit,
* the port budgets as plain ``set_input_delay`` and ``set_output_delay``
  against sclk, pclk and lclk,
* every exception with its written reason on the line above. The crossing
  bounds keep their ``get_pins`` and ``get_cells`` patterns. The first
  stages of the level synchronizers, which our constraints pick with a
  filter, are listed pin by pin.

The file sources nothing, reads no environment variable and defines no
procedure.

Our port budgets count from the mean clock arrival at the block's
registers (section Timing at the boundary). The hand-off SDC writes that
arrival out as a number, taken at the register nearest the mean, and adds
it to an input budget or takes it off an output budget. The -max delays
carry the late arrival at ss_100C_1v60 and the -min delays the early
arrival at ff_n40C_1v95, the corners where sign-off checks setup and hold.
On the release 5.1 layout sclk arrives at 1.973 ns (late, slow) and
0.711 ns (early, fast), so the 10.0 ns budget of ``smp_data`` is written
as -max 11.973 and -min 0.711. The comment above the port budgets of each file
lists the registers and arrivals.

The file therefore holds for setup at the slow corner and for hold at the
fast one only. At another corner the port paths move with the clock
arrival. On the development snapshot of commit f1744c1, hold at
ss_100C_1v60 came out up to 2.0 ns lower on inputs and 1.7 ns higher on
outputs than with our constraints, and setup at ff_n40C_1v95 up to 2.2 ns
lower on inputs and 1.8 ns higher on outputs. The top level must time the
block's ports with these files at those two corners, with the clocks
propagated.

``make handoff`` reads each file back with
``scripts/compare_handoff_sdc.tcl``. Our constraints and the hand-off SDC
are each timed in an OpenROAD session of their own on the routed DEF,
setup at ss_100C_1v60 with the max-RC SPEF of the hand-off and hold at
ff_n40C_1v95 with the min-RC one. Our constraints are read as sign-off
reads them, with ``at_mean_arrival`` and the sign-off setting of
``scan_en``. The check compares the worst slack of each path group, of the
paths between registers and SRAMs captured by each clock, and of the paths
through each port group. It fails on a difference above 0.010 ns, on a row
with paths under one set of constraints and none under the other, and on
any error or warning while an SDC is read. We saw it fail on a hand-off
SDC with the -max delay of ``smp_*`` raised by 0.1 ns, on one without the
-min output delay of ``busy``, on one with a misspelt pin and on one with
an unbalanced bracket.

The sessions use OpenROAD, the timer of sign-off, rather than the router.
For setup the router takes the reference register of an output delay at
its early arrival with credit for the common clock path, where OpenROAD
takes its late arrival. On the development snapshot, our own constraints
gave output setup slacks up to 0.27 ns lower under the router. The
hand-off SDC follows OpenROAD. In the router ``at_mean_arrival`` also
picks other reference registers than in sign-off, but on the development
snapshot their arrivals agreed within 0.5 ps.

The table comes from the release 5.1 layout (commit 83eb76e). It is a
copy of ``build/handoff/sdc_readback.txt``, slacks in ns. Every row
agrees within 1 ps.

::

  mode   check  row                        sign-off   hand-off     diff
  func   setup  group sclk                    5.048      5.049    0.001
  func   setup  group pclk                    0.549      0.549    0.000
  func   setup  group lclk                    3.523      3.523    0.001
  func   setup  group asynchronous            3.063      3.063    0.000
  func   setup  group path delay              0.675      0.675    0.000
  func   setup  group gated clock              none       none        -
  func   setup  internal sclk                14.660     14.660    0.000
  func   setup  internal pclk                 0.549      0.549    0.000
  func   setup  internal lclk                 5.766      5.766    0.000
  func   setup  smp_*                        12.146     12.147    0.001
  func   setup  cmd_*                         5.048      5.049    0.001
  func   setup  busy                          9.820      9.819   -0.001
  func   setup  frg_data/frg_valid            4.172      4.171   -0.001
  func   setup  frg_ready                     3.523      3.523    0.001
  func   setup  scan_in                       3.850      3.850    0.000
  func   setup  scan_out                      3.206      3.206    0.000
  func   setup  resets                        8.984      8.984    0.000
  func   hold   group sclk                    0.110      0.110    0.000
  func   hold   group pclk                    0.048      0.048    0.000
  func   hold   group lclk                    0.180      0.180    0.000
  func   hold   group asynchronous            0.102      0.102    0.000
  func   hold   group path delay               none       none        -
  func   hold   group gated clock              none       none        -
  func   hold   internal sclk                 0.187      0.187    0.000
  func   hold   internal pclk                 0.048      0.048    0.000
  func   hold   internal lclk                 0.180      0.180    0.000
  func   hold   smp_*                         0.110      0.110    0.000
  func   hold   cmd_*                         0.128      0.128    0.000
  func   hold   busy                          0.483      0.483    0.000
  func   hold   frg_data/frg_valid            0.427      0.427    0.000
  func   hold   frg_ready                     0.355      0.355    0.000
  func   hold   scan_in                       0.092      0.091    0.000
  func   hold   scan_out                      0.284      0.284    0.000
  func   hold   resets                         none       none        -
  shift  setup  group sclk                   19.647     19.648    0.001
  shift  setup  group pclk                   15.640     15.640    0.000
  shift  setup  group lclk                   28.392     28.392    0.000
  shift  setup  group asynchronous             none       none        -
  shift  setup  group path delay              0.675      0.675    0.000
  shift  setup  group gated clock              none       none        -
  shift  setup  internal sclk                29.259     29.259    0.000
  shift  setup  internal pclk                15.640     15.640    0.000
  shift  setup  internal lclk                32.466     32.466    0.000
  shift  setup  smp_*                        26.745     26.746    0.001
  shift  setup  cmd_*                        19.647     19.648    0.001
  shift  setup  busy                         24.419     24.418   -0.001
  shift  setup  frg_data/frg_valid           30.872     30.871    0.000
  shift  setup  frg_ready                    30.223     30.223    0.001
  shift  setup  scan_in                      28.239     28.239    0.000
  shift  setup  scan_out                     27.595     27.595    0.000
  shift  setup  resets                        8.984      8.984    0.000
  shift  hold   group sclk                    0.110      0.110    0.000
  shift  hold   group pclk                    0.048      0.048    0.000
  shift  hold   group lclk                    0.180      0.180    0.000
  shift  hold   group asynchronous             none       none        -
  shift  hold   group path delay               none       none        -
  shift  hold   group gated clock              none       none        -
  shift  hold   internal sclk                 0.187      0.187    0.000
  shift  hold   internal pclk                 0.048      0.048    0.000
  shift  hold   internal lclk                 0.180      0.180    0.000
  shift  hold   smp_*                         0.110      0.110    0.000
  shift  hold   cmd_*                         0.128      0.128    0.000
  shift  hold   busy                          0.483      0.483    0.000
  shift  hold   frg_data/frg_valid            0.427      0.427    0.000
  shift  hold   frg_ready                     0.355      0.355    0.000
  shift  hold   scan_in                       0.092      0.091    0.000
  shift  hold   scan_out                      0.284      0.284    0.000
  shift  hold   resets                         none       none        -

Against the sign-off run
~~~~~~~~~~~~~~~~~~~~~~~~

Sign-off extracts its own parasitics, and its figures differ from those
of the hand-off SPEF: on the release 5.1 layout its worst setup is 0.691
ns (path delay group, the crossing bounds) and its worst hold 0.056 ns
(pclk, fast corner), against 0.549 ns (pclk) and 0.048 ns (pclk) read
with the hand-off SPEF. The hand-off SPEF is the more pessimistic. We
read both sets of constraints once more with the release 5.1 sign-off
run's own SPEF files in place of the hand-off ones (the same script, by
hand). Our constraints then give exactly the sign-off run's worst
slacks, 0.691 ns and 0.056 ns, and every path group between registers
agrees with the hand-off SDC to the picosecond. The port groups differ,
because the hand-off SDC carries the reference arrivals of the hand-off
SPEF as numbers, and the two extractions put the clock trees' mean
arrival at the port registers apart:

=====  ===============  ================  ================================
Clock  Late, slow (ns)  Early, fast (ns)  Port groups that move
=====  ===============  ================  ================================
sclk   0.059            0.034             ``smp_*``, ``cmd_*``, ``busy``,
                                          ``scan_in[0]``, ``scan_out[0]``
lclk   0.025            0.015             ``frg_*``, chain 1
pclk   0.033            0.026             chains 2 to 7
=====  ===============  ================  ================================

The numbers hold together with the hand-off SPEF, which the top level
receives. With the sign-off parasitics the worst port hold slack of the
hand-off SDC is 0.054 ns (``scan_in``), still met.

We have not checked:

* the ports that are not the worst of their group, so a budget written
  wrongly on such a port would pass,
* the typical corner, setup at the fast corner and hold at the slow one,
  which the file does not serve.

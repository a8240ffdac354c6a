Integration notes
=================

These notes are for the top level that places six ``conon_fex`` blocks
on the read-out ASIC. The block is one flat sky130hd level with its own
three clocks and resets, ten SRAMs inside, and its supply on met5 straps
that continue the top-level grid.

Outline and supply
------------------

* Die 3,916.8 x 1,958.4 um, 144 x 72 pitches of the 27.2 um top-level
  grid, long side east-west. The block must be placed on that grid.
* Signals route inside the block on met1 to met4. met5 carries only the
  supply straps, 1.6 um wide at a 27.2 um pitch, east-west, which are the
  block's supply pins (``vccd1`` and ``vssd1``). The top level joins them
  with its own met5 straps or from above.
* The static IR-drop limit of the specification is 3% per rail. The block
  is planned for at most 1.5% of it, with 5 mW per SRAM at full activity,
  and the other 1.5% is the top level's share for the grid that feeds the
  met5 pins. The top level must hold its own drop to that share.

Pins
----

The pin order is written by the floorplan step to
``build/flow/reports/pin_order.txt`` (edge, layer, port, x, y in um
from the die origin).

=======  =========================================================
Edge     Ports
=======  =========================================================
west     ``smp_data`` in bit order from the south, ``smp_valid``,
         ``cmd_byte``, ``cmd_strobe``, ``cmd_accept``, ``busy``
east     ``frg_data``, ``frg_valid``, ``frg_ready``, around the middle
north    ``sclk``, ``pclk``, ``lclk`` and the three resets, within
         60 um of the middle, ``pclk`` at the centre
south    ``scan_en``, ``scan_in``, ``scan_out``, at the middle
=======  =========================================================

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
centre of the die. Insertion delay at the slow corner is at most 3.5 ns
per clock, SRAM clock pins included, and the top level must balance its
own pclk, sclk and lclk distribution to the block's ports with that
figure. The clock report of the routed block lists the measured figures.
lclk is locked to sclk at the chip level, but no path joins them inside
the block. pclk is asynchronous to both.

In shift mode every clock port runs at 25 MHz, ``scan_en`` is 1, every
clock gate is open and every SRAM chip select is held inactive. The eight
chains are ``scan_in[0]`` to ``scan_out[0]`` on sclk, ``[1]`` on lclk and
``[2]`` to ``[7]`` on pclk.

Hand-off
--------

The top level receives the GDS, the LEF abstract, the final netlist, a
SPEF for each of the slow, typical and fast corners, a Liberty timing view
for each mode at each of these corners, the SDC of both modes, the pin
order and the trunk plan (the specification's section Clocks and regional
gating, with the measured figures of the clock report). ``make handoff``
writes them under ``build/handoff/`` and reads each one back. The SDC files
source the port-budget helper of the sign-off installation
(``at_mean_arrival``), which the top level needs beside them. SRAM timing rests on
the kit's typical-only view derated by 10%, so every timing figure of the
block is an estimate until a slow-corner view of the SRAM exists.

The abstract has the size of the die and the pin shapes of the layout. It
blocks li1 to met5 over the whole die, except that every pin shape is kept
clear by the minimum spacing of its layer, and each met5 supply strap by a
band along the full width of the die, where the top-level straps can
continue it. The hand-off check compares the abstract with the routed DEF.
The die size must be equal, every pin must have the same layer and
rectangles, the obstructions must cover the core on met1 to met4, and no
obstruction may overlap a pin shape.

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
definition by hand on ``cmd_strobe`` in func mode at ss_100C_1v60. Its
worst setup path for a falling input has 0.875 ns of data delay, 1.968 ns
of early clock insertion and a setup time of 0.682 ns, which gives
-0.411 ns, the first entry of the view's ``fall_constraint`` table.

The figures below come from a development snapshot, the routed layout of
commit f1744c1, and will be refreshed from the final layout. Each row is
the summary line of one view in ``build/handoff/work/view_comparison.txt``,
which also holds every compared figure.

=====  ============  ====  ==================  =========================
Mode   Corner        Arcs  Largest difference  Arc
=====  ============  ====  ==================  =========================
func   ss_100C_1v60  52    0.0061 ns           ``scan_out[2]`` late rise
func   tt_025C_1v80  52    0.0016 ns           ``frg_valid`` early fall
func   ff_n40C_1v95  52    0.0012 ns           ``frg_valid`` early fall
shift  ss_100C_1v60  52    0.0061 ns           ``scan_out[2]`` late rise
shift  tt_025C_1v80  52    0.0016 ns           ``frg_valid`` early fall
shift  ff_n40C_1v95  52    0.0012 ns           ``frg_valid`` early fall
=====  ============  ====  ==================  =========================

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

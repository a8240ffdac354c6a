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

The top level receives the GDS, the LEF abstract, the final netlist, the
SPEF and a Liberty timing view for each of the slow, typical and fast
corners, the SDC of both modes, the pin order and the trunk plan (the
specification's section Clocks and regional gating, with the measured
figures of the clock report). ``make handoff`` writes them under
``build/handoff/`` and reads each one back. Each timing view is written in
a session with only its own corner loaded. The views time the scan paths
too, since ``scan_en`` is free in them, and they leave out the exceptions
that name inner pins, so they can be slightly pessimistic. The SDC files
source the port-budget helper of the sign-off installation
(``at_mean_arrival``), which the top level needs beside them. SRAM timing rests on
the kit's typical-only view derated by 10%, so every timing figure of the
block is an estimate until a slow-corner view of the SRAM exists.

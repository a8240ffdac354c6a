Closure: centre-column congestion
=================================

The first routed block reached zero global-route overflow only with no
met4 reserve (met1 to met4 at 0.20, 0.15, 0.05 and 0), with the tightest
gcell at 112% beside the branch point, and placement ran at density 0.50
with routability off. All logic sat in the centre column, and the trial
placement record named the coefficient buses from the configuration
registers to the engines as the cause. The map of that route is
``runs/figures/congestion-first-route.png``; the map of the released
layout (run I) is ``doc/figures/congestion.png`` as committed in a95fe47.

Placement congestion is compared with one estimate throughout: a global
route of the placed block with the stock 0.2 cut on every layer
(``flow/congestion.tcl``). The final route uses the flow's own reserves.

The coefficient-bus hypothesis
------------------------------

The lookup was first moved from the engines into the configuration
registers, one 14:1 table per engine, which removes the three 224-bit
bank buses. It changed nothing that mattered:

==========================  ===================  ==================  =========
Placement                   Overflow, estimate   Wire length         pclk slack
==========================  ===================  ==================  =========
density 0.50, old RTL       44 tracks, 41 edges  3.65 m              +0.71 ns
density 0.50, lookup moved  88 tracks, 83 edges  3.73 m              n/a
density 0.40, old RTL       14 tracks, 12 edges  3.93 m              +0.83 ns
density 0.40, lookup moved  15 tracks, 14 edges  3.86 m              +0.59 ns
==========================  ===================  ==================  =========

The placer had already put each engine's table beside the banks, so the
buses were short. That change was dropped.

The cause
---------

Every overflowing gcell of the congestion reports lay in the configuration
cluster, and the cells there were the three engines' coefficient tables
(``a22o_1``, ``a221oi_1``, ``a22oi_1``, ``nand4_1``) and their buffers,
with the bank registers::

  box 1,790..1,930 x 1,250..1,400 um: cell area 7,820 um2 (37%)
  1,029 unnamed cells: 207 buf_1, 201 buf_2, 175 a22o_1, 130 a221oi_1, 91 a22oi_1, 83 nand4_1
  34 bank registers (u_config.shape_bank, energy_bank, time_bank)

Each bank bit fed three 14:1 tables and the read-back multiplexer, so the
logic between the banks and the engines was dense and buffered, and the
overflow was on met2, the vertical layer that takes the short
connections.

Fixes
-----

* RTL: one coefficient lookup shared by the engines (commit "RTL: one
  coefficient lookup shared by the engines"). The engines step their taps
  together, so the configuration registers select the current tap's
  weights of both gains once and each engine picks its gain: 672
  multiplexer inputs in place of 2,016, 32,346 cells in place of 32,916.
  The testbench, mutants and equivalence ran again and pass.
* Placement density 0.38 in place of 0.50. The cells take 9.5% of the
  core outside the SRAMs, so the cluster can spread. Density 0.32 was
  tried and was worse (47 tracks over in the estimate, pclk -0.20 ns),
  because the wires grew.
* Routability-driven placement, with the routing layers' final reserves
  read in before it (``flow/routing_layers.tcl``), so that the placer
  swells cells where its own global routes run short of the capacity that
  global routing will have.
* Reserves kept on every layer in global routing: met1 0.20, met2 0.15,
  met3 0.10, met4 0.10.

Tried and dropped: padding every cell fed by the banks by one site (14
tracks over), 100 rounds of global routing in place of 30 (it stopped at
3 tracks over after 30 rounds either way), and fences for the engines
with the present netlist (7,452 tracks over, pclk -2.64 ns, because the
flat netlist names only registers by unit and the fences held them away
from their logic).

Results
-------

==============================  ==================  ================  =======================
Run                             Estimate            Global route      Tightest gcell
==============================  ==================  ================  =======================
first route (density 0.50)      44 tracks           0, no met4        112%
                                                    reserve
F (density 0.40, all fixes)     1 track             0                 99%
G (F, cells beside roots)       n/a                 1 track on met2   101%
H and I (density 0.38)          n/a                 0                 100% (H), 99% (I)
==============================  ==================  ================  =======================

In run I the global route's summary gives no overflowing edge on any
layer, and the tightest gcell at 99% of its capacity less the reserve, in
the channel between the derandomizer rows at (2,360 to 2,387, 883 to
911) um (the router's own words are in the tools README, section Log
excerpts of the closure).

Detailed routing ends with 0 violations. The tightest gcell is now in the
channel between the derandomizer rows, not in the centre column.

The margin is thin. Across the runs of the clock record, which change
only the clock tree, the tightest gcell read 99% to 104%, and a few had
one track over on met2. The released layout has none, and the next
layout change should be judged again at global route.

The units now sit where the specification's revised floorplan table
gives: the engines and the configuration registers in the centre column,
the packer, fragment FIFO and lclk logic in a band north of the
derandomizer array (``make unit-regions``).

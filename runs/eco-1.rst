ECO 1: the trailer's coefficient-write bit
==========================================

The change
----------

Release 1.0 fits a window with whatever pedestals, weights, shape norms,
pulse shapes and threshold hold in each cycle, so a write that lands
while a window is fitted can give one fragment channels of two
coefficient sets with no mark (design review DR-21). ECO 1 makes bit 24
of the trailer a flag for such fragments, as the interface note defines
under Coefficient writes. The RTL change is ``eco/eco1.patch``:

* ``fex_config_regs`` decodes ``coefficient_write``, a write applied to
  THRESHOLD or the pedestal, weight, shape-norm and pulse-shape
  addresses.
* ``fex_packer`` keeps two flags per window slot, ``slot_open`` from the
  window's start to its last result and ``slot_written`` for a write in
  that interval, and puts ``slot_written`` of the emitted slot into
  bit 24 of the trailer.

The layout change is ``eco/eco1.tcl``, a script on the routed 1.0
database that adds the same logic by hand-mapped cells, each connected
to the registers it reads, found by name.

Estimate
--------

This estimate was written from the change's gate list before the ECO's
first sign-off run. Two trial runs of the script on a scratch copy had
by then shown 31 logic cells and 13 to 21 buffers from the repair.

* Cells added: 27 gates and 4 scan flops, and up to 30 buffers on the
  longer new nets (``coefficient_write`` runs from the configuration
  registers to the packer, about 0.5 mm). If the refilled fillers count
  as added cells, up to 150 more. Bound: 210.
* Cells removed: only fillers, where the new cells and buffers go,
  about two or three for each cell. Bound: 150. No logic cell is
  removed, since the old bit 24 of the FIFO word stays as one input of
  the new gate.
* Cells moved: none. Every start cell is locked while the new cells are
  legalized.
* Nets rerouted: 31 new nets and up to 30 buffer nets, about 40 start
  nets that gain a pin (the address and request registers, the engines'
  result registers, the packer's slot and state registers, the scan
  link, the clock leaf, the reset and the scan enable), and the
  neighbours that the router moves out of their way. Bound: 300.

Runs
----

The first sign-off run of the ECO layout, on the script's first version,
failed three ways:

* The frozen check could not read the netlist, because each new gate had
  the name of the net it drives.
* 272 start cells had moved, by up to 2.3 um. The script's own count
  after each stage showed that the timing repair moved them: it
  legalizes the buffers it inserts, and dont_touch did not hold the cells
  around them in place.
* 839 nets were rerouted against the bound of 300. The repair had been
  allowed to buffer the start nets that gained a pin, and one of those
  buffers sat on the derandomizer's ``window_start`` net, whose new loads
  lay 0.5 mm away, so setup to the derandomizer's read address fell to
  0.61 ns on the script's own extracted timing.

The fixes went into one script change. A start net whose new loads lie
more than 30 um from its nearest pin gets a buffer beside that pin, which
drives the new loads (12 nets), so a start net gains only a short stub;
only the new nets may be repaired; the start cells are locked through
the repair as through legalization; the script counts the moved start
cells after every stage and fails on any; and the repair keeps 20% slew
and capacitance margins. The second run passed frozen with 49 cells added,
none removed or moved and 101 nets rerouted, and failed only the slew
limit at three new pins (0.768 ns against 0.75 ns on extracted wires),
which the margins answer.

Its clock report had the packer branch 34 ps later than release 1.0
(3.128 ns), because the four new flops had settled 120 to 180 um from any
packer leaf pin, between the packer and the engines. Their targets are
now the packer's slot registers, and each joins the leaf net whose
nearest pin is closest: stubs of 4 to 12 um on ``clknet_leaf_24``, and
the packer branch ends at 3.097 ns.

Result
------

.. list-table::
   :header-rows: 1

   * - Figure
     - Estimate (bound)
     - Result
   * - cells added
     - 31 and up to 30 buffers (210)
     - 48: 27 gates, 4 scan flops, 12 tap buffers, and 4 slew buffers
       and 1 antenna buffer from the repair
   * - cells removed
     - fillers only (150)
     - 0 (fillers are not counted; 78 were taken out and their gaps filled)
   * - cells moved
     - 0 (0)
     - 0
   * - cells resized
     - none
     - 0
   * - nets rerouted
     - about 100 and the router's neighbours (300)
     - 103

The frozen check kept the ports, pin shapes, pin order, outline, the
placement of every start cell and the clock tree, whose only change is
the four new flops on ``clknet_leaf_24__00641_`` of the packer branch.
The new flops are in scan chain 7 after ``u_packer.store_energy[13]``
(1,147 to 1,151 flops). Removing the fillers did not count against the
placement check, so the bound of 150 removed cells was not needed. The
12 tap buffers were not in the estimate; they came with the fix after
the first run and took the place of most of the repair's buffers.

.. figure:: figures/eco-1-cells.png

   The 48 new cells, highlighted, in the area of the configuration
   registers (left) and the packer (right), north of the derandomizer
   array. Drawn by ``make eco-picture`` from the ECO layout of the work
   tree, whose DEF equals that of the release 1.1 run.

Slack per path group at the slow corner with OCV in ns, from each
sign-off run's own extraction in the release 1.1 run
(``make setup-groups``):

=================  ========  ========  ========  ========
Group              1.0 func  ECO func  1.0 shift ECO shift
=================  ========  ========  ========  ========
pclk registers     +0.895    +0.895    +15.586   +15.586
sclk registers     +13.507   +13.507   +28.106   +28.106
lclk registers     +5.793    +5.793    +32.493   +32.493
input ports        +3.230    +3.230    +18.826   +18.826
output ports       +3.249    +3.251    +24.516   +24.516
crossing bounds    +0.753    +0.753    +0.753    +0.753
recovery           +4.187    +4.187    +9.643    +9.643
removal            +0.865    +0.866    none      none
=================  ========  ========  ========  ========

The binding path of every group is the same in both layouts (release 1.1
record). The output ports are the sign-off command's own items.

The worst path through the new cells has 3.80 ns of setup slack (the
storage flops of bit 24) on the script's own extraction. The worst hold
path of the block is the same scan path as in release 1.0
(``u_config.pending_valid`` to ``u_packer.store_energy[58]``, fast
corner), with 0.059 ns against 0.064 ns. The new flops are not on it.

Clock report, release 1.0 against the ECO layout:

.. code-block:: text

   gate                                   level  flops      min      max     skew
   u_gate_packer (1.0)                        2   1419    3.049    3.094    0.046
   u_gate_packer (ECO)                        2   1423    3.050    3.097    0.047
   pclk (1.0)        6892 flops, 14 SRAM pins    2.830    3.094    0.264
   pclk (ECO)        6896 flops, 14 SRAM pins    2.830    3.097    0.267
   gated share       96.0% in both (6,613 and 6,617 flops)

Every gate stays at level 2, and sclk and lclk are unchanged.

Own checks on the ECO layout: floorplan check, scan flush through all
eight chains, four-state run on the patched RTL, equivalence of the ECO
netlist with the patched RTL (proved), and the twelve mutants of the
change, all caught. Run time: the ECO script takes about 20 s on 8
threads and the ECO layout with the flow's final report and GDS about a
minute; its own checks take about a minute, and its sign-off run 38 minutes on
8 threads, nearly all of it in the DRC deck, which runs beside the other
checks.

Not checked: the ECO was not compared with a layout rebuilt from the
patched RTL, which would move every cell. The two mutants that no port
can see are listed in the verification note. Every timing figure rests
on the typical-only SRAM view and is an estimate.

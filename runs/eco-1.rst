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

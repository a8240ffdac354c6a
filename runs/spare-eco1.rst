Metal-only ECO 1 on revision B
==============================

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

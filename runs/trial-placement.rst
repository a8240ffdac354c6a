Trial placement on the designed floorplan
=========================================

Synthesis with three engines, then the floorplan of the specification
(die 3,916.8 x 1,958.4 um, ten SRAMs placed and oriented by script, pins
by interface and edge, met4 and met5 straps at 27.2 um), scan flops
swapped in after the floorplan and stitched into eight chains after global
placement, then detailed placement. The whole flow to placement takes
about 70 s on 8 threads.

Results
-------

Placed timing at the slow corner with 5% OCV, 10% on the SRAMs, the
specification's uncertainty, scan flops and clock gates in, ideal clocks
and estimated wires:

==================  ========  =======
Worst setup slack   func      shift
==================  ========  =======
sclk                +5.61     +20.21
pclk                +0.71     +15.09
lclk                +3.13     +27.99
crossing bounds     +0.54     +0.54
reset recovery      +5.99     +9.71
==================  ========  =======

Total negative slack is 0 in both modes. The worst pclk paths run inside
an engine, from the step counter to the product slices (about 10.2 ns of
logic). The tightest crossing bound is the accept FIFO's write pointer
into its first pclk stage, about 1.0 ns against the 2 ns bound that the
fixed latency needs. Utilization after detailed placement is 46.3%. The
congestion estimate of a first global route shows 44 tracks over on 41
gcell edges, all in the centre cluster next to the configuration
registers, whose coefficient buses fan out to the engines.

Decisions
---------

* Rows sit on the 2.72 um grid from the die origin, so the core holds 704
  rows inside the 20 um margin, not 705.
* Each SRAM row moved to the nearest placement row whose top edge is 0.8
  to 1.5 um above a multiple of 6.9 um, which is where sky130 SRAM pins
  have routed on this machine (pipeline rows at y 59.84, 563.04 and
  1,088.0; derandomizer rows at 459.68 and 998.24 in the core).
* Fences for the engines beside their derandomizer rows were tried once
  and were worse (pclk -0.52 ns, 192 tracks over, 4.24 m of wire against
  3.16 m), so the placement is unfenced and the engines sit in the centre
  column next to the configuration registers.

Not checked at this stage: hold, clock trees, routing, parasitics.

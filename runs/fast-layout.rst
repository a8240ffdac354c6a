100 MHz grade: layout
=====================

The grade is laid out in release 1.0's outline with release 1.0's pins,
straps and SRAM arrangement (``make fast-final``, settings in
``flow/fast/config.mk``). The trial (the trial record) met timing at
10 ns with release 1.0's flow but missed the pclk insertion target
(3.559 ns) and read 103% in its tightest gcell. Every run below went to
GDS on 8 threads. Timing is the final extraction's at the slow corner,
SRAM figures are typical-only estimates, and the clock figures are the
clock report's.

The clock tree
--------------

The trial's ungated branch was built with 38 leaf clusters and 9 levels,
2.44 ns below its gate by the estimate after the tree, and the routed trim
delayed every regional branch to it. Two tree-builder options that bear
on a sparse branch were laid out on the trial's netlist:

=======================================  ==================  =================  ==============
Run                                      Ungated branch,     pclk insertion,    Tightest gcell
                                         after the tree      skew (ns)
=======================================  ==================  =================  ==============
trial (release 1.0's options)            9 levels, 2.44 ns   3.559, 0.408       103%
A: sink clusters of up to 400 um         7 levels, 1.65 ns   3.300, 0.286       107%
B: 600 um between tree cells             7 levels, 1.68 ns   3.253, 0.453       109%
=======================================  ==================  =================  ==============

A gave the ungated branch 27 leaves in place of 38 and kept the skew
lower than B, so the grade takes it. With the port buffers also held
through the repair after the tree, the first grade layout had pclk
insertion 3.288 ns and skew 0.271 ns. Its sign-off run, stopped before
its DRC check, passed every other check but three: bench, since the design
description then gave pclk at 10 ns where the locked bench applies
11.764 ns, and power and IR, which the locked bench cannot serve. Its tightest
gcell read 106%, in the north band above the derandomizer array, among
the packer's store registers.

Global-route congestion
-----------------------

Release 1.0's tightest gcell reads 99% to 104% across clock-tree changes
(the congestion closure record). The netlist built for 10 ns has 2,034
more cells, most of them in the centre column and the north band, and the
tightest gcell came out at 103% to 109% in the two places where buses
enter the logic: the centre column's west edge beside the top pipeline
row (x = 1,546 um, y = 1,477 to 1,518 um), where that row's read data turn
in, and the north band above the derandomizer array (x = 2,415 to
2,553 um, y = 1,587 to 1,615 um). Placement changes only moved it between
the two:

==========================================  ==============  ========  ==================
Run (on the first grade layout)             Tightest gcell  Overflow  pclk insertion, skew
==========================================  ==============  ========  ==================
placement aiming at 90% of route capacity   109%, west      0         3.267, 0.334
placement density 0.34 (0.38 stock)         103%, north     0         3.290, 0.509
placement density 0.36                      105%, west      0         3.170, 0.536
reserves 0.20, 0.20, 0.15, 0.10             101%, north     2 tracks  3.068, 0.283
==========================================  ==============  ========  ==================

The reserves are the share of each layer, met1 to met4, that global
routing keeps for detailed routing (release 1.0: 0.20, 0.15, 0.10, 0.10).
Raising them makes global routing spread its wires before a gcell fills,
and the placer, which reads the same reserves, spreads the cells under
them. Only they lowered the tightest gcell in both places, so the last
runs raise them further. These runs also carry the constraint change of
the design review (DR-33, the configuration write pointer bound at 2.0 ns),
which changes the netlist:

==========================================  ==============  ========  ==================
Reserves, met1 to met4                      Tightest gcell  Overflow  pclk insertion, skew
==========================================  ==============  ========  ==================
0.20, 0.20, 0.15, 0.10                      101%            0         3.789, 0.563
0.20, 0.25, 0.20, 0.15                      97%             1 track   3.208, 0.232
0.20, 0.20, 0.20, 0.15                      100%            0         3.318, 0.392
==========================================  ==============  ========  ==================

met2 at 0.25 left one track over on met2 itself, so the grade keeps met2
at 0.20 and the upper layers at 0.20 and 0.15: no overflow, and every
gcell at or below 100%. Like release 1.0's 99%, this leaves no margin, and
every later change of the grade is judged again at global route.

The insertion delay moved between 3.07 and 3.79 ns over these runs with no
change to the tree's options. In the 3.789 ns run the window branch came
out of routing 0.36 ns after the trim's target, and the trim cannot speed
a branch up. The grade's layout is the one whose clock report passes, and
its 0.18 ns margin under 3.5 ns is smaller than that spread (design review,
DR-35).

Port buffers
------------

The grade's flow holds the buffer on every signal port's net through the
timing repair after the clock tree (``FEX_KEEP_PORT_BUFFERS``, 256 buffers
in each grade layout), and sign-off's port-buffer item passes on it. The
compact derivative's attempt E had lost ``sclk_rst_n``'s only buffer in
that repair. To show the hold on a case that loses a buffer without it,
attempt E was rebuilt without the hold in a clean clone, with the first
SRAM row gap widened by 49 um (``FEX_ROW_GAPS`` 149 and 100, and 149 and
51, since the record does not give the second gap). Neither rebuild lost
the buffer: ``sclk_rst_n`` drove ``input304`` in the first and a repair
buffer in the second, and their tightest gcells, 97% and 98%, show that
neither is attempt E (95%). So the hold is shown only by its count and
by sign-off on the grade, not on a failing case.

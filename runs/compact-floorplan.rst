Compact derivative: floorplan
=============================

The compact derivative builds the release 1.1 sources in a die of
128 x 64 pitches (3,481.6 x 1,740.8 um), the outline that a 55% starting
utilization gives to their netlist (the specification, Floorplan,
Compact derivative). Synthesis of the patched copy gives 32,504 standard
cells, and 3,226,743 um2 with the ten SRAMs, the same netlist as ECO 1's, so the
starting utilization is 55.2% of the 5,840,781 um2 core.

The arrangement of attempt A was fixed before its run: the pipeline array
of release 1.0 with its rows R0, MX, R0, 60 um from the west core edge,
and the derandomizer array moved to the south-east, its rows (MX, R0)
level with the two lower pipeline rows. The specification's subsection
was written after attempt A, and describes attempt B. Every attempt ran
the whole flow, which takes about 90 s on 8 threads here, and was judged
at placement and global route. Routing and the sign-off groups slack,
electrical and clocks ran on each too.

Attempt A: the release 1.0 pipeline rows
----------------------------------------

Placement met the pclk paths with +0.704 ns on estimated wires, and the
stock-reserve congestion estimate ended with no overflow and its
tightest gcell at 99%. Global routing with the flow's reserves also ended
with no overflow, after four extra rounds, but its tightest gcell, at
(1,490.4 to 1,518.0, 1,380.0 to 1,407.6) um, was filled to 104% of what
detailed routing can use (the router's own words are in the tools
README, section Log excerpts of the compact floorplan).

The gcell straddles the east edge of ``u_pipe_ram_5`` (x = 1,506.96 um),
at mid-height of the top pipeline row, in the centre column's north part
where engines 1 and 2 sit (``runs/figures/compact-A-congestion.png``).
The wires through it are local wiring of engine 2 and through-wires on
met2 and met4. Tracing the through-wires back through their buffers
gives the read data of the top pipeline row::

  net2266 from u_pipe_ram_4.u_macro/dout1[3] to _50955_ _42489_
  net2349 from u_pipe_ram_4.u_macro/dout1[26] to _50973_ _42500_
  net2411 from u_pipe_ram_5.u_macro/dout1[14] to _50988_ _42509_

Upright, the top row puts its read pins on its north side. Its 64 read
bits leave the array there, turn east into the centre column and run
400 um down its west edge, past the engines, to the staging registers at
y = 500 um. The rest of the layout was sound: the routed block had no
antenna fault, the clock report passed (pclk 2.971 ns,
skew 0.248 ns, every gate at level 2, 96.0% gated), and sign-off's
slack, electrical and clocks groups passed with +0.743 ns of setup and
+0.056 ns of hold.

Attempt B: the top pipeline row mirrored
----------------------------------------

The arrangement changes, not the settings: the top pipeline row is
mirrored like the middle one (rows R0, MX, MX), so its read pins open
into the channel between the middle and top rows. That channel meets the
centre column 400 um above the staging registers, and the read bus no
longer passes the engines. The channel now carries the middle row's
write data (sclk) beside the top row's read data (pclk), 150 signals in
108.4 um, and the top row's write data take the band above the array,
which had carried its read data before.

The tightest gcell moved to where the plan expected it, the west edge of
the centre column at the mouth of the first pipeline channel, and fell
to 99%, at (1,504.2 to 1,531.8, 469.2 to 496.8) um
(``doc/figures/compact/congestion.png`` as committed in 2ff373a is the
global route of attempt B, and ``doc/figures/compact/placed.png`` of the
same commit its placement).

==============================  ==============  ==============
Figure                          A               B
==============================  ==============  ==============
pclk setup at placement (ns)    +0.704          +0.681
Tightest gcell, estimate        99%             95%
Global-route overflow           0 (4 rounds)    0 (3 rounds)
Tightest gcell, global route    104%            99%
Wire length, global route       3.709 m         3.691 m
pclk insertion, skew (ns)       2.971, 0.248    2.847, 0.216
sclk insertion, skew (ns)       2.454, 0.198    2.332, 0.176
lclk insertion, skew (ns)       1.531, 0.022    1.477, 0.032
==============================  ==============  ==============

The routed box of the busiest region (the centre column from y = 230 to
860 um, 471.5 x 630 um) uses 12, 21, 16 and 15% of the met1 to met4
tracks, against the 15, 25, 21 and 20% that the plan estimated from
release 1.0.

Attempts C to E: the review's alternatives
------------------------------------------

The review of the plan (design review, DR-30 to DR-32) proposed two
changes, and each was laid out on B:

* C: the derandomizer's bottom row upright (rows R0, R0), which brings its
  read clocks 416 um nearer the gates and its read data into the channel
  between the rows, 416 um nearer the engines. Its write data take the
  south band instead.
* D: C with the first channel widened. The next row position whose SRAM
  top edge lies 0.8 to 1.5 um above a 6.9 um multiple is 49 um up, so the
  first channel becomes 135.6 um and the second pipeline channel and the
  north band lose 49 um. A step of one 6.9 um period, which the review
  proposed, falls between placement rows.
* E: B with the first channel widened as in D.

==============================  ==============  ==============  ==============
Figure                          C               D               E
==============================  ==============  ==============  ==============
Global-route overflow           1 track         0               0
Tightest gcell, global route    97%             92%             95%
Wire length, global route       3.682 m         3.707 m         3.700 m
pclk insertion, skew (ns)       3.347, 0.623    2.797, 0.615    2.882, 0.352
Window branch skew (ns)         0.571           0.476           0.352
==============================  ==============  ==============  ==============

C and D missed the 0.6 ns skew target inside the window branch, which the
branch trim cannot mend, since it delays whole branches. In D the write
clocks of the east derandomizer column came first (``u_derand_ram_1``
and ``_3`` ``clk0`` at 2.183 and 2.187 ns) and the top west pipeline
row's read clock last (``u_pipe_ram_4`` ``clk1`` at 2.658 ns). With the
bottom row upright the write clocks of one column lie 500 um apart, at
the south band and at the channel, and the tree builder gave the two
groups subtrees of different depth. C also ended global routing one
track over and put insertion at 3.347 ns.

E kept every clock target and left its tightest gcell at 95%, in the
north band, but sign-off's electrical check failed on it::

  fail port_buffers: 1 ports meet logic with no buffer or pad between: sclk_rst_n

In E's placement ``sclk_rst_n`` drove one repair buffer, and the timing
repair after the tree removed it, so the port met the synchronizer flops
directly. B keeps its port buffer (``input304``). Nothing in the flow
holds a port buffer through repair, and only sign-off sees its loss.
That is a weakness of the flow, listed in the release notes.

B stays the layout: of the five it is the only one that kept every gcell
at or below 100%, met every clock target and passed sign-off's slack,
electrical and clocks groups. Its tightest gcell at 99% has no margin, as in
release 1.0, so every later change of the compact layout is judged again
at global route.

Sign-off of attempt B
---------------------

The whole sign-off run of attempt B (``signoff run
signoff/conon_fex-compact.toml --record``, 8 threads, 29 minutes) ended::

  SIGNOFF PASS conon_fex-compact: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

It wrote the configuration's 15 figures to ``runs/signoff.csv``: setup
+0.744 ns (the accept FIFO's 2.0 ns crossing bound, as in release 1.0),
hold +0.070 ns at the fast corner, 501,455 um2 of cells, 2.82 m of wire,
119.3 mW, IR drop 0.039% on each rail, LVS matched on 374,516 instances,
236 DRC rules with no marker, die area 6,060,769 um2 against the goal of
6,060,770 um2. The SRAM timing and power rest on the kit's typical-only
view, so every timing, clock, power and IR figure is an estimate.

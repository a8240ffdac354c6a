Conon-FEX specification
=======================

Conon-FEX takes eight photomultiplier channels of two-gain 12-bit samples
on every bunch crossing, holds them for the trigger latency, and on each
accept turns a seven-crossing window into energy, time and quality per
channel. The read-out ASIC carries six copies, one for each eight channels
of a 48-channel module. The block is built flat, as one level
``conon_fex``, in sky130hd at the slow corner (ss, 1.60 V, 100 C), with
ten 512 x 32 SRAMs. The requirements estimate about 37,000 cells with the
planned two fit engines. Synthesis of release 1.0 gives 32,907 cells with
``ENGINES`` at 3, the top of its range (the SRAMs and clock gates
included), and trial synthesis gave 26,089 with two. The block comes in
under the estimate because 4,833 of its 7,664 registers load under an
enable and map to one enable flip-flop each, with no multiplexer in
front, and because each engine fits one channel at a time (about 6,800
cells an engine), with one coefficient lookup shared by the three.

What is seen at the ports and registers is defined in the interface note
(Conon-FEX interface). This document is the plan: data flow, units,
memories, clocks, fixed latency, resets, floorplan, power grid and scan,
with the sizes and margins derived. Figures measured on a layout name the
layout. Release 5.2 (commit 8484edb) laid every configuration out again,
with the SRAM inputs' antenna areas of section Memories; its sign-off
figures and clock reports are in the release 5.2 run record, section
Figures from sign-off, and the figures here measured on the release 5.1
layouts were not measured again on it.

Clocks and modes
----------------

======  ==========  =========  ==========================================
Clock   Frequency   Period     Use
======  ==========  =========  ==========================================
sclk    40.08 MHz   24.950 ns  sample and command ports, pipeline writes
pclk    85 MHz      11.764 ns  window read, fit, packing, configuration
lclk    80.16 MHz   12.475 ns  link words
======  ==========  =========  ==========================================

pclk comes from a local PLL and is asynchronous to both others. lclk is
locked to sclk, but no path joins them in this block. Setup uncertainty is
3% of each period (0.749, 0.353 and 0.375 ns) and hold uncertainty 50 ps.

The block has two modes. ``func`` is operation, with ``scan_en`` = 0.
``shift`` runs every clock port at 25 MHz with ``scan_en`` = 1, every
clock gate open through its test enable, every reset synchronizer output
held inactive and every SRAM chip select held inactive.

Data flow
---------

The west port delivers 192 sample bits and the command bytes on sclk.
``fex_sample_capture`` registers the samples at the port and writes one
row of the six pipeline SRAMs every crossing (each SRAM holds 32 of the
192 bits). ``fex_cmd_decoder`` registers the command port, keeps the bunch
and event counters and parses configuration packets. The register that
captures ``cmd_accept`` is the write of the accept FIFO.

On pclk, ``fex_window_reader`` pops an accept record and reads the
seven window rows from port 1 of the pipeline SRAMs into the 1,344-bit
staging register (7 rows x 192 bits). ``fex_gain_select`` accumulates the
saturation flags as rows arrive, then writes one 128-bit row per cycle
into the four derandomizer SRAMs: 96 sample bits of the chosen gains, 8
gain flags and 24 tag bits. ``fex_derandomizer`` keeps the write and read
pointers and the occupancy, raises the busy request, and reads each
window's rows into the fit engines' input buffers.

Three fit engines (``ENGINES`` = 3; the requirements planned two and
accept one to three) each take the channels c with c mod 3 equal to their
index, so engines 0 and 1 take three channels and engine 2 takes two.
An engine subtracts the pedestal, applies the seven-tap weights of the
chosen gain and finishes one channel every 8 cycles. The engines start
together on every window and step their taps together, so
``fex_config_regs`` serves them one coefficient lookup: each cycle it
selects the current tap's weights of both gains, indexed by engine 0's
tap, and each engine takes the gain of its channel. ``fex_packer``
zero-suppresses the results, builds the fragment and the status records,
and writes the fragment FIFO, which ``fex_link_out`` reads on lclk. From
release 1.1 the packer also marks, in the trailer, every fragment whose
fit or zero suppression ran across a coefficient write (interface note,
Coefficient writes). It keeps one open flag and one write flag for each
of its two window slots, set from ``coefficient_write`` of
``fex_config_regs``.

Units
-----

=====================  =====  ===============  ==============================================
Unit                   Clock  pclk region      Job
=====================  =====  ===============  ==============================================
fex_sample_capture     sclk                    port registers, pipeline writes, write row,
                                               fill counter
fex_cmd_decoder        sclk                    command port, counters, packets, accept
                                               record, lost-request flag, drop count
fex_async_fifo (x3)    two                     accept records (depth 4), configuration
                                               requests (depth 4), fragment words (depth 16)
fex_window_reader      pclk   ungated control  pop, read address, row counter, stale test,
                              window datapath  staging register
fex_gain_select        pclk   window           saturation flags, derandomizer write rows
fex_derandomizer       pclk   ungated          pointers, occupancy, busy, read schedule
fex_fit_engine         pclk   engine k         pedestal, filters, divider, chi-square
fex_packer             pclk   packer           zero suppression, fragments, status records
fex_config_regs        pclk   config           registers, pending read
fex_clock_control      pclk   ungated          enable registers, regional gates
fex_link_out           lclk                    fragment FIFO read, east port register,
                                               abort trailer
=====================  =====  ===============  ==============================================

SRAMs, clock gates, synchronizers and reset synchronizers sit behind the
wrappers ``fex_sram_512x32``, ``fex_clock_gate``, ``fex_sync`` and
``fex_reset_sync``.

Memories
--------

============  =====  ===========================================  ==================================
Group         Count  Port 0 (read-write)                          Port 1 (read)
============  =====  ===========================================  ==================================
Pipeline      6      written on sclk every crossing               read on pclk, window rows
Derandomizer  4      written on pclk, one window row per cycle    read on pclk, rows for the engines
============  =====  ===========================================  ==================================

All ten are ``sky130_sram_2kbyte_1rw1r_32x512_8``. The pipeline holds 512
crossings (12.8 us) of 192 bits. The derandomizer holds 73 windows of 7
rows of 128 bits (511 of its 512 rows); window w occupies rows 7w to
7w+6.

The SRAMs have a typical Liberty view only. We derate them by 10% and
treat every figure that rests on them as an estimate. They capture their
inputs at the rising edge and give read data after the falling edge
(about 0.4 ns in the typical view). Their chip selects are held inactive
while ``scan_en`` is 1, and a pipeline SRAM is not written during an sclk
reset.

The kit's LEF of the SRAM has no antenna figures, and the antenna checks
of the flow and of sign-off read a macro's gate areas but none of the
metal inside it. That metal counts against the rule all the same: on
``clk0`` the macro's own met3 behind the pin takes 56% of the 400 allowed.
The flow and sign-off therefore read a copy of the LEF
(``flow/sram_views.sh``) in which each input pin states the gate area
that leaves the top level's wires only what the macro's metal does not
already take, with a tenth of the rule kept back for the difference
between a checker's wire areas and the drawn ones::

  stated area = gate area x 0.9 - own area / allowed ratio

The gate area is summed as W x L over the first transistors on the pin's
net in the macro's SPICE netlist in the kit. ``scripts/sram_antenna.py``
extracts the macro's GDS, measures the side area of the metal joined to
each pin on the pin's layer and each layer above it while that layer is
etched, takes the layer whose own area comes closest to its ratio with no
diode, and checks that the gate area on the pin's net in the GDS equals
the SPICE sum (it does on every input). A check of the top level's wires
against the stated area within the rule then keeps the pin's whole net,
the macro's part included, within 90% of it. A larger stated area would
hide antenna violations on the nets into the SRAMs.

==========================================  ====  ==========================  =========  ================  ============
Pins                                        Bits  First devices               Gate area  Own metal, share  Stated area
                                                                              (um2)      of the rule       (um2)
==========================================  ====  ==========================  =========  ================  ============
``clk0``                                    1     clock buffer's inverter     0.222      met3, 56.5%       0.0744
``clk1``                                    1     clock buffer's inverter     0.222      met4, 38.1%       0.1153
``csb0``, ``csb1``, ``web0``                1     input flop, D               0.600      met3, 10.0-10.5%  0.4771-0.4798
``wmask0``                                  4     input flop, D               0.600      met4, 10.0%       0.4799
``addr0``                                   9     input flop, D               0.600      met3 or met4,     0.2541-0.4799
                                                                                         10.0-47.7%
``addr1``                                   9     input flop, D               0.600      met3 or met4,     0.2650-0.4772
                                                                                         10.5-45.8%
``din0``                                    32    input flop, D               0.600      met4, 10.0%       0.4799
==========================================  ====  ==========================  =========  ================  ============

Pipeline row and fill counter
-----------------------------

The samples of crossing n are registered at the port at sclk edge n and
written at edge n+1 into row w(n), the write row, which counts up by one
every crossing and wraps at 512. An sclk reset alone stops the write row,
and the first crossing after it goes to the row after the last one
written, so a window whose record left the accept FIFO before the reset
is never overwritten while it is read. The row is 0 only after the sclk
and pclk resets have been low together, as at power-up. The fill counter
f(n) is the number of crossings before crossing n since the sclk reset,
saturating at 511.

The accept record holds the event number (24 bits), the bunch number (12),
the write row w(m) of the accept's crossing (9), the fill count f(m) (9)
and the number of accepts dropped on the sclk side since the previous
record (8, saturating), 62 bits in all.

Window reader and the offset range
----------------------------------

The reader pops a record as soon as the accept FIFO shows one and at
least 7 edges have passed since the previous pop. The record is dropped
and counted when the run enable is off or the derandomizer is full;
otherwise its window is started. Rows w(m) - OFFSET + k, k = 0 .. 6,
are read one per cycle. A window is stale when f(m) < OFFSET: it reaches a
row not written since the sclk reset, so its samples are forced to zero,
the stale flag is set, and no unknown from an SRAM leaves the block.

The offset must keep the read away from the write on both sides:

* The last row of the window is crossing m - OFFSET + 6, written at sclk
  edge m - OFFSET + 7. The first read can come as early as the third pclk
  edge after sclk edge m. With OFFSET >= 7 the last row is written at edge
  m at the latest, a whole write cycle ahead of the read.
* The first row, crossing m - OFFSET, is overwritten at sclk edge
  m - OFFSET + 513. The last read of a window that waits behind three
  queued records (accepts closer than the specified four crossings) comes
  at most 12 + 3 x 7 = 33 pclk edges, 15.6 sclk cycles, after edge m.
  OFFSET <= 480 keeps 17 crossings of margin.

The register clamps writes to 7 .. 480. The reset value 100 (2.5 us) is
inside the range.

Fixed latency
-------------

Counted in pclk edges after the sclk edge that registers ``cmd_accept``,
worst case:

======================================================  =======
Step                                                    Edge
======================================================  =======
Gray write pointer through the two synchronizer stages  3
read address (row minus offset) registered, record      4
popped
SRAM latches row 0, data after the falling edge         5
row 0 in staging, row 6 six edges later                 6 to 12
======================================================  =======

The requirement is 14. The pointer's path into its first synchronizer
stage is bounded by set_max_delay to 2 ns, so it cannot cost an edge, and
no stage may be added to this path. The edge that captures the accept
also writes the record and the Gray write pointer (one register group), so
the record is not a cycle later, and the reader's record, read address and
row counter are ungated so that the pop does not wait for the window gate.

Accepts at least four crossings apart are at least 8.5 pclk cycles apart,
so windows start at least 7 edges apart after synchronization. Row k of
the next window then lands in staging no earlier than the edge at which row
k of the current window is copied into the derandomizer write register, so
the staging register needs no second copy. The window's gain flags and
record fields do need one: the next pop (from edge 11) and its first row
(edge 13) come while the current window's rows are still written (edges 13
to 19). They are copied into write-side registers when row 0 is copied.

Throughput
----------

With three engines the busiest does three channels of 8 cycles, 24
cycles per window, against the requirement of one accept per 32 pclk
cycles (2.66 MHz sustained, against a 1 MHz average). Two engines would
take exactly the 32 cycles of the limit. The trial synthesis of both
counts gave 26,089 cells with two and 32,916 with three, the nearer to
the planned size, with 8 cycles to spare. The testbench's sustained
workload measures 24 cycles per accept. The
engine schedule has no bubble: the next window's rows are read into each
engine's input buffer during its last channel, and the chi-square is
computed in one pass from the sums of y squared and y times the pulse
shape, so no sample is needed after its own cycle. One engine would take
64 cycles. A fragment has at most 19 words; at 80.16 MHz the link takes
them in 237 ns, within the 282 ns of a window (24 pclk cycles).

Busy and the derandomizer
-------------------------

A window counts in the occupancy from its pop until the engines have read
its seventh row. The busy request is set when the run enable is off or the
occupancy exceeds BUSY_DEPTH (reset 64 of 73). The nine windows left above
the default depth cover the accepts in flight while ``busy`` crosses to
sclk (two sclk edges of synchronizer and the output register, then the
trigger system's reaction) with room to spare. An accept whose record is
popped while 73 windows are held is dropped and counted.

Backpressure on ``frg_ready`` fills the fragment FIFO, stalls the packer
and the engines, fills the derandomizer and ends in ``busy``.

Configuration requests never wait for the link. Each request is popped as
soon as it arrives and writes are applied at once. A read captures the
register's value at the pop and waits in the single pending register for
the packer's next fragment boundary.

Crossings
---------

Every crossing goes through ``fex_async_fifo`` or ``fex_sync``: accept
records and configuration requests (sclk to pclk), the busy request as a
level (pclk to sclk), fragment words (pclk to lclk). The pipeline SRAMs are
written on sclk and read on pclk; the offset range keeps the two ports on
different rows. There are no paths between sclk and lclk. Each crossing is
bounded in the SDC by set_max_delay -ignore_clock_latency with
set_false_path -hold; there are no clock groups.

FIFO stop and clear
~~~~~~~~~~~~~~~~~~~

A reset of one side must never change a pointer under the other side's
running synchronizer, and the clear must never reach the other side's
flops asynchronously. Each FIFO side therefore runs a request and
acknowledge handshake with the other, on flags in its own clock domain:

* ``request``: set asynchronously by its own domain's reset, cleared on
  its own clock once that reset has ended, ``acknowledge`` is 1 and
  ``closing`` is 0.
* the request line: ``request`` registered without reset and held low by
  ``closing``, so that the other side never sees a glitch or a short low.
* ``closing``: set when the request line falls after a handshake, cleared
  once ``acknowledge`` has fallen. It has no reset.
* ``stop``: the other side's request line through a two-flop
  synchronizer, with no reset.
* ``stopped``: ``stop`` delayed by one edge, which is the side's first
  clear edge.
* ``acknowledge``: the other side's ``stopped`` through a two-flop
  synchronizer, with no reset.

A side clears its pointer and its pointer synchronizer on its own clock in
every cycle in which ``stop`` is 1, or ``request`` and ``acknowledge`` are
1 and ``closing`` is 0. The side's user logic ignores the FIFO while
``request`` or ``stop`` is 1. The side in reset therefore holds its
pointer until the other side has stopped (the request is latched, so a
reset pulse of one cycle is still seen), then both clear, and neither
uses the FIFO again until the other has cleared. Pointers change only in
Gray steps while the other side's synchronizer is live, and the flags of
the side that is not in reset change only on its own clock.

Two details come from simulation with unrelated clocks and random phases:

* The acknowledge is taken from ``stopped`` rather than ``stop``. Taken
  from ``stop``, a fast side can be acknowledged within one period of a
  slow side and take up its pointer before the slow side has cleared.
* ``closing`` keeps an acknowledge left over from one handshake from being
  taken for the next, when a side is reset again just after a handshake.
  A reset in the cycle right after the handshake keeps the request line
  high, so the two resets merge into one handshake.

With the request line registered, the sclk side of the accept FIFO stops
within one pclk edge and two sclk edges of a pclk reset.

When a pclk reset stops the accept FIFO's sclk side, its records are
counted as dropped, and any accept until it restarts is dropped and
counted. An sclk reset clears the sclk side's count with the rest of that
side, so records queued at an sclk reset are lost and not counted. When
the configuration FIFO's sclk side stops with requests queued, or a
request meets it stopped, the lost-request flag is set. When the fragment
FIFO's pclk side stops, the packer drops the rest of the fragment, marks
the next header as resumed and, if the FIFO held words, sets the lost-read
bit.

The fragment FIFO's read side keeps two pointers. Words are popped into
the link's port register by one, and the other, which crosses to the
write side, advances only when a word from the FIFO is taken at the port.
The write side's level therefore counts the word on offer, and an lclk
reset that clears it sets the lost-read bit. The FIFO is full one word
earlier while the port holds a word.

The lclk side keeps its output register out of the pclk reset. An offered
word stays until taken; the side then sends the abort trailer if a
fragment is open (it has sent a header 0 and no trailer since).

Resets
------

Each domain's reset is asserted asynchronously and released through a
two-flop synchronizer in its own domain. What a reset of one domain alone
does is defined in the interface note (Resets).

The sclk state that must outlast an sclk reset alone, the lost-request
flag and the pipeline write row, takes a fourth synchronizer on sclk
whose input is low only while ``sclk_rst_n`` and ``pclk_rst_n`` are both
low. A pclk reset returns the registers to their defaults, so clearing
the flag then loses no warning. The command decoder's strobe and packet
state clear at the first sclk edge in reset rather than at the
assertion, so a request completed in the last cycle before an sclk reset
meets the stopped configuration FIFO in that cycle and sets the flag. The logic that uses a
crossing FIFO on the side that keeps running ignores it from its stop
until the clear has ended.

A pclk reset sets the busy request asynchronously, and the busy
synchronizer and the output register put ``busy`` at the port by the
fourth sclk edge after the assertion. It also raises the pclk-side request
of the accept FIFO, whose sclk side stops within one pclk edge and two
sclk edges. Accepts before the stop are counted as dropped when the stop
throws their records away, and accepts after it meet the stopped write
side and are counted there.

In shift mode ``scan_en`` holds every reset synchronizer output inactive.

Clocks and regional gating
--------------------------

pclk is one planned trunk. It enters at the north middle, where one
``clkbuf_16`` drives about 1,000 um of double-width met4 straight down
the centre column to the branch point near the middle of the die. There
the trunk splits into its first branches, one per regional gate: window
read and gain select, each engine, the packer and the configuration
registers, and one ungated branch through an always-enabled gate of the
same cell, so every branch has the same structure. The gates are
``sky130_fd_sc_hd__sdlclkp_4`` with their test enable on ``scan_en``,
placed by script at the branch point in one column. Each gate is thus at
level 2 from the port (the trunk buffer, then the gate), and the clock
report fails a layout in which any gate stands at another level.

Below each gate come the branch's balancing delay cells and then a
conventional subtree from the tree builder. A delay cell stands beside
the subtree's root and the gate drives the wire across, so a cell adds
its own delay whatever the distance. The branches are balanced twice:

* After the subtrees are built, from estimated wires, each branch gets
  delay cells until its latest sink lies within 0.10 ns of the latest
  regional branch. The ungated branch does not set this target, because
  in the clock closure runs its long wires made its estimate 0.2 to
  0.4 ns later than the routed figure.
* On the routed layout, from extracted wires, every branch, the ungated
  one included, gets delay cells until it lies within 0.10 ns of the
  latest of all seven. The new cells touch only the nets beside the gates
  and are routed incrementally.

The smallest delay cell adds about 0.15 ns at the slow corner, which sets
the 0.10 ns tolerance. The balancing adds nothing to the latest branch,
which sets the insertion delay. The tree builder is told not to delay one
subtree for another, since on the first routed block that waiting had
added 0.5 ns to two subtrees (the clock closure run record).

Each enable is a flop on the ungated branch, placed beside its gate, and
registered one cycle before its region's first edge from the derandomizer
pointers, the accept FIFO state, the configuration FIFO and engine state.
Its setup path runs from a leaf of the ungated branch back to a gate that
sees only the trunk, so it loses the whole subtree delay, about 2.5 ns of
the 11.764 ns period. The routed block keeps 7.7 ns of setup slack on
every enable.

The pipeline SRAM read clocks and the derandomizer write clocks sit in the
window region. The derandomizer read clocks and all control flops sit on
the ungated branch. In the built block the regions hold 96% of the pclk
flops, above the 85% target (release 1.0; release 1.1 adds four flops to
the packer branch):

========================  =====  ====================================
Branch                    Flops  SRAM clock pins
========================  =====  ====================================
window and gain select    1,590  6 pipeline read, 4 derandomizer write
engine 0                  920
engine 1                  920
engine 2                  835
packer                    1,419
configuration             929
ungated                   279    4 derandomizer read
========================  =====  ====================================

Clock budgets at the slow corner with 5% OCV: insertion delay at most
3.5 ns per clock, SRAM clock pins included, and skew at most 0.6 ns within
each domain across all regions. In the layout of release 1.0 (commit
b36a96b) the trunk buffer and its wire take about 0.53 ns to the gates, a
gate about 0.45 ns, and a subtree over the centre column 1.6 to 2.1 ns,
so the latest pclk sink comes at about 3.1 ns, and we aim at 3.2 ns. The
farthest pclk sinks are the derandomizer read clocks on the ungated
branch, up to x = 3,708 um and 3.2 mm from the port. The pipeline SRAM
read clocks on the window branch lie up to 1.2 mm west of the branch
point. sclk and lclk get conventional trees from the same north-middle
entry. The far sclk sinks are about 3.6 mm away, so the
first two levels of the sclk tree get the trunk's double width and
spacing.

100 MHz grade
~~~~~~~~~~~~~

``conon_fex-fast`` is the same block with pclk at 100 MHz (10.000 ns,
setup uncertainty 0.300 ns) in func mode. sclk, lclk and the shift mode
are unchanged, and so are release 1.0's outline, pins, straps and SRAM
arrangement, so the top level can take either grade in the same place.
The function at the ports is release 1.1's.

We measured before planning. The release 1.1 sources were synthesized
again with pclk at 10.000 ns and laid out in release 1.0's floorplan with
release 1.0's flow, scan, gates, OCV and uncertainty (the grade's trial
run record). Synthesis at the shorter period restructures the engines'
arithmetic, and the trial needs no register anywhere:

=========================================  ==============  ==============
Figure (slow corner)                       1.1 at 85 MHz   trial, 100 MHz
=========================================  ==============  ==============
Standard cells after synthesis             32,504          34,538
pclk setup at placement, ideal clocks      not recorded    +0.471
Worst setup, routed, sign-off              +0.754          +0.690
Worst engine path, logic and wire          9.3 to 9.5      7.7 to 7.9
Engine 2 ``y[0]`` to ``energy_low[22]``    +0.765          +1.102
Worst SRAM read path                       +2.373          +1.423
Worst clock-gating setup                   +7.745          +5.565
Worst synchronizer settling slack          +9.875          +8.217
pclk insertion, skew                       3.097, 0.267    3.559, 0.408
Hold, sign-off                             +0.059          +0.021
=========================================  ==============  ==============

The 85 MHz column is the release 1.1 layout of commit 2702356. The
routed figures, sign-off's aside, come from the final extraction of each
layout. The engine 2 path that the 85 MHz record names, +0.896 ns at
sign-off there, was expected at about -0.8 ns by scaling the period. In
the trial it has about 20 cells in place of 31 and +1.102 ns. The longest logic
left is the engines' step and slice arithmetic, 7.7 to 7.9 ns of cells
and wire, within the 10 ns period less the uncertainty, the flop's setup
and the clock's arrival, so no path's logic depth calls for a register.
Every unit keeps positive slack at placement and after routing (window
reader and staging +0.74, gain select +1.42, derandomizer +1.50, packer
+1.17, fragment FIFO write side +1.71 ns in the routed trial).

What binds is the clock tree. The trial's pclk insertion came to
3.559 ns, over the 3.5 ns target, on the configuration and engine 0 and 1
branches. The tree builder gave the ungated branch, whose 283 sinks are
spread over 1.7 x 1.3 mm, 38 leaf clusters and 9 levels, 2.44 ns below its
gate by the estimate after the tree (release 1.0: 1.87 ns). Routed, that
branch's latest sink set the trim's target, and the trim delayed every
regional branch to it, so the branches that came out last were regional
ones. The grade therefore changes the flow and the constraints, not the
RTL:

* Its own functional constraints, generated from release 1.0's: pclk at
  10.000 ns with 0.300 ns of setup uncertainty, the one-period bound on
  the pclk-read FIFO storage at 10.000 ns, and the configuration FIFO's
  write pointer bound at 2.0 ns like the accept pointer (the design
  review, DR-33). Synthesis reads them, so the netlist is built for 10 ns.
* Sink clusters of up to 400 um in the tree builder. After the tree, the
  ungated branch of the grade has 24 leaves and 8 levels, 2.16 ns below
  its gate by the same estimate. The grade's clock report decides the
  result (pclk insertion 3.161 ns, skew 0.324 ns, the engine 0 branch the
  latest), and every rebuild is judged on its own report.
* More of each layer kept back in global routing (FEX_ROUTING_RESERVES),
  which the grade's layout record derives.
* The timing repair after the tree holds every signal port's buffer, so
  that it cannot leave a port without one.

Since the RTL is release 1.1's, the window latency (11 pclk edges
measured, 14 allowed), the engines' 8 cycles a channel, the accept
interval (24 cycles measured, 32 allowed), the flops, the gated share
(96.0%) and the eight scan chains (696, 76, 1,150 x 5 and 1,146 flops)
stay as they are. The bench measures the same latency and interval with
pclk at 10.000 ns as at 11.764 ns. Synthesis for 10 ns adds 2,034
standard cells in the trial and 1,904 in the grade (34,689 cells of
388,357 um2, 5,339 um2 or 1.4% more), which leaves the starting
utilization at 43.6%.

The faster clock shortens four margins:

* Each enable loses the ungated branch's delay below the trunk, about
  2.5 ns, and keeps at least 6.06 ns of clock-gating setup slack in the
  routed grade (7.75 ns in the release 1.1 layout of the table).
* The SRAM read data leave after the falling edge and are captured at the
  next rising edge, so the read path has half a period, 0.88 ns less than
  at 85 MHz. Its worst slack falls from 2.37 ns in the release 1.1
  layout of the table to 1.68 ns in the grade. This path rests on the
  typical-only view, so the grade tolerates an SRAM clock to output of
  about 2.1 ns at the slow corner (2.8 ns at 85 MHz). No RTL change
  recovers it within the 14-edge latency, since reading every second
  cycle would put the last row in staging at edge 18. It stays a risk of
  the grade until the macro has a slow-corner view.
* A pclk synchronizer's first stage has at least 8.2 ns to settle beyond
  the second stage's setup, against 9.9 ns in the release 1.1 layout of
  the table. The kit's views give no resolution time constant, so the
  failure rate is not computed.
* Accepts at least four crossings apart are at least 9.98 pclk cycles
  apart, so windows start at least 8 edges apart after synchronization
  (7 at 85 MHz), and the staging argument of the fixed-latency section
  holds with more room. The busiest engine finishes a window every
  24 cycles, 240 ns. The link needs 237 ns for the longest fragment
  (19 words at 80.16 MHz), or 249.5 ns when a status record follows it, so
  with a read pending at every boundary the sustained interval is set by
  the link, at 25 cycles. That is within the 32-cycle limit (320 ns). The
  packer then waits for a window slot with ``frg_ready`` held at 1, so
  the engines' start F comes later than max(stamp + 18, F_previous + 24),
  and the coefficient-write bit can be checked exactly only where the
  link keeps up, without a status record after every fragment.

The configuration write pointer had a 5.0 ns bound, which at 85 MHz left
5.5 ns before the third pclk edge after the request. At 100 MHz that
margin falls to 0.2 to 0.5 ns, and a layout with sclk insertion near its
target could apply a configuration write at the eighth pclk edge rather
than the sixth or seventh that the interface gives. The grade bounds the
pointer at 2.0 ns, which leaves 2.3 ns even at the sclk insertion target.

Hold at the fast corner is thin: +0.021 ns in the trial and +0.053 ns in
the grade's layout, from engine 2's ``energy_out[13]`` to a packer flop's
scan input. The flow keeps its 0.1 ns hold repair margin, and sign-off
judges each layout.

Floorplan
---------

The outline is a 2:1 rectangle. The ten SRAMs are 683.1 x 416.54 um
(2.845 mm2), and synthesis is estimated at 0.45 mm2 of cells, so a
starting utilization of 44% gives a core of about 7.5 mm2. The die sides
are multiples of 27.2 um so that the met5 straps line up with the
top-level grid: 3,916.8 x 1,958.4 um (144 x 72 pitches). Inside a 20 um
margin the core is about 3,876 x 1,915 um.
At RTL freeze the outline is derived again from synthesis with three
engines: 386,646 um2 of cells plus the SRAMs gives 3,232,031 um2, which at
44% needs a core of 7.35 mm2. A 2:1 core of that area is 3,833 x 1,917 um,
or a die of 3,873 x 1,957 um with the margin. The 2:1 dies on the 27.2 um
grid nearest to it are 142 x 71 pitches (3,862.4 x 1,931.2 um, 44.7%)
and 144 x 72 pitches (3,916.8 x 1,958.4 um, 43.5% on the rows that fit
inside the margin). The second is nearer to 44% and is the outline. The
rows sit on the 2.72 um grid from the die origin, so the core holds 704
rows (20.24 to 3,896.66 by 21.76 to 1,936.64 um).

Coordinates are in the core, in um, from its south-west corner. The
table gives where the units sit in the routed block: ``make unit-regions``
prints, for each unit, the box that holds 90% of its registers, and the
table follows it. Cells at a region's edge may lie a little outside it.

==================  ================  ==============  =================================================
Region              x                 y               Contents
==================  ================  ==============  =================================================
West margin         0 to 120          all             sample and command port registers, west pins
Pipeline array      120 to 1,547      60 to 1,510     2 columns x 3 rows, 60 um between columns,
                                                      100 um between rows
Centre column       1,547 to 2,290    below 1,250     regional gates at the branch point (about 950),
                                                      read side of the accept FIFO, command decoder,
                                                      window reader, staging, gain select,
                                                      derandomizer control, engine 1
Centre column       1,450 to 2,400    above 1,250     configuration registers, read side of the
                                                      configuration FIFO, ``busy`` register, engines
                                                      0 and 2 (engine 2 also over the pipeline array's
                                                      north side), clock entry and trunk buffer at the
                                                      north edge
Derandomizer array  2,290 to 3,717    460 to 1,415    2 columns x 2 rows, 120 um between rows
North band          2,400 to 3,200    above 1,440     packer, fragment FIFO, lclk logic and the east
                                                      port registers
East strip          3,717 to 3,877    480 to 1,450    east pins
==================  ================  ==============  =================================================

The plan had the engines beside the derandomizer rows' read sides and the
packer and configuration registers in the east strip. The layouts put
them where the table gives, and the table follows, for reasons the runs
showed:

* Every engine reads rows from all four derandomizer SRAMs and its
  weights from the one coefficient lookup of the configuration registers,
  so no engine belongs beside one derandomizer row. Timing-driven
  placement keeps them between gain select and the configuration
  registers.
* Fences for the engines beside the derandomizer rows cost 0.52 ns of
  pclk slack and left 192 tracks over in the trial placement. A second
  try in the congestion closure runs left 7,452 tracks over, because the
  flat netlist names only registers by unit, so the fences held the
  registers away from their logic.
* The east strip holds 0.15 mm2, less than the packer and the
  configuration registers need at the placement density of 0.40.

The SRAMs stay unrotated, so their met4 supply rings run north-south and
every met5 strap that crosses one picks it up. Every SRAM keeps a channel
on all four sides, since every side has pins. In the pipeline array the
bottom row is upright (write data on the south edge, read data on the
north), the middle row mirrored and the top row upright again, so the
channel between the bottom and middle rows carries the read data buses
(pclk) and the one between the middle and top rows the write data buses
(sclk). The two clocks still meet in every channel, because the read
address has pins on the north, east and south edges; each read address
is routed as one bus over three sides. In the derandomizer array the two
rows face their write pins into the channel between them, fed from gain
select to the west, and their read pins out to the north and south, from
where the read data run west to the engines.

Compact derivative
~~~~~~~~~~~~~~~~~~

``conon_fex-compact`` is the release 1.1 block (the 1.0 RTL with ECO 1)
in the outline that a 55% starting utilization gives. Its function,
clocks, modes, ports, port budgets, scan chains and targets are those of
the block, and only the floorplan, the pin positions and the trunk's
lengths change.

Synthesis of the release 1.1 sources of commit 2702356 gives 32,504
standard cells of 381,358 um2, which with the ten SRAMs is 3,226,743
um2. At 55% that needs a core of 5.87 mm2, a 2:1 core of 3,425 x 1,713
um, or a die of 3,465 x 1,753 um with the 20 um margin. The 2:1 die on
the 27.2 um grid nearest to it is 128 x 64 pitches, 3,481.6 x 1,740.8 um
(6,060,769 um2). Its core holds 624 rows of 7,481 sites (20.24 to
3,461.50 by 21.76 to 1,719.04 um, 5,840,781 um2), so the starting
utilization is 55.2%. The neighbours on the grid, 126 x 63 and 130 x 65
pitches, give 57.1% and 53.5%.

The four SRAM columns and their two 60 um gaps take 2,852 um of the
3,441 um core width, so 589 um is left for the west margin, the centre
column and the east strip, against 1,024 um in release 1.0. We keep the
west-to-east data flow and the pipeline array of 1.0, and move the
derandomizer array to the south-east corner, level with the two lower
pipeline rows. The logic of the engines, the configuration registers and
the packer then gets one band of 718 um above the derandomizer array,
where release 1.0 had bands of 490 um on both sides of it and used only
the northern one. Coordinates are in the core, in um, from its
south-west corner:

==================  ==================  ==============  ===============================================
Region              x                   y               Contents
==================  ==================  ==============  ===============================================
West margin         0 to 60             all             sample and command port registers, west pins
Pipeline array      60.26 to 1,486.72   59.84 to        2 columns x 3 rows, rows R0, MX, MX from the
                                        1,504.54        south
North band, west    60 to 1,487         above 1,504.5   write pins of the top pipeline row
Centre column       1,486.72 to         all             trunk and gates at the branch point, window
                    1,958.22                            reader, staging, gain select, accept and
                                                        configuration FIFO read sides
Derandomizer array  1,958.22 to         59.84 to        2 columns x 2 rows, rows MX, R0 from the south
                    3,384.68            979.58
North band, east    1,958 to 3,385      above 979.6     engines, configuration registers, packer,
                                                        fragment FIFO, lclk logic
East strip          3,384.68 to         all             east pins, read controls of the east
                    3,441.26                            derandomizer column
==================  ==================  ==============  ===============================================

The rows sit where the router reaches stacked SRAM pins (each top edge
0.8 to 1.5 um above a multiple of 6.9 um), so the planned 100 um row gaps
become 86.7 um and 108.4 um. The SRAMs keep a 10 um halo, and soft
blockages cover every channel of each array. Each channel is sized from
the pins that open into it, against the horizontal tracks of met1 and
met3 (met2 and met4 in the column gaps) less the routing reserves:

==================================  =====  =================================================  =======  ======
Channel                             Width  Pins that open into it                             Signals  Tracks
==================================  =====  =================================================  =======  ======
Pipeline, rows 1 and 2 (pclk)       86.7   read data, read address and clock of four SRAMs    140      319
Pipeline, rows 2 and 3              108.4  write data of row 2 (sclk), read data of row 3     150      398
Derandomizer, rows 1 and 2          86.7   write data, mask and addresses of four SRAMs       160      319
South band                          59.8   pipeline row 1 write data, derandomizer row 1      150      220
                                           read data
Pipeline column gap                 60.3   read controls of the west column, write controls   48       170
                                           of the east column
Derandomizer column gap             60.3   the same controls (32), and the bottom row's read  96       170
                                           data on their way north to the engines (64)
==================================  =====  =================================================  =======  ======

The top pipeline row is mirrored like the middle one, so its read data
open into the second channel, which meets the centre column 400 um above
the staging registers. Upright, as in release 1.0, they left the array on
its north side and ran down the west edge of the centre column through
the engines (the compact floorplan run record, attempt A). The first
pipeline channel and the derandomizer channel lie at the same height, so
the 192 read bits enter the centre column beside their staging registers
and the 128-bit write path leaves it straight east into the derandomizer
channel. The derandomizer's bottom row is mirrored as in 1.0, so its read
data leave on its south side and reach the engines through the column
gap.

The busiest region is the centre column between y = 230 and 860 um,
which holds the 1,344-bit staging register, gain select and the window
reader. In the routed layout of release 1.0 (commit b36a96b) the box of
550 x 600 um that held the same logic used 13, 21, 18 and 17% of the met1
to met4 tracks. The compact column is 471.5 um wide, so if the logic
keeps its wire and only narrows, it uses about 15, 25, 21 and 20%,
against 80, 85, 90 and 90% of the tracks that the reserves (0.20, 0.15,
0.10, 0.10) leave. The averages therefore fit. The gcells that bind are
those that straddle an SRAM edge, where half the gcell is blocked: that
layout's tightest, at 99%, was such a gcell. We expect the compact block
to bind at the west edge of the centre column, at the mouth of the first
pipeline channel, where 140 signals enter. Most of them run on east into
the staging registers, but the read address of the east pipeline column
turns there, since it is routed as one bus over three sides, so that
mouth has no margin to spare: the layout of the floorplan run record's
attempt B puts it at 99%. The release 5.1 layout binds elsewhere, at
100% in the north band above the derandomizer array, among the
configuration registers and engine 0. The next row position on the SRAM
pin grid would widen the first channel from 86.7 to 135.6 um at the cost
of 49 um of the north band. It was tried (the floorplan run record,
attempt E) and is not taken, for the reasons given there.

The pins keep release 1.0's edges, layers and order, and their positions
and pitches are scaled by 128/144, the ratio of the outlines, by
``flow/pins.tcl``:

=======================  =====  ============================  =======
Ports                    Edge   From (um)                     Pitch
=======================  =====  ============================  =======
``smp_data``, valid      west   y = 79.9                      6.58
``cmd_*``, ``busy``      west   y = 1,386.9                   8.89
``frg_*``                east   y = 719.1                     8.89
clocks and resets        north  x = 1,687.5 (pclk 1,740.9)    17.8
``scan_*``               south  x = 1,598.7                   17.8
=======================  =====  ============================  =======

Positions snap to the routing tracks, so single pitches vary by a track.
The power grid script is that of the block: both die sides are whole
pitches of 27.2 um, so the met5 straps lie on the top-level grid as in
1.0. The static drop of release 1.0 was 0.04% at 120 mW with the same
strap pitch over a longer die, and the compact block draws the same
power, so we expect the same order, within the block's 1.5% share.

The pclk trunk keeps its structure: one ``clkbuf_16`` at the port drives
850 um of double-width met4 straight down to the branch point at the
middle of the die (x = 1,741, y = 862 to 879 um), where the seven gates
stand in one column at level 2. The branch point lies in the centre
column, about 120 um below the north band's logic and 380 um above the staging
registers. Each branch reaches its sinks over these distances from the
gates (Manhattan, farthest sink, release 1.0 against the compact layout
of the floorplan run record's attempt B):

==================  ==============  ==============  ===============================================
Branch              1.0 (um)        Compact (um)    Farthest sinks in the compact block
==================  ==============  ==============  ===============================================
window              1,708           1,404           pipeline read clocks of the lower west SRAM
engine 0, 1, 2      885 to 1,370    1,318 to 1,716  the engines' north-east corners
configuration       847             1,075           configuration registers, north band
packer              1,889           1,959           fragment FIFO write side, east end of the band
ungated             2,244           2,427           read clocks of the derandomizer's bottom row
==================  ==============  ==============  ===============================================

The pclk tree has 14 SRAM clock pins: ten on the window branch (the six
pipeline read clocks and the four derandomizer write clocks) and the
four derandomizer read clocks on the ungated branch. The window branch
is the one that the smaller outline shortens, because both arrays now
have its SRAM pins beside the centre column. The branch that reaches
furthest is the ungated one: the read clocks of the derandomizer's
bottom row lie at its south-east corners, 2.4 mm from the gates, 0.18 mm
further than in 1.0. The engines and the packer spread along the north
band and reach up to 0.35 mm further than in 1.0. Every branch is
balanced to the latest one, so shortening the window branch does not
lower the insertion delay, which the latest branch sets. In the release
5.1 layout that is the window branch itself (3.095 ns).

We aim at 3.0 ns, 0.1 ns below release 1.0's 3.094 ns, and the aim rests
on two figures. The trunk saves about 0.03 ns. The ungated branch drives
only 283 sinks and, in release 1.0, ended 0.03 ns before the latest
branch although it reached 0.35 mm further than the packer, so its
reach weighs less than its light load. The engine and packer subtrees
must then come in about 0.07 ns faster than in 1.0 for the aim to hold.
That is not shown before the tree is built, and the clock report of each
layout decides it. The alternative that shortens the ungated branch, the
derandomizer's bottom row upright (read clocks 416 um nearer, 2.0 mm
from the gates), was tried and missed the skew target (the floorplan run
record, attempts C and D). sclk and lclk keep conventional trees from the
same north-middle entry.

Power grid
----------

met1 follows the rows. met4 straps run north-south and met5 straps
east-west, 1.6 um wide, each net at a 27.2 um pitch. The met5 centre
lines of VDD lie at 27.2k um and those of VSS at 13.6 + 27.2k um from the
die origin, which is the top-level grid. The met5
straps are the block's supply pins, and the SRAM rings join them through
via4 where they cross. Signals route on met1 to met4.

The static limit is 3% per rail with 5 mW per SRAM at full activity. The
chip grid that feeds the met5 pins drops too, so we plan the block for at
most 1.5% and leave the rest to the top level (see the integration
notes). A first estimate of the met5 straps alone at 100 mW is about
0.5%.

Scan
----

Eight chains, stitched by location after the first global placement, never
cross a clock domain: one sclk chain, one lclk chain and six pclk chains.
No chain ends on a synchronizer's first stage. In shift mode every gate is
open through its test enable, and the shift SDC holds ``scan_en`` at 1 by
case analysis. The functional SDC leaves ``scan_en`` free in the flow, so
that shift paths get hold repair, and holds it at 0 at sign-off.
``scan_out`` is tied low in the RTL until the chains are stitched.

Spare cells
-----------

Release 1.0's base layers have no spare cells, so ECO 1 had to add 49
cells and take out fillers, which on silicon is a new set of base masks.
Revision B of the base (``conon_fex-spare``) is release 1.0's RTL,
constraints, outline, pins, pin order, straps, SRAM arrangement and trunk
plan, with clusters of spare cells over the core, so that a later fix
changes only metal and via layers.

Kinds and counts
~~~~~~~~~~~~~~~~

A fix in this block is most often a few gates of control logic, a flag
register, and the buffers and hold delays that the new nets need. Each
cluster therefore holds the kinds below. NAND2, NOR2 and inverters build
any function, the complex gates and the XOR save cells in decodes and
compares, and the multiplexer builds a selected flag or a held register.

==================  =============  =====  ==============================================
Kind                Cell           Count  Use
==================  =============  =====  ==============================================
scan flop, reset    sdfrtp_1       6      the block's own flop, so a used spare joins a
                                          chain and a reset
NAND2               nand2_1        12     any logic, the kind a mapping uses most
NOR2                nor2_1         8      any logic
inverter            inv_1          8      polarity, small fan-out
AOI21               a21oi_1        4      and-or terms in one cell
OAI21               o21ai_1        4      or-and terms in one cell
MUX2                mux2_1         2      selects, held values
XOR2                xor2_1         4      compares, parity, address decodes
buffer              buf_2          4      taps on existing nets, short new nets
buffer              buf_8          2      new nets of several hundred um
hold delay          dlygate4sd3_1  4      hold repair of new paths
antenna diode       diode_2        4      antenna repair of rerouted nets
tie                 conb_1         4      one per cluster row, holds the spares' inputs
==================  =============  =====  ==============================================

A cluster is 66 cells of 505.5 um2 in four rows. Nineteen clusters give
1,254 cells (1,178 spares and 76 ties) of 9,604 um2. Flops cannot be
built from other kinds, so each cluster carries six: after ECO 1 the
packer's two clusters keep 8 of their 12.

The block's registers are mostly the smallest scan flops, whose outputs
take about 0.0125 ns of slew for each fF. A new load 200 um from such a
register adds about 44 fF and took one from 0.34 to 0.89 ns against the
0.75 ns limit in the first trial of the metal-only ECO. A fix must
therefore tap a register's output with a buffer close by, which clusters
a few hundred um apart cannot give. Tap points fill that gap: a tie
cell, four buf_2 and one buf_8 (39 um2 in one row) in every 150 um
square, on a grid from the die origin, that holds five or more of
release 1.0's registers, 96 in all. On revision B's routed placement of
release 4.0 a register then has a tap point within 139 um in 99 cases of
100, counted along x and y as a route runs. Thirteen registers lie 287
to 744 um from the nearest tap, all of them read address and read base
bits of the derandomizer in the channels of its array. A fix that reads
one of them takes the derandomizer cluster's buf_8, about 985 um away,
and a second buffer halfway. Without a buffer near it,
``read_address[5]`` would drive 744 um of new wire at about 2.4 ns of
slew against the 0.75 ns limit.

With the tap points the spares are 1,658 cells and 172 ties of 13,328
um2, 3.4% of the 386,646 um2 of standard cells that synthesis of release
1.0 gave at RTL freeze. The usual range for spare cells is 1% to 5%. We
stay near the middle because most spares sit in the centre column, where
the cells are densest and the routing tightest. ECO 1, the only fix the
block has needed, takes 55 spare gates and flops (below) and, in the
release 5.1 layout, 38 spare buffers and diodes.

Sites
~~~~~

Each unit region gets clusters in proportion to its registers: the window
reader three, each engine, the configuration band, the packer, the
staging and gain select, and the west side (north and south) two, and the
derandomizer's control and the link side one. ``scripts/spare_plan.py``
cuts each region's registers in release 1.0's routed placement into that
many parts along
the longer side of their box, and puts each cluster at the point nearest
the median of its part where no gcell under the cluster or beside it is
above 90% in the congestion map of release 1.0 (the global route repeated
on its routed placement with the flow's layer reserves, usage over
capacity on all signal layers). A cluster keeps 12 um from every SRAM.
A tap point goes to the point nearest the centre of its square that
meets the same congestion rule and keeps clear of the clusters.
``make spare-plan`` writes the sites and tap points again and compares
them with ``flow/spare/clusters.tcl``, which the flow reads. Cluster
centres in um from the die origin:

==============  ========  ========  ===========  ==========================
Cluster         x         y         worst gcell  Region
==============  ========  ========  ===========  ==========================
west_south          56.1     486.9  63%          sample and command ports
west_north          55.7   1,256.6  73%          sample and command ports
window_0         1,756.7     462.4  87%          window reader, staging
window_1         1,720.9     674.6  90%          window reader, staging
window_2         1,630.7   1,049.9  87%          window reader, staging
write_path_0     1,941.2     674.6  83%          gain select, accept FIFO
write_path_1     1,922.3     843.2  80%          gain select, accept FIFO
derandomizer     2,247.6     925.0  86%          derandomizer control
engine_0_0       2,101.7     843.2  87%          engine 0
engine_0_1       1,703.8   1,759.8  87%          engine 0
engine_1_0       2,186.8     742.6  90%          engine 1
engine_1_1       1,933.8   1,158.7  70%          engine 1
engine_2_0       2,241.6   1,591.2  78%          engine 2
engine_2_1       2,237.0   1,803.4  80%          engine 2
config_0         1,802.7   1,436.2  87%          configuration registers
config_1         2,110.0   1,449.8  87%          configuration registers
packer_0         2,674.4   1,547.7  83%          packer
packer_1         2,616.0   1,762.6  87%          packer
link             3,024.0   1,585.8  87%          fragment FIFO, lclk side
==============  ========  ========  ===========  ==========================

Inert spares
~~~~~~~~~~~~

Every input of a spare is tied low at the conb_1 of its cluster row or
tap point, and every output is left open. A spare gate then holds one value and draws
only leakage. A spare flop has its clock, reset, scan enable, scan input
and data low, so it sits in reset with no clock. The spares are placed
after the power grid and before global placement (``flow/spare_cells.tcl``),
with status FIRM, so no placement, legalization or repair step moves
them. The gates, the tie cells and the tie nets are also dont_touch, so
no repair resizes, removes or buffers them. The flops are left free of
dont_touch, which would stop the tree builder, and nothing sizes a flop
that has no timing arc. Each tie cell keeps a free site on both sides,
since conb_1 beside some cells breaks npc.2. Every legalization pads
conb_1 by one site on each side, as it does for the flow's own ties, and
``make spare-check-spares`` fails on a logic cell beside a spare tie. Scan stitching skips every
``spare_*`` flop, so no chain passes through one, and no spare is on a
clock net. The clock report counts the pclk flops below the gates, so
the spare flops count in neither the pclk total nor the gated share until
a fix joins one to a leaf.

Spare cells in a fix
~~~~~~~~~~~~~~~~~~~~

A metal-only fix maps its logic onto these kinds, takes the nearest free
spare of each kind, lifts its inputs off the tie net and wires it. Used
flops join the nearest leaf net of their branch and the scan chain at the
nearest flop of the same clock. New nets are repaired for slew with the
spare buffers, for hold with the spare delay cells and for antennas with
the spare diodes, and then routed. No cell is added, removed, moved or
resized, and the fill stays as it is.

ECO 1 is the test of the plan. Mapped onto the spare kinds, its 27 gates
become 51 spare gates and its 4 flops 4 spare flops. A mark (n) in the
table is a spare whose output is the complement of the gate it replaces,
which the next row takes as it is. The distances were written before
revision B existed and run from the cluster centre to the mean position
of the registers that the gate reads or drives, in release 1.0's routed
placement. On revision B, the metal-only ECO's spare report
(``build/spare-eco1/reports/eco_spares.txt``, from
``make spare-eco1-layout``) gives each used spare with the distance to
the farthest pin it joins.

===============================  =====================  =============  ========
ECO 1 gate (cell)                Spares                 Cluster        Distance
===============================  =====================  =============  ========
high_zero (nor2)                 NOR2                   config_0       119 um
group_step (xor2)                XOR2                   config_0       119 um
table_address (and2)             NAND2 (n)              config_0       119 um
group_middle (xor2)              XOR2, inverter         config_0       119 um
group_same (xnor2)               none, group_step       config_0
                                 taken inverted
entry_used (nand3)               NAND2, inverter,       config_0       119 um
                                 NOR2 (n)
weight_address (and4b)           NOR2, NOR2, NAND2 (n)  config_0       119 um
low_zero (nor4)                  NOR2, NOR2, NAND2 (n)  config_0       119 um
threshold_address (and4b)        NAND2, NOR2, with the  config_0       119 um
                                 next row's AOI21
coefficient_address (or3)        NAND2, AOI21 (n)       config_0       119 um
coefficient_write (and3)         NAND2, NOR2            config_0       119 um
last_result_0 (and4)             NAND2, NAND2, NOR2     engine_2_0     188 um
last_result_1 (and4)             NAND2, NAND2, NOR2     engine_2_0     122 um
last_result_2 (and4)             NAND2, NAND2, NOR2     engine_2_0     249 um
last_result (or3)                NOR2, inverter, NAND2  packer_0       171 um
start_low_0 (or2b)               inverter, NAND2        packer_0       171 um
start_low_1 (nand2)              NAND2                  packer_0       171 um
close_low_0 (or2b)               inverter, NAND2        packer_0       203 um
close_low_1 (nand2)              NAND2                  packer_0       203 um
staying_0, staying_1 (nand2)     NAND2 each             packer_0       6 um
counting_0, counting_1 (nand2)   NAND2 each             packer_0       6 um
written_next_0 (a22o)            three NAND2            packer_0       6 um
written_next_1 (a22o)            three NAND2            packer_1       273 um
emit_written (mux2)              MUX2                   packer_0       6 um
trailer_bit (a21o or a21boi)     AOI21, inverter        link           160 um
slot_open, slot_written (4)      sdfrtp_1               packer_0       6 um
slew buffers, taps               buf_2 or buf_8         beside the
                                                        driver
antenna repair                   diode_2                nearest
                                                        cluster
===============================  =====================  =============  ========

On paper, ECO 1 takes 20 spares from config_0 (all 8 of its NOR2), 9
from engine_2_0, 21 from packer_0 (12 NAND2 of 12, 4 flops of 6), 3 from
packer_1 and 2 from link. The tightest kinds are the NAND2 of the
packer's clusters and the NOR2 of config_0, each with a second cluster
of the same region within 330 um. The long new nets are the window start
from the derandomizer's control to the packer (about 1,000 um), the
coefficient write from config_0 to packer_0 (about 980 um), the three
last-result terms (about 480 um) and the emitted slot's flag (about 390
um). Each is driven through the spare buffer nearest its driver, so the
fix takes at least six buffers. A net that a new gate reads more than
100 um from its pins is tapped by the free spare buffer nearest to it
(to the register, where a register drives it) wherever that cuts the new
stub by a quarter or more. A NAND2 can also be made from an AOI21 or
OAI21 with one input tied, but a flop cannot be made from anything else.

Power
-----

At the bench's workload the block draws 120.07 mW in release 1.1
(sign-off of release 4.0 on the layout of commit 2702356, typical
corner). The SRAMs take 74.0 mW, of which 50.0 mW is the 5 mW per SRAM
that sign-off adds to their own view, and the logic 46.1 mW: sequential
20.9, clock tree 10.8 and combinational 14.3 mW.
Revision C of the base (``conon_fex-lp``) must come down to 110.0 mW
with the release 1.1 function, so at least 10.1 mW has to go. The power
analysis run record gives the figures below, from release 1.1's and
revision B's sign-off power runs. All of them rest on the typical-only
SRAM view and are estimates.

Where the power goes
~~~~~~~~~~~~~~~~~~~~

Two things draw power at every pclk edge without doing work:

* Enable flops whose enable is low. Of the 4,833 enable flops, 4,062
  load in less than 10% of the cycles and draw 11.2 mW, most of it at
  their clock pins. Their outputs toggle under 1 MHz, while their data
  inputs follow the logic in front of them at 12 to 26 M toggles a
  second.
* SRAM clock edges without an access. The SRAM view charges 13.8 pJ per
  clock transition whatever the chip select is. The derandomizer read
  ports run on the ungated pclk (170 M transitions a second) and read
  in 23% of the cycles. The derandomizer write ports and the pipeline
  read ports run on the window clock, which is open in 33% of the cycles
  against 23% with an access. The pipeline write ports write at every
  crossing and have nothing to save.

Revision C: local clock gates
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each low-duty register group gets local clock gates below its regional
gate, and each SRAM port with idle edges gets one at its clock pin. The
gates are the regional gates' wrapper (``fex_clock_gate``, an
``sdlclkp_4``), so their test enable is on ``scan_en`` and every one is
forced open in shift exactly as the regional gates are. A gate's enable
is the very wire that enables its registers, and the registers keep
their enables. A gate held open therefore changes nothing at the ports,
and one held closed loses writes.

No gate drives more than 48 flops, so that one level of leaf buffers
serves it (see below). A staging row is therefore loaded in four
quarters, each behind a gate of its own on the row's condition, the
window fields and the stamp have gates of their own on the conditions
of rows 0 and 6, an engine's result registers are split between two
gates, and an accept FIFO word has a gate for each half.

==========================  =====  =====  ======  ===========  ======================  ========
Group                       Clock  Gates  Flops   Duty         Enable                  Saving
==========================  =====  =====  ======  ===========  ======================  ========
window staging and fields   win    30     1,398   3.3%         capture of row r        1.72 mW
engine tap buffers          eng    21     680     3.3%         row r into the engine   2.17 mW
engine result registers     eng    6      237     6.6 to 9.9%  sums ready              0.70 mW
packer result store         pack   16     672     1.6%         result for entry i      2.22 mW
packer window fields        pack   5      160     1.6 to 3.3%  row 0 to 2, slot start  0.52 mW
fragment FIFO words         pack   16     512     2.4%         push to word w          1.67 mW
accept FIFO words           sclk   8      248     1.7%         push to word w          0.48 mW
configuration FIFO words    sclk   4      104     0.8%         push to word w          0.20 mW
derandomizer read ports     free   4      SRAM    23%          read enable             7.23 mW
derandomizer write ports    win    4      SRAM    23%          write enable            0.92 mW
pipeline read ports         win    6      SRAM    23%          read enable             1.37 mW
==========================  =====  =====  ======  ===========  ======================  ========

Clocks are the window, engine, packer and ungated pclk branches and
sclk. Duty is the share of pclk (or sclk) cycles in which the enable is
asserted at the workload, from the release 1.1 activity. An enable flop
draws about 24.6 fJ per transition at its clock pin and 12.2 fJ per
toggle of its data (a fit over release 1.1's 4,470 ``sedfxtp_1``), and
the data pins keep toggling behind a gate. The saving of a register
group is therefore 24.6 fJ times the transitions a gate removes: those
its regional clock makes today (the window clock runs in 33% of the
cycles, an engine's and the packer's in 80%) less those of pclk in the
cycles with the enable. That of an SRAM port is its idle transitions
times 13.8 pJ. Together they come to 19.2 mW. The 120 gates cost about
0.5 mW: a closed ``sdlclkp_4`` draws 2.4 uW at its clock pin and an open
one about 6 uW. The leaves below a closed gate stop as well, which is
not counted here, and the feeds added to reach the gates (below) cost
some of it back. We expect about 101 mW, 9 mW under the goal.

The gate report gives each local gate's enable duty on the workload
against the duty above, and fails a gate whose duty exceeds 1.25 times
the planned figure plus half a point, as a gate held open (100%) would,
or one that never opens. A looser bound, twice the figure plus a point,
would have passed an SRAM gate opened on the window request (33%
against 23%), which saves nothing and which the bench cannot see.

Clock tree with the local gates
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The seven regional gates stay as they are, at level 2 on the trunk's
first branches, and the trunk is unchanged. No local gate hangs from the
trunk. A local gate adds a stage under an insertion of 3.09 ns of the
3.5 ns budget (the release 1.0 layout of commit b36a96b), and the trials
showed what it costs:

* Left to the tree builder, each local gate's clock pin was a plain sink
  of its regional tree, at the registers' depth, and the registers behind
  the gates came 1.0 to 1.3 ns after the rest of their branch. With the
  builder balancing through the gates, it padded whole branches to the
  latest gate, up to 4.1 ns.
* The builder's own subtrees below the gates took 0.6 to 1.6 ns, from
  roots that drove up to 0.5 pF with 0.8 ns slews, and a gate that drove
  four such roots took 1 ns by itself.

The flow therefore builds the part below and above the local gates
itself, before the tree builder runs:

* Below each local gate its registers are split in halves along the
  longer side until no part holds more than 16, and each part gets a
  ``clkbuf_8`` at its middle. The gate stands in the middle of these
  leaves, behind a ``clkbuf_16`` where they span more than 150 um. A gate
  and its leaves take 0.6 to 1.5 ns, 0.9 ns on average.
* Below each regional gate, and at the sclk port, ``clkbuf_8`` feeds
  stand beside the gate: one for each group of register gates, one for
  each group of SRAM gates and one for the other sinks. A group holds at
  most 12 gates within 400 um (x and y together). The tree builder builds
  each feed's net as a plain tree. The SRAM gates lie far out and add
  little, and the register gates lie near and add most, so one tree of
  both reached the near gates as late as the far ones, and one tree over
  gates spread over 740 um ran out past one group and back.
* After the trees are built, the gates behind each feed are evened out
  by delay cells placed just ahead of their clock pins, then the feeds
  against each other, then each branch's feeds up to the latest regional
  branch, and then the branches without feeds below their gates. A delay
  cell placed among a gate's loads drove their spread and came out up to
  1 ns later than its table figure. A delay cell that leaves its branch
  past the target by more than half the tolerance is taken out again,
  and so is one that the trim after routing would put past its target at
  all, since each such cell raises the insertion that every other branch
  is padded to.

The latest pclk sink then comes at 3.46 ns in the routed layout, with
0.47 ns of skew (the reset mends' run record). The skew budget of
0.6 ns per domain holds across the regional and local gates together,
and the tolerance of 0.10 ns applies at each level.

Each gate's enable meets the gating check at a clock pin that comes
earlier than its registers' by the gate and its leaves, 0.6 to 1.5 ns.
The enables are decodes of registered signals, a few levels of logic,
or the accept command from its port for the accept FIFO. In the release
1.1 layout of commit 2702356 the worst register path (+0.90 ns) does not
pass through any of them, and the least enable slack is 3.35 ns, in the
fragment FIFO, so every enable keeps ns of slack. The gates' clock pins
come earlier than the flops that launch their enables, so hold on the
enables is easy.

The clock report lists each local gate with its level, insertion and
skew, apart from the regional gates. The gated share is counted as
before: a pclk flop is gated when it is behind a regional gate other
than the always-enabled one, so the local gates do not change the 96%.
The report also gives the share of pclk flops behind a local gate.

The 120 gates take 2,703 um2, their 419 leaves, branches and roots
10,271 um2 and the feeds with their delay cells 1,508 um2. The cell area
of the routed block grows from revision B's 518,505 um2 to 533,271 um2
(2.8%) in release 1.0's outline, and the flops stay enable flops.
Revision B's spare clusters and tap points stay at their sites.

Measures left out
~~~~~~~~~~~~~~~~~

* The engines' running sums and remainder (enable duty 46% to 69%,
  2.7 mW together in the three engines) would save about 0.55 mW behind
  gates that open every other cycle.
* Gain select's write registers (23%, 0.26 mW) would save 0.2 mW.
* Plain flops in place of the enable flops behind a gate would save area
  and a little data-path power, but the gated clock alone would then
  hold the function, and the equivalence with release 1.1 would need a
  sequential argument for every gate.
* The repair's power recovery on paths with slack could shave part of
  the 14.3 mW of combinational power, at the cost of thinner margins at
  the slow corner. It is kept in reserve should the gates fall short.
* The clock tree's buffering (its sink slew aim and large inverters) is
  left as in release 1.0, since the leaves below closed gates stop
  anyway and the tree's insertion and skew are the tighter budgets.

Risks
-----

* Insertion delay over a 3.9 x 1.9 mm die from one north-middle entry,
  aimed at 3.2 ns of 3.5. The routed block has 3.218 ns, above the aim
  and within the target, and changes of the tree builder's options moved
  it up to 3.33 ns (the clock closure run record).
* Global-route congestion in the centre column. The tightest gcell reads
  99% to 104% across clock-tree changes (the congestion closure run
  record), so every layout change is judged again at global route. The
  compact derivative's reads 100%, in the north band above the
  derandomizer array.
* Enable paths into gates near the root. The enable flops sit beside
  their gates.
* Staging fan-out through gain select into the 128-bit write path. The
  select lines are registered and buffered per row group.
* Multipliers at the slow corner take most of a cycle. The engine has 8
  cycles per channel, so every multiply is pipelined over two stages.
* SRAM figures are typical-only estimates. The kit's only 100 C view, of
  a smaller sibling macro, shows a far longer clock-to-output than its
  typical view, so the read path is given as much slack as the floorplan
  allows.

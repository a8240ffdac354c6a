Reset mends
===========

Four defects at the resets were seen at the ports in simulation of the
RTL of releases 1.0 and 1.1 and revision C, with the clocks at their
rated periods and every input legal. Every configuration built from
those sources carried them. This record gives each cause and mend, the
bench runs that show them, and the layouts and sign-off runs that
followed. The rules that the mends settle are in the interface note
(Configuration requests and Resets).

Defects and mends
-----------------

**Lost-request flag cleared by an sclk reset.** A write lost in a pclk
reset set the flag, and a later sclk reset cleared it, so a CONTROL
write of 1 set the run enable and the block ran without the lost weight.
The flag was in the command decoder's sclk reset. It now takes a fourth
reset synchronizer on sclk (``u_hold_reset_sync``) whose input is low
only while ``sclk_rst_n`` and ``pclk_rst_n`` are both low, as at
power-up. A pclk reset returns the registers to their defaults, so
clearing the flag then loses no warning.

**A request lost at an sclk reset without a trace.** The decoder holds a
completed request in its port registers for one sclk cycle and writes it
into the configuration FIFO at the next edge. The reset cleared those
registers and the flag together. The strobe and packet state now clear
at the first sclk edge in reset, not at the assertion, so the request
meets the FIFO that the reset has stopped and sets the flag, which the
reset no longer clears.

**A status record at the east port lost at an lclk reset without
lost-read.** The packer sets lost-read from the fragment FIFO's
write-side level, and a word loaded into the link's port register had
already left it. The fragment FIFO now sends its write side a release
pointer that advances when a FIFO word is taken at the port, so the
level counts the word on offer. A release with no word held, as after a
pclk reset has cleared the read side under an offered word, is ignored.

**A window in flight at an sclk reset read after the new crossings.**
The sample capture restarted its write row at 0, while the window reader
went on reading a window popped before the accept FIFO stopped. With
OFFSET 9 the window's last row, row 0, was read after the first crossing
of the new epoch had been written there. The write row now holds
through an sclk reset alone and goes on from the row after the last one
written, and clears only with the flag's reset. The fill counter still
restarts, so later windows that reach older rows are stale as before.

The mends are in ``rtl/`` and, for revision C's own FIFO and top, in
``rtl/lp/``. ECO 1's patch was rebased on them, so the release 1.1
sources, the compact derivative and the grade carry them too.

Bench runs
----------

One run for each defect was added to the bench, and the model's sclk
reset keeps the flag (verification note, Runs). On the RTL before the
mends (commit 76bb33c) with the new bench and model:

==================  =====================================================================
Run                 First failure
==================  =====================================================================
sclk_reset_flag     lost-request bit of the read of 01: expected 1, seen 0 (172 errors)
sclk_reset_request  lost-request bit of the read of 04: expected 1, seen 0 (20 errors)
lclk_reset_record   lost-read bit: expected in the next record, not seen by the record of 45
sclk_reset_window   word 2 of event 0 (accept 0): expected 40000001, seen 4100014c (14 errors)
==================  =====================================================================

The twelve earlier runs pass there, with summary lines equal to those of
the old model, so the model's change moves none of them. On the mended
RTL all sixteen runs pass in the simulator and in Verilator from zero,
three random starts and all ones, and the release 1.1 bench's sixteen
pass on ECO 1's sources, revision C and the grade at pclk 10 ns.

Not covered: the window run reaches only windows that end at row 0 (with
OFFSET 9 only accepts at rows 3 to 8 do), and before the mends only the
reset right after the accept's edge failed; the later resets' windows
were read in time at the bench's clock phases.

Layouts
-------

Every configuration was laid out again from the mended sources with the
flow of release 5.0 (8 threads, as in ``make signoff``), and ECO 1 and
the metal-only ECO were made again on the new release 1.0 and revision B
layouts. Three layouts needed a change of their own scripts:

* ECO 1's scan walk stopped at six buffers and inverters between two
  packer scan flops; the repair had put five there. It now follows
  strings of up to twelve.
* The metal-only ECO drove the sixteen storage flops of the fragment
  FIFO's bit 24 from a spare inverter alone, since the new layout has no
  buffer on that net: sign-off's slew item read 0.818 ns at their D pins
  (at most 0.75). A spare gate that would drive eight loads or more now
  takes a spare ``buf_8``. Its slot flags took spare flops 0 to 3 of
  ``packer_0``, which the frozen exceptions now name.
* Revision C's pclk insertion rose to 3.736 ns (target 3.5). Its trials
  are below.

The trunk plan stopped on a dummy load of the tree builder (an inverter
whose output drives nothing) on a feed net of the compact and revision C
layouts, and the clock report counted an antenna diode at a local gate's
clock pin as a sink (2.301 ns, which failed revision C's skew). Both
scripts now pass over such cells.

Revision C's clock tree
~~~~~~~~~~~~~~~~~~~~~~~

Read from the routed layout of the first trial: the packer's 37 register
gates now lie over 740 um about 1,200 um from their regional gate, and
one tree reached them through six inverters, going out past the western
group and back (four in release 5.0), with the gate's clock pin at
2.729 ns against 2.119. Delay cells also overshot: a ``clkbuf_1`` taken
for 0.15 ns gave 0.26 ns below engine 1's gate before routing, and the
trim after routing added 0.48 ns where 0.31 was asked. Each overshoot
raised the latest sink that every other branch is then padded to.

===  ====================================================  =============  ======  ===============================
Run  Change (revision C's configuration only)              pclk latest    Skew    Finding
===  ====================================================  =============  ======  ===============================
1    none, release 5.0's flow                              3.736 ns       0.355   packer gates through six
                                                                                  inverters; overshoots
2    a feed for each group of gates within 500 um;         3.805 ns       0.731   the trim overshot by up to
     overshooting cells taken out before routing                                  0.46 ns
3    groups of at most 12 gates within 400 um; the trim    3.513 ns       1.212   a diode read as a sink;
     takes out a cell more than 0.05 ns past its target                           routing the trim's cells
                                                                                  added 0.07 ns
4    the trim keeps no cell past its target; diodes are    3.454 ns       0.637   engine 1 left 0.29 ns early
     no sinks in the clock report                                                 below its gate
5    branches with feeds balanced ahead of their feeds     3.458 ns       0.468   met
===  ====================================================  =============  ======  ===============================

The other six final DEFs rebuilt byte for byte after these changes to the
shared clock scripts, since each new step runs only under a setting that
revision C's configuration alone sets (``FEX_FEED_SPAN``,
``FEX_FEED_GATES``, ``FEX_BALANCE_UNDO``, ``FEX_BALANCE_FEEDS``). Run 5
leaves 0.04 ns of the insertion target, against 0.10 ns in release 5.0.

Sign-off in groups
~~~~~~~~~~~~~~~~~~

Each final layout went through the sign-off command's groups but the
decks, the bench's gate-level runs, equivalence, coverage and mutants
(``--only`` with ``--record``, which renewed ``runs/signoff.csv``), and
through the project's own checks of the ``make signoff`` lanes (clock
report, floorplan check, four-state run, scan flush, equivalence of the
routed netlist with its RTL, trunk plans, spares checks, gate report and
gate-enable check, the grade's bench at both periods). Release 1.0's
sources also passed lock, design, bench, coverage and mutants. All
passed; the figures (sign-off timer, slow corner with OCV for setup, the
worst corner for hold, typical corner for power with 5 mW for each SRAM;
estimates on the typical-only SRAM view):

====================  ======  ======  =======  =====  ==========  ============================
Configuration         Setup   Hold    Power    IR     Cell area   pclk insertion, skew (own
                      (ns)    (ns)    (mW)     (%)    (um2)       clock report, ns)
====================  ======  ======  =======  =====  ==========  ============================
conon_fex             +0.691  +0.056  119.97   0.040  507,156     3.218, 0.453
conon_fex-eco1        +0.691  +0.055  119.99   0.040  507,578     3.218, 0.453
conon_fex-compact     +0.707  +0.050  119.66   0.039  502,776     3.095, 0.432
conon_fex-fast        +0.650  +0.053  131.78   0.043  510,606     3.161, 0.324
conon_fex-spare       +0.755  +0.086  120.55   0.040  518,505     3.242, 0.302
conon_fex-spare-eco1  +0.755  +0.086  120.59   0.040  518,505     3.242, 0.302
conon_fex-lp          +0.750  +0.072  99.55    0.033  533,271     3.458, 0.468
====================  ======  ======  =======  =====  ==========  ============================

ECO 1 on the new release 1.0 layout added 49 cells and rerouted 101 nets,
and the metal-only ECO added none and rerouted 166, within their goals.
Global route left one gcell edge one track over its layer reserve with
free tracks in every layout but the compact one (54 edges, free tracks
left) and revision C (two edges). The tightest gcell reads 99% (release
1.0), 100% (compact), 98% (revision B), 96% (revision C) and 103% for
the grade, one gcell above our 100% aim; the router finished every
layout with no violation.

Trial synthesis and the engine count
====================================

The whole RTL was synthesized flat at the slow corner (ss, 1.60 V, 100 C)
with every register kept under its RTL name, first with two fit engines,
then with three. ``ENGINES`` is the one parameter that moves the size, and
the specification accepts 1 to 3 with 2 planned. One engine misses the
throughput target (64 cycles per window), so only 2 and 3 were built.

=======  ======  =========  ===============  ==========================
Engines  Cells   Registers  Cell area (um2)  Cycles per window
=======  ======  =========  ===============  ==========================
2        26,089  6,979      325,430          32 (the limit is 32)
3        32,916  7,651      386,646          24
=======  ======  =========  ===============  ==========================

Cell counts include the ten SRAMs and the seven clock gates. Three engines
come nearest the planned 37,000 cells and keep the throughput target with
8 cycles to spare, so ``ENGINES`` is 3. With the SRAMs the synthesized area
is 3,232,031 um2, 43.5% of the core, against the planned starting
utilization of 44%.

Share by unit
-------------

The flat netlist names only registers by unit, so the share by unit comes
from a hierarchical generic mapping of the same RTL to the same library
(53,797 cells in all: it maps far less compactly than synthesis, so only
the shares are meaningful).

====================  =====  ===========================================
Unit                  Share  Note
====================  =====  ===========================================
fit engine (each)     23%    three copies; input buffer, four products,
                             radix-4 divider, shared quality multiplier
packer                9%     880 registers, two result slots
configuration regs    6%     64 registers of 16 bits and the read mux
gain select           6%
fragment FIFO         3%     16 words of 32 bits
window reader         3%     1,344-bit staging register
other                 4%     capture, decoder, accept and configuration
                             FIFOs, derandomizer, link output
====================  =====  ===========================================

Each engine has about 1,000 registers against the 750 planned: the buffer
(340), the split products (174), the sums (121) and the post-processing
(230) already exceed the estimate.

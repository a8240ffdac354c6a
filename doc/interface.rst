Conon-FEX interface
===================

This note defines what is seen at the ports and in the registers of
``conon_fex``, closely enough to write a testbench and a reference model
from. Where two requests can meet on one address or resource, the outcome
is stated, or the order is stated to be free.

Ports
-----

========================  ====  =====  =========  ======================================
Port                      Dir   Width  Clock      Meaning
========================  ====  =====  =========  ======================================
``sclk``                  in    1                 bunch-crossing clock, 40.08 MHz
``pclk``                  in    1                 processing clock, 85 MHz
``lclk``                  in    1                 link word clock, 80.16 MHz
``sclk_rst_n``            in    1      async      sclk domain reset, active low
``pclk_rst_n``            in    1      async      pclk domain reset, active low
``lclk_rst_n``            in    1      async      lclk domain reset, active low
``smp_data``              in    192    sclk       samples of one crossing
``smp_valid``             in    1      sclk       samples present in this crossing
``cmd_byte``              in    8      sclk       command byte
``cmd_strobe``            in    1      sclk       ``cmd_byte`` holds a byte
``cmd_accept``            in    1      sclk       trigger accept for this crossing
``busy``                  out   1      sclk       hold accepts
``frg_data``              out   32     lclk       fragment word
``frg_valid``             out   1      lclk       ``frg_data`` holds a word
``frg_ready``             in    1      lclk       the framer takes the word
``scan_en``               in    1      shift      scan shift enable, 0 in operation
``scan_in``               in    8      shift      chain inputs
``scan_out``              out   8      shift      chain outputs
========================  ====  =====  =========  ======================================

Every input is sampled at the rising edge of its clock, and every output
changes after the rising edge of its clock. ``scan_en`` must be 0 in
operation.

Sample word
~~~~~~~~~~~

Channel ``c`` (0 to 7), gain ``g`` (0 high, 1 low) sits at
``smp_data[(2*c+g)*12 +: 12]`` as an unsigned 12-bit ADC code. The code
4095 is the saturated value. A crossing in which ``smp_valid`` is 0 is
stored as zeros in both gains of every channel.

Crossings
~~~~~~~~~

Crossing ``n`` is the data presented at the n-th rising edge of ``sclk``.
The pipeline advances every crossing whatever ``smp_valid`` says, so a
difference in crossings is a difference in time.

Command stream
--------------

A byte is delivered in every crossing with ``cmd_strobe`` = 1. Outside a
packet the first byte is an opcode. The bytes of a packet are the next
strobed bytes, whatever their values; strobes need not be consecutive.

======  ==========================  =====================================================
Byte    Name                        Following bytes
======  ==========================  =====================================================
0x01    bunch-counter reset (BCR)   none
0x02    event-counter reset (ECR)   none
0x03    configuration write         address, data[15:8], data[7:0]
0x04    configuration read          address
0x05    clear lost-request flag     none
other   ignored                     none
======  ==========================  =====================================================

An sclk reset abandons a packet in progress.

Bunch and event numbers
~~~~~~~~~~~~~~~~~~~~~~~

The bunch number B(n) of crossing n counts crossings from 0 to 3563 and
wraps. B(n+1) is 0 when crossing n carries a BCR byte, else
(B(n)+1) mod 3564. After an sclk reset the first crossing has B = 0.

The event number E(n) is the number the next accept will take. Every
accept seen at the port while sclk is out of reset advances it, whether
the accept is later dropped or not. E(n+1) is 0 when crossing n carries
an ECR byte, else E(n) + 1 when crossing n has an accept, else E(n). An
accept in crossing n takes E(n). An accept in the same crossing as an ECR
byte therefore takes the old number, and the next accept takes 0. The
counter is 24 bits wide, wraps, and is 0 after an sclk reset.

Accepts
~~~~~~~

``cmd_accept`` = 1 in crossing m is one accept. The accepted window is the
seven crossings m - OFFSET + k, k = 0 to 6, where OFFSET is the window
offset register at the moment the window is started. The fragment's bunch
number is B(m) and its event number E(m). Accepts must be at least four
crossings apart; closer accepts are queued (four records at most) and are
read later than the fixed latency allows, which the window offset's upper
limit leaves room for.

While ``busy`` is 1 the trigger system must hold accepts. An accept that
arrives anyway is handled as below and may be dropped.

An accept is dropped, counted and flagged in the next fragment header:

* on the sclk side, when the accept FIFO's write side is stopped (a pclk
  reset is in progress) or full. Records still queued in the FIFO when its
  write side is stopped are counted as dropped too.
* on the pclk side, when the run enable is off when the record is popped,
  or when the derandomizer already holds 73 windows.

The sclk side carries its count to the pclk side in the next record it
writes, saturating at 255, so more than 255 accepts dropped on the sclk
side between two records are counted as 255.

Configuration requests
~~~~~~~~~~~~~~~~~~~~~~

A write or read packet becomes a request that crosses to pclk through a
four-deep FIFO. A request is never held back by the link: on pclk each one
is popped as soon as it arrives, and a write is applied at once.

A read is answered by a status record. When it is popped, the register's
value is captured together with its address in a single pending register.
The record is written into the fragment stream at the packer's next
fragment boundary (at once if the packer is idle). A read popped while a
record is still pending is dropped, and the lost-read bit is set in the
record still pending. The lost-read bit is also set when an lclk reset
clears words of the fragment FIFO, the word offered at the east port
included, since a status record may have been among them. It can also be
set when the last word was taken a few cycles before the lclk reset. The
bit is cleared when it has been reported.

A request is complete at the sclk edge that samples its last byte, and
is written into the configuration FIFO at the next sclk edge. A request
that meets a stopped or full configuration FIFO on the sclk side is lost,
and so are requests still queued when the FIFO's write side is stopped.
An sclk reset asserted before a complete request is written stops the
FIFO, so the request is lost. A request that ends within ten sclk cycles
after ``sclk_rst_n`` or ``pclk_rst_n`` rises can meet its FIFO still
stopped, and is then lost too.

Every loss sets the lost-request flag in the command decoder. The flag
travels with every later request until a 0x05 byte clears it. It is kept
through a reset of any one domain, and is cleared only while
``sclk_rst_n`` and ``pclk_rst_n`` are low together (as at power-up). A
write to CONTROL that carries the flag cannot set the run enable, and
leaves a run enable that is already 1 at 1 (the other effects of the
write still apply), so that a lost offset or weight write is never
followed by running. Status records report the flag of their own read.

Order where requests meet
~~~~~~~~~~~~~~~~~~~~~~~~~

=====================================================  ==================================================================
Requests                                               Outcome
=====================================================  ==================================================================
write and read of one register                         in packet order. A read returns the value after every earlier write
                                                       and before every later one, because the value is captured at the pop.
read against a fragment in progress                    the status record follows the fragment's trailer.
read while a read is pending                           the later read is dropped and lost-read is set in the pending record.
accept against a full derandomizer                     the accept is dropped and counted, and the next header's dropped flag is set.
accept in the crossing of an ECR byte                  the accept takes the old number. See Bunch and event numbers.
accept in the crossing of a BCR byte                   the accept takes B(m) of that crossing, counted before the reset.
offset write against an accept in flight               the offset at the pop applies. Which side of a write a near accept
                                                       falls on is free, by up to the crossing delay of the two FIFOs.
write to DROP_COUNT against a drop in the same cycle   the clear wins and the drop is lost from the count.
two writes to one register                             the later packet wins.
weight, pedestal or threshold write against a window   each cycle reads the value of that cycle, so channels of one fragment
being fitted                                           may mix old and new values. The trailer's coefficient-write bit marks
                                                       every such fragment. See Coefficient writes.
coefficient write in the first or last cycle of a      counted in the first cycle, not in the last. See Coefficient writes.
window's interval
0x05 byte against a pclk reset                         a request lost at the reset sets the flag within one pclk edge and three
                                                       sclk edges of the assertion. A 0x05 byte before then, or in the cycle
                                                       of a loss, leaves the flag set.
=====================================================  ==================================================================

Resets
~~~~~~

Each reset is asserted asynchronously and released through a synchronizer
in its own domain. While a domain is in reset its ports take nothing. The
third rising edge after the reset port rises is the first that the domain
works on, or the fourth when the port rises inside the synchronizer's
setup window. After an sclk reset it carries crossing 0.

At power-up ``sclk_rst_n`` and ``pclk_rst_n`` must be low together. The
lost-request flag is cleared only while both are low (Configuration
requests), so a power-up in which they are never low together leaves the
flag at its power-on value, and a write to CONTROL cannot set the run
enable until a 0x05 byte clears the flag.

* sclk reset: accepts and command bytes are not seen, ``busy`` is 1, the
  bunch, event and fill counters restart, and a packet in progress is
  abandoned. Accept records still queued in the accept FIFO are lost and
  not counted, and the next header has no dropped flag for them. A window
  whose record has left the accept FIFO is read from its own crossings.
  Rows written before the reset count as unwritten, so a later window
  that reaches them is flagged stale and carries zeros. The lost-request
  flag is kept.
* pclk reset: ``busy`` is 1 from the fourth sclk edge after the assertion
  at the latest. The derandomizer's windows, queued accept records and
  configuration requests are lost. Registers return to their defaults with
  the run enable off, so ``busy`` stays 1 and accepts are dropped and
  counted until the host reloads the registers and sets the run enable.
  The first fragment after the reset has the pclk-reset flag. Words
  already in the fragment FIFO can still be loaded for the east port for
  two pclk cycles and three lclk cycles after the assertion, while the
  lclk side learns of the reset. A word offered at the east port stays
  offered until it is taken. If a fragment was open (its header sent and
  no trailer), the abort trailer follows.
* lclk reset: ``frg_valid`` is 0 during the reset. The fragment FIFO is
  emptied. The packer drops the rest of the fragment it was writing and
  starts again at the next fragment boundary, whose header has the resumed
  flag.

Fragment stream
---------------

The east port is valid/ready: a word moves at a rising ``lclk`` edge at
which ``frg_valid`` and ``frg_ready`` are both 1. Once ``frg_valid`` is 1
the word and ``frg_valid`` stay until taken, except during an lclk reset.
Every word carries its type in bits [31:28].

==============  ====  ===================================================================
Word            Type  Bits [27:0]
==============  ====  ===================================================================
header 0        0xA   [27:24] flags, [23:0] event number
header 1        0xB   [27:16] bunch number, [15:0] window stamp
energy          0x4   [27:25] channel, [24] gain (1 low), [23:16] 0, [15:0] energy
time, quality   0x5   [27:25] channel, [24] 0, [23:12] time, [11:0] quality
trailer         0xE   [27:25] 0, [24] coefficient write, [23:16] channel mask, [15:8] 0,
                      [7:0] word count
abort trailer   0xF   0
status record   0x8   [27] lost-read, [26] lost-request, [25:24] 0, [23:16] address,
                      [15:0] data
==============  ====  ===================================================================

A fragment is header 0, header 1, then an energy word and a time word for
each channel that passes zero suppression, in channel order, then the
trailer. Its word count counts every word of the fragment, header and
trailer included (3 + 2 x channels sent). The channel mask has bit c set
for each channel sent. Status records stand between fragments.
Bit 24 of the trailer is the coefficient-write bit (see Coefficient
writes). It is 0 in release 1.0, where the bit was not yet defined.

Header flags:

===  ===========  ========================================================================
Bit  Name         Set when
===  ===========  ========================================================================
3    stale        the window reached rows not written since the last sclk reset
2    dropped      an accept between the previous fragment's accept and this one's was dropped
1    pclk reset   this is the first fragment after a pclk reset
0    resumed      this is the first fragment after an lclk reset. Free on the first fragment
                  after a pclk reset, also when an lclk reset came as well
===  ===========  ========================================================================

The window stamp is the pclk cycle counter's value in the cycle that ends
with the edge that captures the window's last row in the staging
register. The cycle counter is 16 bits wide and wraps. It is 0 in the
cycle that ends with the third pclk edge after ``pclk_rst_n`` rises, and
counts up by one each cycle after that. The stamp lets the read-out
system measure the accept-to-window latency of every event.

Feature extraction
------------------

For each channel of a window, the gain is high (0) unless any of the
seven high-gain samples is 4095, in which case it is low (1). With the
seven samples s_k of the chosen gain and the pedestal P of that channel
and gain, the fit uses y_k = s_k - P (signed 13 bits). The coefficients
A_k, B_k and G_k of the chosen gain are signed 16-bit values with 12
fractional bits, and S is that gain's pulse-shape norm, unsigned 16-bit
with 12 fractional bits (the host writes the sum of G_k squared). All
sums are exact integers:

* Sa = sum of A_k y_k, Sb = sum of B_k y_k, Sg = sum of G_k y_k,
  Syy = sum of y_k squared.
* energy E = Sa >> 12 (arithmetic shift, so rounded toward minus
  infinity), clamped to -32768 .. 32767.
* time T = 0 when Sa <= 0, else (16 Sb) / Sa rounded toward zero and
  clamped to -2048 .. 2047.
* quality Q = (4096 Syy - 2 E Sg + E^2 S) >> 12 (arithmetic shift),
  clamped to 0 .. 4095. E is the clamped energy.

The quality is the chi-square of the samples against the scaled pulse
shape, in ADC counts squared, computed in one pass. A channel is sent
when E > THRESHOLD, compared as signed numbers.

Registers
---------

Registers are 16 bits wide, at 8-bit addresses. Bits not listed read 0
and ignore writes. Addresses not listed read 0 and ignore writes. Only
OFFSET and BUSY_DEPTH have ranges. A write whose 16-bit value, taken as
unsigned, lies outside a register's range stores the nearest limit. In
the other registers the bits outside the listed field are ignored.
Access wc means that a read leaves the value and a write of any value
clears it.

===========  =================  ======  ========  ===============================================
Address      Name               Access  Reset     Content
===========  =================  ======  ========  ===============================================
0x00         CONTROL            rw      0x0000    [0] run enable
0x01         STATUS             ro                [0] run enable, [1] busy request, [2] lost-request
                                                  flag of this read, [15:8] windows held
0x02         OFFSET             rw      100       [8:0] window offset, 7 .. 480
0x03         BUSY_DEPTH         rw      64        [6:0] busy depth in windows, 1 .. 72
0x04         THRESHOLD          rw      0x0000    signed zero-suppression threshold
0x05         DROP_COUNT         wc      0x0000    dropped accepts, saturating
0x06         FRAGMENT_COUNT     ro      0x0000    fragments whose header 0 has been written, cut ones
                                                  included, wrapping
0x10 + 2c+g  PEDESTAL c, g      rw      0x0000    [11:0] pedestal of channel c, gain g
0x20 + 8g+k  ENERGY_WEIGHT      rw      0x0000    A_k of gain g, k = 0 .. 6
0x27 + 8g    SHAPE_NORM         rw      0x0000    S of gain g
0x30 + 8g+k  TIME_WEIGHT        rw      0x0000    B_k of gain g, k = 0 .. 6
0x40 + 8g+k  PULSE_SHAPE        rw      0x0000    G_k of gain g, k = 0 .. 6
===========  =================  ======  ========  ===============================================

The ``busy`` request (STATUS bit 1) is a register that is set in the
cycle after the run enable is off or the derandomizer holds more windows
than BUSY_DEPTH. A record can therefore carry the request of the cycle
before its own count (for example 0x0B03 with BUSY_DEPTH 11). The ``busy``
port is this request carried to sclk, or 1 while the sclk side is in
reset or its accept FIFO is stopped.

Weights, pedestals and the threshold are read while a window is fitted
and packed. Turning the run enable off stops new accepts but not the
windows already held, which are still fitted, up to 73 windows or about
21 us. A write that lands while a window is fitted applies from the next
cycle that reads the register, so one fragment can carry channels fitted
with the old value and channels fitted with the new one. Such a fragment
has the coefficient-write bit set in its trailer. For a consistent set
the host turns the run enable off, reads STATUS until windows held is 0,
waits a further 1 us for the engines and the packer to finish the last
window, and then writes. Windows held falls to 0 once the engines have
read the last window's rows, so while the east port holds words back the
host waits instead until every accept sent has its trailer or is counted
in DROP_COUNT.

Coefficient writes
~~~~~~~~~~~~~~~~~~

The coefficient-write bit of a fragment's trailer is 1 exactly when a
write to THRESHOLD, a PEDESTAL, an ENERGY_WEIGHT, a SHAPE_NORM, a
TIME_WEIGHT or a PULSE_SHAPE register was applied in one of the cycles
F to F + 33 of the window. It is set whatever the value written,
including the value the register already holds.

Cycles are numbered by the pclk cycle counter of the window stamp, and
differences are taken modulo 65,536. A write is applied in the cycle at
whose closing edge the register takes the new value, so reads in that
cycle see the old value and reads after it the new one. With ``ENGINES``
at 3, as built, a window's reads lie in the 35 cycles F to F + 34:

* F is the cycle in which the engines read the window's first
  coefficients and pedestals (tap 0 of their first channel).
* F + 34 is the cycle in which the packer reads THRESHOLD for the
  window's last result, channel 7, and compares it with that energy.

A write applied in cycles F to F + 33 can be seen by one read of the
window and missed by another, so it sets the bit. A write applied in
cycle F + 34 or later, or in cycle F - 1 or earlier, is seen by all of
the window's reads or by none, and does not set the bit.

The engines start a window 18 cycles after its stamp, or 24 cycles after
they started the previous window if that is later:
F = max(stamp + 18, F_previous + 24). When the east port holds words
back, or the link does not keep up with the windows, the packer can lack
a free window slot and the start comes later still, at a cycle that no
port shows. It then lies before the cycle in which the fragment's header
0 enters the fragment FIFO, and for writes from max(stamp + 18,
F_previous + 24) to 33 cycles after that header the outcome is free. A
testbench checks the bit exactly only while ``frg_ready`` is held at 1
and the link keeps up.

A configuration write is applied in the cycle that ends with the sixth or
seventh pclk edge after the sclk edge that samples its last data byte.
Which of the two depends on the phase of the clocks and on the
synchronizer, so a write near either end of an interval can fall on
either side of it.

Other requests and events:

* A write to any other address (CONTROL, OFFSET, BUSY_DEPTH,
  DROP_COUNT, the read-only and unlisted addresses, 0x37, 0x3F, 0x47 and
  0x4F included) and every read leave the bit alone.
* A write that carries the lost-request flag is applied like any other
  write and sets the bit in the same way. A request lost on the sclk side
  is never applied and sets nothing.
* A run enable change does not touch the bit. Windows already held are
  fitted and flagged as usual.
* A pclk reset discards every window in flight and its bit. Fragments
  after the reset count only writes applied after it.
* An lclk reset cuts the fragment that the packer is writing, whose
  trailer is then never sent. The bit of every later fragment is
  unaffected.

100 MHz grade
-------------

``conon_fex-fast`` has the same ports, registers, commands and fragments.
Its pclk runs at 100 MHz, so the figures that count pclk cycles change
their meaning in time:

============================================  ============  =============
Figure                                        85 MHz        100 MHz
============================================  ============  =============
pclk period (window stamp unit)               11.764 ns     10.000 ns
Windows held after the run enable goes off    about 21 us   about 17.5 us
Sustained accepts at one per 32 cycles        2.66 MHz      3.125 MHz
============================================  ============  =============

Every rule above that counts pclk edges or cycles holds unchanged,
configuration writes at the sixth or seventh pclk edge included. The
start formula of Coefficient writes also needs the link to keep up. At
100 MHz a status record after every fragment needs 249.5 ns of link time
a window against the engines' 240 ns, so the packer waits for a slot with
``frg_ready`` held at 1, and F comes later.

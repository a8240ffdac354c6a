Conon-FEX verification
======================

The block is verified at its ports by one self-checking testbench,
``conon_fex_tb``, against a reference model written from the interface note
(Conon-FEX interface) before the RTL. The testbench instantiates
``conon_fex`` once as ``dut`` with its default parameters and touches
nothing inside it. Each run is selected with ``+test=NAME``. A run ends with
``BENCH PASS`` as its last line, or with ``BENCH FAIL`` and the first
failure, and every failed check prints what it expected and what it saw.

Testbench
---------

Clocks and resets
~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - First rising edge
   * - ``sclk``
     - 24.950 ns, or ``+period_ns``
     - 7.001 ns
   * - ``pclk``
     - 11.764 ns, or ``+pclk_period_ns``
     - 3.000 ns
   * - ``lclk``
     - 12.475 ns, or ``+lclk_period_ns``
     - 5.003 ns

The bench reads the three periods at time 0, before the first edge, and
prints them in the opening note of every run. A period of zero or below
ends the run at time 0 with ``BENCH FAIL``. Every delay that the bench
writes in pclk or lclk periods (half periods, reset placement, waits in
cycles, the pclk reset exemption) follows the period given. The sign-off
command adds ``+period_ns`` from the design description's first clock.
Releases 1.0, 1.1 and 2.0 give no other period, so their runs use the
defaults. The 100 MHz grade's design description adds
``+pclk_period_ns=10.000`` to every run.

.. list-table::
   :header-rows: 1

   * - Configuration
     - sclk, pclk, lclk (ns)
     - Runs at these periods
   * - ``conon_fex`` (release 1.0)
     - 24.950, 11.764, 12.475
     - sign-off's bench, gatesim, coverage, mutants and power workload
   * - ``conon_fex-eco1`` (release 1.1)
     - 24.950, 11.764, 12.475
     - the same, with ``make eco-mutants`` and ``make eco-power-report``
   * - ``conon_fex-compact`` (release 2.0)
     - 24.950, 11.764, 12.475
     - sign-off's bench, gatesim, coverage, mutants and power workload
   * - ``conon_fex-fast`` (100 MHz grade)
     - 24.950, 10.000, 12.475
     - the same, with ``make fast-power-report``; ``make
       fast-bench-periods`` runs every run at both pclk periods
   * - ``conon_fex-spare`` (revision B)
     - 24.950, 11.764, 12.475
     - sign-off's bench, gatesim, coverage, mutants and power workload,
       with the release 1.0 bench
   * - ``conon_fex-spare-eco1`` (metal-only ECO 1)
     - 24.950, 11.764, 12.475
     - the same, with the release 1.1 bench

Both the sclk and pclk periods are even numbers of picoseconds and their
first edges are an odd number of picoseconds apart, so an sclk edge never
coincides with a pclk edge. This keeps the latency count unambiguous. At
10.000 ns the pclk period is also even, and the first edges stay apart.

Every reset is asserted and released 0.3 of its own clock period after a
rising edge. We take the third rising edge after a release as the first edge
at which the domain works, since each reset leaves through a two-flop
synchronizer. That edge carries crossing 0 after an sclk reset, and it ends
the pclk cycle in which the cycle counter is 0. A pclk reset is asserted in
the first half of an sclk cycle, so that accepts can be placed at each of the
sclk edges that follow it.

Stimulus
~~~~~~~~

* Samples change every crossing. Each channel carries its pedestal, noise of
  plus or minus 3 counts and random pulses of the programmed pulse shape. The
  low gain sees one eighth of the high-gain signal. Large pulses saturate the
  high gain, some crossings have ``smp_valid`` low, and some runs force
  4095 into chosen samples of either gain.
* Command bytes come from a queue, optionally with random gaps between
  strobes. Registers are written and read only through packets.
* Accepts are placed by a background trigger at a random spacing, which holds
  them while ``busy`` is 1 unless told to ignore it, or at chosen crossings.
* ``frg_ready`` is always 1, random, or held low.

Checking
~~~~~~~~

The reference model sees every crossing that the block takes. It keeps the
bunch and event counters, the pipeline rows and the fill count, parses the
command stream and holds the register file in packet order. On an accept it
builds the fragment of that window with the registers in force. Header 0 is
compared without its dropped, pclk-reset and resumed flags and header 1
without its stamp, because those follow timing that the testbench tracks
itself. All other words are compared exactly, in order.

Fragments are matched to accepts by event number in accept order. An accept
without a fragment is allowed only when the block may drop or lose it:

.. list-table::
   :header-rows: 1

   * - Condition at the accept
     - Allowed outcome
     - Counted in DROP_COUNT
   * - ``busy`` was 1, or the run enable was written within 400 ns
     - dropped
     - yes
   * - a pclk reset is in progress, or the run enable is off
     - must be dropped
     - yes
   * - the run enable is off, and is set again within 400 ns
     - dropped, or read if the record is still queued when it is set
     - if dropped
   * - a later reset of any domain came before the fragment
     - lost
     - no

Further rules:

* The dropped flag must be on a fragment received after the dropped accept,
  at the latest on the first fragment after the gap. Over a run, fragments
  with the flag may not outnumber the dropped accepts.
* The pclk-reset flag must be on the first fragment written after each pclk
  reset, power-on included, and on no other. A header taken from the port
  within one pclk period and three lclk periods of the reset, or the word on
  offer at the reset, is exempt (interface note, Resets).
* The resumed flag must be on the first fragment after each lclk reset and
  on no other. After power-on it is not checked.
* An abort trailer is accepted only for a fragment open at a pclk reset,
  and no word of a fragment may follow an lclk reset that cut it.
* Once ``frg_valid`` is 1 the word must stay until taken, across a pclk
  reset too. ``frg_valid`` must be 0 from the assertion of an lclk reset to
  the third edge after its release. ``busy`` must be 1 during an sclk reset
  and from the fourth sclk edge of a pclk reset until the run enable is set
  again.
* Status records must arrive between fragments and in read order, with the
  register value captured in packet order and the lost-request bit of their
  own read. A read dropped while another is pending must be reported by the
  lost-read bit within two records, and the bit may not be set without a
  dropped read or an lclk reset.
* STATUS is checked for its run enable, its lost-request bit and a busy
  request that agrees with the windows held. The number of windows held is
  checked where the run knows it. DROP_COUNT and FRAGMENT_COUNT are checked
  against the bounds that the scoreboard can state when the read lands.
* The model keeps the sclk-side drop count. An accept from the third sclk
  edge of a pclk reset until its release meets the stopped accept FIFO and
  is counted up to 255, and the next accept takes the count into its
  record. Accepts past 255 are left out of the DROP_COUNT bounds. Every
  other accept is taken as written, so the count is exact only in a run
  that keeps its accepts away from the ends of the stop and from a full
  FIFO.

A run that compares no fragment and no status record fails.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 14 60 26

   * - Run
     - What it does and checks
     - Review cases
   * - ``workload``
     - Accepts every four crossings whenever ``busy`` is 0, ``frg_ready`` at 1.
       The derandomizer fills up to the busy depth and stays there. Both
       figures, no drop, the counters at the end. This run gives the
       activity for power.
     - DR-5, DR-7
   * - ``spacing``
     - Bursts of accepts exactly four crossings apart with distinct event
       numbers. One crossing that only the second window reaches is
       saturated in chosen channels. The threshold sends every channel.
     - DR-2
   * - ``latency``
     - Accepts from an idle block and in bursts at offsets 7 and 480, four
       accepts one crossing apart at offset 480. OFFSET writes of 3, 0, 6, 8,
       470, 481, 511, 0x0205 and 0xFE64, each read back and used by an
       accept, and BUSY_DEPTH writes of 0, 2, 70, 73, 100, 72, 0x0105 and
       0x8040, each read back.
     - DR-5, DR-6
   * - ``sclk_reset``
     - A two-cycle reset that cuts a write packet after its address, an accept
       and a read opcode in the first cycle after it, stale windows at fill
       counts 40, 60 and 96 and fresh ones at 100 and 104. Three one-cycle
       resets with accepts running through them. A one-cycle reset at offset 7
       with accepts at fill counts 6 (stale) and 10.
     - DR-1, DR-12
   * - ``pclk_reset``
     - One- and two-cycle resets in mid-traffic with an accept at each of the
       first four sclk edges. The second reset comes while a word of an open
       fragment is held at the port with ``frg_ready`` low. Reprogramming, an
       accept with the run enable off, then the run enable. A read whose
       status record enters the fragment FIFO while the abort trailer waits
       behind the held word. Then 56 pairs of one-cycle resets, the second
       one 8 to 14 pclk edges after the first one's release and the pairs at
       eight phases of sclk, with an accept at every crossing until the second
       reset. Each pair is followed by the run enable and new accepts. Flags,
       the abort trailer, ``busy`` and DROP_COUNT.
     - DR-1, DR-4, DR-12, DR-14, DR-15
   * - ``lclk_reset``
     - One- and two-cycle resets inside a fragment, a two-cycle reset with a
       status record queued behind a stalled link, and a reset of an idle
       link. ``frg_ready`` is 1 at the first edge after each reset.
     - DR-1, DR-3
   * - ``config``
     - ECR and BCR in the crossing of an accept. With the link stalled and
       the fragment FIFO full: an OFFSET write used by the next accept, a
       read, a write of the same register (the read returns the old value)
       and a second read that must be dropped. A write lost during a pclk
       reset, the refused run enable, STATUS and CONTROL with the
       lost-request bit, then 0x05.
     - DR-3, DR-15, DR-16, DR-17
   * - ``full``
     - A busy depth of 3 with the link stalled and ``busy`` obeyed, then
       the link stalled and ``busy`` ignored until the derandomizer holds 73
       windows and drops. STATUS in both states, DROP_COUNT and its clear.
     - full derandomizer
   * - ``registers``
     - Every address from 0x00 to 0x4F and three unlisted ones: reset values,
       all ones, all zeros and random values written twice. Clear-on-write
       and read-only registers after real drops.
     - register map
   * - ``fit``
     - Seven register sets: random, two with extreme weights and pedestals,
       a high threshold, time weights that reach both time clamps, the
       standard set with pulses aligned to their windows so that the quality
       leaves its clamp, and pedestals 4 counts under the signal with weights
       of a few units, so that Sa and Sb stay small and the time is not
       clamped. Saturation in either gain and crossings without samples.
     - arithmetic
   * - ``commands``
     - Unknown opcodes, packet bytes equal to opcodes, gaps between strobes,
       a BCR and an ECR in traffic and one bunch-counter wrap at 3564.
     - command stream
   * - ``drop_saturation``
     - A pclk reset held for about 8 us with an accept at every crossing from
       its eighth sclk edge, so that 301 accepts meet the stopped accept
       FIFO between two records. After the release, the run enable and one
       accept, whose record carries the saturated count. DROP_COUNT must
       read exactly the model's 255, and the fragment must have the
       dropped flag. About 1,010 crossings.
     - sclk-side drop count
   * - ``sclk_reset_flag``
     - A write lost in a pclk reset, then sclk resets of 20, 45, 70, 95 and
       120 ns. After each, a CONTROL write of 1 must leave the run enable at
       0 and STATUS must carry the lost-request flag. Then 0x05, a second
       loss, and an sclk reset inside a pclk reset, which clears the flag.
     - lost-request flag across an sclk reset
   * - ``sclk_reset_request``
     - A THRESHOLD write and a read, each with an sclk reset 0.5 to 24 ns
       after the edge that samples the last byte (lost, never answered, the
       flag in the next read) or 25.5 and 40 ns after it (applied and
       answered). Reset widths 2 to 42 ns.
     - a request at an sclk reset
   * - ``lclk_reset_record``
     - An accept and a read of 0x1D whose record is offered at the east port
       ahead of the fragment. An lclk reset 0.5 to 12 ns after the record's
       load edge, at five positions. The record must never come, and the
       next record must carry lost-read.
     - a word at the east port at an lclk reset
   * - ``sclk_reset_window``
     - OFFSET 9, every channel sent, an accept whose window ends at row 0 on
       the second pass through the rows, and an sclk reset 1.4 ns after the
       accept's edge, one crossing later and two. The first crossings after
       each reset saturate the high gain, so that a window that takes one
       changes gain. The fragment must equal the model's window.
     - a window in flight at an sclk reset
   * - (every run)
     - The model's own arithmetic on eight cases worked by hand, before the
       block is started.
     -

Figures
-------

``FIGURE window_latency_cycles`` is the largest window latency over the
accepts of a run that were not queued behind a closer accept. The latency of
a window is counted in pclk edges from the sclk edge that registered the
accept (edge 1 is the first pclk edge after it) to the edge that captured the
window's last row, which is the stamp plus three. Every such window must be
within 14 edges.

Every window, queued or not, must also have a latency of at least 11 edges.
The write pointer needs both synchronizer stages (edge 2 at the earliest),
and the pop, the SRAM read, row 0 in staging and each of the six later rows
take one edge each. A stamp that gives less than 11 was not taken at the
capture of row 6.

``FIGURE accept_interval_cycles`` is measured in the workload once ``busy``
has held accepts back and 2 us more have passed. It is the pclk cycles
between the arrival of the headers of 48 consecutive fragments, less 3, over
48 and rounded up. The arrival of a header at the east port spreads by up to
one lclk period through the fragment FIFO synchronizer and by one pclk cycle
at each end of our own count, and the 3 cycles take that spread out. A rate
one cycle slower than 32 would still read 33. The limit is 32.

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
     - RTL
   * - ``window_latency_cycles``
     - 14
     - 11
   * - ``accept_interval_cycles``
     - 32
     - 24

Results
-------

Every run passes on the RTL in Verilator and in the team simulator, from
zero, random and all-ones initial states. All runs together take about
1 s of processor time in Verilator. The sign-off bench check passes with
the figures above. Its coverage check reports 100% of lines (786) and of
branches (416) on the mended RTL, with only the DROP_COUNT saturation
excluded. Before the reset mends it read 764 lines and 387 branches, and
without the ``drop_saturation`` run the sclk-side saturation branch was
the one point left uncovered (386 of 387 branches). Its mutant check
catches 28 of 30 mutants and 17 of 20 in control logic on the mended
RTL; the survivors are listed in the release 5.2 run record.

Sign-off takes at most twelve entries, so the four reset runs follow
earlier runs in the same simulation through ``+then`` (a comma-separated
list): ``sclk_reset`` then ``sclk_reset_window``, ``lclk_reset`` then
``lclk_reset_record``, ``config`` then ``sclk_reset_flag``, and
``commands`` then ``sclk_reset_request`` (in the release 1.1 bench,
``registers`` then ``commands`` and ``sclk_reset_request``). The earlier
run's checks are unchanged, and the reset run starts once the block is
quiet. The four reset runs (``sclk_reset_flag``, ``sclk_reset_request``,
``lclk_reset_record`` and ``sclk_reset_window``) fail on the RTL before
the reset mends and pass after them, in the team simulator and in
Verilator. The failures before the mends:

* ``sclk_reset_flag``: the read after the sclk reset has the
  lost-request bit clear, and STATUS shows the run enable set.
* ``sclk_reset_request``: the lost-request bit of the next read is clear
  after a request that the reset lost.
* ``lclk_reset_record``: the record after the reset has lost-read clear.
* ``sclk_reset_window``: tap 6 of the window holds the first crossing
  after the reset, so the fragment changes gain.

The window run fails before the mends only for the reset right after the
accept's edge; at the clock phases of the bench the windows of the
resets one and two crossings later were read before the new crossings
overwrote them. Only windows ending at row 0 are swept, since with
OFFSET 9 only accepts at rows 3 to 8 reach row 0.

With the stimulus seed 2 (``+test=pclk_reset +seed=2``) the pclk_reset run
failed at its first reset while the exemption was three lclk periods.
Header 0 of event 16 left the port 38.1 ns after ``pclk_rst_n`` fell,
later than the 37.4 ns exemption, and the abort trailer followed it::

  12617.537 ns: pclk reset asserted with 4 accepts at its first sclk edges
  ERROR 12655.667 ns: fragment of event 16 from before the pclk reset
  ERROR 12668.143 ns: abort trailer f0000000 with no pclk reset during the fragment

The header was in the fragment FIFO before the reset. The FIFO's request
line is registered before its synchronizer (specification, FIFO stop and
clear), which delays the stop at the lclk side by up to one pclk cycle
beyond the two-flop synchronizer. The interface note now states that
bound, and the exemption follows it. The cut fragment is still closed by
the abort trailer. With the new bound every run passes with seeds 1 to 5.

Two things seen in the runs are allowed by the interface note and are
recorded here:

* After an sclk reset, ``busy`` stays 1 until the fifth or sixth sclk
  edge after the release, about 6 sclk cycles after the assertion of a
  one-cycle reset and 7 after a two-cycle one. An accept in the first
  cycle after the reset therefore meets ``busy`` at 1 and is dropped and
  counted.
* The lost-read bit of a read dropped behind a pending one is set in the
  pending read's own record.

Mutants
-------

The sign-off mutant check draws 30 mutants over all modules and 20 more in
control logic. Every survivor gets a test, or is listed below with the
reason that no test at the ports can see it. For each mutant in the second
list we compared the words at the port and their times in every run, with
and without the mutant. Only the packer gate moved anything.

The seed rows were drawn on the RTL of commit 0743d7d, with the bench
before and after the runs that commit added for the survivors in the
first list below. The last row is sign-off's own draw in the release 5.1
run.

.. list-table::
   :header-rows: 1

   * - Draw
     - All modules
     - Control logic
   * - seed 1, without those runs
     - 26 of 30
     - 17 of 20
   * - seed 1, with them
     - 28 of 30
     - 17 of 20
   * - seed 2, without those runs
     - 28 of 30
     - 17 of 20
   * - seed 2, with them
     - 29 of 30
     - 19 of 20
   * - sign-off, release 5.1
     - 28 of 30
     - 17 of 20

The bench catches these survivors of the earlier draws:

.. list-table::
   :header-rows: 1
   :widths: 22 36 42

   * - Mutant
     - Change
     - Caught by
   * - fex_async_fifo.v:82
     - ``read_closing`` of the accept FIFO is never set
     - ``pclk_reset``, reset pairs. A second reset inside the first one's
       handshake takes the old acknowledge, and the read side then pops
       stale slots. Those read after the run enable give fragments from
       before the reset.
   * - fex_config_regs.v:104
     - the OFFSET limit 480 reads as 352
     - ``latency``. The write of 470 reads back 480.
   * - fex_fit_engine.v:192
     - ``time_sum[1]`` of engine 2 stuck at 1
     - ``fit``, the small-sum set. Sb is a few units high, which moves the
       time of channels 2 and 5 when Sa is small.
   * - fex_window_reader.v:177
     - the stamp is taken at every row but row 6
     - every run, through the latency floor. The stamp gives 10 edges.
   * - fex_link_out.v:32
     - a FIFO word is read while the abort trailer is loaded
     - ``pclk_reset``, the read behind the held word. Its status record
       is lost.

These cannot be seen at the ports:

.. list-table::
   :header-rows: 1
   :widths: 22 36 42

   * - Mutant
     - Change
     - Reason
   * - fex_link_out.v:38
     - ``output_data`` is never reset
     - It changes ``frg_data`` only while ``frg_valid`` is 0, which the
       interface note leaves open.
   * - conon_fex.v:80
     - the window region gate is always enabled
     - Every register in the region loads under its own condition, so the
       extra edges load nothing. Sign-off's draws of release 1.0, ECO 1
       and the metal-only ECO set it aside themselves, as a change of
       idle SRAM pins; in revision B's draw it survives.
   * - fex_clock_control.v:37, fex_clock_gate.v:9
     - the packer gate is always enabled
     - A status record from an idle packer leaves one lclk cycle earlier,
       because the packer no longer waits two edges for its FIFO flags. The
       interface note sets no latency for status records.
   * - fex_async_fifo.v:153
     - the configuration FIFO's write pointer steps 0, 3, 4, 7
     - Slots 1 and 2 are never written, and each odd request is followed by
       two pops of them. From the all-ones start of the mutant runs they
       hold a write to the unlisted address 0xFF, which changes nothing. The
       FIFO also reads full after two requests instead of four, but a
       request completes at most every second crossing and its pop is seen
       at the write side within three sclk edges.
   * - fex_packer.v:107
     - one condition of the result store is never true
     - It is engine 0 delivering channel 4 into slot 0, and engine 0 only
       fits channels 0, 3 and 6.
   * - fex_packer.v:280
     - ``settle`` counts 0, 3, 2 instead of 0, 1, 2
     - Only the value 2 is used, and it is still reached at the second edge.
   * - fex_fit_engine.v:372
     - ``channel_out`` of engine 2 is loaded in every cycle but the result
       cycle
     - ``post_channel`` does not change between a channel's sums and its
       result cycle, so the channel is right whenever ``valid_out`` is 1.

Release 1.1: the coefficient-write bit
--------------------------------------

ECO 1 makes bit 24 of the trailer a flag (interface note, Coefficient
writes). Its patch in ``eco/`` changes the reference model and the
testbench with the RTL, and ``make eco-src`` applies it to a copy, from
which the ECO's sign-off configuration builds the bench. Release 1.0's
bench stays as it was.

Checking
~~~~~~~~

The model logs every write to a register that the fit or the zero
suppression reads, with the register set after it, and gives each
fragment one of three decisions: the bit must be 1, must be 0, or may be
either. "Either" is given only where the write's two possible apply
edges, the sixth and the seventh pclk edge after its last byte, fall on
the two sides of an interval end. The window's start F follows the rule
of the interface note from the stamp in header 1.

* In the runs of release 1.0 the bit is taken out of the word compare
  and checked on its own. These runs do not know F exactly where the
  link stalls, so F is bounded from below by the rule and from above by
  the trailer's arrival. None of them writes a coefficient between an
  accept and its trailer, and every fragment in them is decided "must be
  0", so the bit is held at 0 throughout.
* In the new run ``frg_ready`` stays 1, so F is exact. A fragment whose
  bit is 0 must match, word for word, the fit with the one register set in
  force at F. A flagged fragment is checked for its frame, channel order,
  gains and trailer, and a channel's results are checked exactly only
  where every set that it may have read agrees on that channel's
  registers (460 channels in Verilator and 509 in the team simulator in
  the seed 1 run). A bit that disagrees with a decision of 1 or 0 fails
  the run.

Runs
~~~~

``registers`` and ``commands`` share one entry, ``+test=registers
+then=commands``, since sign-off takes at most twelve entries. ``registers`` goes
first because it reads the reset values; ``commands`` keeps its checks.

.. list-table::
   :header-rows: 1
   :widths: 14 60 26

   * - Run
     - What it does and checks
     - Review cases
   * - ``coefficient_write``
     - 80 bursts of 1 to 8 windows, mostly four crossings apart, so that
       they queue in the derandomizer. Each write's last byte is held back
       to the sclk edge that puts its apply cycle at a chosen offset from F,
       mostly F - 3 to F + 2 and F + 32 to F + 35, and otherwise at random.
       Writes of every coefficient kind, some with the value already held,
       and writes that must not set the bit: CONTROL, OFFSET, BUSY_DEPTH,
       STATUS, DROP_COUNT, FRAGMENT_COUNT, 0x07, 0x37, 0x3F, 0x47, 0x4F and
       0xFF, and reads during fitting. A write lost in a pclk reset, the
       flagged rewrites, 0x05 and ten more bursts. The run fails with fewer
       than 200 fragments, or if a decision kind, a write in the first or
       the last cycle of an interval, or a write inside two intervals never
       occurs. Seed 1: 427 fragments, 110 must be 1, 309 must be 0, 8
       either (6 seen set), 257 writes, 25 of them inside two intervals.
     - DR-21, DR-22 to DR-29

Every run of the patched bench passes in Verilator and in the team
simulator, and the new run passes with seeds 1 to 10. All twelve runs
take about 1.4 s of processor time in Verilator.

Mutants of the change
~~~~~~~~~~~~~~~~~~~~~

Twelve mutants were drawn by hand in the changed logic and are kept in
``eco/mutants/``. ``make eco-mutants`` checks that the clean copy passes
every run and then runs each mutant until a run fails. All twelve are
caught by ``coefficient_write``, and three of them by other runs as well.

.. list-table::
   :header-rows: 1
   :widths: 26 44 30

   * - Mutant
     - Change
     - Caught by
   * - ``trailer_bit_stuck``
     - the trailer bit stuck at 0
     - ``coefficient_write``
   * - ``trailer_bit_inverted``
     - the trailer bit inverted
     - every run
   * - ``trailer_slot_swapped``
     - the trailer reads the other slot's flag
     - ``coefficient_write``
   * - ``last_cycle_counted``
     - a write in F + 34 sets the bit
     - ``coefficient_write``
   * - ``first_cycle_missed``
     - a write in F does not set the bit
     - ``coefficient_write``
   * - ``start_clear_lost``
     - the flag is not cleared at the window's start
     - ``coefficient_write``
   * - ``start_slot_swapped``
     - a window start opens the other slot
     - ``coefficient_write``
   * - ``close_slot_swapped``
     - the last result closes the other slot
     - ``coefficient_write``
   * - ``threshold_address_moved``
     - 0x05 decoded in place of 0x04
     - ``coefficient_write``
   * - ``pedestal_group_moved``
     - group 0x0 decoded in place of 0x1
     - ``coefficient_write``, ``sclk_reset``
   * - ``unlisted_included``
     - 0x37, 0x3F, 0x47 and 0x4F set the bit
     - ``coefficient_write``
   * - ``reads_counted``
     - reads set the bit
     - ``coefficient_write``, ``config``, ``lclk_reset_record``

Two more cannot be seen at the ports and stand in
``eco/mutants/unobservable/``. Given to the runner they survive, and it
fails:

* ``flag_reset_lost`` (the reset of the slot flags removed). A slot's
  flags are set again at that slot's window start, which always comes
  before its trailer, so the reset value never reaches the port.
* ``lost_flag_ignored`` (a write that carries the lost-request flag does
  not set the bit). Such a write cannot meet a window being fitted. The
  flag is set only when a request meets a stopped configuration FIFO,
  which takes a pclk reset, since pops are immediate and the FIFO never
  fills. The pclk reset discards the windows and clears the run enable, a
  flagged CONTROL write cannot set it again, and only 0x05 lets fitting
  resume, which clears the flag. The interface note's statement that such
  a write sets the bit in the same way is therefore not verified at the
  ports.

Checks on the netlist and layout
--------------------------------

Beside the testbench, three short runs of our own judge what the sign-off
command does not:

* The scan flush (``make scan-sim``, bench in ``tests/scan_shift/``)
  simulates the placed or routed netlist in shift mode with every clock at
  40 ns. It shifts a 0011 pattern and then ones through all eight chains
  and checks each chain's length against the stitch step's log (696 on
  sclk, 76 on lclk, 1,147 to 1,149 on each of the six pclk chains, 7,664
  scan flops). A netlist with one link cut and one with two links swapped
  both failed it.
* The four-state run (``make four-state``, bench in
  ``tests/four_state/``) powers the RTL up with every register unknown,
  applies each reset with clocks running and traffic, and checks that
  ``busy``, ``frg_valid``, ``scan_out`` and ``frg_data`` while valid are
  never unknown from each reset's assertion on. A copy of the RTL with the
  busy register's reset removed failed it.
* Equivalence (``make equivalence``) proves the netlist written from the
  placed or routed layout, with ``scan_en`` held at 0 and the scan outputs
  removed, equal to the RTL, with the SRAMs compared at their pins. A
  netlist copy with one ``nand2_1`` changed to ``nor2_1`` failed it and
  was named as the suspect.

All three pass on the placed layout in the landing check and on the
routed layout in ``make own-checks``.

On release 1.1 ``make eco-own-checks`` runs them on the ECO layout, the
equivalence proof against the patched RTL and the scan flush with the
lengths that the ECO script writes (chain 7 takes the four new flops and
grows from 1,147 to 1,151, 7,668 scan flops). It also runs the floorplan
check on the routed ECO layout. That check had only run on placed
layouts, where no signal net has a wire, and its wire-layer test did not
run there: it now reads every signal wire with the wire decoder and
compares with met4's routing level, and it leaves the filler cells out of
the utilization. With met2 given in place of met4 it failed with 62,926
shapes above the top layer on the ECO layout of commit d8ebb05.

The compact derivative runs the same three checks on its own layout
(``make compact-own-checks``): the scan flush with the chain lengths of
its own stitch (696, 76, 1,150 on chains 2 to 6 and 1,146 on chain 7,
7,668 scan flops), the four-state run on the patched RTL, and the
equivalence proof of its routed netlist against the patched RTL. Its
bench is the locked release 1.1 bench, unchanged.

The 100 MHz grade has the release 1.1 RTL, so it has no change of its own
to test and no mutants of its own. Its checks:

* Sign-off runs the release 1.1 bench on the grade with pclk at
  10.000 ns in every run (bench, gatesim, coverage, mutants and the power
  workload). ``make fast-bench-periods`` runs its twelve runs on the
  release 1.1 RTL at 11.764 and at 10.000 ns through the plusarg, side by
  side, and counts a run only when its opening note gives the period
  asked for. Every run passes at both periods, with the same figures:
  window latency 11 pclk edges (``workload``, ``spacing`` and
  ``latency``) and accept interval 24 cycles (``workload``). Given a
  period of 0, every run of that column failed.
* The scan flush, the four-state run and the equivalence proof run on the
  grade's routed layout (``make fast-own-checks``), against the release
  1.1 RTL and bench.
* ``make eco-power-report`` and ``make fast-power-report`` give the power
  of release 1.1 at 85 MHz and of the grade at 100 MHz from the same
  workload run, each at its own pclk, beside sign-off's own power check.
  The report fails unless the run's opening note gives the pclk period
  asked for. The netlist written from the layout runs the workload in the
  simulator with a second top that dumps the design's nets, and the timer
  reads that activity with the typical corner and a nominal extraction.
  On release 1.1 the total lies within 0.1% of sign-off's own figure and
  every group within 1.1%, once sign-off's 5 mW per SRAM is added, as
  sign-off adds it. Given a scope that does not exist, a scope that
  annotates no pin, or a missing DEF, it failed.
* ``make fast-units`` gives setup by path group and by unit, the worst
  distinct paths with their logic, wire and SRAM delays, the clock-gating
  setup of each regional gate and the settling slack of the pclk
  synchronizers, after placement and on the routed layout. It stops when a
  section finds nothing, as it did while its first query for the
  synchronizers' second stages found none.

Revision B has the release 1.0 RTL and bench, and the metal-only ECO the
release 1.1 RTL and bench, so neither has a change of its own to test
with new runs. Their checks:

* ``make spare-own-checks`` runs the clock report, the floorplan check,
  the four-state run, the scan flush and the equivalence proof of the
  routed netlist against the 1.0 RTL on revision B. The floorplan check
  and the scan flush leave the idle spare flops aside, whose clocks are
  on tie cells. Given a netlist in which a spare flop's clock was on pclk,
  the scan flush's count of scan flops failed.
* ``make spare-check-spares`` finds every spare of the plan in its group,
  of its kind, fixed, with every input on its group's tie net and every
  output open, and nothing but fill or well taps beside a spare tie cell.
  Given a layout with one spare renamed, one of another kind and one
  moved 1.7 mm, it failed on all three.
* ``make spare-eco1-own-checks`` runs the same on the metal-only ECO, with
  the spares check allowing the used spares, the equivalence proof against
  the 1.1 RTL, the scan flush with the lengths the ECO script writes
  (chain 7 grows from 1,147 to 1,151), and ``scripts/compare_gds.py``,
  which fails unless every placed cell and every cell below the top is
  that of revision B, and lists the wiring layers that changed. Given
  release 1.0's GDS in place of revision B's, it failed on the placements.

Revision C has the release 1.1 function in its own sources
(``rtl/lp``) and the release 1.1 bench. Its 120 local clock gates are
instances of the gate wrapper, and every register behind a gate keeps its
own enable, so the gates add nothing to test at the ports but their
closing. Four checks cover them, all on the locked release 1.1 bench.
The gate mutants, the open-gate equivalence and the bench on the
synthesized netlist (below) last ran on the release 5.0 sources (commit
a285717), before the reset mends, and the results given for them are of
those sources.

* ``make lp-gate-report`` runs the workload on revision C's RTL with a
  counter bound to every gate wrapper (``tests/power/gate_duty.v``). It
  gives each local gate's enable duty as a share of its root clock's
  edges (pclk, or sclk for the accept and configuration FIFOs) and
  compares it with its group's planned duty (``tests/cases/lp_gate_plan.csv``,
  from the specification's Power table, the upper end where the table
  gives a range). A gate fails above 1.25 times the plan plus half a point,
  or when its enable is never high. All 120 gates pass, and the local
  gates remove 31.3% of the pclk flop-clock edges on the workload. The
  report fails on an empty or garbled log, a missing gate, and a gate or
  group that the plan file does not match.
* ``make lp-gate-mutants`` holds each gate's enable at 0 and at 1 in a
  copy of its own, one gate at a time (``scripts/lp_gate_mutants.py``
  writes the copies at run time):

  =====================  =====  ======  ============================================
  Mutant                 Gates  Caught  By
  =====================  =====  ======  ============================================
  enable held at 0       120    120     ``workload``, the first run, every time
  enable held at 1       120    120     the gate report, for that gate alone (100%)
  =====================  =====  ======  ============================================

  Every held-open mutant passes all twelve runs, as it must, since a gate
  held open changes only power. There are no survivors.
* The equivalence checker compares the SRAMs at their pins, so a gated
  SRAM clock can never match release 1.1. With the option that reads
  clock gates as enables, the proof against the synthesized revision C
  failed at the SRAM clock pins; with only the SRAM gates opened, it was
  still undecided at its time budget. ``make lp-open-equivalence``
  therefore replaces every local gate by a wrapper held open
  (``tests/equivalence/fex_clock_gate_open.v``), keeps the seven regional
  gates, synthesizes that copy and proves it equal to release 1.1's RTL
  and to its own RTL. Both proofs pass. The claim is one-way, registers
  are matched by behaviour (so the renamed registers need no map), and
  the proofs hold with ``scan_en`` at 0; glitches on clocks and resets are
  not checked. A copy in which the window fields loaded on row 1 failed
  the rule, but as undecided at the budget, not with a difference found.
* The proof says nothing about the gates themselves. That a gate's enable
  is its registers' enable holds by construction, one wire, and
  ``make lp-gate-enables`` reads ``rtl/lp`` and finds that the 17 kinds
  of gated register block and SRAM port each load only under their own
  gate's enable. It failed on the copy with the moved fields enable.

``make lp-netlist-bench`` runs the twelve runs on the synthesized
netlist with the kit's cell models. Eleven pass. ``lclk_reset`` fails
because the bench expects ``frg_valid`` low 0.5 ns after the lclk reset
is asserted while the cell models delay each flop by 1 ns, and release
1.1's synthesized netlist fails the same run the same way. It stays as a
listed miss; sign-off's gate-level item runs the twelve on both netlists
and passes. ``make lp-own-checks`` runs the clock report, floorplan
check, four-state run, scan flush and the proof of the routed netlist
against revision C's RTL, as for the other layouts.

``make setup-groups`` gives the worst setup slack of each path group in
each mode from a sign-off run's own extraction, with the binding path,
for all seven configurations. It runs in the sign-off command's timer on
the routed DEF. Run in the router's timer on the layouts of releases 1.0,
1.1 and 2.0, it had read the output ports 96 to 251 ps below the sign-off
items, because that timer takes an output delay's reference pin at its
early arrival and credits the clock path shared with the launch. In the
sign-off timer its worst setup, output, recovery and removal rows equal
the sign-off items within 1 ps. Given a missing input file, or a mode
whose expected group has no path, it fails.

Not checked
-----------

* Revision C's SRAM gates hold an SRAM's clock low after an access with
  its chip select still latched, which the typical-only SRAM view and its
  model cannot show to be safe or not.
* Revision C's synthesized netlist in the project's own gate-level runs:
  ``lclk_reset`` fails there for the bench's 0.5 ns check against the
  models' 1 ns flop delay, as on release 1.1 (above).
* Counter wraps other than the bunch counter: the 24-bit event counter, the
  16-bit stamp and FRAGMENT_COUNT, and saturation of DROP_COUNT.
* An OFFSET write against an accept in flight and a DROP_COUNT clear in the
  cycle of a drop, whose outcomes are free or lose the drop.
* A CONTROL write with the lost-request flag while the run enable is
  already 1, and whether an sclk reset clears the lost-request flag.
* Requests completing within 400 ns before a pclk reset, within three sclk
  edges after it, or within 16 sclk cycles after its release. The testbench
  fails a run that places one there.
* How long ``busy`` stays 1 after an sclk reset, and the resumed flag of the
  first fragment after power-on.
* Scan. ``scan_en`` and ``scan_in`` are held at 0.
* In release 1.0, weight, pedestal and threshold writes while held
  windows are still fitted. Release 1.1 flags them and its
  ``coefficient_write`` run covers them, with these limits:

  * F is exact only while ``frg_ready`` is 1, so the run has no
    backpressure. Under backpressure a write during fitting could only be
    decided "either".
  * Flagged fragments are checked loosely, and the bit is not checked in
    the "either" cases (8 to 12 a run with seeds 1 to 10). The bench
    does not use the clock phase to choose between the sixth and the
    seventh edge.
  * Words held back in the new run are dropped unchecked when a pclk
    reset cuts their fragment.
  * The stamp never wraps in a run with coefficient writes, and no run
    changes the run enable or resets lclk while coefficient writes land.
  * The runs of release 1.0 still build their expected words from the
    registers at the accept, which is right only because they write no
    coefficient between an accept and its trailer.
* Saturation of DROP_COUNT at 65,535, which needs 65,536 dropped accepts.
  Its line is excluded from coverage with this reason.

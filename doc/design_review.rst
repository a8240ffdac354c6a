Design review
=============

The plan was reviewed against the requirements before design work, in two
rounds, by reading alone: the first from three sides (ordinary operation,
limits and mode changes, budgets), the second on resets, crossings and the
host's view of the registers. Each finding below was shown with a failing
case. The plan in the specification carries every fix. The last column
names the testbench run (``+test=NAME``) or flow check that covers the
case; "planned" marks a check that does not run yet.

First round
-----------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - A reset of one domain alone clears a crossing FIFO's pointer under
       the other side's running synchronizer, which can see a non-empty
       FIFO and pop a stale record, or leave the write pointer behind the
       read pointer.
     - serious
     - Each FIFO side latches a stop request, the other side stops through
       a synchronizer and clears, and neither side uses the FIFO until both
       have cleared (specification, FIFO stop and clear).
     - ``sclk_reset``, ``pclk_reset``, ``lclk_reset``: one- and two-cycle
       pulses in mid-traffic, every word checked against the model
   * - DR-2
     - With accepts four crossings apart, the next window's pop and first
       row overwrite the current window's gain flags and record while its
       rows are still written to the derandomizer.
     - serious
     - Final flags and record fields are copied into write-side registers
       when row 0 is copied.
     - ``spacing``: accepts exactly four crossings apart, distinct event
       numbers, saturation in the second window only
   * - DR-3
     - Register reads stall behind link backpressure, later requests
       overflow the configuration FIFO and are lost silently, and an lclk
       reset discards queued status records.
     - serious
     - Requests are popped at once and writes applied at once; one pending
       read register; a read arriving while one is pending is dropped and
       sets the lost-read bit, as does a cleared fragment FIFO.
     - ``config`` (reads and writes with ``frg_ready`` low),
       ``lclk_reset`` (status record queued)
   * - DR-4
     - A pclk reset alone returns the window offset to its default, and
       the next accept is read at the wrong crossing with default weights.
     - serious
     - Run enable in CONTROL, off after reset. While off, ``busy`` is 1 and
       accepts are dropped and counted. The first fragment after a pclk
       reset has the pclk-reset flag.
     - ``pclk_reset``: reset in mid-traffic, reprogramming, no window before
       the run enable
   * - DR-5
     - An accept record written one sclk cycle after the accept register
       puts row 6 in staging 14.12 pclk cycles after the accept, and 15.12
       with a gated pop.
     - serious
     - The accept register is the FIFO write, the pointer's path into its
       first synchronizer stage is bounded to 2 ns, and the reader's
       control is ungated.
     - ``latency`` and ``workload`` (window stamp of every fragment, figure
       ``window_latency_cycles``); placed timing of the pointer path
   * - DR-6
     - Reader control gated in one part of the plan and ungated in another;
       gated, the pop moves from edge 4 to edge 5.
     - minor
     - Control ungated, as DR-5.
     - ``latency`` from an idle block
   * - DR-7
     - The engine's input buffer is refilled while a two-pass chi-square
       still needs the last channel's samples.
     - minor
     - Chi-square in one pass from the sums of y squared and y times the
       pulse shape.
     - ``workload``: back-to-back windows, every quality checked
   * - DR-8
     - The two clocks' buses cannot be kept in separate SRAM channels,
       since each SRAM port has pins on three sides.
     - minor
     - The claim is dropped. Each read address is routed as one bus over
       three sides.
     - floorplan check (pin sides); congestion map of the first global
       route (planned)
   * - DR-9
     - The first outline was neither 2:1 nor on the 27.2 um grid, and the
       met5 offset was counted from the die.
     - minor
     - Die 3,916.8 x 1,958.4 um, core inside a 20 um margin, met5 straps at
       13.6 + 27.2k um from the die origin.
     - floorplan check at every CI run
   * - DR-10
     - The pclk insertion estimate of 2.7 ns left out about 0.5 ns for the
       farthest sinks.
     - minor
     - Carry 3.3 ns and keep pclk logic out of the far corners.
     - clock report at the first tree (planned)
   * - DR-11
     - The whole 3% IR limit was given to the block, though the chip grid
       drops too.
     - minor
     - Plan the block for 1.5% and give the rest to the top level. The
       locked limit stays 3%.
     - IR figure of the first sign-off run (planned)
   * - DR-12
     - Port behaviour in the first cycles of a reset was stated as
       something that cannot be built.
     - minor
     - ``busy`` by the fourth sclk edge after a pclk reset; accepts before
       it counted as dropped by the sclk side.
     - ``pclk_reset``: an accept in each of the first four sclk cycles

Second round
------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-13
     - The FIFO clear and the enable flop meant to protect the running side
       were both in the other domain's asynchronous reset, so the running
       side could capture a split state (row counter started, record not
       popped) or go metastable.
     - serious
     - The clear is never asynchronous to the running side: it stops
       through a two-flop synchronizer and clears on its own clock (DR-1's
       protocol).
     - ``sclk_reset``, ``lclk_reset`` pulses in mid-traffic; the crossing
       check of the sign-off run (planned)
   * - DR-14
     - A pclk reset dropped ``frg_valid`` with a word offered and a
       fragment half sent, which breaks valid/ready and leaves the framer
       expecting channel words.
     - serious
     - The lclk output register is kept out of the pclk reset, an offered
       word stays until taken, and an abort trailer closes an open
       fragment.
     - ``pclk_reset``: reset with ``frg_ready`` low and a word offered
   * - DR-15
     - The event number of an accept dropped during a pclk reset, and of
       an accept in the crossing of an ECR, was not defined, so blocks
       could disagree on every later number.
     - serious
     - Every accept seen outside an sclk reset advances the event counter.
       An ECR applies from the next crossing, so an accept in its crossing
       takes the old number.
     - ``config`` (ECR and BCR in the crossing of an accept),
       ``pclk_reset`` (numbers after dropped accepts)
   * - DR-16
     - A configuration write lost while the FIFO's write side is held
       after a pclk reset goes unnoticed, and the block later runs with a
       default offset.
     - serious
     - A lost-request flag in the decoder travels with every later request
       until cleared by a command, and a CONTROL write that carries it
       cannot set the run enable.
     - ``config``: request lost around a pclk reset, run enable refused
       until 0x05
   * - DR-17
     - A write popped after a pending read of the same register changed
       the value that the read later returned.
     - minor
     - The value is captured with the address when the read is popped.
     - ``config``: read then write with the packer stalled

Closure changes
---------------

Three changes made during layout closure were read once more against the
requirements by one reader who had no part in them, working failing
cases only: the gates moved onto the trunk with the balancing below them
and a trim of the routed layout, the floorplan table revised to where the
units sit, and one coefficient lookup shared by the engines. For the
lookup the reader worked a window start with an engine idle, a start
held back for packer room, a pclk reset while the engines run, tap 7 and
a build with two engines through the RTL cycle by cycle, and found no
fault. The enable paths, the gate latch under an asynchronous pclk reset,
the pin sides of the revised floorplan and the SRAM pin timing held as
well.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-18
     - Both balances aimed at the latest regional branch and left the
       ungated branch alone. With subtrees of 2.1 ns on the ungated branch
       and 1.6 ns on the others, within the plan's own range, the gap
       stays and pclk skew reaches 0.685 ns with the window branch's
       spread. The plan also named the pipeline read clocks as the
       farthest pclk sinks, which are the derandomizer read clocks.
     - moderate
     - The routed trim aims every branch, the ungated one included, at the
       latest of all seven, from extracted wires. The specification names
       the farthest sinks correctly.
     - clock report of the released layout (skew 0.264 ns) and of the
       tree-builder variants (clock closure run record), which leave the
       ungated branch up to 0.5 ns late without the fix
   * - DR-19
     - The balance tolerance of 0.05 ns could not be reached: the smallest
       delay cell adds about 0.15 ns, so branches 0.05 to 0.125 ns early
       were left as they were.
     - minor
     - The tolerance is 0.10 ns, stated with its reason in the plan and
       the flow settings.
     - clock report: the regional branches end within 0.093 ns of each
       other on the released layout
   * - DR-20
     - The revised floorplan table did not match the routed block: engine 0
       and engine 2 reach outside their regions, and the table put the
       command and busy registers and the clock entry in the wrong
       regions.
     - minor
     - The table follows ``make unit-regions``, which prints the box
       that holds 90% of each unit's registers in the placed block.
     - ``make unit-regions`` on the released layout
   * - DR-21
     - Turning the run enable off does not stop the windows already held
       from being fitted, up to 73 windows or 21 us. A weight written while
       a window is fitted gives some channels of one fragment the old
       value of a tap and others the new one, with no flag, and the
       interface note gave no outcome.
     - moderate
     - The interface note states the outcome and the order in which the
       host changes weights, pedestals and the threshold: run enable off,
       STATUS windows held at 0, 1 us more, then the writes.
     - release 1.0: not covered by a run. Release 1.1: the trailer's
       coefficient-write bit (ECO 1) marks such fragments, covered by
       ``coefficient_write``; see DR-22 to DR-29

ECO 1: the coefficient-write bit
--------------------------------

The change (interface note, Coefficient writes, and the RTL of
``fex_config_regs`` and ``fex_packer``) was read once more against the
requirements by a reader who had no part in it, working failing cases
only, by hand and in a simulation of its own with five clock phases and
write times from F - 3 to F + 37 (1,400 fragments, 1,010 writes, no
mismatch with the note). Rows marked "none" are cases worked to the end
with no fault found.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-22
     - With the east port stalled for 60 crossings and five accepts four
       crossings apart, the packer had no free slot and the engines started
       window 2 at F = 379, where the note's rule gave stamp + 18 = 252. A
       write at 260 was flagged by the rule and not by the block, one at
       380 the reverse. F shows at no port, and the note gave neither the
       outcome nor that it is free.
     - moderate
     - The note states that a stalled link can delay the start beyond the
       rule, that the outcome is then free from the rule's bound to 33
       cycles after the fragment's header 0 enters the FIFO, and that the
       bit is checked exactly only with ``frg_ready`` at 1.
     - every run bounds F by the rule and the trailer's arrival;
       ``coefficient_write`` keeps ``frg_ready`` at 1
   * - DR-23
     - The note defined the interval as the 35 cycles F to F + 34 and the
       bit as "1 exactly when a write was applied within the interval",
       and then said a write in F + 34 does not set it.
     - minor
     - The bit is defined over cycles F to F + 33; F + 34 is named as the
       last read only.
     - ``coefficient_write`` (writes in F + 34; mutant
       ``last_cycle_counted`` caught)
   * - DR-24
     - With ``ENGINES`` at 2 the windows start 32 cycles apart and the last
       threshold read is F + 42. A bench using the note's figures reported
       18 false errors there.
     - minor
     - The note gives the figures for ``ENGINES`` at 3, as built.
     - not covered: the block is built with three engines
   * - DR-25
     - With F_previous = 65,500 and a stamp of 65,520 the rule
       max(stamp + 18, F_previous + 24) read literally gives 65,524, where
       F is 2 after the wrap.
     - minor
     - The note takes cycle differences modulo 65,536.
     - not covered: no run with coefficient writes wraps the stamp
       (verification note, Not checked)
   * - DR-26
     - The host's procedure for a consistent set (run enable off, windows
       held at 0, 1 us more) fails under backpressure: windows held falls
       to 0 once the engines have read the last window's rows, and one
       window started 1.49 us after stamp + 18. The bit does flag the
       fragment.
     - minor
     - The note keeps the procedure and, with the link stalled, has the
       host wait for the trailer of the last accepted event.
     - not covered by a run
   * - DR-27
     - A write applied in the cycle of the first coefficient read (F) and
       one in the cycle of the last threshold read (F + 34); a threshold
       write alone between F + 23 and F + 33, after the last engine read.
     - none
     - F: reads at F see the old value and later ones the new, so the bit
       is set. F + 34: every read sees the old value, so it is not. The
       threshold write is set, since the threshold reads at F + 18 or
       F + 26 and F + 34 differ.
     - ``coefficient_write`` (mutants ``first_cycle_missed`` and
       ``last_cycle_counted`` caught)
   * - DR-28
     - Two windows in flight, with a write between F + 24 and F + 33 of
       the first, which is inside the second's interval too; a slot reused
       after its trailer.
     - none
     - Each slot has its own flags, opened at its start and closed at its
       channel 7 result, and cleared at its next start. Both fragments
       are flagged.
     - ``coefficient_write`` (25 writes inside two intervals; mutants
       ``start_slot_swapped``, ``close_slot_swapped``, ``start_clear_lost``
       caught)
   * - DR-29
     - A pclk reset mid-fit and in the apply cycle of a write; an lclk
       reset while a flagged fragment is written; the run enable turned
       off with six windows held; a write that carries the lost-request
       flag and a request lost on the sclk side; writes to unlisted
       addresses; the packer's gated clock.
     - none
     - The pclk reset clears the flags with the windows; the lclk reset
       cuts only the fragment being written; held windows are fitted and
       flagged as usual; a flagged write is applied and sets the bit, a
       lost request never arrives; the decode matches the register table;
       the packer's clock runs at every edge from F to F + 34.
     - worked by the reader in a simulation that the project does not
       keep. Unlisted addresses and pclk resets without writes:
       ``coefficient_write`` and ``pclk_reset``. Not covered by a
       run: writes in a pclk reset's cycle, lclk resets and run-enable
       changes with writes, and the lost-request write, which cannot meet
       a window being fitted (verification note, Mutants of the change)


Compact derivative: the floorplan
---------------------------------

The derivative's floorplan (the specification, Floorplan, Compact
derivative) was reviewed by a reader with only the requirements, the
specification and the SRAM's LEF, after the first two layouts had run.
The reader recomputed the outline, coordinates, channel counts, pin
positions, strap offsets, trunk and reach, and found them as stated, and
found no fault in the data flow, pins, power grid, gated share, latency,
enable paths, hold or scan. Three faults were shown:

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-30
     - The insertion aim was derived from the window branch, said to carry
       all ten SRAM clock pins. The pclk tree has 14, and the four
       derandomizer read clocks on the ungated branch are the farthest
       sinks (2,424 um from the gates, the bottom-east SRAM's ``clk1``).
       Every branch is balanced to the latest, so shortening the window
       branch does not lower insertion.
     - minor
     - The aim rests on the trunk and on the ungated, engine and packer
       branches, and the clock report decides it. The bottom row upright
       (ungated reach 2.0 mm) was laid out and missed the skew target.
     - clock report of each layout; floorplan run record, attempts B to D
   * - DR-31
     - The column-gap row counted only the SRAMs' side pins (50). The
       derandomizer gap also carries the bottom row's read data north to
       the engines, 96 signals in all.
     - minor
     - The channel table lists the two gaps apart: 48 and 96 signals
       against 170 tracks.
     - global route of attempt B: no overflow
   * - DR-32
     - The mouth of the first pipeline channel was said to fit without a
       figure, while the east column's read address turns there, in
       gcells half blocked by the SRAM corners.
     - minor
     - The specification gives the routed figure (99%) and the one wider
       channel on the pin grid (135.6 um), which was laid out (attempt E)
       and not taken.
     - global route's tightest gcell, each layout

100 MHz grade
-------------

The grade's plan (the specification, Clocks and regional gating, 100 MHz
grade) was reviewed by a reader with only the requirements, the
specification, the interface note, the grade's limits and constraints and
the measured timing and clock reports of the trial, the grade and release
1.1. The reader worked the latency, accept spacing, offset range, busy,
throughput, enable, synchronizer, crossing-bound, reset, scan-port, clock,
IR and utilization cases at 100 MHz and found them within their limits
(fixed latency at most 12 edges of 14, gate enables +5.76 ns, scan ports
+1.46 ns, IR at most 0.71% by the strap estimate), and found no reason
for an RTL register. Eight faults were shown:

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-33
     - The configuration write pointer kept its 5.0 ns bound. With sclk
       insertion at 3.0 ns and the pointer at its bound, the latest pclk
       edge that misses it lies 30.22 ns after the sampling sclk edge, past
       the third pclk edge at 30.1 ns, so the write lands at the eighth
       edge, not the sixth or seventh of the interface. At 85 MHz the
       margin was 5.5 ns.
     - medium
     - The grade's constraints bound that pointer at 2.0 ns, as the accept
       pointer is, which leaves 2.3 ns at the sclk insertion target.
     - sign-off's slack items (path delay group); RTL simulation cannot
       show it
   * - DR-34
     - The plan's list of shortened margins left out the SRAM read path,
       which has half a period after the falling edge. Its worst slack
       falls from 2.37 to 1.77 ns, so the grade tolerates a slow-corner
       clock to output of about 2.2 ns where the only 100 C view of a
       sibling macro gives about 6.5 ns derated.
     - medium
     - Listed in the plan and as an open risk of the grade. No RTL change
       recovers it within the 14-edge latency.
     - none; needs a slow-corner view of the macro
   * - DR-35
     - The plan credited the cluster option with 0.79 ns on the ungated
       branch and 7 levels, where the clock reports give 0.24 ns (3.448 to
       3.212 ns) and depth 8, and the trial's late branches were regional
       ones that the trim had delayed. The insertion margin (0.21 ns) is
       smaller than the 0.46 ns that resynthesis alone moved it.
     - medium
     - The plan names the estimate after the tree as such, and the clock
       report of each rebuild decides. The grade's layout record gives
       each run's report.
     - clock report of each layout
   * - DR-36
     - The link was said to keep up with the engines by 3 ns a window. A
       status record after a 19-word fragment makes 20 words, 249.5 ns
       against 240 ns.
     - low
     - The plan gives 249.5 ns and a link-bound interval of 25 cycles,
       within the 32-cycle limit.
     - ``workload`` measures 24 cycles without pending reads
   * - DR-37
     - Hold at the fast corner was shown only for the trial, whose tree
       the grade replaced.
     - low
     - The grade's sign-off gives hold at every corner in both modes.
     - sign-off's slack items
   * - DR-38
     - With the 10.0 ns reset bound, the pclk side's stop request can
       follow a pclk reset by about 1.74 pclk cycles (1.63 at 85 MHz),
       where the interface said words can leave the fragment FIFO for one
       pclk cycle after the assertion.
     - low
     - The interface now says two pclk cycles, which holds for every
       release.
     - none; a timing statement RTL simulation cannot show
   * - DR-39
     - The interface gave pclk-derived figures for 85 MHz only (window
       stamps, the derandomizer's 21 us, 2.66 MHz sustained).
     - low
     - The interface has a section for the grade with its figures.
     - none needed
   * - DR-40
     - The grade's limits sign off static IR at 3%, while the plan gives
       the block 1.5% and the chip grid the rest.
     - low
     - The integration notes say that the top level checks the sum, as for
       every release. The grade's own drop is far inside 1.5%.
     - sign-off's ir item (0.043% on VDD and VSS at the workload's
       power, pclk at 10 ns)

Revision B: spare cells
-----------------------

The spare-cell plan (the specification, Spare cells) was reviewed once by
a reader with only the requirements, the plan, the scripts that carry it
and ECO 1's gate list and record. The reader recomputed the cluster
contents, area and share, found them as stated, checked the spares'
inert state in the first revision B build (all spares kept, tie fan-out
28 to 32 pins) and proved the mapped coefficient decode equal to ECO 1's
gates over all 1,024 input cases. Eight faults were shown:

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-41
     - ECO 1's slot flags read ``u_derandomizer.window_start``, whose
       nearest pin lies about 1,016 um from packer_0, and no spare buffer
       lay within 200 um of it. Unbuffered, the register's output would
       carry about 0.17 pF and a 2.2 ns slew.
     - serious
     - A cluster for the derandomizer's control (19 clusters), and the
       plan's list of long new nets includes this one.
     - the metal-only ECO's record; sign-off's electrical item
   * - DR-42
     - The last-result terms (476 um from NOR2 outputs) and
       ``emit_written`` (388 um from a MUX2) break the slew limit, so four
       slew buffers copied from ECO 1's record are too few.
     - minor
     - The ECO script drives every new net over 200 um through the spare
       buffer nearest its driver, and the plan counts those buffers.
     - the ECO's record; sign-off's electrical item
   * - DR-43
     - With the gates in clusters, every start net that ECO 1 reads gains
       a new load 40 to 1,016 um away, so ECO 1's rule of a tap beside the
       nearest pin cannot hold.
     - minor
     - A start net gets a tap only where a spare buffer lies within 80 um
       of its nearest pin; the ECO script's log names the rest with the
       distance to their new loads.
     - the ECO's record
   * - DR-44
     - The mapping table gave 55 spare gates where its rows give 51, about
       60 spares where ECO 1 with its buffers and diode takes about 72,
       and 6 um for ``close_low`` where ``result_slot`` lies 203 um from
       packer_0. The distances were taken on release 1.0's placement.
     - minor
     - The counts are corrected, and the ECO's spare report gives each
       used spare with the distance to the farthest pin it joins on
       revision B.
     - the ECO's record
   * - DR-45
     - Four mapped rows produce the complement of the gate they replace
       without saying so, and the threshold row builds its AND4B only
       together with the next row's AOI21.
     - minor
     - The table marks the complemented outputs and the shared term.
     - the equivalence check of the ECO layout against the 1.1 RTL
   * - DR-46
     - The derandomizer's read side had no cluster; its 13 read-address
       registers lay 411 to 928 um from the nearest.
     - minor
     - The derandomizer's registers are a region of their own (DR-41).
     - the sites table
   * - DR-47
     - The margin "twice what ECO 1 takes" held for cell totals, not per
       kind: after ECO 1 the packer kept 4 flops against 4 taken, and
       flops cannot be built from other kinds.
     - minor
     - Six flops a cluster, and the margin is stated per kind.
     - the ECO's spare report
   * - DR-48
     - The free sites beside each tie cell were kept only in the script's
       own list, so a legalizer could put a cell there that breaks npc.2.
     - minor
     - Every legalization pads conb_1 by a site on each side, as for the
       flow's own ties, and the spares' own check fails on a logic cell
       beside a spare tie.
     - ``make spare-check-spares``; sign-off's drc item

Revision C: the power plan, and revision B's tap points
-------------------------------------------------------

The power plan of revision C (the specification, Power) and revision B's
96 tap points (the specification, Spare cells), which no reader had seen
before, were reviewed once by a reader with the requirements, the
architecture note, the plan, the flow's clock scripts, release 1.1's
sign-off power data and revision B's routed placement. The reader
recomputed the gate area and power, the SRAM savings, the baseline, the
shift behaviour, the gated share, the enable slack and the tap totals,
and found them as stated. Four faults and four notes were shown:

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-49
     - Nothing balanced the local gates against their branch. The tree
       builder was told not to wait for one subtree, and the balancing
       cells stood only below the regional gates, so a gate's clock pin
       was a plain leaf. An engine's tap flops behind a gate of 36 flops
       (0.63 ns) would come at about 3.66 ns, over the 3.5 ns budget,
       with 0.83 ns of domain skew. The first trials showed the same,
       and up to 4.1 ns when the builder balanced through the gates.
     - serious
     - The flow builds the leaves below each local gate and feeds of
       their own for the gates, and evens out gates, feeds and branches
       with delay cells ahead of their clock pins; no gate drives more
       than 48 flops. The plan gives the tree as built.
     - the clock report of the revision C layout (``make lp-clock-report``)
   * - DR-50
     - The saving of a register group was taken as its flops' power
       times one less the duty. That ignores that the flops already run
       only while their regional gate is open (window 33%) and keeps the
       data pins' power, which a gate does not remove: 9.6 mW for the
       register groups, not 10.7.
     - minor
     - The plan counts 24.6 fJ per clock transition removed; 19.2 mW in
       all, about 101 mW expected.
     - sign-off's power item of revision C
   * - DR-51
     - The gate report's bound of twice the planned duty plus a point
       passed an SRAM gate opened on the window request (33% against
       23%), which saves nothing and which the bench cannot see.
     - minor
     - 1.25 times the planned duty plus half a point.
     - the gate report on the mutants that hold each gate open
   * - DR-52
     - The tap points leave 13 registers 287 to 744 um from the nearest
       tap, all derandomizer read address and base bits in the array's
       channels, and "within about 110 um" was a straight-line figure:
       counted as a route runs, 12.8% of the registers lie beyond it and
       the 99th percentile is 139 um, 0.03 ns inside the slew limit.
     - minor
     - The plan gives the routed figure and names the 13 registers with
       the two-buffer route a fix would take. Revision C keeps revision
       B's taps, as its brief asks.
     - none run; a fix there is planned, not tried
   * - DR-53
     - The accept FIFO's gate enables come from the ``cmd_accept`` port,
       not from a register, as the plan implied for every enable.
     - note
     - Reworded; the path has 6.9 ns of slack in release 1.1.
     - sign-off's slack item
   * - DR-54
     - The engines' running sums and remainder draw 2.7 mW in the three
       engines, not 0.9 mW; leaving them out saves 0.55 mW less, not
       0.35.
     - note
     - Corrected; the measure stays out.
     - none needed
   * - DR-55
     - The plan said the tap grid starts at the core; the script starts
       it at the die origin. ECO 1 used 41 spare buffers and diodes, not
       about 45. The spares' 3.4% is not in the lower half of 1% to 5%.
     - note
     - Corrected.
     - none needed
   * - DR-56
     - Three cluster centres in the sites table (west_south, west_north,
       engine_1_1) differ by up to 2.8 um from the generated cluster file.
     - note
     - The table now gives the file's figures.
     - ``make spare-plan`` compares the file with its generator

Release 1.0
===========

Release 1.0 is commit b36a96b, tagged ``v1.0``. In a fresh clone of it,
with an empty build folder, ``make signoff NUM_CORES=8`` rebuilt the block
from the RTL to GDS, ran the project's own checks and the whole sign-off
run on 8 threads in 34 minutes, and ``make handoff`` then wrote and read
back every hand-off view on 4 threads in 6 minutes. The rebuilt
``6_final.def`` is byte for byte the one of run I in the work tree, which
the records of the closure judged. The GDS differs only in its file
header dates.

Own checks::

  check_floorplan: all passed (utilization 46.0 % of the core, 8 scan chains, 7651 scan flops)
  four-state: pass
  scan shift: pass, 1277 cycles
  equivalence: pass, build/checks/netlist/no_scan/6_final.v against the RTL
  clock report: PASS (pclk 2.830 to 3.094 ns, skew 0.264 ns, every gate at level 2, 96.0% gated)

Verdict::

  N/A   frozen       the configuration freezes nothing
  N/A   lock         (no lock folder beside the clone, so nothing was compared)
  N/A   rebuilt      no [[rebuilt]] view is listed
  PASS  design       14 of 14 items passed, 2 s
  PASS  size         2 of 2 items passed, 8 s
  PASS  structure    6 of 6 items passed, 32 s
  PASS  bench        17 of 17 items passed, 70 s
  PASS  equiv        6 of 6 items passed, 78 s
  PASS  coverage     4 of 4 items passed, 201 s
  PASS  placement    4 of 4 items passed, 209 s
  PASS  crossings    8 of 8 items passed, 226 s
  PASS  grid         7 of 7 items passed, 251 s
  PASS  antenna      1 of 1 items passed, 251 s
  PASS  gatesim      24 of 24 items passed, 260 s
  PASS  macros       7 of 7 items passed, 301 s
  PASS  parasitics   3 of 3 items passed, 304 s
  PASS  electrical   19 of 19 items passed, 304 s
  PASS  corners      12 of 12 items passed, 305 s
  PASS  slack        45 of 45 items passed, 306 s
  PASS  power        5 of 5 items passed, 309 s
  PASS  clocks       22 of 22 items passed, 418 s
  PASS  constrained  19 of 19 items passed, 418 s
  PASS  exceptions   3 of 3 items passed, 418 s
  PASS  sdc          22 of 22 items passed, 422 s
  PASS  routing      6 of 6 items passed, 466 s
  PASS  ir           2 of 2 items passed, 493 s
  PASS  rtl          7 of 7 items passed, 530 s
  PASS  mutants      2 of 2 items passed, 536 s
  PASS  lvs          10 of 10 items passed, 1041 s
  PASS  drc          3 of 3 items passed, 1938 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        3 of 3 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  PASS  record       17 of 17 items passed, 0 s
  SIGNOFF PASS conon_fex: 29 passed; not applicable: lock, frozen, rebuilt,
    levels, faults

The clone stood outside the folder that holds the locked limits, so the
lock check found nothing to compare there. A second clone of b36a96b
placed beside them ran ``signoff run --only lock``, which passed (2 of 2
items), and the work-tree runs of the same commit passed it as well. The
record check found all 17 figures within 2% of ``runs/signoff.csv``.

Figures: worst setup +0.754 ns in both modes, hold +0.064 ns (fast
corner), 32,336 synthesized cells, 500,395 um2 of cells, 2.95 m of wire,
120.0 mW, IR drop 0.04%, window latency 11 pclk edges, accept interval 24
cycles.

The worst setup figure is not a register path. It is the 2.0 ns
set_max_delay bound on the accept FIFO's write pointer
(``u_accept_fifo.write_gray[2]`` to ``write_gray_stage1[2]``), which is
the same in both modes. Setup by path group at the slow corner, from this
run's own extraction, read afterwards with ``scripts/setup_groups.tcl``
(the output ports are the sign-off command's own items):

================  ========  ========  ==============================================================
Group             func      shift     Binding path in func
================  ========  ========  ==============================================================
pclk registers    +0.895    +15.586   engine 2, ``y[0]`` to ``energy_low[22]``
sclk registers    +13.507   +28.106   ``u_decoder.accept_seen`` to ``u_accept_fifo.storage[2][23]``
lclk registers    +5.793    +32.493   ``u_fragment_fifo.read_binary[2]`` to ``u_link_out.output_data[17]``
input ports       +3.230    +18.826   ``frg_ready`` to ``u_link_out.output_data[26]``
output ports      +3.249    +24.516   engine 2 ``time_sum[24]`` to ``scan_out[5]``
crossing bounds   +0.753    +0.753    ``u_accept_fifo.write_gray[2]`` to ``write_gray_stage1[2]``
recovery          +4.187    +9.643    ``u_pclk_reset_sync.stage2`` to ``u_derandomizer.read_base[5]``
================  ========  ========  ==============================================================

In shift mode the pclk register paths are bound by an SRAM read into
gain select (``u_pipe_ram_4`` to ``u_gain_select.flags[6]``), the input
ports by ``cmd_accept`` and the output ports by ``busy``, with every
clock at 40 ns.

Hand-off::

  summary func ss_100C_1v60: 52 arcs, largest difference 0.0071 ns (scan_out[2] late rise), pass
  summary func tt_025C_1v80: 52 arcs, largest difference 0.0032 ns (busy early fall), pass
  summary func ff_n40C_1v95: 52 arcs, largest difference 0.0012 ns (scan_out[2] late rise), pass
  summary shift ss_100C_1v60: 52 arcs, largest difference 0.0071 ns (scan_out[2] late rise), pass
  summary shift tt_025C_1v80: 52 arcs, largest difference 0.0032 ns (busy early fall), pass
  summary shift ff_n40C_1v95: 52 arcs, largest difference 0.0012 ns (scan_out[2] late rise), pass
  sdc read-back: pass, every row within 0.010 ns
  handoff: 16 views present and not empty
  handoff: 263 DEF pins compared with the abstract, layer and rectangle
  handoff: pass

The SDC read-back table is the same, byte for byte, as the one in the
integration notes.

Not checked: a top-level merge of the GDS and a top-level router reading
the abstract; the hand-off netlist itself by simulation or proof (the
netlists that are proved and simulated come from the same database);
timing at corners other than the three, and SRAM timing beyond the kit's
typical view, so every timing, clock, power and IR figure is an estimate;
DRC density, which the sign-off deck leaves out; the checks that had
nothing to judge (frozen, rebuilt, levels, faults).

# Conon-FEX

Conon-FEX is the triggered-readout derandomizer and pulse-feature extractor
of a calorimeter read-out ASIC. On every 40 MHz bunch crossing it stores
eight photomultiplier channels of two-gain 12-bit samples in a 512-crossing
pipeline. On each trigger accept it reads the seven-crossing window at a
programmed offset, chooses a gain per channel, queues the window in a
73-window derandomizer, and fits energy, time and a chi-square quality with
seven-tap optimal filters in three fit engines. Zero-suppressed fragments
leave through an asynchronous FIFO to the link framer. The block is one
flat sky130hd level, `conon_fex`, at 85 MHz (ss, 1.60 V, 100 C), with ten
512 x 32 SRAMs and a regionally gated pclk trunk.

![Routed layout](doc/figures/layout.png)

The picture is the routed layout of release 1.0 (run I, `runs/closure-clock.rst`,
built from commit 4f1b93d). Release 1.1 adds 48 cells to it and moves none
(`runs/figures/eco-1-cells.png`).

## Releases

* Release 1.1, commit 2702356: ECO 1 on the routed layout of
  release 1.0. Bit 24 of the fragment trailer marks every fragment whose fit
  or zero suppression may have read a coefficient register in two states
  (interface note, Coefficient writes). The change is a patch in `eco/`
  and a script on the routed 1.0 database (`runs/eco-1.rst`).
* Release 1.0, commit b36a96b: the block as designed
  (`runs/release-1.0.rst`). Its RTL, testbench, constraints and layout
  scripts are unchanged, and `make` still rebuilds its layout byte for
  byte.

## Targets and results

The figures come from the release runs, `make signoff` from a clean
checkout (`runs/release-1.0.rst`, `runs/release-1.1.rst`), which ended in
SIGNOFF PASS for both configurations, and from the project's own clock
report and setup-by-group report of those runs. SRAM timing and power
rest on the kit's typical-only SRAM view (derated 10%), so every timing,
clock and IR figure here is an estimate.

| Target | Limit | Release 1.0 | Release 1.1 | Status |
|---|---|---|---|---|
| Setup, both modes, slow corner with OCV | no negative slack | +0.754 ns worst in both modes, a crossing bound; per path group below | +0.754 ns, the same path; per path group below | met |
| Hold, both modes, slow and fast corners | no negative slack | +0.064 ns (fast corner) | +0.059 ns, the same scan path | met |
| Clock insertion delay, SRAM clock pins included | at most 3.5 ns per clock | pclk 3.094, sclk 2.520, lclk 1.163 ns | pclk 3.097, sclk 2.520, lclk 1.163 ns | met |
| Skew within each domain, across all regions | at most 0.6 ns | pclk 0.264, sclk 0.115, lclk 0.037 ns | pclk 0.267, sclk 0.115, lclk 0.037 ns | met |
| Regional gates at the trunk's first branches | level 2 from the port | all seven at level 2 | all seven at level 2 | met |
| pclk flops behind a regional gate | at least 85% | 96.0% (6,613 of 6,892) | 96.0% (6,617 of 6,896) | met |
| Static IR drop per rail, 5 mW per SRAM | at most 3% (block share 1.5%) | 0.04%, supplies ideal at the met5 pins | 0.04% | met |
| Sustained throughput (testbench) | at most 32 pclk cycles per accept | 24 | 24 | met |
| Accept-to-window latency (testbench) | at most 14 pclk edges | 11 | 11 | met |
| Die area | at most 7,670,700 um2 | 7,670,661 um2 (144 x 72 pitches of 27.2 um) | the same outline, frozen | met |
| Cells | ceiling 74,000, estimate 37,000 | 32,336 | 32,336 and 48 added by the ECO (32,504 when the patched RTL is synthesized afresh) | met |
| Global route | no overflow, a reserve on every layer, no gcell above 100% | 0 tracks over, reserves 0.20/0.15/0.10/0.10, tightest 99% | incremental, on the ECO's nets only | met |
| Router DRC, antennas | none | 0, 0 | 0, 0 | met |
| Sign-off DRC (kit deck), LVS | clean | 0 markers of 236 rules, LVS matched (584,722 instances) | 0 markers, LVS matched (584,772 instances) | met |
| ECO: cells added, removed, moved; nets rerouted | goals from the estimate: 210, 150, 0, 300 | | 48, 0, 0, 103 | met |

Setup per path group at the slow corner with OCV, from each sign-off run's
own extraction (`make setup-groups`; the output ports are the sign-off
command's items, since the router's timer reads them up to 0.17 ns lower):

| Group, slow corner | 1.0 func | 1.0 shift | 1.1 func | 1.1 shift | Binding path in func |
|---|---|---|---|---|---|
| pclk registers | +0.895 | +15.586 | +0.895 | +15.586 | engine 2, `y[0]` to `energy_low[22]` |
| sclk registers | +13.507 | +28.106 | +13.507 | +28.106 | `u_decoder.accept_seen` to `u_accept_fifo.storage[2][23]` |
| lclk registers | +5.793 | +32.493 | +5.793 | +32.493 | `u_fragment_fifo.read_binary[2]` to `u_link_out.output_data[17]` |
| input ports | +3.230 | +18.826 | +3.230 | +18.826 | `frg_ready` to `u_link_out.output_data[26]` |
| output ports | +3.249 | +24.516 | +3.251 | +24.516 | engine 2 `time_sum[24]` to `scan_out[5]` |
| crossing bounds | +0.753 | +0.753 | +0.753 | +0.753 | `u_accept_fifo.write_gray[2]` to `write_gray_stage1[2]` (2.0 ns bound) |
| recovery | +4.187 | +9.643 | +4.187 | +9.643 | `u_pclk_reset_sync.stage2` to `u_derandomizer.read_base[5]` |

In shift mode, with every clock at 40 ns, the pclk register paths are
bound by an SRAM read into gain select, the input ports by `cmd_accept`
and the output ports by `busy`.

## What is closed and open

Closed: the specification, interface note and design review table, with
the closure changes and ECO 1 reviewed once more; the reference model and
the self-checking testbench (twelve runs, all passing, 100% of lines and
branches but the excluded DROP_COUNT saturation, mutants above both bars);
the RTL of every unit at full size, frozen at release 1.0; constraints for
both modes; synthesis, floorplan, power grid, scan, placement, the pclk
trunk with its gates at the first branches, routing with a trim of the
branches from extracted wires, the GDS; ECO 1 as a patch and a script on
the routed 1.0 database, with its own sign-off configuration, frozen
table and goals; the hand-off views of both releases, each read back and
checked; the project's own checks on both layouts (clock report, trunk
plan, floorplan check, scan flush, four-state run, equivalence of the
routed netlist, and the mutants of the change).

Signed off: `make signoff` from a clean checkout of commit 2702356
rebuilt release 1.0 to GDS and ECO 1 on it, passed the
project's own checks on both and ended in SIGNOFF PASS for both
configurations (`runs/release-1.1.rst`), and `make eco-handoff` wrote and
read back every view of release 1.1, whose abstract equals the released
one. Nothing stands in `signoff/pending`.

Open, with their reasons in the records:

* pclk insertion is 3.097 ns on release 1.1 (3.094 ns on 1.0), but
  tree-builder option changes moved release 1.0 up to 3.331 ns, so the
  3.2 ns aim holds for three of five variants (`runs/closure-clock.rst`).
  3.5 ns held in all.
* The tightest global-route gcell reads 99% on release 1.0 and 99% to 104%
  across the clock variants; every layout change is judged again at
  global route (`runs/closure-congestion.rst`). The ECO routed its own nets
  incrementally and was not judged that way.
* IR drop is static with ideal supplies at the met5 pins; the chip grid's
  share is the top level's (`doc/integration.rst`).
* The coefficient-write bit is checked exactly only while the link takes
  every word; under backpressure its outcome is free by the interface
  note. A write carrying the lost-request flag can never meet a window
  being fitted, so that statement of the note is not verified at the
  ports. These and the other testbench gaps and the mutants that no port
  can see are listed in `doc/verification.rst`.

## Using it

| Command | What it does |
|---|---|
| `scripts/ci.sh` | the test command and landing check: testbench, coverage and mutants, flow to placement, equivalence, early sign-off, floorplan check, scan flush, four-state run, and the ECO's patched sources through the sign-off front end |
| `make place` | synthesis through detailed placement, a DEF per stage under `build/flow/results/` |
| `make final` | clock tree, routing, fill, the final DEF and the GDS of release 1.0 |
| `make own-checks` | clock report, floorplan check, four-state run, scan flush and equivalence on the routed block |
| `make eco-layout` | ECO 1 on the routed 1.0 database: the release 1.1 layout, DEF and GDS under `build/eco1/results/` |
| `make eco-own-checks` | the same own checks on the ECO layout, against the patched RTL |
| `make eco-mutants` | the mutants of the changed logic against the patched testbench |
| `make trunk-plan`, `make unit-regions` | the reports behind the trunk plan and the floorplan table |
| `make handoff`, `make eco-handoff` | GDS, LEF abstract, netlist, SPEF per corner, Liberty per mode and corner, SDC, pin order and clock report of release 1.0 under `build/handoff/`, or of release 1.1 under `build/eco1/handoff/`, read back and checked; the ECO's abstract must equal the released one |
| `make signoff` | all of the above but the hand-off, from a clean checkout, then the sign-off command on both configurations and the setup report per path group |
| `make setup-groups` | setup slack per path group and mode from both sign-off runs |
| `signoff run signoff/conon_fex.toml`, `signoff run signoff/conon_fex-eco1.toml` | the project's sign-off of release 1.0 and of release 1.1 |

The project needs the installed `signoff` command (its sign-off), the
synthesis, place-and-route, simulation and equivalence tools named in
`tools/README.rst`, OpenROAD-flow-scripts, OpenROAD, Verilator, Yosys,
KLayout, Magic, Netgen and the sky130A kit with its SRAM macros. `build/`
is the build folder; it can be a link to a cache folder.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | the Verilog of release 1.0, one module per file |
| `model/`, `tb/` | the reference model and the testbench of release 1.0 |
| `eco/` | ECO 1: the patch to the RTL, model and testbench, the script on the routed database, the design description of the patched copy, the mutants of the change |
| `tests/` | the scan flush and four-state benches |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | floorplan, pins, power grid, scan, clock trunk, routing hooks |
| `tools/` | everything that names the team's tools: make includes, synthesis script, versions |
| `scripts/` | the project's own checks and the landing check |
| `signoff/` | sign-off configurations of both releases, locked limits, pending items |
| `doc/` | specification, interface note, design review, verification, integration notes |
| `runs/` | run table and run records |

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

The picture is the routed layout of run I (`runs/closure-clock.rst`), built from commit 4f1b93d.

## Targets and results

Release 1.0 is commit b36a96b, tagged `v1.0`. The figures below come
from its release run, `make signoff` and `make handoff` from a clean
checkout (`runs/release-1.0.rst`), which ended in SIGNOFF PASS, and from
the project's own clock report of that run. The layout is byte for byte
that of run I (commit 4f1b93d), closed in `runs/closure-clock.rst` and
`runs/closure-congestion.rst`. SRAM timing and power rest on the kit's
typical-only SRAM view (derated 10%), so every timing, clock and IR
figure here is an estimate.

| Target | Limit | Measured | Status |
|---|---|---|---|
| Setup, both modes, slow corner with OCV | no negative slack | +0.754 ns (func and shift) | met |
| Hold, both modes, slow and fast corners | no negative slack | +0.064 ns (fast corner) | met |
| Clock insertion delay, SRAM clock pins included | at most 3.5 ns per clock | pclk 3.094, sclk 2.520, lclk 1.163 ns | met |
| Skew within each domain, across all regions | at most 0.6 ns | pclk 0.264, sclk 0.115, lclk 0.037 ns | met |
| Regional gates at the trunk's first branches | level 2 from the port | all seven at level 2 | met |
| pclk flops behind a regional gate | at least 85% | 96.0% (6,613 of 6,892) | met |
| Static IR drop per rail, 5 mW per SRAM | at most 3% (block share 1.5%) | 0.04%, supplies ideal at the met5 pins | met |
| Sustained throughput (testbench) | at most 32 pclk cycles per accept | 24 | met |
| Accept-to-window latency (testbench) | at most 14 pclk edges | 11 | met |
| Die area | at most 7,670,700 um2 | 7,670,661 um2 (144 x 72 pitches of 27.2 um) | met |
| Cells | ceiling 74,000, planned 37,000 | 32,336 | met |
| Global route | no overflow, a reserve on every layer, no gcell above 100% | 0 tracks over, reserves 0.20/0.15/0.10/0.10, tightest 99% | met |
| Router DRC, antennas | none | 0, 0 | met |
| Sign-off DRC (kit deck), LVS | clean | 0 markers of 236 rules, LVS matched (584,722 instances) | met |

## What is closed and open

Closed: the specification, interface note and design review table, with
the closure changes reviewed once more; the reference model and the
self-checking testbench (twelve runs, all passing, 100% of lines and
branches but the excluded DROP_COUNT saturation, mutants above both
bars); the RTL of every unit at full size, frozen at commit b87638d and
changed since only for the congestion report (one coefficient lookup
shared by the engines); constraints for both modes; synthesis, floorplan,
power grid, scan, placement, the pclk trunk with its gates at the first
branches, routing with a trim of the branches from extracted wires, the
GDS; the hand-off views (GDS, abstract, netlist, SPEF per corner, Liberty
per mode and corner, self-contained SDC per mode, pin order, clock report
and trunk plan), each read back and checked; the project's own checks
(clock report, trunk plan, floorplan check, scan flush, four-state run,
equivalence of the routed netlist).

Signed off: `make signoff` from a clean checkout of commit b36a96b
(`v1.0`) rebuilt the block to GDS, passed the project's own checks and
ended in SIGNOFF PASS in both modes, 29 checks passed and the rest not
applicable, and `make handoff` then wrote and read back every view
(`runs/release-1.0.rst`). Nothing stands in `signoff/pending`.

Open, with their reasons in the records:

* pclk insertion is 3.094 ns, but tree-builder option changes moved it up
  to 3.331 ns, so the 3.2 ns aim holds for three of five variants
  (`runs/closure-clock.rst`). 3.5 ns held in all.
* The tightest global-route gcell reads 99% on this layout and 99% to
  104% across the clock variants; every layout change is judged again at
  global route (`runs/closure-congestion.rst`).
* The floorplan table was revised to where the units sit; the engines
  and configuration registers stay in the centre column.
* IR drop is static with ideal supplies at the met5 pins; the chip grid's
  share is the top level's (`doc/integration.rst`).
* Testbench gaps and the mutants that no port can see are listed in
  `doc/verification.rst`, among them weight writes while held windows are
  still fitted.

## Using it

| Command | What it does |
|---|---|
| `scripts/ci.sh` | the test command and landing check: testbench, coverage and mutants, flow to placement, equivalence, early sign-off, floorplan check, scan flush, four-state run |
| `make place` | synthesis through detailed placement, a DEF per stage under `build/flow/results/` |
| `make final` | clock tree, routing, fill, the final DEF and the GDS |
| `make own-checks` | clock report, floorplan check, four-state run, scan flush and equivalence on the routed block |
| `make trunk-plan`, `make unit-regions` | the reports behind the trunk plan and the floorplan table |
| `make handoff` | GDS, LEF abstract, netlist, SPEF per corner, Liberty per mode and corner, SDC, pin order and clock report under `build/handoff/`, read back, checked against the layout and compared with the timer |
| `make signoff` | all of the above from a clean checkout, then the sign-off command |
| `signoff run signoff/conon_fex.toml` | the project's sign-off |

The project needs the installed `signoff` command (its sign-off), the
synthesis, place-and-route, simulation and equivalence tools named in
`tools/README.rst`, OpenROAD-flow-scripts, OpenROAD, Verilator, Yosys,
KLayout, Magic, Netgen and the sky130A kit with its SRAM macros. `build/`
is the build folder; it can be a link to a cache folder.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | the Verilog, one module per file |
| `model/`, `tb/` | the reference model and the testbench |
| `tests/` | the scan flush and four-state benches |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | floorplan, pins, power grid, scan, clock trunk, routing hooks |
| `tools/` | everything that names the team's tools: make include, synthesis script, versions |
| `scripts/` | the project's own checks and the landing check |
| `signoff/` | sign-off configuration, locked limits, pending items |
| `doc/` | specification, interface note, design review, verification, integration notes |
| `runs/` | run table and run records |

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

The picture is the routed layout of the run in `runs/first-route.rst`.

## Targets and results

Figures come from the whole sign-off run of `make signoff` at commit
357c763 (`runs/release-signoff.rst`) and the project's own clock report
on the same layout, which is byte for byte the one `make final` built at
commit f6cadeb. SRAM timing and power rest on the
kit's typical-only SRAM view (derated 10%), so every timing, clock and IR
figure here is an estimate.

| Target | Limit | Measured | Status |
|---|---|---|---|
| Setup, both modes, slow corner with OCV | no negative slack | +0.563 ns (func), +0.585 ns (shift) | met |
| Hold, both modes, slow and fast corners | no negative slack | +0.057 ns (fast corner) | met |
| Clock insertion delay, SRAM clock pins included | at most 3.5 ns per clock | pclk 3.404, sclk 2.211, lclk 1.239 ns | met, 0.1 ns margin on pclk |
| Skew within each domain, across all regions | at most 0.6 ns | pclk 0.262, sclk 0.130, lclk 0.049 ns | met |
| pclk flops behind a regional gate | at least 85% | 96.0% (6,613 of 6,892) | met |
| Static IR drop per rail, 5 mW per SRAM | at most 3% (block share 1.5%) | 0.04%, supplies ideal at the met5 pins | met |
| Sustained throughput (testbench) | at most 32 pclk cycles per accept | 24 | met |
| Accept-to-window latency (testbench) | at most 14 pclk edges | 11 | met |
| Cells | ceiling 74,000, planned 37,000 | 32,896 | met |
| Starting utilization | 44% | 43.5% (synthesized cells and SRAMs over the core) | met |
| Global-route overflow, router DRC, antennas | none | 0, 0, 0 | met |
| Sign-off DRC (kit deck), LVS | clean | 0 violations, LVS matched | met |

## What is closed and open

Closed: the specification, interface note and design review table; the
reference model and the self-checking testbench (eleven runs, all
passing, 99.7% of lines and 99.5% of branches, mutants above both bars);
the RTL of every unit at full size, frozen at commit b87638d (after freeze an RTL change needs a reason from a
report, a review or a failing test, named in its commit);
constraints for both modes; synthesis, floorplan, power grid, scan
insertion and stitching into eight chains, placement, the pclk trunk and
trees, routing, the GDS and the hand-off views; the project's own checks (clock report, scan
flush, four-state run, floorplan check, equivalence of the routed
netlist).

Signed off: `make signoff` from a clean checkout of commit 357c763
rebuilt the block to GDS, passed the project's own checks (clock report,
floorplan check, four-state run, scan flush, equivalence of the routed
netlist) and ended in SIGNOFF PASS in both modes (30 checks passed, the
rest not applicable), as recorded in `runs/release-signoff.rst`. Its
timing, clock and IR figures are estimates because the SRAM view is
typical only. Nothing stands in `signoff/pending`.

Open: pclk insertion has 0.1 ns of margin, and small changes to the tree
builder's options moved it by 0.7 ns. The engines, packer and
configuration registers sit in the centre column, not in the regions of
the floorplan table (`runs/trial-placement.rst`). The testbench gaps and
the mutants that no port can see are listed in `doc/verification.rst`.

## Using it

| Command | What it does |
|---|---|
| `scripts/ci.sh` | the test command and landing check: testbench, coverage and mutants, flow to placement, equivalence, early sign-off, floorplan check, scan flush, four-state run |
| `make place` | synthesis through detailed placement, a DEF per stage under `build/flow/results/` |
| `make final` | clock tree, routing, fill, the final DEF and the GDS |
| `make own-checks` | clock report, floorplan check, four-state run, scan flush and equivalence on the routed block |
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

# Conon-FEX

Conon-FEX is the triggered-readout derandomizer and pulse-feature extractor
of a calorimeter read-out ASIC. On every 40 MHz bunch crossing it stores
eight photomultiplier channels of two-gain 12-bit samples in a 512-crossing
pipeline. On each trigger accept it reads the seven-crossing window at a
programmed offset, chooses a gain per channel, queues the window in a
73-window derandomizer, and fits energy, time and a chi-square quality with
seven-tap optimal filters. Zero-suppressed fragments leave through an
asynchronous FIFO to the link framer. The block is one flat sky130hd level,
`conon_fex`, at 85 MHz (ss, 1.60 V, 100 C), with ten 512 x 32 SRAMs and a
regionally gated pclk trunk.

![Placed layout](doc/figures/placed.png)

The picture is the placed layout of the run recorded in
`runs/trial-placement.rst`.

## Targets and results

Testbench figures are from the sign-off front end at the commit that last
changed this table, placement figures from the run in
`runs/trial-placement.rst`. SRAM
timing rests on the typical-only view, so every timing figure here is an
estimate.

| Target | Limit | Measured | Status |
|---|---|---|---|
| Sustained throughput (testbench) | at most 32 pclk cycles per accept | 24 | met |
| Accept-to-window latency (testbench) | at most 14 pclk edges | 11 | met |
| Setup at placement, func, slow corner, ideal clocks | no negative slack | pclk +0.71 ns, sclk +5.61, lclk +3.13 | met at placement |
| Setup at placement, shift | no negative slack | pclk +15.09 ns | met at placement |
| Cells | about 37,000 (ceiling 74,000) | 32,916 after synthesis | met |
| Starting utilization | 44% | 43.5% (synthesized cells plus SRAMs over the core) | met |
| Hold, both modes, both corners | no negative slack | not measured yet | open |
| Clock insertion delay | at most 3.5 ns per clock | not measured yet | open |
| Skew per domain | at most 0.6 ns | not measured yet | open |
| pclk flops behind a regional gate | at least 85% | not measured yet | open |
| Static IR drop | at most 3% per rail | not measured yet | open |
| DRC and LVS | clean | not run yet | open |

## What is closed and open

Closed: the specification, interface note and design review table; the
reference model and the self-checking testbench (eleven runs, all passing);
the RTL of every unit at full size; constraints for both modes; synthesis,
floorplan, power grid, scan insertion and stitching, and placement with
timing met at the slow corner with ideal clocks.

Open: the clock trunk and trees, routing, the GDS and the full sign-off
run. The design is not signed off. Open sign-off items stand in
`signoff/pending`.

## Using it

| Command | What it does |
|---|---|
| `scripts/ci.sh` | the test command and landing check: testbench and mutants, flow to placement, equivalence, early sign-off, floorplan check, scan flush, four-state run |
| `make place` | synthesis through detailed placement, a DEF per stage under `build/flow/results/` |
| `make picture` | the placed layout picture |
| `make check-floorplan` | holds the placed design to the floorplan and scan plan |
| `signoff run signoff/conon_fex.toml` | the project's sign-off |

The project needs the installed `signoff` command (its sign-off), the
synthesis, place-and-route, simulation and equivalence tools named in
`tools/README.rst`, OpenROAD-flow-scripts, OpenROAD, Verilator, Yosys and
the sky130A kit with its SRAM macros. `build/` is the build folder; it can
be a link to a cache folder.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | the Verilog, one module per file |
| `model/`, `tb/` | the reference model and the testbench |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | floorplan, pins, power grid, scan and placement hooks for the flow |
| `tools/` | everything that names the team's tools: make include, synthesis script, versions |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configuration, locked limits and pending items |
| `doc/` | specification, interface note, design review, verification |
| `runs/` | run table and run records |

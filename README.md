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
512 x 32 SRAMs and a regionally gated pclk trunk. Its derivatives build
the same function in a smaller outline and at 100 MHz, revision B
adds spare cells to its base layers so that a change can be made in
metal alone, and revision C gates the clocks of its low-duty registers
and SRAM ports to bring the power at the workload under 110 mW.

![Routed layout](doc/figures/layout.png)

The picture is the routed layout of release 1.0 as laid out again with the
reset mends of release 5.1 (drawn in the work tree at commit 83eb76e, its
DEF equal to that of the release run, `runs/release-5.1.rst`). The other
configurations' layouts are under `doc/figures/`. The pictures were not
drawn again for release 5.2, whose layouts differ by the antenna repair on
the nets into the SRAMs and, in revision B, by the clock balance.

## Releases

| Release | Configuration | What it is | Release commit | Sign-off verdict | Record |
|---|---|---|---|---|---|
| 5.2 | all seven | the nets into the SRAMs protected against the antenna rule with the macros' own metal counted, every configuration laid out again; revision B's balance takes an overshooting delay cell out again | 8484edb | PASS, all seven | `runs/release-5.2.rst` |
| 5.1 | all seven | the reset mends (lost-request flag and requests at an sclk reset, lost-read at an lclk reset, windows read across an sclk reset), every configuration laid out again | 83eb76e | PASS, all seven | `runs/release-5.1.rst` |
| 5.0 | `conon_fex-lp` | revision C, the release 1.1 function with 120 local clock gates, in release 1.0's outline with revision B's spares | a285717 | PASS, 30 passed | `runs/release-5.0.rst` |
| 4.0 | `conon_fex-spare` | revision B, release 1.0 with 1,658 spare cells in its base layers | c8374c0 | PASS, 30 passed | `runs/release-4.0.rst` |
| 4.0 | `conon_fex-spare-eco1` | ECO 1 made again on revision B in metal alone | c8374c0 | PASS, 31 passed | `runs/release-4.0.rst` |
| 3.1 | the four of releases 1.0 to 3.0 | the testbench's period plusargs, and the grade's bench and power at pclk 10 ns | 24790c9 | PASS, all four | `runs/release-3.1.rst` |
| 3.0 | `conon_fex-fast` | the 100 MHz grade in release 1.0's outline, pins and straps | db2db6e | OPEN, power and IR (PASS at 3.1) | `runs/release-3.0.rst` |
| 2.0 | `conon_fex-compact` | release 1.1 in an outline 21% smaller | 7b05a04 | PASS, 30 passed | `runs/release-2.0.rst` |
| 1.1 | `conon_fex-eco1` | ECO 1, the trailer's coefficient-write bit, on the routed 1.0 layout | 2702356 | PASS, 31 passed | `runs/release-1.1.rst` |
| 1.0 | `conon_fex` | the block as designed | b36a96b | PASS, 29 passed | `runs/release-1.0.rst` |

The verdict is that of the release's own run. In the release 5.2 run, from
a clean checkout of 8484edb, all seven configurations ended in SIGNOFF
PASS on layouts rebuilt with the SRAM inputs' antenna areas.
The release note, `doc/releases.rst`, gives each release's narrative,
the setup per path group of releases 1.0 to 3.0, 5.1 and 5.2, and the
power by group of release 1.1 and the grade.

## Targets and results

The figures come from the release 5.2 run of commit 8484edb
(`runs/release-5.2.rst`), in which every configuration was laid out
again with the SRAM inputs' antenna areas; the columns keep the names of the releases
that introduced each configuration. Setup and hold are the sign-off
command's items, and the clock figures the project's own clock report. SRAM timing and power rest on the
kit's typical-only SRAM view (derated 10%), so every timing, clock, power
and IR figure here is an estimate.

| Target | Limit | Release 1.0 | Release 1.1 | Compact (2.0) | 100 MHz grade (3.1) | Revision B (4.0) | Metal-only ECO 1 (4.0) | Revision C (5.0) | Status |
|---|---|---|---|---|---|---|---|---|---|
| Setup, both modes, slow corner with OCV | no negative slack | +0.691 ns in both modes, the accept FIFO's crossing bound (pclk registers +0.758 ns) | +0.691 ns, the same path | +0.707 ns, the same bound (pclk registers +0.818 ns) | +0.656 ns in func, engine 0 `step[3]` to `slice[40]` (crossing bound +0.671 ns); +0.735 ns in shift | +0.755 ns in both modes, the crossing bound (pclk registers +0.977 ns) | +0.755 ns, the same bound | +0.750 ns in both modes, the crossing bound (pclk registers +0.951 ns) | met |
| Hold, both modes, slow and fast corners | no negative slack | +0.051 ns (fast corner, `u_config.pending_valid` to a packer scan input) | +0.051 ns, the same path | +0.050 ns (fast corner, `scan_in[4]` to a staging flop's scan input) | +0.055 ns (fast corner, engine 2 `energy_out[13]` to a packer scan input) | +0.086 ns (fast corner, `cmd_byte[4]` to its port register) | +0.085 ns (fast corner, `u_config.pending_valid` to a packer scan input) | +0.072 ns (fast corner, engine 2 `low_gain` to a pedestal bank scan input) | met |
| Clock insertion delay, SRAM clock pins included | at most 3.5 ns per clock | pclk 3.228, sclk 1.896, lclk 0.920 ns | pclk 3.228, sclk 1.896, lclk 0.921 ns | pclk 3.095, sclk 2.578, lclk 1.455 ns | pclk 3.160, sclk 2.658, lclk 1.210 ns | pclk 3.131, sclk 2.199, lclk 1.130 ns | pclk 3.139, sclk 2.200, lclk 1.131 ns | pclk 3.458, sclk 3.107, lclk 1.348 ns, through 120 local gates | met |
| Skew within each domain, across all regions | at most 0.6 ns | pclk 0.475, sclk 0.121, lclk 0.029 ns | pclk 0.475, sclk 0.121, lclk 0.029 ns | pclk 0.432, sclk 0.210, lclk 0.013 ns | pclk 0.326, sclk 0.204, lclk 0.027 ns | pclk 0.439, sclk 0.143, lclk 0.024 ns | pclk 0.448, sclk 0.143, lclk 0.024 ns | pclk 0.468, sclk 0.408, lclk 0.027 ns | met |
| Regional gates at the trunk's first branches | level 2 from the port | all seven at level 2 | all seven at level 2 | all seven at level 2 | all seven at level 2 | all seven at level 2 | all seven at level 2 | all seven at level 2; the local gates below them | met |
| pclk flops behind a regional gate | at least 85% | 96.0% (6,613 of 6,892) | 96.0% (6,617 of 6,896) | 96.0% (6,617 of 6,896) | 96.0% (6,617 of 6,896) | 96.0% (6,613 of 6,892; idle spare flops count in neither) | 96.0% (6,617 of 6,896, the four used spare flops gated) | 96.0% (6,617 of 6,896); 53.1% behind a local gate | met |
| Static IR drop per rail, 5 mW per SRAM | at most 3% (block share 1.5%) | 0.0395%, supplies ideal at the met5 pins | 0.0395% | 0.039% | 0.043%, pclk at 10 ns | 0.0395% | 0.0395% | 0.033% (VSS 0.032%) | met |
| Power at the workload (sign-off, typical corner, 5 mW for each SRAM) | revision C at most 110.0 mW; none for the others | 119.97 mW | 119.99 mW | 119.65 mW | 131.78 mW at 100 MHz | 120.54 mW | 120.59 mW | 99.55 mW | met |
| Sustained throughput (testbench) | at most 32 pclk cycles per accept | 24 | 24 | 24 | 24 in sign-off's bench run at pclk 10.000 ns | 24 | 24 | 24 | met |
| Accept-to-window latency (testbench) | at most 14 pclk edges | 11 | 11 | 11 | 11 in sign-off's bench run at pclk 10.000 ns | 11 | 11 | 11 | met |
| Die area | at most 7,670,700 um2; compact at most 6,060,770 um2 | 7,670,661 um2 (144 x 72 pitches of 27.2 um) | the same outline, frozen | 6,060,769 um2 (128 x 64 pitches), 1,609,892 um2 (21.0%) less, 9.66 mm2 less for six blocks | 7,670,661 um2, release 1.0's outline | 7,670,661 um2, release 1.0's outline | the same outline, frozen | 7,670,661 um2, release 1.0's outline | met |
| Starting utilization | 44%; compact 55% | 43.5% on the rows inside the margin | frozen | 55.3% | 43.6% | 43.5% before the spares | frozen | 43.6% before the spares | met |
| Cells (standard cells, the ten SRAMs not counted) | ceiling 74,000, estimate 37,000 | 32,897 | 32,897 and 49 added by the ECO (32,785 when the patched RTL is synthesized afresh) | 32,785 | 34,689 | 32,897 and 1,830 spare and tie cells (1,658 spares) | 32,897 and the same spares, 98 of them wired; 0 added | 33,516 and revision B's 1,830 spare and tie cells | met |
| Global route | no overflow, a reserve on every layer, no gcell above 100% | 1 track over a layer reserve on one gcell edge, free tracks left; tightest 99% | incremental, on the ECO's nets only | 55 tracks over a layer reserve on 54 edges, free tracks left; tightest 100% | 1 track over a reserve on one edge; tightest 103% | 1 track over a reserve on one edge; tightest 99% | incremental, on the ECO's nets only | 2 tracks over a reserve on two edges; tightest 96% | met but the grade's tightest gcell (103%, open) |
| Router DRC, antennas (SRAM inputs counted with the macros' own metal) | none | 0, 0 | 0, 0 | 0, 0 | 0, 0 | 0, 0 | 0, 0 | 0, 0 | met |
| Sign-off DRC (kit deck), LVS | clean | 0 markers of 236 rules, LVS matched (584,242 instances) | 0 markers, LVS matched (584,296 instances) | 0 markers, LVS matched (373,805 instances) | 0 markers, LVS matched (587,713 instances) | 0 markers, LVS matched (586,426 instances) | 0 markers, LVS matched (586,426 instances) | 0 markers, LVS matched (585,774 instances) | met |
| ECO: cells added, removed, moved; nets rerouted | goals from the estimate: 210, 150, 0, 300 | | 49, 0, 0, 98 | |  |  | 0, 0, 0, 166 (goals 0, 0, 0 and 300; 0 resized) |  | met |

## Building and signing off

`scripts/ci.sh` is the test command and landing check. It runs the
testbench with coverage and mutants, takes release 1.0, the compact
derivative, the grade and revisions B and C through placement,
equivalence, early sign-off and the floorplan check, runs revision C's
gate report, and gives the two ECOs their lock and design checks.

| Command | What it does |
|---|---|
| `make place`, `make final`, `make own-checks` | release 1.0 to placement, then to the final DEF and GDS under `build/flow/results/`, and its own checks on the routed block |
| `make eco-layout`, `make eco-own-checks` | ECO 1 on the routed 1.0 database (release 1.1) and its own checks |
| `make compact-NAME`, `make fast-NAME`, `make spare-NAME` | any target above for the compact derivative, the grade or revision B, under `build/compact/`, `build/fast/` or `build/spare/` |
| `make spare-eco1-layout`, `make spare-eco1-own-checks` | ECO 1 in metal alone on the routed revision B |
| `make lp-NAME` | any target above for revision C, under `build/lp/`; also `lp-gate-report`, `lp-gate-mutants`, `lp-open-equivalence`, `lp-gate-enables`, `lp-netlist-bench`, `lp-accept-rate-power`, `lp-handoff` |
| `make power-analysis` | power by group, unit, cell kind, enable duty, clock branch and SRAM port from the sign-off power runs of release 1.1 and revision B |
| `make handoff` | release 1.0's hand-off views, read back and checked (`eco-handoff` and so on) |
| `make signoff` | the seven configurations and their own checks but the hand-off, from a clean checkout, in two lanes, then the setup report per path group; fails unless every configuration ends PASS or OPEN |
| `signoff run signoff/NAME.toml` | the sign-off of one configuration |

The release note, section Commands, lists every target. The project
needs the installed `signoff` command, the synthesis, place-and-route,
simulation and equivalence tools, OpenROAD-flow-scripts, OpenROAD,
Verilator, Yosys, KLayout, Magic, Netgen and the sky130A kit with its
SRAM macros. `tools/README.rst` gives the version of each tool and which
tool runs each step. `build/` is the build folder and can be a link to a
cache folder.

## Documents and folders

| Path | Contents |
|---|---|
| `doc/` | specification, interface note, design review, verification, integration notes, trunk plan, release note (`doc/releases.rst`) |
| `runs/` | the run table and a record per run |
| `rtl/`, `model/`, `tb/`, `tests/` | the RTL of release 1.0 (revision C's changed modules in `rtl/lp/`), the reference model, testbench and check benches |
| `eco/` | ECO 1 as a patch and a script on the routed database, and its metal-only script on revision B |
| `constraints/`, `flow/` | SDC for the `func` and `shift` modes, and the layout scripts with each derivative's settings |
| `scripts/`, `signoff/` | the project's own checks, and the sign-off configurations with their locked limits |
| `tools/` | everything that names the team's tools |

## What is closed and open

Closed: the specification, interface note and design review, the
reference model and testbench (twelve entries with sixteen runs, all
passing), the reset mends of release 5.1 in every configuration with a
bench run for each that fails before the mend, the nets into the SRAMs
held within the antenna rule with the macros' own metal counted (release
5.2, `runs/sram-antennas.rst`), and releases 1.0 to 5.2, each signed off
from a clean checkout with its own checks, and to 5.1 with its hand-off; release 5.0 with revision C's
power plan and its review (DR-49 to DR-56). `tb/pending` is empty.

Open, in full under each release in the release note, with their reasons
in the records:

* The grade's SRAM read paths keep 1.66 ns on the typical-only view, and
  no slow-corner view of the macro exists (DR-34).
* The grade's pclk insertion moved between 3.07 and 3.79 ns over runs
  with the same options, and its tightest gcell reads 103% at global
  route in release 5.2, above the 100% aim; the router finished it with
  no violation.
* The grade's hold on port buffers has not been shown on a failing case.
* Release 1.0's pclk insertion (3.228 ns) is above the 3.2 ns aim of
  its plan, within the 3.5 ns target; its tightest gcell is 99% and the
  compact layout's 100%.
* IR drop is static, with ideal supplies at the met5 pins.
* The flows of releases 1.0 to 2.0 do not hold an input port's buffer
  through the repair after the tree, and those of 1.0 to 3.1 buffer a
  scan input only where the repair put one.
* Revision B's tap points were added after the spare-cell plan's
  review, and its pclk insertion read 3.04 to 3.37 ns over four layouts
  and 3.521 ns on the first layout of release 5.2, before its balance
  took overshooting delay cells out again (3.131 ns).
* After the metal-only ECO, packer_0 has two NAND2, two flops and no
  buf_8 left.
* The compact derivative's pclk insertion (3.095 ns) is above its 3.0 ns
  aim (DR-30), within the 3.5 ns target.
* Revision C's pclk insertion, 3.458 ns, leaves 0.04 ns of the 3.5 ns
  target; its clock tree needed three new flow settings on the mended
  sources (`runs/reset-mends.rst`).
* The window run of the reset mends reaches only windows that end at row
  0, and before the mends only its reset right after the accept failed.
* Sign-off's mutant check passes with survivors within its bars (28 of
  30 and 17 of 20; revision B 27 and 17; revision C 27 and 18), such as
  `u_clock_control.packer_enable` stuck at 1. In revision B's draw of
  release 5.2 `u_clock_control.want_window` stuck at 1 survived, a gate
  held open that changes no port; the other draws set it aside.
* The coefficient-write bit is checked exactly only while the link takes
  every word.
* Revision C's SRAM gates hold an SRAM's clock low after an access with
  its chip select latched, which the typical-only view cannot show to be
  safe. Its own gate-level run of `lclk_reset` fails on the bench's 0.5 ns
  check against the cell models' 1 ns, as on release 1.1's netlist.
* Revision C's equivalence with release 1.1 was proven on the release 5.0
  sources with its local gates held open; it, the gate mutants, its own
  gate-level runs and its power at the 1 MHz average accept rate have not
  been run on the release 5.1 sources. The gates' closing rests on
  construction, the text check and the bench's catching of every gate
  held closed.
* Revision B's tap points leave 13 derandomizer read address and base
  registers 287 to 744 um from a tap in release 4.0's layout (DR-52).
* The SRAM inputs' antenna figures rest on the router's check with the
  macros' own metal stated as partial areas (worst 307.7 of 400, revision
  C); no check of a top-level GDS with the macros' metal has been run.
  Sign-off reads no partial areas, so the SRAM views state each input's
  gate area less the macro's share of the rule, with a tenth kept back.
* Release 5.2's hand-off views and layout pictures were not made: the
  pictures, and the layout figures of the integration notes, the trunk
  plan and the specification, are of the release 5.1 layouts.

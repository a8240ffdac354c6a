CHECKS ?= build/checks
CHECK_THREADS ?= 4
CELL_MODELS := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog
SRAM_MODEL := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/verilog/sky130_sram_2kbyte_1rw1r_32x512_8.v
SLOW_LIB := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
FLOW_LOGS := $(BUILD)/orfs/logs/sky130hd/conon_fex/base

.PHONY: equivalence scan-sim four-state

# NETLISTS FROM THE LAYOUT
$(CHECKS)/netlist/full/%.v $(CHECKS)/netlist/no_scan/%.v: $(DEFS)/%.def scripts/write_netlist.tcl
	mkdir -p $(CHECKS)/netlist/full $(CHECKS)/netlist/no_scan
	ODB_FILE=$(RESULTS)/$*.odb NETLIST=$(CHECKS)/netlist/full/$*.v NETLIST_NO_SCAN=$(CHECKS)/netlist/no_scan/$*.v \
	$(PNR) -exit scripts/write_netlist.tcl > $(CHECKS)/netlist/$*.log 2>&1 || (tail -5 $(CHECKS)/netlist/$*.log; exit 1)

# EQUIVALENCE
# The checker refuses a path through a symbolic link, and build/ is one, so it runs in the real
# folder behind it. It also refuses inputs in its own folder, so they lie one folder below.
EQUIVALENCE_NETLIST ?= $(CHECKS)/netlist/no_scan/3_place.v
EQUIVALENCE_RTL ?= $(RTL)
EQUIVALENCE_SYNTH ?= $(NETLIST)
EQUIVALENCE_STAGES ?= $(dir $(EQUIVALENCE_SYNTH))stages
EQUIVALENCE_RUN ?= $(shell realpath -m $(CHECKS))/equivalence

equivalence: $(EQUIVALENCE_NETLIST) $(EQUIVALENCE_SYNTH)
	rm -rf $(EQUIVALENCE_RUN)
	mkdir -p $(EQUIVALENCE_RUN)/inputs
	gatesyn ref --top conon_fex --lib $(SLOW_LIB) --lib $(SRAM_LIB) --remove-port scan_out \
	  --findings $(EQUIVALENCE_RUN)/reference.findings -o $(EQUIVALENCE_RUN)/inputs/reference.v $(EQUIVALENCE_RTL) \
	  > $(EQUIVALENCE_RUN)/reference.log 2>&1 || (cat $(EQUIVALENCE_RUN)/reference.log; exit 1)
	cp -r $(EQUIVALENCE_STAGES) $(EQUIVALENCE_RUN)/inputs/stages
	cp $(EQUIVALENCE_NETLIST) $(EQUIVALENCE_RUN)/inputs/netlist.v
	cp $(SLOW_LIB) $(SRAM_LIB) $(EQUIVALENCE_RUN)/inputs/
	cp tools/equivalence.yaml $(EQUIVALENCE_RUN)/job.yaml
	cd $(EQUIVALENCE_RUN) && timeout 1500 eqcheck --config job.yaml > eqcheck.out 2>&1; status=$$?; \
	  grep -h "Verdict\|diagnosis" $(EQUIVALENCE_RUN)/eqcheck.out; \
	  if [ $$status -ne 0 ]; then echo "equivalence: FAIL, exit $$status, see $(EQUIVALENCE_RUN)"; exit 1; fi
	grep -q "Verdict: EQUIVALENT (exit 0)" $(EQUIVALENCE_RUN)/eqcheck.out
	@echo "equivalence: pass, $(EQUIVALENCE_NETLIST) against the RTL"

# SIMULATION
# Flops get one unit of delay, so that a flop whose clock comes a few zero-delay buffers later
# than its neighbour's never takes the neighbour's new value in the same step.
SIMULATION = timeout $(1) poppy sim -DFUNCTIONAL -DUNIT_DELAY=\#1 -nospecify --threads $(CHECK_THREADS) --seed 1 \
  -v $(CELL_MODELS)/primitives.v -v $(CELL_MODELS)/sky130_fd_sc_hd.v -v $(SRAM_MODEL)

# SCAN SHIFT
SCAN_NETLIST ?= $(CHECKS)/netlist/full/3_place.v
SCAN_STITCH_LOG ?= $(FLOW_LOGS)/3_3_place_gp.log
SCAN_RUN ?= $(CHECKS)/scan_sim
SCAN_TB ?= $(TESTS)/scan_shift/scan_shift_tb.sv

scan-sim: $(SCAN_NETLIST)
	mkdir -p $(SCAN_RUN)
	tclsh scripts/scan_lengths.tcl $(SCAN_STITCH_LOG) $(SCAN_NETLIST) > $(SCAN_RUN)/lengths.txt
	$(call SIMULATION,1200) --top scan_shift_tb $(SCAN_NETLIST) $(SCAN_TB) \
	  $$(cat $(SCAN_RUN)/lengths.txt) > $(SCAN_RUN)/simulation.log 2>&1; status=$$?; \
	  grep -h "^chain\|^ *[0-9]\|^FATAL\|^scan shift" $(SCAN_RUN)/simulation.log; \
	  if [ $$status -ne 0 ]; then echo "scan-sim: FAIL, exit $$status, see $(SCAN_RUN)/simulation.log"; exit 1; fi
	grep -q "^scan shift: pass" $(SCAN_RUN)/simulation.log

# FOUR-STATE
FOUR_STATE_RTL ?= $(RTL)
FOUR_STATE_RUN ?= $(CHECKS)/four_state
FOUR_STATE_TB ?= $(TESTS)/four_state/four_state_tb.sv

four-state: $(FOUR_STATE_RTL)
	mkdir -p $(FOUR_STATE_RUN)
	$(call SIMULATION,600) --top four_state_tb $(FOUR_STATE_RTL) $(FOUR_STATE_TB) \
	  > $(FOUR_STATE_RUN)/simulation.log 2>&1; status=$$?; \
	  grep -h "is unknown\|^checked\|^FATAL\|^four-state" $(FOUR_STATE_RUN)/simulation.log; \
	  if [ $$status -ne 0 ]; then echo "four-state: FAIL, exit $$status, see $(FOUR_STATE_RUN)/simulation.log"; exit 1; fi
	grep -q "^four-state: pass" $(FOUR_STATE_RUN)/simulation.log

# MUTANTS OF A CHANGE
# Each patch is applied to a copy of the patched sources, and the bench's runs go until one fails.
MUTANT_SIMULATE := timeout 300 poppy sim -DFUNCTIONAL -DUNIT_DELAY=\#1 -nospecify --threads $(CHECK_THREADS) --seed 1 \
  -v $(CELL_MODELS)/primitives.v -v $(CELL_MODELS)/sky130_fd_sc_hd.v -v $(SRAM_MODEL)

.PHONY: mutant-runs
mutant-runs: $(MUTANT_SOURCES)/patched
	SIMULATE='$(MUTANT_SIMULATE)' FIRST_RUN='$(MUTANT_FIRST_RUN)' \
	  scripts/run_mutants.sh $(MUTANT_SOURCES) $(MUTANT_DESIGN) $(MUTANT_RUN) $(MUTANT_PATCHES)

# BENCH AT SEVERAL PERIODS
# The bench's runs on the given sources, once for each pclk period in BENCH_PCLK_PERIODS.
BENCH_PCLK_PERIODS ?= 11.764 10.000
.PHONY: bench-periods
bench-periods: $(BENCH_SOURCES)/patched
	SIMULATE='$(MUTANT_SIMULATE)' scripts/bench_periods.sh $(BENCH_SOURCES) $(BENCH_DESIGN) $(BENCH_RUN) \
	  $(BENCH_PCLK_PERIODS)

# POWER AT THE WORKLOAD
# The bench's workload on the netlist written from the layout, with a second top that dumps the
# design's nets, then the layout's power from that dump at the typical corner.
# The netlist is made only where it is missing, because its rule hangs on the layout's stamps, and
# a script newer than the netlist would redo a layout that another run may be building. A netlist
# older than the DEF stops the run instead.
# The dump module is plain Verilog (.v), because every tests/*/*.sv belongs to the release 1.1
# sources and their stamp.
RCX_NOMINAL := $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.nom.calibre
POWER_NETLIST ?= $(CHECKS)/netlist/full/6_final.v
POWER_DEF ?= $(DEFS)/6_final.def
POWER_SDC ?= $(FUNC_SDC)
POWER_BENCH_FILES ?= model/fex_model.sv tb/fex_tb_pkg.sv tb/conon_fex_tb.sv
POWER_SCLK_PERIOD ?= 24.95
POWER_PCLK_PERIOD ?= 11.764
POWER_LIMITS ?= signoff/conon_fex.limits.toml
POWER_RUN ?= $(BUILD)/power
POWER_SRAM_MW = $(shell sed -n 's/^macro_mw\.sky130_sram_2kbyte_1rw1r_32x512_8 *= *\([0-9.]*\).*/\1/p' $(POWER_LIMITS))

.PHONY: power-report
power-report:
	test -f $(POWER_NETLIST) || $(MAKE) --no-print-directory $(POWER_NETLIST)
	@test $(POWER_NETLIST) -nt $(POWER_DEF) \
	  || { echo "power-report: FAIL, $(POWER_NETLIST) is older than $(POWER_DEF), write it again"; exit 1; }
	rm -rf $(POWER_RUN)
	mkdir -p $(POWER_RUN)
	$(call SIMULATION,900) --top conon_fex_tb --top activity_dump $(POWER_NETLIST) $(POWER_BENCH_FILES) \
	  tests/power/activity_dump.v +test=workload +period_ns=$(POWER_SCLK_PERIOD) +pclk_period_ns=$(POWER_PCLK_PERIOD) \
	  +activity_file=$(POWER_RUN)/workload.vcd > $(POWER_RUN)/simulation.log 2>&1; status=$$?; \
	  grep -h "^SUMMARY test\|^ERROR\|^BENCH" $(POWER_RUN)/simulation.log; \
	  if [ $$status -ne 0 ]; then echo "power-report: FAIL, simulation exit $$status, see $(POWER_RUN)/simulation.log"; exit 1; fi
	grep -q "^BENCH PASS" $(POWER_RUN)/simulation.log
	grep -q "pclk period $(POWER_PCLK_PERIOD) ns" $(POWER_RUN)/simulation.log \
	  || { echo "power-report: FAIL, the workload did not run pclk at $(POWER_PCLK_PERIOD) ns"; exit 1; }
	DEF_FILE=$(POWER_DEF) SDC=$(POWER_SDC) ACTIVITY_FILE=$(POWER_RUN)/workload.vcd ACTIVITY_SCOPE=conon_fex_tb/dut \
	SPEF_FILE=$(POWER_RUN)/typical.spef RCX_RULES=$(RCX_NOMINAL) REPORT=$(POWER_RUN)/power.txt \
	SRAM_ALLOWANCE_MW=$(POWER_SRAM_MW) SRAM_LEF=$(VIEWS) SRAM_LIB=$(SRAM_LIB) PLATFORM_DIR=$(PLATFORM_DIR) \
	$(PNR) -threads $(CHECK_THREADS) -exit scripts/power_report.tcl > $(POWER_RUN)/power.log 2>&1 \
	  || (tail -3 $(POWER_RUN)/power.log; echo "power-report: FAIL, see $(POWER_RUN)/power.log"; exit 1)
	cat $(POWER_RUN)/power.txt

# POWER AT THE REQUIREMENTS' ACCEPT RATE
# Accepts at random spacing, on average 1 MHz, on the netlist written from a layout, then the
# layout's power from that run's dump, as for the workload. Release 1.1 is the ECO on the release
# layout, under build/eco1, and any other variant takes its own build folder.
# Nothing is built here, so a missing layout, netlist or bench file stops the run rather than let
# a figure come from another layout than the one named.
ifeq ($(VARIANT),release)
ACCEPT_RATE_LAYOUT ?= build/eco1
ACCEPT_RATE_RTL ?= $(sort $(wildcard build/eco1/src/rtl/*.v))
else
ACCEPT_RATE_LAYOUT ?= $(BUILD)
ACCEPT_RATE_RTL ?= $(RTL)
endif
ACCEPT_RATE_NETLIST ?= $(ACCEPT_RATE_LAYOUT)/checks/netlist/full/6_final.v
ACCEPT_RATE_DEF ?= $(ACCEPT_RATE_LAYOUT)/results/6_final.def
ACCEPT_RATE_SDC ?= $(FUNC_SDC)
ACCEPT_RATE_BENCH_FILES ?= build/eco1/src/model/fex_model.sv build/eco1/src/tb/fex_tb_pkg.sv
ACCEPT_RATE_TB ?= tests/power/accept_rate_tb.sv
ACCEPT_RATE_PCLK_PERIOD ?= $(if $(filter fast fast-trial,$(VARIANT)),10.000,11.764)
ACCEPT_RATE_OPTIONS ?=
ACCEPT_RATE_LIMITS ?= signoff/conon_fex.limits.toml
ACCEPT_RATE_RUN ?= build/accept-rate/$(notdir $(ACCEPT_RATE_LAYOUT))
ACCEPT_RATE_RTL_RUN ?= build/accept-rate/$(notdir $(ACCEPT_RATE_LAYOUT))-rtl
ACCEPT_RATE_SRAM_MW = $(shell sed -n 's/^macro_mw\.sky130_sram_2kbyte_1rw1r_32x512_8 *= *\([0-9.]*\).*/\1/p' \
  $(ACCEPT_RATE_LIMITS))
ACCEPT_RATE_LINES := "^accepts\|^traffic\|^busy\|^run \|^ERROR\|^FATAL\|^ACCEPT RATE"

.PHONY: accept-rate-power accept-rate-rtl
accept-rate-power:
	@for file in $(ACCEPT_RATE_NETLIST) $(ACCEPT_RATE_DEF) $(ACCEPT_RATE_SDC) $(ACCEPT_RATE_BENCH_FILES) \
	  $(ACCEPT_RATE_TB) $(ACCEPT_RATE_LIMITS); do \
	  test -f $$file || { echo "accept-rate-power: FAIL, $$file is missing"; exit 1; }; done
	@test $(ACCEPT_RATE_NETLIST) -nt $(ACCEPT_RATE_DEF) \
	  || { echo "accept-rate-power: FAIL, $(ACCEPT_RATE_NETLIST) is older than $(ACCEPT_RATE_DEF), write it again"; exit 1; }
	@test -n "$(ACCEPT_RATE_SRAM_MW)" \
	  || { echo "accept-rate-power: FAIL, no SRAM allowance in $(ACCEPT_RATE_LIMITS)"; exit 1; }
	rm -rf $(ACCEPT_RATE_RUN)
	mkdir -p $(ACCEPT_RATE_RUN)
	$(call SIMULATION,1200) --top accept_rate_tb $(ACCEPT_RATE_NETLIST) $(ACCEPT_RATE_BENCH_FILES) $(ACCEPT_RATE_TB) \
	  +pclk_period_ns=$(ACCEPT_RATE_PCLK_PERIOD) +activity_file=$(ACCEPT_RATE_RUN)/accept_rate.vcd $(ACCEPT_RATE_OPTIONS) \
	  > $(ACCEPT_RATE_RUN)/simulation.log 2>&1; status=$$?; \
	  grep -h $(ACCEPT_RATE_LINES) $(ACCEPT_RATE_RUN)/simulation.log; \
	  if [ $$status -ne 0 ]; then echo "accept-rate-power: FAIL, simulation exit $$status, see $(ACCEPT_RATE_RUN)/simulation.log"; exit 1; fi
	grep -q "^ACCEPT RATE PASS" $(ACCEPT_RATE_RUN)/simulation.log
	grep -q "pclk period $(ACCEPT_RATE_PCLK_PERIOD) ns" $(ACCEPT_RATE_RUN)/simulation.log \
	  || { echo "accept-rate-power: FAIL, the run did not take pclk at $(ACCEPT_RATE_PCLK_PERIOD) ns"; exit 1; }
	DEF_FILE=$(ACCEPT_RATE_DEF) SDC=$(ACCEPT_RATE_SDC) ACTIVITY_FILE=$(ACCEPT_RATE_RUN)/accept_rate.vcd \
	ACTIVITY_SCOPE=accept_rate_tb/dut SPEF_FILE=$(ACCEPT_RATE_RUN)/typical.spef RCX_RULES=$(RCX_NOMINAL) \
	REPORT=$(ACCEPT_RATE_RUN)/power.txt SRAM_ALLOWANCE_MW=$(ACCEPT_RATE_SRAM_MW) SRAM_LEF=$(VIEWS) SRAM_LIB=$(SRAM_LIB) \
	PLATFORM_DIR=$(PLATFORM_DIR) $(PNR) -threads $(CHECK_THREADS) -exit scripts/power_report.tcl \
	  > $(ACCEPT_RATE_RUN)/power.log 2>&1 \
	  || (tail -3 $(ACCEPT_RATE_RUN)/power.log; echo "accept-rate-power: FAIL, see $(ACCEPT_RATE_RUN)/power.log"; exit 1)
	grep -h "^ACCEPT RATE PASS" $(ACCEPT_RATE_RUN)/simulation.log
	cat $(ACCEPT_RATE_RUN)/power.txt

# The same stimulus on the variant's RTL (release 1.1's for the release variant), without a dump.
accept-rate-rtl:
	@for file in $(ACCEPT_RATE_RTL) $(ACCEPT_RATE_BENCH_FILES) $(ACCEPT_RATE_TB); do \
	  test -f $$file || { echo "accept-rate-rtl: FAIL, $$file is missing"; exit 1; }; done
	@test -n "$(ACCEPT_RATE_RTL)" || { echo "accept-rate-rtl: FAIL, no RTL files, make eco-src first"; exit 1; }
	mkdir -p $(ACCEPT_RATE_RTL_RUN)
	$(call SIMULATION,600) --top accept_rate_tb $(ACCEPT_RATE_RTL) $(ACCEPT_RATE_BENCH_FILES) $(ACCEPT_RATE_TB) \
	  +pclk_period_ns=$(ACCEPT_RATE_PCLK_PERIOD) $(ACCEPT_RATE_OPTIONS) > $(ACCEPT_RATE_RTL_RUN)/simulation.log 2>&1; \
	  status=$$?; grep -h $(ACCEPT_RATE_LINES) $(ACCEPT_RATE_RTL_RUN)/simulation.log; \
	  if [ $$status -ne 0 ]; then echo "accept-rate-rtl: FAIL, simulation exit $$status, see $(ACCEPT_RATE_RTL_RUN)/simulation.log"; exit 1; fi
	grep -q "^ACCEPT RATE PASS" $(ACCEPT_RATE_RTL_RUN)/simulation.log

# REVISION C'S LOCAL GATES
# Run with VARIANT=lp, as make lp-gate-report, lp-gate-mutants, lp-open-equivalence and
# lp-netlist-bench. The bench is the release 1.1 bench.
LP_BENCH_FILES ?= build/eco1/src/model/fex_model.sv build/eco1/src/tb/fex_tb_pkg.sv build/eco1/src/tb/conon_fex_tb.sv
LP_BENCH_DESIGN ?= flow/lp/design.json
LP_GATE_PLAN ?= tests/cases/lp_gate_plan.csv
LP_GATE_COUNTERS := tests/power/gate_duty.v

# ENABLE DUTY OF THE LOCAL GATES
# The workload run with a counter bound to every gate wrapper, then each local gate's duty against
# its group's plan. The flop counts for the share of edges removed come from the layout's clock
# report, where there is one.
GATE_REPORT_RTL ?= $(RTL)
GATE_REPORT_RUN ?= $(CHECKS)/gate_report
GATE_REPORT_FLOPS ?= $(REPORTS)/clock_report.txt

.PHONY: gate-report
gate-report:
	@for file in $(GATE_REPORT_RTL) $(LP_BENCH_FILES) $(LP_GATE_PLAN) $(LP_GATE_COUNTERS); do \
	  test -f $$file || { echo "gate-report: FAIL, $$file is missing"; exit 1; }; done
	rm -rf $(GATE_REPORT_RUN)
	mkdir -p $(GATE_REPORT_RUN)
	$(call SIMULATION,600) --top conon_fex_tb --top gate_duty_clocks $(GATE_REPORT_RTL) $(LP_BENCH_FILES) \
	  $(LP_GATE_COUNTERS) +test=workload +period_ns=$$(scripts/bench_runs.py period $(LP_BENCH_DESIGN)) \
	  > $(GATE_REPORT_RUN)/simulation.log 2>&1; status=$$?; \
	  grep -h "^SUMMARY test\|^ERROR\|^BENCH" $(GATE_REPORT_RUN)/simulation.log; \
	  if [ $$status -ne 0 ]; then echo "gate-report: FAIL, simulation exit $$status, see $(GATE_REPORT_RUN)/simulation.log"; exit 1; fi
	@grep -q "^BENCH PASS" $(GATE_REPORT_RUN)/simulation.log \
	  || { echo "gate-report: FAIL, the workload run did not pass"; exit 1; }
	$(PYTHON_EXE) scripts/lp_gate_report.py $(GATE_REPORT_RUN)/simulation.log $(LP_GATE_PLAN) \
	  $(GATE_REPORT_RUN)/report.txt $(if $(wildcard $(GATE_REPORT_FLOPS)),--flops $(GATE_REPORT_FLOPS))

# MUTANTS OF THE GATES' ENABLES
# Each local gate's enable held at 0, which one of the bench's runs must catch, and held at 1,
# which every run must pass and the gate report must fail for that gate alone. Each mutant runs in
# a copy of its own, eight at a time, on one thread each.
GATE_MUTANT_RUN ?= build/lp-mutants
GATE_MUTANT_JOBS ?= 8
GATE_MUTANT_ONLY ?=

.PHONY: gate-mutants
gate-mutants:
	SIMULATE='$(subst --threads $(CHECK_THREADS),--threads 1,$(MUTANT_SIMULATE))' \
	$(PYTHON_EXE) scripts/lp_gate_mutants.py --design $(LP_BENCH_DESIGN) --plan $(LP_GATE_PLAN) \
	  --duty $(LP_GATE_COUNTERS) --run $(GATE_MUTANT_RUN) --jobs $(GATE_MUTANT_JOBS) --only '$(GATE_MUTANT_ONLY)'

# REVISION C AGAINST RELEASE 1.1
# The checker compares the SRAMs at their pins, so a gated SRAM clock differs from release 1.1's
# whatever its enable. Every local gate is therefore replaced by a wrapper held open, the regional
# gates stay, and that copy is synthesized and proved equal to release 1.1's RTL and to its own.
OPEN_EQUIVALENCE_RTL ?= $(RTL)
OPEN_EQUIVALENCE_GOLDEN ?= $(sort $(wildcard build/eco1/src/rtl/*.v))
OPEN_EQUIVALENCE_RUN ?= $(shell realpath -m $(CHECKS))/open_equivalence
OPEN_EQUIVALENCE_GATE := tests/equivalence/fex_clock_gate_open.v
OPEN_EQUIVALENCE_LIBS := $(SLOW_LIB) $(SRAM_LIB)

.PHONY: open-equivalence
open-equivalence:
	@test -n "$(OPEN_EQUIVALENCE_GOLDEN)" || { echo "open-equivalence: FAIL, no release 1.1 RTL, make eco-src first"; exit 1; }
	rm -rf $(OPEN_EQUIVALENCE_RUN)
	mkdir -p $(OPEN_EQUIVALENCE_RUN)/src $(OPEN_EQUIVALENCE_RUN)/release/inputs $(OPEN_EQUIVALENCE_RUN)/own/inputs
	for file in $(OPEN_EQUIVALENCE_RTL) $(OPEN_EQUIVALENCE_GATE); do mkdir -p $(OPEN_EQUIVALENCE_RUN)/src/$$(dirname $$file); \
	  cp $$file $(OPEN_EQUIVALENCE_RUN)/src/$$file; done
	for file in $(filter-out %/fex_clock_control.v %/fex_clock_gate.v,$(OPEN_EQUIVALENCE_RTL)); do \
	  sed -i 's/\bfex_clock_gate\(\s\+u_gate_\)/fex_clock_gate_open\1/' $(OPEN_EQUIVALENCE_RUN)/src/$$file; done
	cd $(OPEN_EQUIVALENCE_RUN)/src && SYNTH_DIR=$(OPEN_EQUIVALENCE_RUN)/synth \
	  RTL_FILES="$(OPEN_EQUIVALENCE_RTL) $(OPEN_EQUIVALENCE_GATE)" SYNTH_SDC=$(CURDIR)/$(FUNC_SDC) \
	  SRAM_LIB=$(CURDIR)/$(SRAM_LIB) SRAM_LEF=$(CURDIR)/$(VIEWS) PLATFORM_DIR=$(PLATFORM_DIR) NUM_CORES=$(CHECK_THREADS) \
	  $(SYNTHESIS) > $(OPEN_EQUIVALENCE_RUN)/synth.log 2>&1 || (tail -20 $(OPEN_EQUIVALENCE_RUN)/synth.log; exit 1)
	gatesyn ref --top conon_fex --lib $(SLOW_LIB) --lib $(SRAM_LIB) --findings $(OPEN_EQUIVALENCE_RUN)/release/reference.findings \
	  -o $(OPEN_EQUIVALENCE_RUN)/release/inputs/reference.v $(OPEN_EQUIVALENCE_GOLDEN) \
	  > $(OPEN_EQUIVALENCE_RUN)/release/reference.log 2>&1 || (cat $(OPEN_EQUIVALENCE_RUN)/release/reference.log; exit 1)
	cd $(OPEN_EQUIVALENCE_RUN)/src && gatesyn ref --top conon_fex --lib $(SLOW_LIB) --lib $(CURDIR)/$(SRAM_LIB) \
	  --findings $(OPEN_EQUIVALENCE_RUN)/own/reference.findings -o $(OPEN_EQUIVALENCE_RUN)/own/inputs/reference.v \
	  $(OPEN_EQUIVALENCE_RTL) $(OPEN_EQUIVALENCE_GATE) > $(OPEN_EQUIVALENCE_RUN)/own/reference.log 2>&1 \
	  || (cat $(OPEN_EQUIVALENCE_RUN)/own/reference.log; exit 1)
	@gates=$$(grep -c "^ *sky130_fd_sc_hd__sdlclkp_4 " $(OPEN_EQUIVALENCE_RUN)/own/inputs/reference.v); \
	  release=$$(grep -c "^ *sky130_fd_sc_hd__sdlclkp_4 " $(OPEN_EQUIVALENCE_RUN)/release/inputs/reference.v); \
	  echo "clock gates left: $$gates, release 1.1: $$release"; \
	  [ $$gates -eq $$release ] || { echo "open-equivalence: FAIL, local gates are left in the copy"; exit 1; }
	for proof in release own; do \
	  cp -r $(OPEN_EQUIVALENCE_RUN)/synth/stages $(OPEN_EQUIVALENCE_RUN)/$$proof/inputs/stages; \
	  cp $(OPEN_EQUIVALENCE_RUN)/synth/conon_fex.v $(OPEN_EQUIVALENCE_RUN)/$$proof/inputs/netlist.v; \
	  cp $(OPEN_EQUIVALENCE_LIBS) $(OPEN_EQUIVALENCE_RUN)/$$proof/inputs/; \
	  cp tools/open_equivalence.yaml $(OPEN_EQUIVALENCE_RUN)/$$proof/job.yaml; \
	done
	status=0; for proof in release own; do \
	  (cd $(OPEN_EQUIVALENCE_RUN)/$$proof && timeout 1500 eqcheck --config job.yaml > eqcheck.out 2>&1); code=$$?; \
	  echo "$$proof: exit $$code"; grep -h "Verdict\|diagnosis" $(OPEN_EQUIVALENCE_RUN)/$$proof/eqcheck.out; \
	  grep -q "Verdict: EQUIVALENT (exit 0)" $(OPEN_EQUIVALENCE_RUN)/$$proof/eqcheck.out && [ $$code -eq 0 ] || status=1; \
	done; \
	if [ $$status -ne 0 ]; then echo "open-equivalence: FAIL, see $(OPEN_EQUIVALENCE_RUN)"; exit 1; fi
	@echo "open-equivalence: pass, revision C with its local gates open against release 1.1's RTL and its own"

# BENCH ON THE SYNTHESIZED NETLIST
# The bench's runs on the netlist with the kit's cell models, each run to its end.
NETLIST_BENCH_NETLIST ?= $(NETLIST)
NETLIST_BENCH_RUN ?= $(CHECKS)/netlist_bench

.PHONY: netlist-bench
netlist-bench:
	@for file in $(NETLIST_BENCH_NETLIST) $(LP_BENCH_FILES) $(LP_BENCH_DESIGN); do \
	  test -f $$file || { echo "netlist-bench: FAIL, $$file is missing"; exit 1; }; done
	rm -rf $(NETLIST_BENCH_RUN)
	mkdir -p $(NETLIST_BENCH_RUN)
	scripts/bench_runs.py runs $(LP_BENCH_DESIGN) > $(NETLIST_BENCH_RUN)/runs.txt
	period=$$(scripts/bench_runs.py period $(LP_BENCH_DESIGN)); status=0; index=0; \
	while read -r run; do \
	  index=$$((index + 1)); log=$(NETLIST_BENCH_RUN)/run$$index.log; \
	  $(call SIMULATION,900) --top conon_fex_tb $(NETLIST_BENCH_NETLIST) $(LP_BENCH_FILES) $$run +period_ns=$$period \
	    > $$log 2>&1; code=$$?; \
	  if [ $$code -eq 0 ] && grep -q "^BENCH PASS" $$log && ! grep -q "^BENCH FAIL" $$log; then echo "run$$index $$run: pass"; \
	  else echo "run$$index $$run: FAIL, exit $$code, see $$log"; status=1; fi; \
	done < $(NETLIST_BENCH_RUN)/runs.txt; \
	[ $$index -gt 0 ] || { echo "netlist-bench: FAIL, no runs"; exit 1; }; \
	if [ $$status -ne 0 ]; then echo "netlist-bench: FAIL"; exit 1; fi; echo "netlist-bench: pass, $$index runs on $(NETLIST_BENCH_NETLIST)"

# GATE ENABLES IN THE TEXT
# Every register block and SRAM port behind a local gate loads on that gate's own enable.
.PHONY: gate-enables
gate-enables:
	$(PYTHON_EXE) scripts/lp_gate_enables.py $(filter rtl/lp/%,$(RTL))

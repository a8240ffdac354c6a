NUM_CORES ?= 8

# VARIANTS
# Release 1.0 builds from rtl/ under build/flow. The compact derivative builds the release 1.1
# sources, the ECO 1 patch applied to a copy of rtl/, in its own outline under build/compact.
# Revision C builds rtl/ with the modules of rtl/lp/ in place of their namesakes, under build/lp.
VARIANT ?= release
BASE_RTL := $(sort $(wildcard rtl/*.v))
ifeq ($(VARIANT),compact)
BUILD := build/compact
CONFIG := flow/compact/config.mk
FLOORPLAN_TCL := flow/compact/floorplan.tcl
RTL := $(addprefix build/eco1/src/,$(BASE_RTL))
RTL_SOURCE := build/eco1/src/patched
TESTS := build/eco1/src/tests
CHECKS := build/compact/checks
FIGURES := doc/figures/compact
HANDOFF := build/compact/handoff
else ifeq ($(VARIANT),fast)
BUILD := build/fast
CONFIG := flow/fast/config.mk
CONFIG_FILES := flow/config.mk flow/fast/trial.mk flow/fast/config.mk
FLOORPLAN_TCL := flow/floorplan.tcl
RTL := $(addprefix build/eco1/src/,$(BASE_RTL))
RTL_SOURCE := build/eco1/src/patched
TESTS := build/eco1/src/tests
CHECKS := build/fast/checks
FIGURES := doc/figures/fast
HANDOFF := build/fast/handoff
FUNC_SDC := constraints/fast/func.sdc
else ifeq ($(VARIANT),fast-trial)
BUILD := build/fast-trial
CONFIG := flow/fast/trial.mk
CONFIG_FILES := flow/config.mk flow/fast/trial.mk
FLOORPLAN_TCL := flow/floorplan.tcl
RTL := $(addprefix build/eco1/src/,$(BASE_RTL))
RTL_SOURCE := build/eco1/src/patched
TESTS := build/eco1/src/tests
CHECKS := build/fast-trial/checks
FIGURES := build/fast-trial/figures
FUNC_SDC := constraints/fast/func.sdc
else ifeq ($(VARIANT),spare)
BUILD := build/spare
CONFIG := flow/spare/config.mk
CONFIG_FILES := flow/config.mk flow/spare/config.mk
FLOORPLAN_TCL := flow/floorplan.tcl
RTL := $(BASE_RTL)
RTL_SOURCE :=
TESTS := tests
CHECKS := build/spare/checks
FIGURES := doc/figures/spare
HANDOFF := build/spare/handoff
SPARE_SCRIPTS := flow/spare_cells.tcl flow/spare/clusters.tcl flow/spare/contents.tcl
else ifeq ($(VARIANT),lp)
BUILD := build/lp
CONFIG := flow/lp/config.mk
CONFIG_FILES := flow/config.mk flow/spare/config.mk flow/lp/config.mk
FLOORPLAN_TCL := flow/floorplan.tcl
RTL := $(foreach file,$(BASE_RTL),$(or $(wildcard rtl/lp/$(notdir $(file))),$(file)))
RTL_SOURCE := build/eco1/src/patched
TESTS := build/eco1/src/tests
CHECKS := build/lp/checks
FIGURES := doc/figures/lp
HANDOFF := build/lp/handoff
SPARE_SCRIPTS := flow/spare_cells.tcl flow/spare/clusters.tcl flow/spare/contents.tcl
else ifeq ($(VARIANT),release)
BUILD := build/flow
CONFIG := flow/config.mk
FLOORPLAN_TCL := flow/floorplan.tcl
RTL := $(BASE_RTL)
RTL_SOURCE :=
TESTS := tests
CHECKS := build/checks
FIGURES := doc/figures
else
$(error VARIANT is $(VARIANT), not release, compact, fast, fast-trial, spare or lp)
endif
FUNC_SDC ?= constraints/func.sdc
CONFIG_FILES ?= $(CONFIG)
include tools/tools.mk

export PDK_ROOT ?= /opt/pdk
export FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR := $(FLOW_HOME)/platforms/sky130hd
RESULTS := $(CURDIR)/$(BUILD)/orfs/results/sky130hd/conon_fex/base
FLOW_REPORTS := $(CURDIR)/$(BUILD)/orfs/reports/sky130hd/conon_fex/base
REPORTS := $(CURDIR)/$(BUILD)/reports
FLOW := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/$(CONFIG) \
  NUM_CORES=$(NUM_CORES) FEX_BUILD_DIR=$(BUILD) $(PNR_FLOW_VARS)
DEFS := $(BUILD)/results
DEF = mkdir -p $(DEFS) && ODB_FILE=$(RESULTS)/$(1).odb DEF_FILE=$(DEFS)/$(1).def $(PNR) -exit $(FLOW_HOME)/scripts/write_def.tcl

# The run-time SRAM views are shared by every variant.
VIEWS_BUILD := build/flow
VIEWS := $(VIEWS_BUILD)/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef
SRAM_LIB := $(VIEWS_BUILD)/views/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib
NETLIST := $(BUILD)/synth/conon_fex.v
FLOORPLAN_SCRIPTS := $(CONFIG_FILES) $(FLOORPLAN_TCL) flow/pins.tcl flow/pdn.tcl flow/taps.tcl \
  flow/clock_gates.tcl flow/scan_swap.tcl flow/sram_grid.tcl $(SPARE_SCRIPTS)

.PHONY: all synth floorplan place ci-place picture check-floorplan cts grt route final clock-report \
  trunk-plan unit-regions layout-pictures clean FORCE
all: place picture check-floorplan
synth: $(NETLIST)
floorplan: $(DEFS)/2_floorplan.def
place: $(DEFS)/3_place.def $(REPORTS)/placed_func.rpt $(REPORTS)/placed_shift.rpt $(REPORTS)/congestion.log
picture: $(FIGURES)/placed.png
cts: $(DEFS)/4_cts.def
grt: $(DEFS)/5_1_grt.def
route: $(DEFS)/5_route.def
final: $(DEFS)/6_final.def $(DEFS)/6_final.gds
clock-report: $(REPORTS)/clock_report.txt
trunk-plan: $(REPORTS)/trunk_plan.txt
unit-regions: $(REPORTS)/unit_regions.txt
layout-pictures: $(FIGURES)/layout.png $(FIGURES)/congestion.png
ci-place: $(DEFS)/3_place.def

# CONTENT STAMPS
# A stamp is rewritten only when the content of its inputs changes, so a stage reruns only
# then, and never for a new date alone.
define stamp
$(or $(4),$(BUILD))/stamps/$(1).sha: FORCE | $(3)
	@mkdir -p $$(@D)
	@new=$$@.$$$$$$$$.new; sha256sum $(2) > $$$$new; if cmp -s $$$$new $$@; then rm $$$$new; else mv $$$$new $$@; fi
endef
$(eval $(call stamp,views,flow/sram_views.sh scripts/sram_antenna.py,,$(VIEWS_BUILD)))
$(eval $(call stamp,synth,$(RTL) tools/synth.tcl $(FUNC_SDC) $(VIEWS),$(VIEWS) $(RTL_SOURCE)))
$(eval $(call stamp,floorplan,$(NETLIST) $(FUNC_SDC) $(FLOORPLAN_SCRIPTS) $(VIEWS),$(NETLIST)))
$(eval $(call stamp,place,$(DEFS)/2_floorplan.def $(CONFIG_FILES) flow/routing_layers.tcl flow/scan_stitch.tcl \
  flow/detail_place.tcl $(VIEWS),$(DEFS)/2_floorplan.def))
$(eval $(call stamp,cts,$(DEFS)/3_place.def $(CONFIG_FILES) tools/tools.mk $(FUNC_SDC) \
  flow/clock_trunk.tcl flow/clock_balance.tcl flow/clock_branches.tcl $(VIEWS),$(DEFS)/3_place.def))
$(eval $(call stamp,grt,$(DEFS)/4_cts.def $(CONFIG_FILES) flow/global_route.tcl flow/routing_layers.tcl \
  flow/antennas.tcl $(VIEWS),$(DEFS)/4_cts.def))
$(eval $(call stamp,route,$(DEFS)/5_1_grt.def $(CONFIG_FILES) flow/clock_trim.tcl flow/clock_branches.tcl \
  flow/routing_layers.tcl $(VIEWS),$(DEFS)/5_1_grt.def))
$(eval $(call stamp,final,$(DEFS)/5_route.def $(CONFIG_FILES) flow/gds_pins.py $(VIEWS),$(DEFS)/5_route.def))
$(eval $(call stamp,reports,$(DEFS)/3_place.def $(FUNC_SDC) constraints/shift.sdc flow/report_timing.tcl \
  flow/congestion.tcl,$(DEFS)/3_place.def))

# SRAM VIEWS
$(VIEWS): $(VIEWS_BUILD)/stamps/views.sha
	flow/sram_views.sh $(VIEWS_BUILD)/views

# SYNTHESIS
$(NETLIST): $(BUILD)/stamps/synth.sha
	SYNTH_DIR=$(BUILD)/synth RTL_FILES="$(RTL)" SYNTH_SDC=$(FUNC_SDC) SRAM_LIB=$(SRAM_LIB) \
	SRAM_LEF=$(VIEWS) PLATFORM_DIR=$(PLATFORM_DIR) NUM_CORES=$(NUM_CORES) \
	$(SYNTHESIS) > $(BUILD)/synth.log 2>&1 || (tail -20 $(BUILD)/synth.log; exit 1)

# FLOORPLAN
# The flow starts from our netlist and SDC, copied in as its synthesis results.
$(DEFS)/2_floorplan.def: $(BUILD)/stamps/floorplan.sha
	mkdir -p $(RESULTS)
	cp $(NETLIST) $(RESULTS)/1_2_yosys.v
	cp $(FUNC_SDC) $(RESULTS)/1_2_yosys.sdc
	$(FLOW) do-1_synth do-floorplan
	$(call DEF,2_floorplan)
	mkdir -p $(REPORTS)
	cp $(FLOW_REPORTS)/pin_order.txt $(REPORTS)/pin_order.txt

# PLACEMENT
$(DEFS)/3_place.def: $(BUILD)/stamps/place.sha
	$(FLOW) do-place
	$(call DEF,3_3_place_gp)
	$(call DEF,3_4_place_resized)
	$(call DEF,3_place)

$(REPORTS)/placed_func.rpt $(REPORTS)/placed_shift.rpt &: $(BUILD)/stamps/reports.sha
	mkdir -p $(REPORTS)
	for run in func:$(FUNC_SDC) shift:constraints/shift.sdc; do mode=$${run%%:*}; \
	  ODB_FILE=$(RESULTS)/3_place.odb MODE=$$mode SDC=$${run#*:} REPORT=$(REPORTS)/placed_$$mode.rpt \
	  SRAM_LIB=$(SRAM_LIB) PLATFORM_DIR=$(PLATFORM_DIR) \
	  $(PNR) -exit flow/report_timing.tcl > $(BUILD)/timing_$$mode.log 2>&1 || exit 1; \
	done

# A first global route of the placed design, as the congestion estimate.
$(REPORTS)/congestion.log: $(BUILD)/stamps/reports.sha
	mkdir -p $(REPORTS)
	ODB_FILE=$(RESULTS)/3_place.odb REPORT=$(REPORTS)/congestion SRAM_LIB=$(SRAM_LIB) PLATFORM_DIR=$(PLATFORM_DIR) \
	$(PNR) -exit flow/congestion.tcl > $@ 2>&1

# CLOCK TREE
$(DEFS)/4_cts.def: $(BUILD)/stamps/cts.sha
	$(FLOW) do-cts
	$(call DEF,4_cts)

# ROUTING
$(DEFS)/5_1_grt.def: $(BUILD)/stamps/grt.sha
	$(FLOW) do-5_1_grt
	$(call DEF,5_1_grt)

# The routed block's regional branches are trimmed from extracted wires, in place, before the
# final stage reads it.
CELL_LIB_SLOW := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
RCX_MAX := $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.max.calibre
BALANCE_TOLERANCE := $(shell sed -n 's/^export FEX_BALANCE_TOLERANCE = //p' $(CONFIG_FILES) | tail -n 1)
BALANCE_UNDO := $(shell sed -n 's/^export FEX_BALANCE_UNDO = //p' $(CONFIG_FILES) | tail -n 1)
$(DEFS)/5_route.def: $(BUILD)/stamps/route.sha
	$(FLOW) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	cp $(RESULTS)/5_route.odb $(RESULTS)/5_4_route_untrimmed.odb
	ODB_FILE=$(RESULTS)/5_4_route_untrimmed.odb OUT_FILE=$(RESULTS)/5_route.odb SPEF_FILE=$(BUILD)/clock_trim.spef \
	SDC=$(FUNC_SDC) CELL_LIB=$(CELL_LIB_SLOW) SRAM_LIB=$(SRAM_LIB) RCX_RULES=$(RCX_MAX) \
	FEX_BALANCE_TOLERANCE=$(BALANCE_TOLERANCE) FEX_BALANCE_UNDO=$(BALANCE_UNDO) \
	$(PNR) -threads $(NUM_CORES) -exit flow/clock_trim.tcl > $(BUILD)/clock_trim.log 2>&1 \
	  || (tail -5 $(BUILD)/clock_trim.log; exit 1)
	$(call DEF,5_route)

# FINAL DEF AND GDS
PYTHON_EXE ?= python3
$(DEFS)/6_final.def $(DEFS)/6_final.gds &: $(BUILD)/stamps/final.sha
	$(FLOW) do-finish do-gds
	cp $(RESULTS)/6_final.def $(DEFS)/6_final.def
	$(PYTHON_EXE) flow/gds_pins.py $(RESULTS)/6_final.gds $(DEFS)/6_final.gds

# CLOCK REPORT
$(REPORTS)/clock_report.txt: $(DEFS)/6_final.def scripts/clock_report.tcl
	mkdir -p $(REPORTS)
	DEF_FILE=$(DEFS)/6_final.def SPEF_FILE=$(RESULTS)/6_final.spef SDC=$(FUNC_SDC) REPORT=$@ \
	SRAM_LEF=$(VIEWS) SRAM_LIB=$(SRAM_LIB) PLATFORM_DIR=$(PLATFORM_DIR) \
	$(PNR) -exit scripts/clock_report.tcl > $(BUILD)/clock_report.log 2>&1 || (tail -5 $(BUILD)/clock_report.log; exit 1)

# TRUNK PLAN
$(REPORTS)/trunk_plan.txt: $(DEFS)/6_final.def scripts/trunk_plan.tcl
	mkdir -p $(REPORTS)
	ODB_FILE=$(RESULTS)/6_final.odb REPORT=$@ \
	$(PNR) -exit scripts/trunk_plan.tcl > $(BUILD)/trunk_plan.log 2>&1 || (tail -5 $(BUILD)/trunk_plan.log; exit 1)

# UNIT REGIONS
# Where each unit's registers sit in the placed block, for the specification's floorplan table.
$(REPORTS)/unit_regions.txt: $(DEFS)/3_place.def scripts/unit_regions.tcl
	mkdir -p $(REPORTS)
	ODB_FILE=$(RESULTS)/3_place.odb REPORT=$@ \
	$(PNR) -exit scripts/unit_regions.tcl > $(BUILD)/unit_regions.log 2>&1 || (tail -5 $(BUILD)/unit_regions.log; exit 1)

# TIMING BY UNIT
# Setup by path group and unit, the worst distinct paths and each regional gate's enable, after
# placement (ideal clocks) and on the routed block (the final extraction).
.PHONY: units
units: $(REPORTS)/units_placed.txt $(REPORTS)/units_routed.txt
$(REPORTS)/units_placed.txt: $(DEFS)/3_place.def scripts/timing_units.tcl $(FUNC_SDC)
	mkdir -p $(REPORTS)
	ODB_FILE=$(RESULTS)/3_place.odb STAGE=placed MODE=func SDC=$(FUNC_SDC) SRAM_LIB=$(SRAM_LIB) \
	PLATFORM_DIR=$(PLATFORM_DIR) REPORT=$@ \
	$(PNR) -exit scripts/timing_units.tcl > $(BUILD)/units_placed.log 2>&1 || (tail -5 $(BUILD)/units_placed.log; exit 1)

$(REPORTS)/units_routed.txt: $(DEFS)/6_final.def scripts/timing_units.tcl $(FUNC_SDC)
	mkdir -p $(REPORTS)
	DEF_FILE=$(DEFS)/6_final.def SPEF_FILE=$(RESULTS)/6_final.spef STAGE=routed MODE=func SDC=$(FUNC_SDC) \
	SRAM_LIB=$(SRAM_LIB) SRAM_LEF=$(VIEWS) PLATFORM_DIR=$(PLATFORM_DIR) REPORT=$@ \
	$(PNR) -exit scripts/timing_units.tcl > $(BUILD)/units_routed.log 2>&1 || (tail -5 $(BUILD)/units_routed.log; exit 1)

# PICTURE
$(FIGURES)/placed.png: $(DEFS)/3_place.def flow/picture.tcl
	mkdir -p $(FIGURES) $(REPORTS)
	DEF_FILE=$(CURDIR)/$(DEFS)/3_place.def IMAGE=$(CURDIR)/$@ CONGESTION_IMAGE=$(REPORTS)/congestion.png \
	SRAM_LEF=$(CURDIR)/$(VIEWS) PLATFORM_DIR=$(PLATFORM_DIR) \
	QT_QPA_PLATFORM=offscreen $(OPENROAD) -exit flow/picture.tcl > $(BUILD)/picture.log 2>&1

# LAYOUT PICTURES
$(FIGURES)/layout.png: $(DEFS)/6_final.def flow/layout_picture.tcl
	mkdir -p $(FIGURES)
	DEF_FILE=$(DEFS)/6_final.def IMAGE=$@ SRAM_LEF=$(VIEWS) PLATFORM_DIR=$(PLATFORM_DIR) \
	QT_QPA_PLATFORM=offscreen $(OPENROAD) -exit flow/layout_picture.tcl > $(BUILD)/layout_picture.log 2>&1

$(FIGURES)/congestion.png: $(DEFS)/5_1_grt.def flow/layout_picture.tcl flow/global_route.tcl
	mkdir -p $(FIGURES)
	DEF_FILE=$(DEFS)/5_1_grt.def CONGESTION_IMAGE=$@ FEX_HOME=$(CURDIR) SRAM_LEF=$(VIEWS) PLATFORM_DIR=$(PLATFORM_DIR) \
	QT_QPA_PLATFORM=offscreen $(OPENROAD) -exit flow/layout_picture.tcl > $(BUILD)/congestion_picture.log 2>&1

# FLOORPLAN CHECK
check-floorplan: $(DEFS)/3_place.def
	DEF_FILE=$(DEFS)/3_place.def CONFIG=$(CONFIG) SRAM_LEF=$(VIEWS) PLATFORM_DIR=$(PLATFORM_DIR) \
	$(PNR) -exit scripts/check_floorplan.tcl

clean:
	rm -rf $(BUILD)

include tools/checks.mk

# SIGN-OFF
# From a clean checkout: the layout to GDS, the project's own checks on the routed block, then the
# sign-off command itself.
FINAL_NETLIST := $(CHECKS)/netlist/full/6_final.v
FINAL_NETLIST_NO_SCAN := $(CHECKS)/netlist/no_scan/6_final.v

.PHONY: own-checks signoff signoff-lane-1 signoff-lane-2
own-checks: final clock-report check-floorplan four-state
	$(MAKE) --no-print-directory scan-sim SCAN_NETLIST=$(FINAL_NETLIST)
	$(MAKE) --no-print-directory equivalence EQUIVALENCE_NETLIST=$(FINAL_NETLIST_NO_SCAN)

# Two lanes run side by side, each in turn: release 1.0, its ECO, revision B and revision C, then
# the compact derivative, the 100 MHz grade and the metal-only ECO. Each lane's output goes to its
# log, which is printed when both are done.
# A sign-off run that fails does not stop its lane, so every configuration gets its verdict; the
# verdicts are judged at the end, after the setup report.
signoff-lane-1: own-checks
	-signoff run signoff/conon_fex.toml -j $(NUM_CORES) --out build/signoff/conon_fex
	$(MAKE) --no-print-directory eco-own-checks eco-power-report
	-signoff run signoff/conon_fex-eco1.toml -j $(NUM_CORES) --out build/signoff/conon_fex-eco1
	$(MAKE) --no-print-directory spare-own-checks spare-check-spares spare-trunk-plan
	-signoff run signoff/conon_fex-spare.toml -j $(NUM_CORES) --out build/signoff/conon_fex-spare
	$(MAKE) --no-print-directory lp-own-checks lp-check-spares lp-trunk-plan lp-gate-report lp-gate-enables
	-signoff run signoff/conon_fex-lp.toml -j $(NUM_CORES) --out build/signoff/conon_fex-lp

signoff-lane-2:
	$(MAKE) --no-print-directory compact-own-checks compact-trunk-plan compact-unit-regions
	-signoff run signoff/conon_fex-compact.toml -j $(NUM_CORES) --out build/signoff/conon_fex-compact
	$(MAKE) --no-print-directory fast-own-checks fast-trunk-plan fast-unit-regions fast-units fast-bench-periods \
	  fast-power-report
	-signoff run signoff/conon_fex-fast.toml -j $(NUM_CORES) --out build/signoff/conon_fex-fast
	$(MAKE) --no-print-directory spare-eco1-own-checks
	-signoff run signoff/conon_fex-spare-eco1.toml -j $(NUM_CORES) --out build/signoff/conon_fex-spare-eco1

# Revision B's layout and the patched sources' netlist are built before the lanes, since both
# lanes read them.
SIGNOFF_LANES := build/signoff/lanes
SIGNOFF_CONFIGS := conon_fex conon_fex-eco1 conon_fex-compact conon_fex-fast conon_fex-spare conon_fex-spare-eco1 \
  conon_fex-lp
signoff: $(VIEWS) eco-src
	$(MAKE) --no-print-directory eco-synth spare-final
	mkdir -p $(SIGNOFF_LANES)
	$(MAKE) --no-print-directory signoff-lane-1 > $(SIGNOFF_LANES)/1.log 2>&1 & first=$$!; \
	$(MAKE) --no-print-directory signoff-lane-2 > $(SIGNOFF_LANES)/2.log 2>&1 & second=$$!; \
	wait $$first; first_status=$$?; wait $$second; second_status=$$?; \
	cat $(SIGNOFF_LANES)/1.log $(SIGNOFF_LANES)/2.log; \
	echo "lane 1 exit $$first_status, lane 2 exit $$second_status"; \
	grep -h "^SIGNOFF" $(SIGNOFF_LANES)/1.log $(SIGNOFF_LANES)/2.log; \
	[ $$first_status -eq 0 ] && [ $$second_status -eq 0 ]
	$(MAKE) --no-print-directory setup-groups
	status=0; for config in $(SIGNOFF_CONFIGS); do \
	  grep -qE "^SIGNOFF (PASS|OPEN) $$config[ :]" $(SIGNOFF_LANES)/1.log $(SIGNOFF_LANES)/2.log \
	    || { echo "signoff: $$config has no PASS or OPEN verdict"; status=1; }; \
	done; exit $$status

include tools/handoff.mk

# ECO 1
# The released layout stays as make builds it above. The change is a patch applied to a copy of the
# sources, synthesized for the equivalence checks, and a script on the routed release database.
ECO_BUILD := build/eco1
ECO_SRC := $(ECO_BUILD)/src
ECO_SOURCES := $(sort $(wildcard rtl/*.v model/*.sv tb/*.sv tests/*/*.sv))
ECO_RTL := $(addprefix $(ECO_SRC)/,$(BASE_RTL))
ECO_NETLIST := $(ECO_BUILD)/synth/conon_fex.v
ECO_RESULTS := $(CURDIR)/$(BUILD)/orfs/results/sky130hd/conon_fex/eco1
ECO_DEFS := $(ECO_BUILD)/results
ECO_REPORTS := $(ECO_BUILD)/reports
ECO_CHECKS := $(ECO_BUILD)/checks
ECO_STITCH_LOG := $(ECO_BUILD)/eco_stitch.log
CELL_LIB_FAST := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ff_n40C_1v95.lib

.PHONY: eco-src eco-synth eco-layout eco-clock-report eco-own-checks
eco-src: $(ECO_SRC)/patched
eco-synth: $(ECO_NETLIST)
eco-layout: $(ECO_DEFS)/6_final.def $(ECO_DEFS)/6_final.gds
eco-clock-report: $(ECO_REPORTS)/clock_report.txt

$(eval $(call stamp,eco_src,$(ECO_SOURCES) eco/eco1.patch,,$(ECO_BUILD)))
$(eval $(call stamp,eco_synth,$(ECO_RTL) tools/synth.tcl constraints/func.sdc $(VIEWS),$(ECO_SRC)/patched $(VIEWS),$(ECO_BUILD)))
$(eval $(call stamp,eco_layout,$(DEFS)/6_final.def eco/eco1.tcl flow/routing_layers.tcl constraints/func.sdc \
  flow/gds_pins.py $(VIEWS),$(DEFS)/6_final.def))

# PATCHED SOURCES
$(ECO_SRC)/patched: $(ECO_BUILD)/stamps/eco_src.sha
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl model tb tests $(ECO_SRC)/
	patch -p1 -s -d $(ECO_SRC) < eco/eco1.patch
	touch $@

# SYNTHESIS OF THE PATCHED RTL
# The netlist that the layout's function is compared with; the layout itself is not rebuilt from it.
$(ECO_NETLIST): $(ECO_BUILD)/stamps/eco_synth.sha
	mkdir -p $(ECO_BUILD)
	SYNTH_DIR=$(ECO_BUILD)/synth RTL_FILES="$(ECO_RTL)" SYNTH_SDC=constraints/func.sdc SRAM_LIB=$(SRAM_LIB) \
	SRAM_LEF=$(VIEWS) PLATFORM_DIR=$(PLATFORM_DIR) NUM_CORES=$(NUM_CORES) \
	$(SYNTHESIS) > $(ECO_BUILD)/synth.log 2>&1 || (tail -20 $(ECO_BUILD)/synth.log; exit 1)

# ECO ON THE ROUTED DATABASE
# The script writes the filled database of a flow variant, whose final report and GDS steps then
# run as for the release.
$(ECO_DEFS)/6_final.def $(ECO_DEFS)/6_final.gds &: $(BUILD)/stamps/eco_layout.sha
	rm -rf $(ECO_RESULTS) $(ECO_REPORTS)
	mkdir -p $(ECO_RESULTS) $(ECO_REPORTS) $(ECO_DEFS)
	cp $(RESULTS)/5_route.sdc $(ECO_RESULTS)/5_route.sdc
	cp $(RESULTS)/5_route.sdc $(ECO_RESULTS)/6_1_fill.sdc
	FEX_HOME=$(CURDIR) START_ODB=$(RESULTS)/6_final.odb OUT_ODB=$(ECO_RESULTS)/6_1_fill.odb SDC=constraints/func.sdc \
	SLOW_LIB=$(CELL_LIB_SLOW) FAST_LIB=$(CELL_LIB_FAST) SRAM_LIB=$(SRAM_LIB) RCX_RULES=$(RCX_MAX) \
	STITCH_LOG=$(FLOW_LOGS)/3_3_place_gp.log ECO_STITCH_LOG=$(ECO_STITCH_LOG) REPORT_DIR=$(ECO_REPORTS) \
	$(PNR) -threads $(NUM_CORES) -exit eco/eco1.tcl > $(ECO_BUILD)/eco1.log 2>&1 \
	  || (tail -20 $(ECO_BUILD)/eco1.log; exit 1)
	$(FLOW) FLOW_VARIANT=eco1 do-6_final.sdc do-6_report do-gds
	cp $(ECO_RESULTS)/6_final.def $(ECO_DEFS)/6_final.def
	$(PYTHON_EXE) flow/gds_pins.py $(ECO_RESULTS)/6_final.gds $(ECO_DEFS)/6_final.gds
	cp $(REPORTS)/pin_order.txt $(ECO_REPORTS)/pin_order.txt

# ECO CHECKS
$(ECO_CHECKS)/netlist/full/6_final.v $(ECO_CHECKS)/netlist/no_scan/6_final.v &: $(ECO_DEFS)/6_final.def \
  scripts/write_netlist.tcl
	mkdir -p $(ECO_CHECKS)/netlist/full $(ECO_CHECKS)/netlist/no_scan
	ODB_FILE=$(ECO_RESULTS)/6_final.odb NETLIST=$(ECO_CHECKS)/netlist/full/6_final.v \
	NETLIST_NO_SCAN=$(ECO_CHECKS)/netlist/no_scan/6_final.v \
	$(PNR) -exit scripts/write_netlist.tcl > $(ECO_CHECKS)/netlist/6_final.log 2>&1 \
	  || (tail -5 $(ECO_CHECKS)/netlist/6_final.log; exit 1)

$(ECO_REPORTS)/clock_report.txt: $(ECO_DEFS)/6_final.def scripts/clock_report.tcl
	DEF_FILE=$(ECO_DEFS)/6_final.def SPEF_FILE=$(ECO_RESULTS)/6_final.spef SDC=constraints/func.sdc REPORT=$@ \
	SRAM_LEF=$(VIEWS) SRAM_LIB=$(SRAM_LIB) PLATFORM_DIR=$(PLATFORM_DIR) \
	$(PNR) -exit scripts/clock_report.tcl > $(ECO_BUILD)/clock_report.log 2>&1 \
	  || (tail -5 $(ECO_BUILD)/clock_report.log; exit 1)

$(ECO_REPORTS)/trunk_plan.txt: $(ECO_DEFS)/6_final.def scripts/trunk_plan.tcl
	ODB_FILE=$(ECO_RESULTS)/6_final.odb REPORT=$@ \
	$(PNR) -exit scripts/trunk_plan.tcl > $(ECO_BUILD)/trunk_plan.log 2>&1 || (tail -5 $(ECO_BUILD)/trunk_plan.log; exit 1)

eco-own-checks: eco-layout eco-clock-report $(ECO_NETLIST) $(ECO_CHECKS)/netlist/full/6_final.v
	DEF_FILE=$(ECO_DEFS)/6_final.def CONFIG=flow/config.mk SRAM_LEF=$(VIEWS) PLATFORM_DIR=$(PLATFORM_DIR) \
	$(PNR) -exit scripts/check_floorplan.tcl
	$(MAKE) --no-print-directory four-state FOUR_STATE_RTL="$(ECO_RTL)" \
	  FOUR_STATE_TB=$(ECO_SRC)/tests/four_state/four_state_tb.sv FOUR_STATE_RUN=$(ECO_CHECKS)/four_state
	$(MAKE) --no-print-directory scan-sim SCAN_NETLIST=$(ECO_CHECKS)/netlist/full/6_final.v \
	  SCAN_STITCH_LOG=$(ECO_STITCH_LOG) SCAN_TB=$(ECO_SRC)/tests/scan_shift/scan_shift_tb.sv SCAN_RUN=$(ECO_CHECKS)/scan_sim
	$(MAKE) --no-print-directory equivalence EQUIVALENCE_NETLIST=$(ECO_CHECKS)/netlist/no_scan/6_final.v \
	  EQUIVALENCE_RTL="$(ECO_RTL)" EQUIVALENCE_SYNTH=$(ECO_NETLIST) \
	  EQUIVALENCE_RUN=$(shell realpath -m build)/eco1/checks/equivalence
	$(MAKE) --no-print-directory eco-mutants

# ECO PICTURE
runs/figures/eco-1-cells.png: $(ECO_DEFS)/6_final.def eco/eco1_picture.tcl
	DEF_FILE=$(ECO_DEFS)/6_final.def START_DEF=$(DEFS)/6_final.def IMAGE=$(CURDIR)/$@ SRAM_LEF=$(VIEWS) \
	PLATFORM_DIR=$(PLATFORM_DIR) QT_QPA_PLATFORM=offscreen $(OPENROAD) -exit eco/eco1_picture.tcl \
	  > $(ECO_BUILD)/picture.log 2>&1 || (tail -5 $(ECO_BUILD)/picture.log; exit 1)

.PHONY: eco-picture
eco-picture: runs/figures/eco-1-cells.png

# ECO MUTANTS
# Mutants drawn by hand in the changed logic; those that no port can see stand apart in
# eco/mutants/unobservable with their reasons in the verification note.
.PHONY: eco-mutants
eco-mutants:
	$(MAKE) --no-print-directory mutant-runs MUTANT_SOURCES=$(ECO_SRC) MUTANT_DESIGN=eco/design.json \
	  MUTANT_RUN=$(ECO_BUILD)/mutants MUTANT_FIRST_RUN=+test=coefficient_write \
	  MUTANT_PATCHES="$(sort $(wildcard eco/mutants/*.patch))"

# ECO HAND-OFF
# The views of the ECO layout, written and read back as for the release, and an abstract that
# must equal the released one, since the pins and the outline are frozen.
.PHONY: eco-handoff
eco-handoff: build/handoff/conon_fex.lef eco-layout eco-clock-report $(ECO_REPORTS)/trunk_plan.txt
	$(MAKE) --no-print-directory handoff HANDOFF=$(ECO_BUILD)/handoff HANDOFF_DEFS=$(ECO_DEFS) \
	  HANDOFF_RESULTS=$(ECO_RESULTS) HANDOFF_REPORTS=$(ECO_REPORTS)
	diff build/handoff/conon_fex.lef $(ECO_BUILD)/handoff/conon_fex.lef
	@echo "eco-handoff: the abstract equals the released one"

# SETUP BY PATH GROUP
# From each sign-off run's own slow-corner extraction, so after make signoff.
.PHONY: setup-groups
setup-groups:
	for run in conon_fex:$(DEFS): conon_fex-eco1:$(ECO_DEFS): conon_fex-compact:build/compact/results: \
	  conon_fex-fast:build/fast/results:fast/ conon_fex-spare:build/spare/results: \
	  conon_fex-spare-eco1:build/spare-eco1/results: conon_fex-lp:build/lp/results:; do \
	  name=$${run%%:*}; rest=$${run#*:}; defs=$${rest%%:*}; folder=$${rest#*:}; \
	  for mode in func shift; do \
	    sdc=constraints/$$mode.sdc; [ $$mode = shift ] || sdc=constraints/$$folder$$mode.sdc; \
	    DEF_FILE=$$defs/6_final.def SPEF_FILE=build/signoff/$$name/parasitics/ss_100C_1v60.spef \
	    SDC=$$sdc MODE=$$mode SRAM_LIB=$(SRAM_LIB) SRAM_LEF=$(VIEWS) PLATFORM_DIR=$(PLATFORM_DIR) \
	    REPORT=build/signoff/$${run%%:*}-setup-$$mode.txt \
	    $(OPENROAD) -exit scripts/setup_groups.tcl > build/signoff/$${run%%:*}-setup-$$mode.log 2>&1 \
	      || { tail -3 build/signoff/$${run%%:*}-setup-$$mode.log; exit 1; }; \
	    cat build/signoff/$${run%%:*}-setup-$$mode.txt; \
	  done; \
	done

# COMPACT DERIVATIVE
# The release 1.1 sources in the outline of a 55% starting utilization. Every target of the
# release flow runs for it with VARIANT=compact, under build/compact; compact-NAME is short for
# that, as in make compact-place, compact-own-checks or compact-handoff.
compact-%: eco-src
	$(MAKE) --no-print-directory VARIANT=compact $*

# 100 MHZ GRADE
# The trial: the release 1.1 sources unchanged, synthesized and placed in release 1.0's outline
# with pclk at 10.000 ns, under build/fast-trial (make fast-trial-place).
fast-trial-%: eco-src
	$(MAKE) --no-print-directory VARIANT=fast-trial $*

# The grade itself, under build/fast (make fast-place, fast-own-checks, fast-units).
fast-%: eco-src
	$(MAKE) --no-print-directory VARIANT=fast $*

# REVISION B WITH SPARE CELLS
# Release 1.0's RTL and flow with the spare-cell clusters, under build/spare (make spare-place,
# spare-own-checks and so on).
ALLOW_USED ?= 0
spare-%:
	$(MAKE) --no-print-directory VARIANT=spare $*

# POWER ANALYSIS
# Where the power goes in the sign-off power runs of release 1.1 and revision B: by group, unit and
# cell kind, enable flops by duty, the clock tree by domain and level, and SRAM accesses.
.PHONY: power-analysis
power-analysis:
	mkdir -p build/power-analysis
	$(PYTHON_EXE) scripts/power_analysis.py --output build/power-analysis/report.txt \
	  "release 1.1=build/signoff/conon_fex-eco1" "revision B=build/signoff/conon_fex-spare"

# REVISION C WITH LOCAL CLOCK GATES
# The release 1.1 function with local clock gates, in revision B's floorplan with its spares, under
# build/lp (make lp-place, lp-own-checks and so on). Its bench is the release 1.1 bench.
lp-%: eco-src
	$(MAKE) --no-print-directory VARIANT=lp $*

# Revision C's views as release 1.0's, with the spare map, and an abstract that must equal release
# 1.0's but for the pins' antenna figures.
.PHONY: lp-handoff
lp-handoff: build/handoff/conon_fex.lef eco-src
	$(MAKE) --no-print-directory VARIANT=lp handoff check-spares
	cp build/lp/reports/spare_map.txt build/lp/handoff/spare_map.txt
	grep -v '^ *ANTENNA' build/handoff/conon_fex.lef > build/lp/handoff/work/release_abstract.lef
	grep -v '^ *ANTENNA' build/lp/handoff/conon_fex.lef > build/lp/handoff/work/lp_abstract.lef
	diff build/lp/handoff/work/release_abstract.lef build/lp/handoff/work/lp_abstract.lef
	@echo "lp-handoff: the abstract equals release 1.0's but for the pins' antenna figures"

# Revision C's local gates (first colour), the leaves below them (second), their feeds and balancing
# delay cells (third) and the regional gates (fourth), over its placed cells.
.PHONY: lp-gates-picture
lp-gates-picture: doc/figures/lp/gates.png
doc/figures/lp/gates.png: build/lp/results/6_final.def flow/lp_gates_picture.tcl
	mkdir -p doc/figures/lp
	DEF_FILE=$< IMAGE=$(CURDIR)/$@ SRAM_LEF=$(VIEWS) PLATFORM_DIR=$(PLATFORM_DIR) QT_QPA_PLATFORM=offscreen \
	$(OPENROAD) -exit flow/lp_gates_picture.tcl > build/lp/gates_picture.log 2>&1 || (tail -5 build/lp/gates_picture.log; exit 1)

# Every spare in its cluster, fixed, with its inputs on the tie cells and its outputs open.
SPARES_DEF ?= $(DEFS)/6_final.def
.PHONY: check-spares
check-spares: $(SPARES_DEF) scripts/check_spares.tcl
	mkdir -p $(REPORTS)
	DEF_FILE=$(SPARES_DEF) SRAM_LEF=$(VIEWS) PLATFORM_DIR=$(PLATFORM_DIR) FEX_HOME=$(CURDIR) \
	REPORT=$(REPORTS)/spares.txt ALLOW_USED=$(ALLOW_USED) MAP=$(REPORTS)/spare_map.txt \
	$(PNR) -exit scripts/check_spares.tcl > $(BUILD)/check_spares.log 2>&1 || (tail -5 $(REPORTS)/spares.txt; exit 1)
	tail -2 $(REPORTS)/spares.txt

# Revision B's views as release 1.0's, with the spare map, and an abstract that must equal
# release 1.0's but for the pins' antenna figures.
.PHONY: spare-handoff
spare-handoff: build/handoff/conon_fex.lef
	$(MAKE) --no-print-directory VARIANT=spare handoff check-spares
	cp build/spare/reports/spare_map.txt build/spare/handoff/spare_map.txt
	grep -v '^ *ANTENNA' build/handoff/conon_fex.lef > build/spare/handoff/work/release_abstract.lef
	grep -v '^ *ANTENNA' build/spare/handoff/conon_fex.lef > build/spare/handoff/work/spare_abstract.lef
	diff build/spare/handoff/work/release_abstract.lef build/spare/handoff/work/spare_abstract.lef
	@echo "spare-handoff: the abstract equals release 1.0's but for the pins' antenna figures"

# METAL-ONLY ECO 1 ON REVISION B
# The release 1.1 function made on the routed revision B with its spare cells alone. The targets
# below run with VARIANT=spare, so the flow's paths are revision B's (make spare-eco1-layout,
# spare-eco1-own-checks, spare-eco1-clock-report).
METAL_ECO := build/spare-eco1
METAL_ECO_RESULTS := $(CURDIR)/$(BUILD)/orfs/results/sky130hd/conon_fex/eco1
METAL_ECO_DEFS := $(METAL_ECO)/results
METAL_ECO_REPORTS := $(METAL_ECO)/reports
METAL_ECO_CHECKS := $(METAL_ECO)/checks

.PHONY: spare-eco1-layout spare-eco1-own-checks spare-eco1-clock-report metal-eco-layout metal-eco-own-checks
spare-eco1-layout spare-eco1-own-checks spare-eco1-clock-report: eco-src
	$(MAKE) --no-print-directory VARIANT=spare $(subst spare-eco1-,metal-eco-,$@)

$(eval $(call stamp,metal_eco,$(DEFS)/6_final.def eco/spare_eco1.tcl $(ECO_ROUTE_TCL) flow/routing_layers.tcl \
  constraints/func.sdc flow/gds_pins.py $(VIEWS),$(DEFS)/6_final.def))

metal-eco-layout: $(METAL_ECO_DEFS)/6_final.def
$(METAL_ECO_DEFS)/6_final.def $(METAL_ECO_DEFS)/6_final.gds &: $(BUILD)/stamps/metal_eco.sha
	rm -rf $(METAL_ECO_RESULTS) $(METAL_ECO_REPORTS)
	mkdir -p $(METAL_ECO_RESULTS) $(METAL_ECO_REPORTS) $(METAL_ECO_DEFS)
	cp $(RESULTS)/5_route.sdc $(METAL_ECO_RESULTS)/5_route.sdc
	cp $(RESULTS)/5_route.sdc $(METAL_ECO_RESULTS)/6_1_fill.sdc
	FEX_HOME=$(CURDIR) START_ODB=$(RESULTS)/6_final.odb OUT_ODB=$(METAL_ECO_RESULTS)/6_1_fill.odb SDC=constraints/func.sdc \
	SLOW_LIB=$(CELL_LIB_SLOW) FAST_LIB=$(CELL_LIB_FAST) SRAM_LIB=$(SRAM_LIB) RCX_RULES=$(RCX_MAX) \
	STITCH_LOG=$(FLOW_LOGS)/3_3_place_gp.log ECO_STITCH_LOG=$(METAL_ECO)/eco_stitch.log REPORT_DIR=$(METAL_ECO_REPORTS) \
	ECO_ROUTE_TCL=$(ECO_ROUTE_TCL) $(PNR) -threads $(NUM_CORES) -exit eco/spare_eco1.tcl > $(METAL_ECO)/eco1.log 2>&1 \
	  || (tail -20 $(METAL_ECO)/eco1.log; exit 1)
	$(FLOW) FLOW_VARIANT=eco1 do-6_final.sdc do-6_report do-gds
	cp $(METAL_ECO_RESULTS)/6_final.def $(METAL_ECO_DEFS)/6_final.def
	$(PYTHON_EXE) flow/gds_pins.py $(METAL_ECO_RESULTS)/6_final.gds $(METAL_ECO_DEFS)/6_final.gds
	cp $(REPORTS)/pin_order.txt $(METAL_ECO_REPORTS)/pin_order.txt

$(METAL_ECO_CHECKS)/netlist/full/6_final.v $(METAL_ECO_CHECKS)/netlist/no_scan/6_final.v &: $(METAL_ECO_DEFS)/6_final.def \
  scripts/write_netlist.tcl
	mkdir -p $(METAL_ECO_CHECKS)/netlist/full $(METAL_ECO_CHECKS)/netlist/no_scan
	ODB_FILE=$(METAL_ECO_RESULTS)/6_final.odb NETLIST=$(METAL_ECO_CHECKS)/netlist/full/6_final.v \
	NETLIST_NO_SCAN=$(METAL_ECO_CHECKS)/netlist/no_scan/6_final.v \
	$(PNR) -exit scripts/write_netlist.tcl > $(METAL_ECO_CHECKS)/netlist/6_final.log 2>&1 \
	  || (tail -5 $(METAL_ECO_CHECKS)/netlist/6_final.log; exit 1)

metal-eco-clock-report: $(METAL_ECO_DEFS)/6_final.def scripts/clock_report.tcl
	DEF_FILE=$(METAL_ECO_DEFS)/6_final.def SPEF_FILE=$(METAL_ECO_RESULTS)/6_final.spef SDC=constraints/func.sdc \
	REPORT=$(METAL_ECO_REPORTS)/clock_report.txt SRAM_LEF=$(VIEWS) SRAM_LIB=$(SRAM_LIB) PLATFORM_DIR=$(PLATFORM_DIR) \
	$(PNR) -exit scripts/clock_report.tcl > $(METAL_ECO)/clock_report.log 2>&1 \
	  || (tail -5 $(METAL_ECO)/clock_report.log; exit 1)

# The spares' own check allows the used ones, and the floorplan check reads revision B's settings.
metal-eco-own-checks: metal-eco-layout metal-eco-clock-report $(ECO_NETLIST) $(METAL_ECO_CHECKS)/netlist/full/6_final.v
	DEF_FILE=$(METAL_ECO_DEFS)/6_final.def CONFIG=$(CONFIG) SRAM_LEF=$(VIEWS) PLATFORM_DIR=$(PLATFORM_DIR) \
	$(PNR) -exit scripts/check_floorplan.tcl
	DEF_FILE=$(METAL_ECO_DEFS)/6_final.def SRAM_LEF=$(VIEWS) PLATFORM_DIR=$(PLATFORM_DIR) FEX_HOME=$(CURDIR) \
	REPORT=$(METAL_ECO_REPORTS)/spares.txt ALLOW_USED=1 \
	$(PNR) -exit scripts/check_spares.tcl > $(METAL_ECO)/check_spares.log 2>&1 || (tail -5 $(METAL_ECO_REPORTS)/spares.txt; exit 1)
	tail -2 $(METAL_ECO_REPORTS)/spares.txt
	$(MAKE) --no-print-directory scan-sim SCAN_NETLIST=$(METAL_ECO_CHECKS)/netlist/full/6_final.v \
	  SCAN_STITCH_LOG=$(METAL_ECO)/eco_stitch.log SCAN_TB=$(ECO_SRC)/tests/scan_shift/scan_shift_tb.sv \
	  SCAN_RUN=$(METAL_ECO_CHECKS)/scan_sim
	$(MAKE) --no-print-directory equivalence EQUIVALENCE_NETLIST=$(METAL_ECO_CHECKS)/netlist/no_scan/6_final.v \
	  EQUIVALENCE_RTL="$(ECO_RTL)" EQUIVALENCE_SYNTH=$(ECO_NETLIST) \
	  EQUIVALENCE_RUN=$(shell realpath -m build)/spare-eco1/checks/equivalence
	$(PYTHON_EXE) scripts/compare_gds.py $(DEFS)/6_final.gds $(METAL_ECO_DEFS)/6_final.gds conon_fex \
	  $(METAL_ECO_REPORTS)/gds_layers.txt > $(METAL_ECO)/gds_layers.log 2>&1 \
	  || (cat $(METAL_ECO)/gds_layers.log; exit 1)
	tail -2 $(METAL_ECO_REPORTS)/gds_layers.txt

# The metal-only ECO's GDS and netlist for the top level.
.PHONY: spare-eco1-handoff metal-eco-handoff
spare-eco1-handoff: eco-src
	$(MAKE) --no-print-directory VARIANT=spare metal-eco-handoff
metal-eco-handoff: $(METAL_ECO_DEFS)/6_final.def $(METAL_ECO_CHECKS)/netlist/full/6_final.v
	mkdir -p $(METAL_ECO)/handoff
	cp $(METAL_ECO_DEFS)/6_final.gds $(METAL_ECO)/handoff/conon_fex.gds
	cp $(METAL_ECO_CHECKS)/netlist/full/6_final.v $(METAL_ECO)/handoff/conon_fex.v
	DEF_FILE=$(METAL_ECO_DEFS)/6_final.def SRAM_LEF=$(VIEWS) PLATFORM_DIR=$(PLATFORM_DIR) FEX_HOME=$(CURDIR) \
	REPORT=$(METAL_ECO)/handoff/spares.txt ALLOW_USED=1 MAP=$(METAL_ECO)/handoff/spare_map.txt \
	$(PNR) -exit scripts/check_spares.tcl > $(METAL_ECO)/handoff_spares.log 2>&1
	ls -l $(METAL_ECO)/handoff

# PICTURES OF THE SPARES
# Revision B with its clusters and tap points highlighted, and the spares that the metal-only ECO
# wired (make spare-pictures).
.PHONY: spare-pictures
spare-pictures: runs/figures/spare-cells.png runs/figures/spare-eco1-used.png
runs/figures/spare-cells.png: build/spare/results/6_final.def flow/spare_picture.tcl
	DEF_FILE=$< SHOW=all IMAGE=$(CURDIR)/$@ SRAM_LEF=$(VIEWS) PLATFORM_DIR=$(PLATFORM_DIR) QT_QPA_PLATFORM=offscreen \
	$(OPENROAD) -exit flow/spare_picture.tcl > build/spare/spare_picture.log 2>&1 || (tail -5 build/spare/spare_picture.log; exit 1)
runs/figures/spare-eco1-used.png: build/spare-eco1/results/6_final.def flow/spare_picture.tcl
	DEF_FILE=$< SHOW=used IMAGE=$(CURDIR)/$@ SRAM_LEF=$(VIEWS) PLATFORM_DIR=$(PLATFORM_DIR) QT_QPA_PLATFORM=offscreen \
	$(OPENROAD) -exit flow/spare_picture.tcl > build/spare-eco1/spare_picture.log 2>&1 || (tail -5 build/spare-eco1/spare_picture.log; exit 1)

# The cluster sites are committed, and must equal what their generator writes from release 1.0's
# routed placement and congestion map.
.PHONY: spare-plan
spare-plan: $(VIEWS) $(DEFS)/5_1_grt.def
	mkdir -p build/spare/plan
	DEF_FILE=$(DEFS)/5_1_grt.def MAP_FILE=$(CURDIR)/build/spare/plan/congestion.csv FEX_HOME=$(CURDIR) \
	SRAM_LEF=$(VIEWS) PLATFORM_DIR=$(PLATFORM_DIR) QT_QPA_PLATFORM=offscreen \
	$(OPENROAD) -exit scripts/spare_congestion.tcl > build/spare/plan/congestion.log 2>&1 \
	  || (tail -5 build/spare/plan/congestion.log; exit 1)
	scripts/spare_plan.py $(DEFS)/5_1_grt.def build/spare/plan/congestion.csv build/spare/plan/clusters.tcl
	diff flow/spare/clusters.tcl build/spare/plan/clusters.tcl
	@echo "spare-plan: flow/spare/clusters.tcl is up to date"

# The grade's functional constraints are committed, and must equal what their generator writes.
.PHONY: fast-sdc-check
fast-sdc-check:
	mkdir -p build/fast
	scripts/fast_sdc.sh constraints/func.sdc build/fast/func.sdc
	diff constraints/fast/func.sdc build/fast/func.sdc
	@echo "fast-sdc-check: constraints/fast/func.sdc is up to date"

# The release 1.1 bench's twelve runs on the release 1.1 RTL, with pclk at 11.764 ns and at 10.000 ns.
.PHONY: fast-bench-periods fast-handoff
fast-bench-periods: eco-src
	$(MAKE) --no-print-directory bench-periods BENCH_SOURCES=$(ECO_SRC) BENCH_DESIGN=flow/fast/design.json \
	  BENCH_RUN=build/fast/bench_periods BENCH_PCLK_PERIODS="11.764 10.000"

# The grade's views, and an abstract that must equal release 1.0's but for the pins' antenna
# figures, which describe the grade's own wiring behind each pin.
fast-handoff: build/handoff/conon_fex.lef eco-src
	$(MAKE) --no-print-directory VARIANT=fast handoff
	grep -v '^ *ANTENNA' build/handoff/conon_fex.lef > build/fast/handoff/work/release_abstract.lef
	grep -v '^ *ANTENNA' build/fast/handoff/conon_fex.lef > build/fast/handoff/work/fast_abstract.lef
	diff build/fast/handoff/work/release_abstract.lef build/fast/handoff/work/fast_abstract.lef
	@echo "fast-handoff: the abstract equals release 1.0's but for the pins' antenna figures"

# POWER AT THE WORKLOAD
# Release 1.1 and the 100 MHz grade from the same workload run of the release 1.1 bench, each at
# its own pclk period.
ECO_BENCH_FILES := $(ECO_SRC)/model/fex_model.sv $(ECO_SRC)/tb/fex_tb_pkg.sv $(ECO_SRC)/tb/conon_fex_tb.sv
.PHONY: eco-power-report fast-power-report
eco-power-report: eco-src
	$(MAKE) --no-print-directory power-report POWER_NETLIST=$(ECO_CHECKS)/netlist/full/6_final.v \
	  POWER_DEF=$(ECO_DEFS)/6_final.def POWER_SDC=constraints/func.sdc \
	  POWER_BENCH_FILES="$(ECO_BENCH_FILES)" \
	  POWER_LIMITS=signoff/conon_fex.limits.toml POWER_RUN=$(ECO_BUILD)/power

fast-power-report: eco-src
	$(MAKE) --no-print-directory VARIANT=fast power-report POWER_SDC=constraints/fast/func.sdc \
	  POWER_BENCH_FILES="$(ECO_BENCH_FILES)" POWER_PCLK_PERIOD=10.000 \
	  POWER_LIMITS=signoff/conon_fex-fast.limits.toml POWER_RUN=build/fast/power

HANDOFF ?= build/handoff
HANDOFF_DEFS ?= $(DEFS)
HANDOFF_RESULTS ?= $(RESULTS)
HANDOFF_REPORTS ?= $(REPORTS)
HANDOFF_WORK := $(HANDOFF)/work
HANDOFF_THREADS ?= 4
HANDOFF_MODES := func shift
HANDOFF_CORNERS := ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
HANDOFF_TIMING := $(foreach mode,$(HANDOFF_MODES),$(addprefix $(mode)_,$(HANDOFF_CORNERS)))
CELL_LIBS := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
RCX_RULES_DIR := $(PDK_ROOT)/sky130A/libs.tech/openlane
RCX_ss_100C_1v60 := max
RCX_tt_025C_1v80 := nom
RCX_ff_n40C_1v95 := min

HANDOFF_VIEWS := $(HANDOFF)/conon_fex.gds $(HANDOFF)/conon_fex.lef $(HANDOFF)/conon_fex.v \
  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/conon_fex_$(corner).spef) \
  $(foreach view,$(HANDOFF_TIMING),$(HANDOFF)/conon_fex_$(view).lib) \
  $(HANDOFF)/func.sdc $(HANDOFF)/shift.sdc $(HANDOFF)/pin_order.txt $(HANDOFF)/clock_report.txt \
  $(HANDOFF)/trunk_plan.txt

.PHONY: handoff
handoff: $(HANDOFF_VIEWS) $(HANDOFF_WORK)/ports.txt $(HANDOFF_WORK)/view_comparison.txt scripts/check_handoff.tcl
	DIR=$(HANDOFF) VIEWS="$(notdir $(HANDOFF_VIEWS))" PORTS=$(HANDOFF_WORK)/ports.txt DEF_FILE=$(HANDOFF_DEFS)/6_final.def \
	TECH_LEF=$(PLATFORM_DIR)/lef/sky130_fd_sc_hd.tlef MODES="$(HANDOFF_MODES)" CORNERS="$(HANDOFF_CORNERS)" \
	$(OPENROAD) -no_splash -exit scripts/check_handoff.tcl

# ABSTRACT AND NETLIST
$(HANDOFF)/conon_fex.lef $(HANDOFF)/conon_fex.v &: $(HANDOFF_DEFS)/6_final.def scripts/handoff_views.tcl
	mkdir -p $(HANDOFF_WORK)
	ODB_FILE=$(HANDOFF_RESULTS)/6_final.odb OUT_DIR=$(HANDOFF) \
	$(PNR) -threads $(HANDOFF_THREADS) -exit scripts/handoff_views.tcl > $(HANDOFF_WORK)/abstract.log 2>&1 \
	  || (tail -5 $(HANDOFF_WORK)/abstract.log; exit 1)

# PARASITICS
# One SPEF a corner, which the views of both modes read.
$(HANDOFF)/conon_fex_%.spef: $(HANDOFF_DEFS)/6_final.def scripts/handoff_views.tcl $(SRAM_LIB)
	mkdir -p $(HANDOFF_WORK)
	ODB_FILE=$(HANDOFF_RESULTS)/6_final.odb OUT_DIR=$(HANDOFF) CORNER=$* CELL_LIB=$(CELL_LIBS)/sky130_fd_sc_hd__$*.lib \
	SRAM_LIB=$(SRAM_LIB) RCX_RULES=$(RCX_RULES_DIR)/rules.openrcx.sky130A.$(RCX_$*).calibre \
	$(PNR) -threads $(HANDOFF_THREADS) -exit scripts/handoff_views.tcl > $(HANDOFF_WORK)/$*.log 2>&1 \
	  || (tail -5 $(HANDOFF_WORK)/$*.log; exit 1)

# TIMING VIEWS
# The router's timing model counts the port driver into every arc, so the views are written from
# a copy of each mode's SDC without set_driving_cell. Each mode and corner runs in a session of
# its own, because with several corners loaded the fast model took the slow clock-to-output times.
HANDOFF_SDC_func ?= $(FUNC_SDC)
HANDOFF_SDC_shift ?= constraints/shift.sdc

define views_sdc
$(HANDOFF_WORK)/views_$(1).sdc: $(HANDOFF_SDC_$(1))
	mkdir -p $(HANDOFF_WORK)
	grep -v '^ *set_driving_cell' $$< > $$@
endef
$(foreach mode,$(HANDOFF_MODES),$(eval $(call views_sdc,$(mode))))

define timing_view
$(HANDOFF)/conon_fex_$(1)_$(2).lib: $(HANDOFF)/conon_fex_$(2).spef $(HANDOFF_WORK)/views_$(1).sdc \
  scripts/handoff_views.tcl $(SRAM_LIB)
	ODB_FILE=$(HANDOFF_RESULTS)/6_final.odb OUT_DIR=$(HANDOFF) MODE=$(1) CORNER=$(2) \
	CELL_LIB=$(CELL_LIBS)/sky130_fd_sc_hd__$(2).lib SRAM_LIB=$(SRAM_LIB) SDC=$(HANDOFF_WORK)/views_$(1).sdc \
	$(PNR) -threads $(HANDOFF_THREADS) -exit scripts/handoff_views.tcl > $(HANDOFF_WORK)/$(1)_$(2).log 2>&1 \
	  || (tail -5 $(HANDOFF_WORK)/$(1)_$(2).log; exit 1)
endef
$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
  $(eval $(call timing_view,$(mode),$(corner)))))

# VIEW COMPARISON
# The timer's figures for sampled port arcs of the routed block, then the same arcs read from the
# view, each in a session of its own. A view that differs fails the hand-off.
define view_comparison
$(HANDOFF_WORK)/compare_$(1)_$(2).txt: $(HANDOFF)/conon_fex_$(1)_$(2).lib $(HANDOFF)/conon_fex.lef \
  $(HANDOFF_WORK)/ports.txt scripts/compare_handoff_views.tcl
	MODE=$(1) CORNER=$(2) SDC=$(HANDOFF_WORK)/views_$(1).sdc FIGURES=$(HANDOFF_WORK)/compare_$(1)_$(2).figures \
	STEP=block ODB_FILE=$(HANDOFF_RESULTS)/6_final.odb CELL_LIB=$(CELL_LIBS)/sky130_fd_sc_hd__$(2).lib \
	SRAM_LIB=$(SRAM_LIB) SPEF=$(HANDOFF)/conon_fex_$(2).spef \
	$(PNR) -threads $(HANDOFF_THREADS) -exit scripts/compare_handoff_views.tcl \
	  > $(HANDOFF_WORK)/compare_$(1)_$(2).log 2>&1 || (tail -5 $(HANDOFF_WORK)/compare_$(1)_$(2).log; exit 1)
	MODE=$(1) CORNER=$(2) SDC=$(HANDOFF_WORK)/views_$(1).sdc FIGURES=$(HANDOFF_WORK)/compare_$(1)_$(2).figures \
	STEP=view VIEW=$(HANDOFF)/conon_fex_$(1)_$(2).lib LEF=$(HANDOFF)/conon_fex.lef \
	TECH_LEF=$(PLATFORM_DIR)/lef/sky130_fd_sc_hd.tlef PORTS=$(HANDOFF_WORK)/ports.txt REPORT=$$@ \
	$(PNR) -threads $(HANDOFF_THREADS) -exit scripts/compare_handoff_views.tcl \
	  >> $(HANDOFF_WORK)/compare_$(1)_$(2).log 2>&1 || (sed -n 's/^compare: //p' $(HANDOFF_WORK)/compare_$(1)_$(2).log; exit 1)
	cat $$@
endef
$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
  $(eval $(call view_comparison,$(mode),$(corner)))))

$(HANDOFF_WORK)/view_comparison.txt: $(foreach view,$(HANDOFF_TIMING),$(HANDOFF_WORK)/compare_$(view).txt)
	cat $^ > $@

# COPIES
$(HANDOFF)/conon_fex.gds: $(HANDOFF_DEFS)/6_final.gds
	mkdir -p $(HANDOFF)
	cp $< $@

$(HANDOFF)/pin_order.txt: $(HANDOFF_DEFS)/6_final.def
	mkdir -p $(HANDOFF)
	cp $(HANDOFF_REPORTS)/pin_order.txt $@

$(HANDOFF)/clock_report.txt: $(HANDOFF_REPORTS)/clock_report.txt
	mkdir -p $(HANDOFF)
	cp $< $@

$(HANDOFF)/trunk_plan.txt: $(HANDOFF_REPORTS)/trunk_plan.txt
	mkdir -p $(HANDOFF)
	cp $< $@

# RTL PORTS
$(HANDOFF_WORK)/ports.txt: rtl/conon_fex.v
	mkdir -p $(HANDOFF_WORK)
	yosys -q -p "read_verilog $<; tee -q -o $@ portlist conon_fex"

# HAND-OFF SDC
# One SDC for each mode, with the port budgets written out as numbers. The fast session of a
# mode takes the early reference arrivals for the -min delays, and the slow session writes the
# file with its own late ones for the -max delays.
SDC_SLOW := ss_100C_1v60
SDC_FAST := ff_n40C_1v95
define handoff_sdc
$(HANDOFF_WORK)/$(1)_$(SDC_FAST).arrivals: $(HANDOFF_SDC_$(1)) $(HANDOFF)/conon_fex_$(SDC_FAST).spef \
  scripts/handoff_sdc.tcl $(HANDOFF_DEFS)/6_final.def $(SRAM_LIB)
	mkdir -p $(HANDOFF_WORK)
	ODB_FILE=$(HANDOFF_RESULTS)/6_final.odb SRAM_LIB=$(SRAM_LIB) MODE=$(1) SDC=$(HANDOFF_SDC_$(1)) \
	CORNER=$(SDC_FAST) CELL_LIB=$(CELL_LIBS)/sky130_fd_sc_hd__$(SDC_FAST).lib \
	SPEF=$(HANDOFF)/conon_fex_$(SDC_FAST).spef ARRIVALS=$$@ \
	$(PNR) -threads $(HANDOFF_THREADS) -exit scripts/handoff_sdc.tcl > $(HANDOFF_WORK)/sdc_$(1)_$(SDC_FAST).log 2>&1 \
	  || (tail -5 $(HANDOFF_WORK)/sdc_$(1)_$(SDC_FAST).log; exit 1)

$(HANDOFF)/$(1).sdc: $(HANDOFF_SDC_$(1)) $(HANDOFF_WORK)/$(1)_$(SDC_FAST).arrivals \
  $(HANDOFF)/conon_fex_$(SDC_SLOW).spef scripts/handoff_sdc.tcl $(HANDOFF_DEFS)/6_final.def $(SRAM_LIB)
	ODB_FILE=$(HANDOFF_RESULTS)/6_final.odb SRAM_LIB=$(SRAM_LIB) MODE=$(1) SDC=$(HANDOFF_SDC_$(1)) \
	CORNER=$(SDC_SLOW) CELL_LIB=$(CELL_LIBS)/sky130_fd_sc_hd__$(SDC_SLOW).lib \
	SPEF=$(HANDOFF)/conon_fex_$(SDC_SLOW).spef ARRIVALS=$(HANDOFF_WORK)/$(1)_$(SDC_SLOW).arrivals \
	HOLD_ARRIVALS=$(HANDOFF_WORK)/$(1)_$(SDC_FAST).arrivals OUT=$$@ \
	$(PNR) -threads $(HANDOFF_THREADS) -exit scripts/handoff_sdc.tcl > $(HANDOFF_WORK)/sdc_$(1)_$(SDC_SLOW).log 2>&1 \
	  || (tail -5 $(HANDOFF_WORK)/sdc_$(1)_$(SDC_SLOW).log; exit 1)
endef
$(foreach mode,$(HANDOFF_MODES),$(eval $(call handoff_sdc,$(mode))))

# SDC READ-BACK
# The sign-off constraints and the hand-off SDC are timed in sessions of their own, setup at the
# slow corner and hold at the fast one, and their worst slacks compared. These sessions run in
# OpenROAD on the DEF, as sign-off does, because the router takes the reference pin of an output
# delay at another clock arrival, which moved output slacks by up to 0.3 ns.
SDC_READBACK := $(HANDOFF_WORK)/readback
setup_CORNER := $(SDC_SLOW)
hold_CORNER := $(SDC_FAST)

define sdc_session
$(SDC_READBACK)/$(1)_$(2)_$(3).txt: $(4) $(HANDOFF)/conon_fex_$($(2)_CORNER).spef scripts/compare_handoff_sdc.tcl \
  $(HANDOFF_DEFS)/6_final.def $(SRAM_LIB)
	mkdir -p $(SDC_READBACK)
	MODE=$(1) CHECK=$(2) SDC=$(4) RESULT=$$@ DEF_FILE=$(HANDOFF_DEFS)/6_final.def \
	TECH_LEF=$(PLATFORM_DIR)/lef/sky130_fd_sc_hd.tlef CELL_LEF=$(PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef \
	SRAM_LEF=$(VIEWS) CELL_LIB=$(CELL_LIBS)/sky130_fd_sc_hd__$($(2)_CORNER).lib SRAM_LIB=$(SRAM_LIB) \
	SPEF=$(HANDOFF)/conon_fex_$($(2)_CORNER).spef \
	$(OPENROAD) -no_splash -threads $(HANDOFF_THREADS) -exit scripts/compare_handoff_sdc.tcl \
	  > $(SDC_READBACK)/$(1)_$(2)_$(3).log 2>&1 || (tail -5 $(SDC_READBACK)/$(1)_$(2)_$(3).log; exit 1)
endef
$(foreach mode,$(HANDOFF_MODES),$(foreach check,setup hold,\
  $(eval $(call sdc_session,$(mode),$(check),signoff,$(HANDOFF_SDC_$(mode))))\
  $(eval $(call sdc_session,$(mode),$(check),handoff,$(HANDOFF)/$(mode).sdc))))

# The table is compared on every call, and a miss fails the hand-off.
.PHONY: handoff-sdc-readback
handoff-sdc-readback: $(foreach mode,$(HANDOFF_MODES),$(foreach check,setup hold,\
  $(SDC_READBACK)/$(mode)_$(check)_signoff.txt $(SDC_READBACK)/$(mode)_$(check)_handoff.txt))
	DIR=$(SDC_READBACK) MODES="$(HANDOFF_MODES)" TABLE=$(HANDOFF)/sdc_readback.txt \
	$(OPENROAD) -no_splash -exit scripts/compare_handoff_sdc.tcl

handoff: handoff-sdc-readback

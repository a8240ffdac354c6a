HANDOFF := build/handoff
HANDOFF_WORK := $(HANDOFF)/work
HANDOFF_THREADS ?= 4
HANDOFF_CORNERS := ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
CELL_LIBS := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
RCX_RULES_DIR := $(PDK_ROOT)/sky130A/libs.tech/openlane
RCX_ss_100C_1v60 := max
RCX_tt_025C_1v80 := nom
RCX_ff_n40C_1v95 := min

HANDOFF_VIEWS := $(HANDOFF)/conon_fex.gds $(HANDOFF)/conon_fex.lef $(HANDOFF)/conon_fex.v \
  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/conon_fex_$(corner).lib $(HANDOFF)/conon_fex_$(corner).spef) \
  $(HANDOFF)/func.sdc $(HANDOFF)/shift.sdc $(HANDOFF)/pin_order.txt $(HANDOFF)/clock_report.txt

.PHONY: handoff
handoff: $(HANDOFF_VIEWS) $(HANDOFF_WORK)/ports.txt scripts/check_handoff.tcl
	DIR=$(HANDOFF) VIEWS="$(notdir $(HANDOFF_VIEWS))" PORTS=$(HANDOFF_WORK)/ports.txt DEF_FILE=$(DEFS)/6_final.def \
	TECH_LEF=$(PLATFORM_DIR)/lef/sky130_fd_sc_hd.tlef CORNERS="$(HANDOFF_CORNERS)" \
	$(OPENROAD) -no_splash -exit scripts/check_handoff.tcl

# ABSTRACT AND NETLIST
$(HANDOFF)/conon_fex.lef $(HANDOFF)/conon_fex.v &: $(DEFS)/6_final.def scripts/handoff_views.tcl
	mkdir -p $(HANDOFF_WORK)
	ODB_FILE=$(RESULTS)/6_final.odb OUT_DIR=$(HANDOFF) \
	$(PNR) -threads $(HANDOFF_THREADS) -exit scripts/handoff_views.tcl > $(HANDOFF_WORK)/abstract.log 2>&1 \
	  || (tail -5 $(HANDOFF_WORK)/abstract.log; exit 1)

# TIMING VIEWS
# The router's timing model counts the port driver into every arc, so the views are written from
# a copy of the functional SDC without set_driving_cell. Each corner runs in a session of its
# own, because with several corners loaded the fast model took the slow clock-to-output times.
$(HANDOFF_WORK)/views.sdc: constraints/func.sdc
	mkdir -p $(HANDOFF_WORK)
	grep -v '^ *set_driving_cell' $< > $@

$(HANDOFF)/conon_fex_%.lib $(HANDOFF)/conon_fex_%.spef: $(DEFS)/6_final.def $(HANDOFF_WORK)/views.sdc \
  scripts/handoff_views.tcl $(SRAM_LIB)
	ODB_FILE=$(RESULTS)/6_final.odb OUT_DIR=$(HANDOFF) CORNER=$* CELL_LIB=$(CELL_LIBS)/sky130_fd_sc_hd__$*.lib \
	SRAM_LIB=$(SRAM_LIB) RCX_RULES=$(RCX_RULES_DIR)/rules.openrcx.sky130A.$(RCX_$*).calibre \
	SDC=$(HANDOFF_WORK)/views.sdc \
	$(PNR) -threads $(HANDOFF_THREADS) -exit scripts/handoff_views.tcl > $(HANDOFF_WORK)/$*.log 2>&1 \
	  || (tail -5 $(HANDOFF_WORK)/$*.log; exit 1)

# COPIES
$(HANDOFF)/conon_fex.gds: $(DEFS)/6_final.gds
	mkdir -p $(HANDOFF)
	cp $< $@

$(HANDOFF)/%.sdc: constraints/%.sdc
	mkdir -p $(HANDOFF)
	cp $< $@

$(HANDOFF)/pin_order.txt: $(DEFS)/6_final.def
	mkdir -p $(HANDOFF)
	cp $(REPORTS)/pin_order.txt $@

$(HANDOFF)/clock_report.txt: $(REPORTS)/clock_report.txt
	mkdir -p $(HANDOFF)
	cp $< $@

# RTL PORTS
$(HANDOFF_WORK)/ports.txt: rtl/conon_fex.v
	mkdir -p $(HANDOFF_WORK)
	yosys -q -p "read_verilog $<; tee -q -o $@ portlist conon_fex"

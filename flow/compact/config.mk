FEX_HOME := $(abspath $(dir $(DESIGN_CONFIG))/../..)
FEX_BUILD := $(FEX_HOME)/build/compact
FEX_VIEWS := $(FEX_HOME)/build/flow/views
FEX_KIT := $(PDK_ROOT)/sky130A/libs.ref
SRAM := sky130_sram_2kbyte_1rw1r_32x512_8

export DESIGN_NAME = conon_fex
export DESIGN_NICKNAME = conon_fex
export PLATFORM = sky130hd
export WORK_HOME = $(FEX_BUILD)/orfs

# SYNTHESIS
# The netlist of the release 1.1 sources comes from our own synthesis step.
export SYNTH_NETLIST_FILES = $(FEX_BUILD)/synth/conon_fex.v
export SDC_FILE = $(FEX_HOME)/constraints/func.sdc
export FEX_SDC_FILE = $(SDC_FILE)

# VIEWS
# The run-time copies of the SRAM views are shared with release 1.0.
export ADDITIONAL_LEFS = $(FEX_VIEWS)/$(SRAM).lef
export ADDITIONAL_LIBS = $(FEX_VIEWS)/$(SRAM)_TT_1p8V_25C.lib
export ADDITIONAL_GDS = $(FEX_KIT)/sky130_sram_macros/gds/$(SRAM).gds
export CORNERS = slow fast
export SLOW_LIB_FILES = $(FEX_KIT)/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(FEX_KIT)/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ff_n40C_1v95.lib $(ADDITIONAL_LIBS)

# FLOORPLAN
# The outline is sized for a starting utilization of 55%, which the floorplan check reads.
export FEX_START_UTILIZATION = 55
# The die is 128 x 64 pitches of the top-level 27.2 um grid. The core keeps the 20 um margin with
# its rows on the 2.72 um grid from the die origin: 624 rows of 7,481 sites.
export DIE_AREA = 0 0 3481.6 1740.8
export CORE_AREA = 20.24 21.76 3461.50 1719.04
export FOOTPRINT_TCL = $(FEX_HOME)/flow/pins.tcl
export POST_FLOORPLAN_TCL = $(FEX_HOME)/flow/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(FEX_HOME)/flow/compact/floorplan.tcl
export MACRO_PLACE_HALO = 10 10
# SRAM rows from the south, in the orientations that flow/compact/floorplan.tcl places and the
# floorplan check expects.
export FEX_PIPE_ROWS = R0 MX MX
export FEX_DERAND_ROWS = MX R0
# Planned gaps between the SRAM rows from the south, before each row moves to a placement row
# where the router reaches its pins.
export FEX_ROW_GAPS = 100 100
export TAPCELL_TCL = $(FEX_HOME)/flow/taps.tcl
export POST_TAPCELL_TCL = $(FEX_HOME)/flow/clock_gates.tcl
export PDN_TCL = $(FEX_HOME)/flow/pdn.tcl

# ROUTING LAYERS
export MIN_ROUTING_LAYER = met1
export MAX_ROUTING_LAYER = met4
export MIN_CLK_ROUTING_LAYER = met3

# PLACEMENT
export PLACE_DENSITY = 0.38
export GPL_ROUTABILITY_DRIVEN = 1
export GPL_TIMING_DRIVEN = 1
export PRE_GLOBAL_PLACE_TCL = $(FEX_HOME)/flow/routing_layers.tcl
export POST_GLOBAL_PLACE_TCL = $(FEX_HOME)/flow/scan_stitch.tcl
export PRE_DETAIL_PLACE_TCL = $(FEX_HOME)/flow/detail_place.tcl
export SKIP_REPORT_METRICS = 1

# CLOCK TREE
export PRE_CTS_TCL = $(FEX_HOME)/flow/clock_trunk.tcl
export POST_CTS_TCL = $(FEX_HOME)/flow/clock_balance.tcl
export SKIP_CTS_REPAIR_TIMING = 1
# The trunk from the port to the branch point is about 850 um, one clkbuf_16 segment.
export FEX_TRUNK_SEGMENT = 1000
export FEX_BALANCE_TOLERANCE = 0.10
export HOLD_SLACK_MARGIN = 0.1

# GLOBAL ROUTE
export PRE_GLOBAL_ROUTE_TCL = $(FEX_HOME)/flow/global_route.tcl
export POST_GLOBAL_ROUTE_TCL = $(FEX_HOME)/flow/antennas.tcl
export SKIP_ANTENNA_REPAIR = 1

# FINAL REPORT
export RCX_RULES = $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.max.calibre

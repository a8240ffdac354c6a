FEX_HOME := $(abspath $(dir $(DESIGN_CONFIG))/..)
FEX_BUILD := $(FEX_HOME)/build/flow
FEX_KIT := $(PDK_ROOT)/sky130A/libs.ref
SRAM := sky130_sram_2kbyte_1rw1r_32x512_8

export DESIGN_NAME = conon_fex
export DESIGN_NICKNAME = conon_fex
export PLATFORM = sky130hd
export WORK_HOME = $(FEX_BUILD)/orfs

# SYNTHESIS
# The netlist comes from our own synthesis step, and the flow only reads it.
export SYNTH_NETLIST_FILES = $(FEX_BUILD)/synth/conon_fex.v
export SDC_FILE = $(FEX_HOME)/constraints/func.sdc
# The scan swap reads the constraints again, after the flow has dropped SDC_FILE.
export FEX_SDC_FILE = $(SDC_FILE)

# VIEWS
# The SRAM views are run-time copies, made under build/ by flow/sram_views.sh.
export ADDITIONAL_LEFS = $(FEX_BUILD)/views/$(SRAM).lef
export ADDITIONAL_LIBS = $(FEX_BUILD)/views/$(SRAM)_TT_1p8V_25C.lib
export ADDITIONAL_GDS = $(FEX_KIT)/sky130_sram_macros/gds/$(SRAM).gds
export CORNERS = slow fast
export SLOW_LIB_FILES = $(FEX_KIT)/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(FEX_KIT)/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ff_n40C_1v95.lib $(ADDITIONAL_LIBS)

# FLOORPLAN
# The die is 144 x 72 pitches of the top-level 27.2 um grid. Rows sit on the 2.72 um grid
# from the die origin, so the core starts 21.76 um in and holds 704 rows within the 20 um margin.
export DIE_AREA = 0 0 3916.8 1958.4
export CORE_AREA = 20.24 21.76 3896.66 1936.64
export FOOTPRINT_TCL = $(FEX_HOME)/flow/pins.tcl
export POST_FLOORPLAN_TCL = $(FEX_HOME)/flow/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(FEX_HOME)/flow/floorplan.tcl
export MACRO_PLACE_HALO = 10 10
export TAPCELL_TCL = $(FEX_HOME)/flow/taps.tcl
export POST_TAPCELL_TCL = $(FEX_HOME)/flow/clock_gates.tcl
export PDN_TCL = $(FEX_HOME)/flow/pdn.tcl

# ROUTING LAYERS
# Signals on met1 to met4; met5 carries the supply straps only.
export MIN_ROUTING_LAYER = met1
export MAX_ROUTING_LAYER = met4
export MIN_CLK_ROUTING_LAYER = met3

# PLACEMENT
export PLACE_DENSITY = 0.38
# The placer swells cells where its global routes run short, with the routing layers' final
# reserves read in first.
export GPL_ROUTABILITY_DRIVEN = 1
export GPL_TIMING_DRIVEN = 1
export PRE_GLOBAL_PLACE_TCL = $(FEX_HOME)/flow/routing_layers.tcl
export POST_GLOBAL_PLACE_TCL = $(FEX_HOME)/flow/scan_stitch.tcl
export PRE_DETAIL_PLACE_TCL = $(FEX_HOME)/flow/detail_place.tcl
export SKIP_REPORT_METRICS = 1

# CLOCK TREE
# The pclk trunk is placed by the PRE hook, which also hands the tree builder its list of nets.
# The POST hook balances the branches and then repairs timing with the port budgets taken from
# the tree, so the stage's own repair is skipped.
export PRE_CTS_TCL = $(FEX_HOME)/flow/clock_trunk.tcl
export POST_CTS_TCL = $(FEX_HOME)/flow/clock_balance.tcl
export SKIP_CTS_REPAIR_TIMING = 1
# One clkbuf_16 at the port drives the 930 um of double-width met4 down to the gates. A second
# stage halfway cost 0.26 ns of insertion, and the 0.33 ns slew that the gates' clock pins then
# see at the slow corner is within their limits.
export FEX_TRUNK_SEGMENT = 1000
# The tree builder's own options come from the tool include as FEX_TREE_ARGS.
# The smallest delay cell adds about 0.15 ns at the slow corner, so a branch within 0.10 ns of its
# target is left as it is.
export FEX_BALANCE_TOLERANCE = 0.10
export HOLD_SLACK_MARGIN = 0.1

# GLOBAL ROUTE
export PRE_GLOBAL_ROUTE_TCL = $(FEX_HOME)/flow/global_route.tcl
export POST_GLOBAL_ROUTE_TCL = $(FEX_HOME)/flow/antennas.tcl
# The POST hook repairs antennas with a margin in place of the stage's own repair.
export SKIP_ANTENNA_REPAIR = 1

# FINAL REPORT
# The final parasitics use the kit's maximum-corner extraction rules, as sign-off does at the slow
# corner, so that the clock report reads the same wire delays.
export RCX_RULES = $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.max.calibre

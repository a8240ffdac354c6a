# SYNTHESIS
SYNTHESIS := gatesyn $(CURDIR)/tools/synth.tcl

# PLACE AND ROUTE
# The router takes OpenROAD's command line and Tcl, so the stock flow runs on it.
PNR := $(shell command -v laypnr)
PNR_FLOW_VARS := OPENROAD_EXE=$(PNR)
# Detailed routing for a change in metal alone.
ECO_ROUTE_TCL := $(CURDIR)/tools/eco_route.tcl

# PICTURES
OPENROAD := openroad

# CLOCK TREE OPTIONS
# The subtrees keep the default rule, and the flow's hooks give the pclk trunk and the sclk root
# their own. The sink slew keeps the flops' clock pins under 150 ps at the typical corner.
# No subtree waits for a later one to spare hold buffers (CTS-0957), because the flow balances the
# branches below the gates itself. Waiting had delayed two subtrees by 0.5 ns each.
export FEX_TREE_ARGS = -max_skew 0.25 -max_slew 0.3 -max_sink_slew 0.27 -apply_ndr none -no_tree_balance

# The 100 MHz grade's ungated branch reaches 283 sinks spread over 1.7 x 1.3 mm. With the default
# cluster span its tree had 38 leaves and 9 levels, 2.44 ns below the gate; clusters of up to
# 400 um gave 27 leaves, 7 levels and 1.65 ns.
ifeq ($(VARIANT),fast)
FEX_TREE_ARGS += -sink_clustering_max_diameter 400
endif

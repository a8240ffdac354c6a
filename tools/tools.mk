# SYNTHESIS
SYNTHESIS := gatesyn $(CURDIR)/tools/synth.tcl

# PLACE AND ROUTE
# The router takes OpenROAD's command line and Tcl, so the stock flow runs on it.
PNR := $(shell command -v laypnr)
PNR_FLOW_VARS := OPENROAD_EXE=$(PNR)

# PICTURES
OPENROAD := openroad

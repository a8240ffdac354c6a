# Revision B of the base layers: release 1.0's settings, outline, pins, straps, SRAM arrangement
# and trunk, with the spare-cell clusters fixed in place before global placement.
include $(dir $(DESIGN_CONFIG))/../config.mk

FEX_HOME := $(abspath $(dir $(DESIGN_CONFIG))/../..)
FEX_BUILD := $(FEX_HOME)/$(or $(FEX_BUILD_DIR),build/spare)

# The run-time copies of the SRAM views are shared with release 1.0.
export ADDITIONAL_LEFS = $(FEX_HOME)/build/flow/views/$(SRAM).lef
export ADDITIONAL_LIBS = $(FEX_HOME)/build/flow/views/$(SRAM)_TT_1p8V_25C.lib

# FLOORPLAN
export POST_PDN_TCL = $(FEX_HOME)/flow/spare_cells.tcl

# PLACEMENT
# Each scan input gets its port buffer when the chains are stitched. Release 1.0 had them only
# where the repair after placement happened to buffer the chain's first wire.
export FEX_SCAN_IN_BUFFERS = 1

# CLOCK TREE
# As in the 100 MHz grade, the timing repair after the tree keeps every signal port's buffer.
export FEX_KEEP_PORT_BUFFERS = 1

# As in release 1.0; the Makefile reads it from this file.
export FEX_BALANCE_TOLERANCE = 0.10
# A delay cell that puts its branch past the balance target is taken out again, before and after
# routing, as in revision C: left in, a clkbuf_1 taken for 0.14 ns below the window gate gave
# 0.51 ns and a pclk insertion of 3.521 ns.
export FEX_BALANCE_UNDO = 1

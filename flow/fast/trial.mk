# The trial of the 100 MHz grade: release 1.0's flow settings, outline, pins, straps and SRAM
# arrangement, with its own build folder and the grade's functional constraints.
include $(dir $(DESIGN_CONFIG))/../config.mk

FEX_HOME := $(abspath $(dir $(DESIGN_CONFIG))/../..)
FEX_BUILD := $(FEX_HOME)/$(or $(FEX_BUILD_DIR),build/fast)

# The run-time copies of the SRAM views are shared with release 1.0.
export ADDITIONAL_LEFS = $(FEX_HOME)/build/flow/views/$(SRAM).lef
export ADDITIONAL_LIBS = $(FEX_HOME)/build/flow/views/$(SRAM)_TT_1p8V_25C.lib

export SDC_FILE = $(FEX_HOME)/constraints/fast/func.sdc

# As in release 1.0; the Makefile reads it from this file.
export FEX_BALANCE_TOLERANCE = 0.10

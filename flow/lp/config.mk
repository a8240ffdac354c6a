# Revision C of the base layers: revision B's floorplan, spare clusters and settings, with the
# release 1.1 function and local clock gates below the regional ones.
FEX_BUILD_DIR := build/lp
include $(dir $(DESIGN_CONFIG))/../spare/config.mk

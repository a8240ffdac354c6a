# Revision C of the base layers: revision B's floorplan, spare clusters and settings, with the
# release 1.1 function and local clock gates below the regional ones.
FEX_BUILD_DIR := build/lp
include $(dir $(DESIGN_CONFIG))/../spare/config.mk

# Local gates of one kind are fed in groups of at most 12 gates within 400 um, a delay cell that
# puts its branch past the balance target is taken out again, before and after routing, and the
# branches with feeds are balanced ahead of their feeds (the revision C record, reset mends).
export FEX_FEED_SPAN = 400
export FEX_FEED_GATES = 12
export FEX_BALANCE_UNDO = 1
export FEX_BALANCE_FEEDS = 1

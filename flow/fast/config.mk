# The 100 MHz grade: the trial's settings, and the changes of the grade's plan.
include $(dir $(DESIGN_CONFIG))/trial.mk

# PLACEMENT AND GLOBAL ROUTE
# The netlist built for 10 ns adds 2,034 cells, most of them in the centre column and the north
# band, and with release 1.0's reserves the tightest gcell read 103 to 109% over eight layouts.
# met2 keeps 0.20 and the upper layers 0.20 and 0.15, which ended at 100% with no overflow;
# met2 at 0.25 left one track over.
export FEX_ROUTING_RESERVES = 0.20 0.20 0.20 0.15

# CLOCK TREE
# The tree builder's own options for the grade come from the tool include.
# The timing repair after the tree keeps every signal port's buffer.
export FEX_KEEP_PORT_BUFFERS = 1

# The 100 MHz grade: the trial's settings, and the two changes of the grade's plan.
include $(dir $(DESIGN_CONFIG))/trial.mk

# CLOCK TREE
# The tree builder's own options for the grade come from the tool include.
# The timing repair after the tree keeps every signal port's buffer.
export FEX_KEEP_PORT_BUFFERS = 1

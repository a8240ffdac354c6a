set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# LAYERS
source [file join [file dirname [info script]] routing_layers.tcl]

set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# LAYERS
# The stock cut of 0.2 on every layer left a few gcells of the centre column short of met2 tracks
# around the branch point. met1 keeps that cut, since cell pins take most of its tracks, and met3
# and met4 give up their reserve so that the column's wires can climb out of met2.
set_routing_layers -signal met1-met4 -clock met3-met4
set_global_routing_layer_adjustment met1 0.20
set_global_routing_layer_adjustment met2 0.15
set_global_routing_layer_adjustment met3 0.05
set_global_routing_layer_adjustment met4 0.00

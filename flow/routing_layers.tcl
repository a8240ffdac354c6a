# Every layer keeps a reserve for detailed routing. met1 keeps the stock cut, since cell pins take
# most of its tracks, and the upper layers keep a tenth of theirs. Placement reads the same
# settings, so that its routing estimate sees the capacity that global routing will have.
set_routing_layers -signal met1-met4 -clock met3-met4
set_global_routing_layer_adjustment met1 0.20
set_global_routing_layer_adjustment met2 0.15
set_global_routing_layer_adjustment met3 0.10
set_global_routing_layer_adjustment met4 0.10

# Every layer keeps a reserve for detailed routing. met1 keeps the stock cut, since cell pins take
# most of its tracks, and the upper layers keep a tenth of theirs. Placement reads the same
# settings, so that its routing estimate sees the capacity that global routing will have.
# FEX_ROUTING_RESERVES gives other reserves for met1 to met4.
set_routing_layers -signal met1-met4 -clock met3-met4
set reserves {0.20 0.15 0.10 0.10}
if {[info exists ::env(FEX_ROUTING_RESERVES)]} {
  set reserves $::env(FEX_ROUTING_RESERVES)
}
foreach layer {met1 met2 met3 met4} reserve $reserves {
  set_global_routing_layer_adjustment $layer $reserve
}

read_lef $::env(PLATFORM_DIR)/lef/sky130_fd_sc_hd.tlef
read_lef $::env(PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef
read_lef $::env(SRAM_LEF)
read_def $::env(DEF_FILE)

# The router's global routes are not kept in a DEF, so the map comes from a global route of the
# same placement here, with the layer settings of the flow.
source $::env(FEX_HOME)/flow/global_route.tcl
global_route -allow_congestion -congestion_iterations 30

# The heat map is drawn inside the viewer, which writes it out and then closes.
proc write_map {} {
  gui::dump_heatmap Routing $::env(MAP_FILE)
}
gui::show write_map false
if {![file exists $::env(MAP_FILE)]} {
  error "No congestion map was written."
}

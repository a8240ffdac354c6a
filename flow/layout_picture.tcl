read_lef $::env(PLATFORM_DIR)/lef/sky130_fd_sc_hd.tlef
read_lef $::env(PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef
read_lef $::env(SRAM_LEF)
read_def $::env(DEF_FILE)

# The router's global routes are not kept in a DEF, so the congestion map comes from a global
# route of the same placement here, with the layer settings of the flow.
if {[info exists ::env(CONGESTION_IMAGE)]} {
  source $::env(FEX_HOME)/flow/global_route.tcl
  global_route -allow_congestion -congestion_iterations 30
}

# The display controls work only inside the viewer, which this draws in and then closes.
proc draw_layout {} {
  gui::fit
  # Cells, macros and signal wires; taps, fill and the supply grid would hide the rest.
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Shape Types/*" visible true
  gui::set_display_controls "Nets/*" visible true
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
  gui::set_display_controls "Misc/Instances/Names" visible true
  gui::set_display_controls "Misc/Scale bar" visible true

  if {[info exists ::env(CONGESTION_IMAGE)]} {
    gui::set_display_controls "Nets/*" visible false
    gui::set_display_controls "Heat Maps/Routing Congestion" visible true
    gui::set_heatmap Routing ShowLegend 1
    save_image -width 1200 $::env(CONGESTION_IMAGE)
  } else {
    save_image -width 800 $::env(IMAGE)
  }
}
gui::show draw_layout false

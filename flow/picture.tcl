read_lef $::env(PLATFORM_DIR)/lef/sky130_fd_sc_hd.tlef
read_lef $::env(PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef
read_lef $::env(SRAM_LEF)
read_def $::env(DEF_FILE)

# The display controls work only inside the viewer, which this draws in and then closes.
proc draw_placement {} {
  gui::fit
  # Cells, macros and blockages only: taps, supply straps and rails would hide the placement.
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Shape Types/*" visible true
  gui::set_display_controls "Shape Types/Routing/*" visible false
  gui::set_display_controls "Misc/Instances/Blockages" visible true
  gui::set_display_controls "Misc/Instances/Names" visible true
  gui::set_display_controls "Misc/Scale bar" visible true
  save_image -width 1600 $::env(IMAGE)

  # The congestion estimate from the placed cells and their nets alone.
  if {[info exists ::env(CONGESTION_IMAGE)]} {
    gui::set_display_controls "Heat Maps/Estimated Congestion (RUDY)" visible true
    gui::set_heatmap RUDY ShowLegend 1
    save_image -width 1600 $::env(CONGESTION_IMAGE)
  }
}
gui::show draw_placement false

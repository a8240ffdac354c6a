read_lef $::env(PLATFORM_DIR)/lef/sky130_fd_sc_hd.tlef
read_lef $::env(PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef
read_lef $::env(SRAM_LEF)
read_def $::env(DEF_FILE)

# With SHOW=all, the clusters and the tap points; with SHOW=used, the spares that a fix has wired,
# which are those with an input off their group's tie net.
set block [ord::get_db_block]
set clusters {}
set taps {}
set used {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match spare_* $name]} continue
  if {[string match spare_tap_* $name]} {
    lappend taps $name
  } else {
    lappend clusters $name
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isInputSignal] || [string match spare_*_tie_* $name]} continue
    if {$net eq "NULL" || ![string match spare_*_low_* [$net getName]]} {
      lappend used $name
      break
    }
  }
}
puts "[llength $clusters] cluster cells, [llength $taps] tap-point cells, [llength $used] used"

proc draw_spares {} {
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Shape Types/*" visible true
  gui::set_display_controls "Misc/Scale bar" visible true
  if {$::env(SHOW) eq "used"} {
    foreach name $::used {
      gui::highlight_inst $name 0
    }
    save_image -area {1450 300 3250 1950} -width 1200 $::env(IMAGE)
  } else {
    foreach name $::clusters {
      gui::highlight_inst $name 0
    }
    foreach name $::taps {
      gui::highlight_inst $name 1
    }
    gui::fit
    save_image -width 1200 $::env(IMAGE)
  }
}
gui::show draw_spares false

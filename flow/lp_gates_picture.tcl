read_lef $::env(PLATFORM_DIR)/lef/sky130_fd_sc_hd.tlef
read_lef $::env(PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef
read_lef $::env(SRAM_LEF)
read_def $::env(DEF_FILE)

# The local gates in one colour, the leaves, branches and roots below them in a second, the feeds and
# the delay cells that even them out in a third, and the regional gates in a fourth.
set block [ord::get_db_block]
set groups {gates {} leaves {} feeds {} regional {}}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[[$inst getMaster] getName] eq "sky130_fd_sc_hd__sdlclkp_4"} {
    dict lappend groups [expr {[string match u_clock_control.* $name] ? "regional" : "gates"}] $name
  } elseif {[regexp {^local_(leaf|branch|root)} $name]} {
    dict lappend groups leaves $name
  } elseif {[regexp {^(feed_|local_balance)} $name]} {
    dict lappend groups feeds $name
  }
}
dict for {group names} $groups {
  puts "$group [llength $names]"
  if {![llength $names]} {
    puts stderr "no $group cells in $::env(DEF_FILE)"
    exit 1
  }
}

proc draw_gates {} {
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Layers/*" visible false
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Misc/Scale bar" visible true
  set index 0
  foreach group {gates leaves feeds regional} {
    foreach name [dict get $::groups $group] {
      gui::highlight_inst $name $index
    }
    incr index
  }
  gui::fit
  save_image -width 1200 $::env(IMAGE)
}
gui::show draw_gates false

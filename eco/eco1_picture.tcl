read_lef $::env(PLATFORM_DIR)/lef/sky130_fd_sc_hd.tlef
read_lef $::env(PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef
read_lef $::env(SRAM_LEF)
read_def $::env(DEF_FILE)

# The ECO's cells are the new flops of the packer and the cells named eco1_*; the repair's
# buffers carry the router's own names, so they are found as cells that the release layout lacks.
set block [ord::get_db_block]
set released [dict create]
set file [open $::env(START_DEF)]
while {[gets $file line] >= 0} {
  if {[regexp {^\s*-\s+(\S+)\s+\S+} $line -> name]} {
    dict set released [string map {\\ ""} $name] 1
  }
}
close $file
set added {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} continue
  if {![dict exists $released [string map {\\ ""} $name]]} {
    lappend added $inst
  }
}
puts "[llength $added] cells added: [lmap inst $added { $inst getName }]"

proc draw_change {} {
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Shape Types/*" visible true
  gui::set_display_controls "Misc/Scale bar" visible true
  foreach inst $::added {
    gui::highlight_inst [$inst getName] 0
  }
  # The area of the configuration registers and the packer, where the new cells sit.
  save_image -area {1550 1250 2900 1750} -width 1200 $::env(IMAGE)
}
gui::show draw_change false

# The flow sources this inside a procedure, so what the procedures below share is global.
global block dbu die_width die_height pin_order
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {[$die xMax] / double($dbu)}]
set die_height [expr {[$die yMax] / double($dbu)}]
set middle_x [expr {$die_width / 2}]
set middle_y [expr {$die_height / 2}]

proc on_track {layer axis position} {
  global block dbu
  set grid [$block findTrackGrid [[ord::get_db_tech] findLayer $layer]]
  if {$axis eq "x"} {
    set origin [lindex [$grid getGridPatternX 0] 0]
    set pitch [lindex [$grid getGridPatternX 0] 2]
  } else {
    set origin [lindex [$grid getGridPatternY 0] 0]
    set pitch [lindex [$grid getGridPatternY 0] 2]
  }
  set units [expr {round($position * $dbu)}]
  return [expr {($origin + round(($units - $origin) / double($pitch)) * $pitch) / double($dbu)}]
}

# Places ports along one edge in steps of pitch. met2 runs north-south and takes the north and
# south pins, met3 the west and east ones.
proc place_edge {edge ports start pitch} {
  global die_width die_height pin_order
  set position $start
  foreach port $ports {
    switch $edge {
      west  { set layer met3; set location [list 0 [on_track met3 y $position]] }
      east  { set layer met3; set location [list $die_width [on_track met3 y $position]] }
      north { set layer met2; set location [list [on_track met2 x $position] $die_height] }
      south { set layer met2; set location [list [on_track met2 x $position] 0] }
    }
    place_pin -pin_name $port -layer $layer -location $location -force_to_die_boundary
    lappend pin_order [list $edge $layer $port {*}$location]
    set position [expr {$position + $pitch}]
  }
}

proc bus {name width} {
  set bits {}
  for {set bit 0} {$bit < $width} {incr bit} {
    lappend bits "$name\[$bit\]"
  }
  return $bits
}

set pin_order {}

# PIN PLAN
# Positions and pitches are planned on the 144 x 72 pitch outline of release 1.0 and scaled to
# this die, so a derivative keeps every port on the same edge, in the same order and at the same
# relative place.
set scale_x [expr {$die_width / 3916.8}]
set scale_y [expr {$die_height / 1958.4}]

# WEST: SAMPLES AND COMMANDS
# Samples in bit order from south to north along the pipeline array, then the command port.
place_edge west [concat [bus smp_data 192] smp_valid] [expr {90.0 * $scale_y}] [expr {7.4 * $scale_y}]
place_edge west [concat [bus cmd_byte 8] cmd_strobe cmd_accept busy] [expr {1560.0 * $scale_y}] [expr {10.0 * $scale_y}]

# EAST: FRAGMENTS
set fragment_ports [concat [bus frg_data 32] frg_valid frg_ready]
place_edge east $fragment_ports [expr {$middle_y - 5.0 * $scale_y * [llength $fragment_ports]}] [expr {10.0 * $scale_y}]

# NORTH: CLOCKS AND RESETS
# pclk enters at the middle, over the centre column that carries its trunk.
place_edge north {sclk_rst_n sclk pclk_rst_n pclk lclk lclk_rst_n} [expr {$middle_x - 60.0 * $scale_x}] \
  [expr {20.0 * $scale_x}]

# SOUTH: SCAN
set scan_ports [concat [bus scan_in 8] scan_en [bus scan_out 8]]
place_edge south $scan_ports [expr {$middle_x - 20.0 * 8 * $scale_x}] [expr {20.0 * $scale_x}]

# PIN ORDER
set order_file [open $::env(REPORTS_DIR)/pin_order.txt w]
puts $order_file "edge layer port x_um y_um"
foreach pin $pin_order {
  puts $order_file [join $pin " "]
}
close $order_file

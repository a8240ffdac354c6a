# The flow sources this inside a procedure, so what the procedures below share is global.
global block db dbu site_width row_height taken spare_count spare_area
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set site [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]
source [file join [file dirname [info script]] spare clusters.tcl]
source [file join [file dirname [info script]] spare contents.tcl]

# FREE SITES
# Well taps, macros and the regional clock gates are placed already.
set taken {}
foreach inst [$block getInsts] {
  if {[$inst isPlaced]} {
    set box [$inst getBBox]
    lappend taken [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

proc row_at {x y width} {
  global block
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] == $y && [$box xMin] <= $x && $x + $width <= [$box xMax]} {
      return $row
    }
  }
  return ""
}

# The first stretch east of x, in the row at y, that holds the width.
proc free_x {x y width} {
  global taken site_width dbu
  set start $x
  while 1 {
    set clear 1
    foreach box $taken {
      lassign $box x1 y1 x2 y2
      if {$x < $x2 && $x + $width > $x1 && $y < $y2 && $y + $::row_height > $y1} {
        set clear 0
        set x [expr {$x1 + (($x2 - $x1 + $site_width - 1) / $site_width) * $site_width}]
        break
      }
    }
    if {$clear && [row_at $x $y $width] ne ""} {
      return $x
    }
    if {$clear} {
      set x [expr {$x + $site_width}]
    }
    if {$x - $start > 200 * $dbu} {
      utl::error FLW 941 "No free row space within 200 um east of [expr {$start / double($dbu)}] [expr {$y / double($dbu)}]."
    }
  }
}

proc place_fixed {inst x y} {
  global taken
  set width [[$inst getMaster] getWidth]
  set row [row_at $x $y $width]
  $inst setOrient [$row getOrient]
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  lappend taken [list $x $y [expr {$x + $width}] [expr {$y + $::row_height}]]
}

# GROUPS
# A group's cells are dealt out to its rows, widest first, each to the row with the least width so
# far, and each row starts with its tie cell. The tie cell keeps a free site on either side,
# since conb_1 beside some cells breaks npc.2.
proc place_group {name centre_x centre_y contents rows} {
  global block db dbu site_width row_height spare_count spare_area
  set core [$block getCoreArea]
  set cells {}
  foreach {kind count} $contents {
    set master [$db findMaster sky130_fd_sc_hd__$kind]
    if {$master eq "NULL"} {
      utl::error FLW 942 "No cell sky130_fd_sc_hd__$kind."
    }
    for {set index 0} {$index < $count} {incr index} {
      lappend cells [list spare_${name}_${kind}_$index $master [$master getWidth]]
    }
  }
  set cells [lsort -integer -decreasing -index 2 $cells]

  set tie_master [$db findMaster sky130_fd_sc_hd__conb_1]
  set tie_width [expr {[$tie_master getWidth] + 2 * $site_width}]
  for {set row 0} {$row < $rows} {incr row} {
    set row_cells($row) {}
    set row_width($row) $tie_width
  }
  foreach cell $cells {
    set best 0
    for {set row 1} {$row < $rows} {incr row} {
      if {$row_width($row) < $row_width($best)} {
        set best $row
      }
    }
    lappend row_cells($best) $cell
    incr row_width($best) [lindex $cell 2]
  }

  set first_row [expr {round(($centre_y * $dbu - [$core yMin]) / double($row_height)) - $rows / 2}]
  for {set row 0} {$row < $rows} {incr row} {
    set y [expr {[$core yMin] + ($first_row + $row) * $row_height}]
    set x [expr {round($centre_x * $dbu - $row_width($row) / 2.0)}]
    set x [expr {[$core xMin] + (($x - [$core xMin]) / $site_width) * $site_width}]

    set tie [odb::dbInst_create $block $tie_master spare_${name}_tie_$row]
    set low [odb::dbNet_create $block spare_${name}_low_$row]
    [$tie findITerm LO] connect $low
    set x [free_x $x $y $tie_width]
    place_fixed $tie [expr {$x + $site_width}] $y
    lappend ::taken [list $x $y [expr {$x + $tie_width}] [expr {$y + $row_height}]]
    set x [expr {$x + $tie_width}]
    $tie setDoNotTouch 1
    incr spare_area [expr {[$tie_master getWidth] * $row_height}]

    foreach cell $row_cells($row) {
      lassign $cell cell_name master width
      set inst [odb::dbInst_create $block $master $cell_name]
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
          $iterm connect $low
        }
      }
      set x [free_x $x $y $width]
      place_fixed $inst $x $y
      set x [expr {$x + $width}]
      # A spare flop stays free of dont_touch, which would stop the tree builder.
      if {![$master isSequential]} {
        $inst setDoNotTouch 1
      }
      incr spare_count
      incr spare_area [expr {$width * $row_height}]
    }
    $low setDoNotTouch 1
  }
}

set spare_count 0
set spare_area 0
foreach cluster $spare_clusters {
  place_group {*}$cluster $spare_contents $spare_rows
}
foreach tap $spare_taps {
  place_group {*}$tap $spare_tap_contents $spare_tap_rows
}
global_connect
utl::info FLW 943 [format "%d spare cells in %d clusters and %d tap points, %.0f um2 with their tie cells." \
  $spare_count [llength $spare_clusters] [llength $spare_taps] [expr {$spare_area / double($dbu * $dbu)}]]

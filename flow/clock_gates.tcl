# The flow sources this inside a procedure, so what the procedures below share is global.
global block dbu site_width taken
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set site [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]

# BRANCH POINT
# The pclk trunk comes down the centre column from the north middle and branches near the
# middle of the die, so the regional gates stand there in one column, one per row.
set branch_x [expr {([$die xMin] + [$die xMax]) / 2}]
set branch_y [expr {([$die yMin] + [$die yMax]) / 2}]

set gates {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "sky130_fd_sc_hd__sdlclkp_4"
      && [string match u_clock_control.*u_gate_* [$inst getName]]} {
    dict set gates [$inst getName] $inst
  }
}
if {[dict size $gates] < 6} {
  utl::error FLW 911 "Found [dict size $gates] regional clock gates, expected at least six."
}

# FREE SITES
# Taps are already in the rows, so each cell takes the first free stretch east of the column.
set taken {}
foreach inst [$block getInsts] {
  if {[$inst isPlaced]} {
    set box [$inst getBBox]
    lappend taken [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

proc row_orient {x y} {
  global block dbu
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] == $y && [$box xMin] <= $x && $x < [$box xMax]} {
      return [$row getOrient]
    }
  }
  utl::error FLW 913 "No row at [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] for a clock gate."
}

proc place_free {inst x y} {
  global taken site_width dbu
  set width [[$inst getMaster] getWidth]
  set height [[$inst getMaster] getHeight]
  while 1 {
    set clear 1
    foreach box $taken {
      lassign $box x1 y1 x2 y2
      if {$x < $x2 && $x + $width > $x1 && $y < $y2 && $y + $height > $y1} {
        set clear 0
        set x [expr {$x1 + (($x2 - $x1 + $site_width - 1) / $site_width) * $site_width}]
        break
      }
    }
    if {$clear} break
  }
  $inst setOrient [row_orient $x $y]
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  lappend taken [list $x $y [expr {$x + $width}] [expr {$y + $height}]]
  utl::info FLW 912 "[$inst getName] fixed at [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]"
  return [expr {$x + $width}]
}

# GATES AND ENABLE REGISTERS
# Each enable register stands beside its gate, since its setup path already loses the insertion
# delay between the leaves that feed it and the gate near the root.
set row [expr {($branch_y - [$core yMin]) / $row_height - [dict size $gates] / 2}]
set column_x [expr {[$core xMin] + (($branch_x - [$core xMin]) / $site_width) * $site_width}]
foreach name [lsort -dictionary [dict keys $gates]] {
  set gate [dict get $gates $name]
  set y [expr {[$core yMin] + $row * $row_height}]
  set next_x [place_free $gate $column_x $y]
  set enable [[$gate findITerm GATE] getNet]
  set driver [expr {$enable eq "NULL" ? "NULL" : [$enable getFirstOutput]}]
  set register [expr {$driver eq "NULL" ? "NULL" : [$driver getInst]}]
  if {$register ne "NULL" && [string match u_clock_control.*enable* [$register getName]]
      && [[$register getMaster] isSequential]} {
    place_free $register $next_x $y
  } elseif {![string match *u_gate_free* $name]} {
    utl::warn FLW 914 "No enable register drives $name directly; it is left to placement."
  }
  incr row
}

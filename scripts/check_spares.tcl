foreach name {DEF_FILE SRAM_LEF PLATFORM_DIR FEX_HOME REPORT} {
  if {![info exists ::env($name)]} {
    error "$name is not set."
  }
}
read_lef $::env(PLATFORM_DIR)/lef/sky130_fd_sc_hd.tlef
read_lef $::env(PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef
read_lef $::env(SRAM_LEF)
read_def $::env(DEF_FILE)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
source $::env(FEX_HOME)/flow/spare/clusters.tcl
source $::env(FEX_HOME)/flow/spare/contents.tcl

# A fix may use spares only where ALLOW_USED is 1.
set allow_used [expr {[info exists ::env(ALLOW_USED)] && $::env(ALLOW_USED)}]
set failures {}
proc fail {text} {
  lappend ::failures $text
}
set site_width [[[lindex [[ord::get_db_block] getRows] 0] getSite] getWidth]

# A spare is free while every input is on one of its cluster's tie nets and no output is wired.
proc tie_net {net} {
  if {$net eq "NULL"} {
    return 0
  }
  set driver [$net getFirstOutput]
  return [expr {$driver ne "NULL" && [string match spare_*_tie_* [[$driver getInst] getName]]
    && [[$driver getMTerm] getName] eq "LO"}]
}

proc spare_state {inst} {
  set free 1
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} continue
    set net [$iterm getNet]
    if {[$iterm isOutputSignal]} {
      if {$net ne "NULL"} {
        set free 0
      }
    } elseif {![tie_net $net]} {
      set free 0
    }
  }
  return [expr {$free ? "free" : "used"}]
}

# A tie cell keeps one site on each side free of logic, since conb_1 beside some cells breaks
# npc.2; fill and well taps may stand there. The cells are binned by row and by 10 um of x, so
# each tie looks only at its neighbours.
set bin [expr {10 * $dbu}]
set cells_near [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] in {CORE_SPACER CORE_WELLTAP}} continue
  set box [$inst getBBox]
  for {set column [expr {[$box xMin] / $bin}]} {$column <= [$box xMax] / $bin} {incr column} {
    dict lappend cells_near "[$box yMin] $column" $inst
  }
}

proc tie_neighbour {tie} {
  set box [$tie getBBox]
  set left [expr {[$box xMin] - $::site_width}]
  set right [expr {[$box xMax] + $::site_width}]
  for {set column [expr {$left / $::bin}]} {$column <= $right / $::bin} {incr column} {
    if {![dict exists $::cells_near "[$box yMin] $column"]} continue
    foreach inst [dict get $::cells_near "[$box yMin] $column"] {
      if {$inst eq $tie} continue
      set other [$inst getBBox]
      if {[$other xMin] < $right && [$other xMax] > $left} {
        return [$inst getName]
      }
    }
  }
  return ""
}

# GROUPS
set map_rows {}
proc check_group {name centre_x centre_y contents rows} {
  global block dbu allow_used total_free total_used expected
  set x [expr {round($centre_x * $dbu)}]
  set y [expr {round($centre_y * $dbu)}]
  for {set row 0} {$row < $rows} {incr row} {
    set tie [$block findInst spare_${name}_tie_$row]
    if {$tie eq "NULL" || [[$tie getMaster] getName] ne "sky130_fd_sc_hd__conb_1"} {
      fail "spare_${name}_tie_$row is missing"
      continue
    }
    set neighbour [tie_neighbour $tie]
    if {$neighbour ne ""} {
      fail "[$tie getName] has $neighbour beside it, where its free site should be"
    }
  }
  set counts {}
  foreach {kind count} $contents {
    set free 0
    set used 0
    for {set index 0} {$index < $count} {incr index} {
      incr expected
      set cell spare_${name}_${kind}_$index
      set inst [$block findInst $cell]
      if {$inst eq "NULL"} {
        fail "$cell is missing"
        continue
      }
      if {[[$inst getMaster] getName] ne "sky130_fd_sc_hd__$kind"} {
        fail "$cell is [[$inst getMaster] getName]"
      }
      if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        fail "$cell is [$inst getPlacementStatus], not fixed"
      }
      lassign [$inst getLocation] cell_x cell_y
      if {abs($cell_x - $x) > 60 * $dbu || abs($cell_y - $y) > 12 * $dbu} {
        fail [format "%s stands at %.2f %.2f, outside its group" $cell \
          [expr {$cell_x / double($dbu)}] [expr {$cell_y / double($dbu)}]]
      }
      set state [spare_state $inst]
      lappend ::map_rows [format "%-14s %-34s %-14s %10.2f %10.2f  %s" $name $cell $kind \
        [expr {$cell_x / double($dbu)}] [expr {$cell_y / double($dbu)}] $state]
      if {$state eq "free"} {
        incr free
      } else {
        incr used
        if {!$allow_used} {
          fail "$cell is wired"
        }
      }
    }
    incr total_free $free
    incr total_used $used
    lappend counts $free $count
  }
  return $counts
}

set rows {}
set total_free 0
set total_used 0
set expected 0
foreach cluster $spare_clusters {
  set row_text [format "%-14s" [lindex $cluster 0]]
  foreach {free count} [check_group {*}$cluster $spare_contents $spare_rows] {
    append row_text [format " %3d/%-3d" $free $count]
  }
  lappend rows $row_text
}
set tap_free [dict create]
set tap_count [dict create]
foreach tap $spare_taps {
  foreach {kind count} $spare_tap_contents {free placed} [check_group {*}$tap $spare_tap_contents $spare_tap_rows] {
    dict incr tap_free $kind $free
    dict incr tap_count $kind $placed
  }
}

set out [open $::env(REPORT) w]
puts $out "Spare cells in $::env(DEF_FILE)"
puts $out "free of placed per kind and cluster"
set header [format "%-14s" cluster]
foreach {kind count} $spare_contents {
  append header [format " %-7s" [string range $kind 0 6]]
}
puts $out $header
foreach row_text $rows {
  puts $out $row_text
}
set tap_text "tap points ([llength $spare_taps]):"
foreach {kind count} $spare_tap_contents {
  append tap_text " $kind [dict get $tap_free $kind]/[dict get $tap_count $kind] free"
}
puts $out $tap_text
puts $out "$total_free free and $total_used used of $expected spare cells in [llength $spare_clusters] clusters and [llength $spare_taps] tap points"
if {[llength $failures]} {
  puts $out "FAILED:"
  foreach text [lrange $failures 0 19] {
    puts $out "  $text"
  }
  if {[llength $failures] > 20} {
    puts $out "  and [expr {[llength $failures] - 20}] more"
  }
} else {
  puts $out "PASSED"
}
close $out
# SPARE MAP
# Every spare with its place (lower-left corner, um from the die origin) for later fixes.
if {[info exists ::env(MAP)]} {
  set map [open $::env(MAP) w]
  puts $map "Spare cells of conon_fex in $::env(DEF_FILE)"
  puts $map "Inputs are tied low at the group's conb_1 (spare_GROUP_tie_ROW, output LO); outputs are open."
  puts $map [format "%-14s %-34s %-14s %10s %10s  %s" group cell kind x y state]
  foreach row $map_rows {
    puts $map $row
  }
  close $map
}
if {[llength $failures]} {
  error "check_spares: [llength $failures] faults, the first: [lindex $failures 0]"
}
if {$expected == 0} {
  error "check_spares: no spare cells expected"
}

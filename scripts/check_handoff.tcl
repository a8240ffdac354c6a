set failures 0

proc fail {message} {
  puts "handoff: FAIL, $message"
  incr ::failures
}

proc stop {message} {
  puts "handoff: FAIL, $message"
  exit 1
}

foreach name {DIR VIEWS PORTS DEF_FILE TECH_LEF MODES CORNERS} {
  if {![info exists ::env($name)]} {
    stop "$name is not set"
  }
}
set dir $::env(DIR)

# EVERY VIEW PRESENT
foreach view $::env(VIEWS) {
  set path $dir/$view
  if {![file exists $path]} {
    fail "$view is missing"
  } elseif {[file size $path] == 0} {
    fail "$view is empty"
  }
}
if {$failures} {
  exit 1
}
puts "handoff: [llength $::env(VIEWS)] views present and not empty"

# DIE, CORE AND PINS FROM THE LAYOUT
# Pin shapes are kept in database units, placed on the die, as {layer x0 y0 x1 y1}.
set die {}
set units 0
set rows {}
set def_pins {}
set pin ""
set shapes {}
set in_pins 0
set def [open $::env(DEF_FILE)]
while {[gets $def line] >= 0} {
  if {$in_pins} {
    if {[regexp {^END PINS} $line]} {
      break
    } elseif {[regexp {^\s*- (\S+) \+ NET } $line -> pin]} {
      set shapes {}
    } elseif {[regexp {^\s*\+ PORT\s*$} $line]} {
    } elseif {[regexp {^\s*\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)\s*$} $line -> layer x0 y0 x1 y1]} {
      lappend shapes [list $layer $x0 $y0 $x1 $y1]
    } elseif {[regexp {^\s*\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+) ;} $line -> x y orient]} {
      if {$orient ne "N"} {
        stop "DEF pin $pin is placed $orient, and only N is read"
      }
      foreach shape $shapes {
        lassign $shape layer x0 y0 x1 y1
        dict lappend def_pins $pin [list $layer [expr {$x + $x0}] [expr {$y + $y0}] [expr {$x + $x1}] [expr {$y + $y1}]]
      }
      set shapes {}
    } else {
      stop "unread line in the PINS of $::env(DEF_FILE): $line"
    }
    continue
  }
  regexp {^UNITS DISTANCE MICRONS (\d+)} $line -> units
  if {[regexp {^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $line -> x0 y0 x1 y1]} {
    set die [list [expr {($x1 - $x0) / double($units)}] [expr {($y1 - $y0) / double($units)}]]
  }
  if {[regexp {^ROW \S+ (\S+) (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)} $line -> site x y columns lines step_x step_y]} {
    lappend rows [list $site $x $y $columns $lines $step_x $step_y]
  }
  if {[regexp {^PINS \d+ ;} $line]} {
    set in_pins 1
  }
}
close $def
if {![llength $die] || !$units} {
  stop "no DIEAREA in $::env(DEF_FILE)"
}
if {![llength $rows]} {
  stop "no rows in $::env(DEF_FILE)"
}
if {![dict size $def_pins]} {
  stop "no pins in $::env(DEF_FILE)"
}

# RTL PORTS
# One line a port, as written by the RTL reader: direction, range and name.
set ports {}
set port_file [open $::env(PORTS)]
while {[gets $port_file line] >= 0} {
  if {[regexp {^(input|output|inout) \[(\d+):(\d+)\] (\S+)$} $line -> direction msb lsb name]} {
    if {$msb == 0 && $lsb == 0} {
      dict set ports $name $direction
    } else {
      for {set bit [expr {min($msb, $lsb)}]} {$bit <= max($msb, $lsb)} {incr bit} {
        dict set ports "$name\[$bit\]" $direction
      }
    }
  }
}
close $port_file
if {![dict size $ports]} {
  stop "no ports read from $::env(PORTS)"
}

# ABSTRACT
read_lef $::env(TECH_LEF)
read_lef $dir/conon_fex.lef
set master [[ord::get_db] findMaster conon_fex]
if {$master eq "NULL"} {
  stop "conon_fex.lef has no macro conon_fex"
}
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
set width [expr {[$master getWidth] / double($dbu)}]
set height [expr {[$master getHeight] / double($dbu)}]
if {abs($width - [lindex $die 0]) > 0.001 || abs($height - [lindex $die 1]) > 0.001} {
  fail "abstract is $width x $height um, the die [join $die { x }] um"
}

set io_names {INPUT input OUTPUT output INOUT inout}
set signal_pins 0
set supply_pins {}
foreach mterm [$master getMTerms] {
  set name [$mterm getName]
  set boxes [concat {*}[lmap pin [$mterm getMPins] { $pin getGeometry }]]
  if {[$mterm getSigType] in {POWER GROUND}} {
    foreach box $boxes {
      if {[[$box getTechLayer] getName] ne "met5"} {
        fail "supply pin $name has a shape on [[$box getTechLayer] getName]"
        break
      }
    }
    lappend supply_pins $name
    continue
  }
  if {![dict exists $ports $name]} {
    fail "abstract pin $name is no port of the RTL"
    continue
  }
  incr signal_pins
  if {[dict get $io_names [$mterm getIoType]] ne [dict get $ports $name]} {
    fail "pin $name is [$mterm getIoType] in the abstract, [dict get $ports $name] in the RTL"
  }
  set on_edge 0
  foreach box $boxes {
    if {[[$box getTechLayer] getName] ni {met1 met2 met3 met4}} {
      fail "pin $name has a shape on [[$box getTechLayer] getName]"
    }
    if {[$box xMin] == 0 || [$box yMin] == 0 || [$box xMax] == [$master getWidth] ||
        [$box yMax] == [$master getHeight]} {
      set on_edge 1
    }
  }
  if {!$on_edge} {
    fail "pin $name does not reach the edge"
  }
}
dict for {name direction} $ports {
  if {[$master findMTerm $name] eq "NULL"} {
    fail "RTL port $name has no pin in the abstract"
  }
}
if {[llength $supply_pins] != 2} {
  fail "abstract has supply pins {$supply_pins}, expected one power and one ground"
}
puts "handoff: abstract $width x $height um, $signal_pins of [dict size $ports] RTL ports,\
  supply pins [join $supply_pins { and }] on met5"

# PIN SHAPES AGAINST THE LAYOUT
if {$units != $dbu} {
  stop "the DEF has $units units a micron, the abstract $dbu"
}
set lef_pins {}
foreach mterm [$master getMTerms] {
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      dict lappend lef_pins [$mterm getName] \
        [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
}
set moved 0
dict for {name shapes} $def_pins {
  if {![dict exists $lef_pins $name]} {
    fail "DEF pin $name has no pin in the abstract"
  } elseif {[lsort $shapes] ne [lsort [dict get $lef_pins $name]]} {
    incr moved
    if {$moved <= 5} {
      fail "pin $name differs, DEF [lrange [lsort $shapes] 0 1], abstract [lrange [lsort [dict get $lef_pins $name]] 0 1]"
    }
  }
}
if {$moved > 5} {
  fail "[expr {$moved - 5}] more pins differ from the DEF"
}
dict for {name shapes} $lef_pins {
  if {![dict exists $def_pins $name]} {
    fail "abstract pin $name is no pin of the DEF"
  }
}
puts "handoff: [dict size $def_pins] DEF pins compared with the abstract, layer and rectangle"

# OBSTRUCTIONS
# The routing layers must be blocked over the whole core, and no obstruction may overlap a pin
# shape on its layer.
set routing_layers {met1 met2 met3 met4}
set core {}
foreach row $rows {
  lassign $row site x y columns lines step_x step_y
  set site_master NULL
  foreach library [[ord::get_db] getLibs] {
    if {[set site_master [$library findSite $site]] ne "NULL"} {
      break
    }
  }
  if {$site_master eq "NULL"} {
    stop "row site $site is not in $::env(TECH_LEF)"
  }
  set x1 [expr {$x + ($step_x ? $columns * $step_x : [$site_master getWidth])}]
  set y1 [expr {$y + ($step_y ? $lines * $step_y : [$site_master getHeight])}]
  if {![llength $core]} {
    set core [list $x $y $x1 $y1]
  } else {
    set core [list [expr {min($x, [lindex $core 0])}] [expr {min($y, [lindex $core 1])}] \
      [expr {max($x1, [lindex $core 2])}] [expr {max($y1, [lindex $core 3])}]]
  }
}

proc gap {rects area} {
  lassign $area x0 y0 x1 y1
  set xs [list $x0 $x1]
  foreach rect $rects {
    foreach x [list [lindex $rect 0] [lindex $rect 2]] {
      if {$x > $x0 && $x < $x1} {
        lappend xs $x
      }
    }
  }
  set xs [lsort -integer -unique $xs]
  foreach left [lrange $xs 0 end-1] right [lrange $xs 1 end] {
    set spans {}
    foreach rect $rects {
      lassign $rect rx0 ry0 rx1 ry1
      if {$rx0 <= $left && $rx1 >= $right} {
        lappend spans [list $ry0 $ry1]
      }
    }
    set y $y0
    foreach span [lsort -integer -index 0 $spans] {
      if {[lindex $span 0] > $y} {
        break
      }
      set y [expr {max($y, [lindex $span 1])}]
    }
    if {$y < $y1} {
      return [list $left $y $right $y1]
    }
  }
  return {}
}

set obstructions {}
foreach box [$master getObstructions] {
  set layer [$box getTechLayer]
  if {$layer eq "NULL"} {
    fail "the abstract has an obstruction without a layer"
    continue
  }
  dict lappend obstructions [$layer getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
foreach layer $routing_layers {
  if {![dict exists $obstructions $layer]} {
    fail "the abstract has no obstruction on $layer"
    continue
  }
  set open [gap [dict get $obstructions $layer] $core]
  if {[llength $open]} {
    fail "the obstructions on $layer leave the core open at\
      ([join [lmap value $open { expr {$value / double($dbu)} }] { }]) um"
  }
}

set covered 0
dict for {name shapes} $lef_pins {
  foreach shape $shapes {
    lassign $shape layer px0 py0 px1 py1
    if {![dict exists $obstructions $layer]} {
      continue
    }
    foreach rect [dict get $obstructions $layer] {
      lassign $rect ox0 oy0 ox1 oy1
      if {$ox0 < $px1 && $px0 < $ox1 && $oy0 < $py1 && $py0 < $oy1} {
        incr covered
        if {$covered <= 5} {
          fail "an obstruction on $layer covers pin $name"
        }
        break
      }
    }
  }
}
if {$covered > 5} {
  fail "[expr {$covered - 5}] more pin shapes lie under obstructions"
}

# The top level may route on met5 between the supply straps, so met5 has no obstruction.
if {[dict exists $obstructions met5]} {
  fail "the abstract blocks met5, where the top level may route between the straps"
}
puts "handoff: obstructions on [join [dict keys $obstructions] {, }], core\
  ([join [lmap value $core { expr {$value / double($dbu)} }] { }]) um checked on [join $routing_layers {, }]"

# TIMING VIEWS
# Clock-to-output delays by pin, clock, edge and early or late group, taken from the first
# entry of each cell_rise table.
proc clock_arcs {path} {
  set arcs {}
  set pin ""
  set table 0
  set file [open $path]
  while {[gets $file line] >= 0} {
    if {[regexp {^\s*pin\("?([^")]+)"?\)} $line -> pin]} {
      continue
    }
    if {[regexp {^\s*timing\(\)} $line]} {
      set related ""
      set type ""
      set group late
      set table 0
    } elseif {[regexp {related_pin : "?([^";]+)"?;} $line -> related]} {
    } elseif {[regexp {timing_type : (\w+)} $line -> type]} {
    } elseif {[regexp {sdf_cond :} $line]} {
      set group early
    } elseif {[regexp {^\s*cell_rise\(} $line]} {
      set table 1
    } elseif {$table && [regexp {values\("([-0-9.eE+]+)} $line -> value]} {
      set table 0
      if {$type in {rising_edge falling_edge}} {
        dict set arcs [list $pin $related $type $group] $value
      }
    }
  }
  close $file
  return $arcs
}

# The slow and fast corners come first and last in the list.
set slow [lindex $::env(CORNERS) 0]
set fast [lindex $::env(CORNERS) end]
foreach mode $::env(MODES) {
  set arcs {}
  foreach corner $::env(CORNERS) {
    set view conon_fex_${mode}_$corner
    if {[catch {read_liberty $dir/$view.lib} message]} {
      fail "$view.lib does not read: $message"
      continue
    }
    if {![llength [get_lib_cells -quiet $view/conon_fex]]} {
      fail "$view.lib has no cell conon_fex"
      continue
    }
    dict set arcs $corner [clock_arcs $dir/$view.lib]
    puts "handoff: $view.lib read, [dict size [dict get $arcs $corner]] clock-to-output arcs"
  }

  if {![dict exists $arcs $slow] || ![dict exists $arcs $fast]} {
    continue
  }
  set slow_arcs [dict get $arcs $slow]
  set fast_arcs [dict get $arcs $fast]
  if {![dict size $slow_arcs]} {
    fail "no clock-to-output arcs in the $mode view at $slow"
  }
  if {[lsort [dict keys $slow_arcs]] ne [lsort [dict keys $fast_arcs]]} {
    fail "the $mode views at $slow and $fast have different clock-to-output arcs"
  }
  set same 0
  set ratios {}
  dict for {arc delay} $slow_arcs {
    if {![dict exists $fast_arcs $arc]} continue
    set fast_delay [dict get $fast_arcs $arc]
    if {$fast_delay >= $delay} {
      incr same
      if {$same <= 5} {
        fail "[lindex $arc 0] from [lindex $arc 1] ([lindex $arc 3]) is $fast_delay ns at $fast,\
          $delay ns at $slow in mode $mode"
      }
    } else {
      lappend ratios [expr {$delay / $fast_delay}]
    }
  }
  if {$same} {
    fail "$same clock-to-output arcs of mode $mode are no faster at $fast than at $slow"
  } elseif {[llength $ratios]} {
    puts [format "handoff: %s, %d clock-to-output arcs, %s slower than %s by %.2f to %.2f times" $mode \
      [llength $ratios] $slow $fast [tcl::mathfunc::min {*}$ratios] [tcl::mathfunc::max {*}$ratios]]
  }
}

if {$failures} {
  puts "handoff: FAIL, [expr {$failures == 1 ? {one fault} : "$failures faults"}]"
  exit 1
}
puts "handoff: pass"

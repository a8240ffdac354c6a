set failures 0

proc fail {message} {
  puts "handoff: FAIL, $message"
  incr ::failures
}

proc stop {message} {
  puts "handoff: FAIL, $message"
  exit 1
}

foreach name {DIR VIEWS PORTS DEF_FILE TECH_LEF CORNERS} {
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

# DIE FROM THE LAYOUT
set die {}
set units 0
set def [open $::env(DEF_FILE)]
while {[gets $def line] >= 0} {
  regexp {^UNITS DISTANCE MICRONS (\d+)} $line -> units
  if {[regexp {^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $line -> x0 y0 x1 y1]} {
    set die [list [expr {($x1 - $x0) / double($units)}] [expr {($y1 - $y0) / double($units)}]]
    break
  }
}
close $def
if {![llength $die] || !$units} {
  stop "no DIEAREA in $::env(DEF_FILE)"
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

set arcs {}
foreach corner $::env(CORNERS) {
  set path $dir/conon_fex_$corner.lib
  if {[catch {read_liberty $path} message]} {
    fail "conon_fex_$corner.lib does not read: $message"
    continue
  }
  if {![llength [get_lib_cells -quiet conon_fex_$corner/conon_fex]]} {
    fail "conon_fex_$corner.lib has no cell conon_fex"
    continue
  }
  dict set arcs $corner [clock_arcs $path]
  puts "handoff: conon_fex_$corner.lib read, [dict size [dict get $arcs $corner]] clock-to-output arcs"
}

# The slow and fast corners come first and last in the list.
set slow [lindex $::env(CORNERS) 0]
set fast [lindex $::env(CORNERS) end]
if {[dict exists $arcs $slow] && [dict exists $arcs $fast]} {
  set slow_arcs [dict get $arcs $slow]
  set fast_arcs [dict get $arcs $fast]
  if {![dict size $slow_arcs]} {
    fail "no clock-to-output arcs in conon_fex_$slow.lib"
  }
  if {[lsort [dict keys $slow_arcs]] ne [lsort [dict keys $fast_arcs]]} {
    fail "the $slow and $fast views have different clock-to-output arcs"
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
          $delay ns at $slow"
      }
    } else {
      lappend ratios [expr {$delay / $fast_delay}]
    }
  }
  if {$same} {
    fail "$same clock-to-output arcs are no faster at $fast than at $slow"
  } elseif {[llength $ratios]} {
    puts [format "handoff: %d clock-to-output arcs, %s slower than %s by %.2f to %.2f times" \
      [llength $ratios] $slow $fast [tcl::mathfunc::min {*}$ratios] [tcl::mathfunc::max {*}$ratios]]
  }
}

if {$failures} {
  puts "handoff: FAIL, [expr {$failures == 1 ? {one fault} : "$failures faults"}]"
  exit 1
}
puts "handoff: pass"

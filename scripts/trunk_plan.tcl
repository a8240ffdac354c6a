set gate_master sky130_fd_sc_hd__sdlclkp_4

proc fail {message} {
  puts stderr "trunk plan: $message"
  if {[info exists ::env(REPORT)]} {
    file delete -force $::env(REPORT)
  }
  exit 1
}

foreach name {ODB_FILE REPORT} {
  if {![info exists ::env($name)]} {
    fail "$name is not set"
  }
}
if {![file readable $::env(ODB_FILE)]} {
  fail "cannot read $::env(ODB_FILE)"
}
if {[catch {read_db $::env(ODB_FILE)} message]} {
  fail "reading $::env(ODB_FILE): $message"
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
  fail "$::env(ODB_FILE) holds no block"
}
set dbu [$block getDbUnitsPerMicron]

proc um {value} {
  return [format %.2f [expr {$value / double($::dbu)}]]
}

# CLOCK CELLS
# Buffers and inverters have one signal input and one output. The regional gates pass the clock
# from CLK to GCLK.
proc is_repeater {inst} {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isSequential]} {
    return 0
  }
  set inputs 0
  set outputs 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ne "SIGNAL"} continue
    if {[$mterm getIoType] eq "INPUT"} { incr inputs }
    if {[$mterm getIoType] eq "OUTPUT"} { incr outputs }
  }
  return [expr {$inputs == 1 && $outputs == 1}]
}

proc is_gate {inst} {
  return [expr {[[$inst getMaster] getName] eq $::gate_master}]
}

proc dummy_load {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return 0
    }
  }
  return 1
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  fail "[$inst getName] drives no net"
}

proc input_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"
        && (![is_gate $inst] || [[$iterm getMTerm] getName] eq "CLK")} {
      return [$iterm getNet]
    }
  }
  fail "[$inst getName] has no clock input net"
}

# Returns {pin kind depth x y} for every flop and SRAM clock pin below the net. Depth counts the
# buffers, inverters and gates passed, as the clock report does.
proc sinks_below {net {depth 0}} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    if {[is_repeater $inst] || ([is_gate $inst] && $pin eq "CLK")} {
      # The tree builder's dummy loads are inverters whose output drives nothing.
      if {[is_repeater $inst] && [dummy_load $inst]} continue
      lappend sinks {*}[sinks_below [output_net $inst] [expr {$depth + 1}]]
      continue
    }
    set kind [expr {[[$inst getMaster] isBlock] ? "sram" : "flop"}]
    if {$kind eq "flop" && [is_gate $inst]} continue
    set box [$iterm getBBox]
    lappend sinks [list "[$inst getName]/$pin" $kind $depth \
      [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  return $sinks
}

# The port or regional gate that a clock net comes from, through buffers and inverters.
proc clock_source {net} {
  while {![llength [$net getBTerms]]} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      fail "clock net [$net getName] has no driver"
    }
    set inst [$driver getInst]
    if {[is_gate $inst]} {
      return [$inst getName]
    }
    if {![is_repeater $inst]} {
      fail "clock net [$net getName] is driven by [$inst getName], neither a buffer nor a gate"
    }
    set net [input_net $inst]
  }
  return "port [[lindex [$net getBTerms] 0] getName]"
}

# Routed length in um by layer and the number of vias, from the net's detailed wire.
proc wire_summary {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    fail "net [$net getName] has no routed wire"
  }
  set lengths {}
  set vias 0
  set shape [odb::dbShape]
  set shapes [odb::dbWireShapeItr]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      incr vias
    } else {
      dict incr lengths [[$shape getTechLayer] getName] [$shape getLength]
    }
  }
  if {![dict size $lengths]} {
    fail "net [$net getName] has vias but no wire"
  }
  set parts {}
  foreach layer [lsort [dict keys $lengths]] {
    lappend parts "$layer [um [dict get $lengths $layer]]"
  }
  return [list [join $parts ", "] $vias]
}

proc rule_name {net} {
  set rule [$net getNonDefaultRule]
  return [expr {$rule eq "NULL" ? "default" : [$rule getName]}]
}

proc loads_of {net} {
  return [lmap iterm [$net getITerms] { if {[$iterm isInputSignal]} { $iterm getInst } else continue }]
}

# The nets from a clock port down to the first one that fans out or ends in other cells.
proc nets_from_port {port} {
  set net [[$::block findBTerm $port] getNet]
  set nets [list $net]
  while 1 {
    set loads [loads_of $net]
    if {[llength $loads] != 1 || ![is_repeater [lindex $loads 0]]} {
      return $nets
    }
    set net [output_net [lindex $loads 0]]
    lappend nets $net
  }
}

set net_format "%-20s %-20s %-10s %9s %9s  %-12s %4s %4s  %s"
proc net_row {net} {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    set name "port [[lindex [$net getBTerms] 0] getName]"
    set cell -
    set location {- -}
  } else {
    set inst [$driver getInst]
    set name [$inst getName]
    set cell [string map {sky130_fd_sc_hd__ ""} [[$inst getMaster] getName]]
    set location [lmap value [$inst getLocation] { um $value }]
  }
  lassign [wire_summary $net] layers vias
  return [format $::net_format [$net getName] $name $cell {*}$location [rule_name $net] $vias \
    [llength [loads_of $net]] $layers]
}

# The middle 90% of the values, so that a few stray sinks do not stretch the span.
proc span {values} {
  set sorted [lsort -integer $values]
  set last [expr {[llength $sorted] - 1}]
  set low [lindex $sorted [expr {int(floor(0.05 * $last))}]]
  set high [lindex $sorted [expr {int(ceil(0.95 * $last))}]]
  return "[um $low] to [um $high]"
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

set out_lines {}
proc emit {args} {
  lappend ::out_lines [join $args ""]
}

# DIE AND PORTS
set die [$block getDieArea]
set core [$block getCoreArea]
emit "Trunk plan of conon_fex from [file tail $::env(ODB_FILE)]"
emit "Die [um [$die dx]] x [um [$die dy]] um, core origin [um [$core xMin]] [um [$core yMin]] um." \
  " Coordinates are in um from the die origin."
emit ""
emit "Clock ports"
emit [format "%-6s %-6s %9s %9s" port layer x y]
foreach clock {sclk pclk lclk} {
  set port [$block findBTerm $clock]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    fail "no clock port $clock"
  }
  set pins [$port getBPins]
  if {![llength $pins] || ![llength [[lindex $pins 0] getBoxes]]} {
    fail "clock port $clock has no pin shape"
  }
  set box [lindex [[lindex $pins 0] getBoxes] 0]
  emit [format "%-6s %-6s %9s %9s" $clock [[$box getTechLayer] getName] \
    [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}
emit ""

# REGIONAL GATES
set gates {}
foreach inst [$block getInsts] {
  if {[is_gate $inst] && [string match u_clock_control.*u_gate_* [$inst getName]]} {
    lappend gates [$inst getName]
  }
}
set gates [lsort -dictionary $gates]
set free_gate u_clock_control.u_gate_free.u_cell
if {![llength $gates]} {
  fail "no regional clock gate (u_clock_control.*u_gate_*) found"
}
if {[lsearch -exact $gates $free_gate] < 0} {
  fail "the always-enabled gate $free_gate is missing"
}

# PCLK TRUNK
# From the port, one buffer after another, down to the net that feeds every gate.
set trunk [nets_from_port pclk]
set branch_net [lindex $trunk end]
set level [llength $trunk]
if {[lsort -dictionary [lmap inst [loads_of $branch_net] { $inst getName }]] ne $gates} {
  fail "the last trunk net [$branch_net getName] does not drive the gates alone"
}
emit "pclk trunk from the port to the gates: net, its driver and the driver's location, rule, vias,"
emit "loads, and routed length by layer (um)"
emit [format $net_format net driver cell x y rule vias load layers]
set rules {}
foreach net $trunk {
  emit [net_row $net]
  if {[$net getNonDefaultRule] ne "NULL"} {
    dict set rules [rule_name $net] [$net getNonDefaultRule]
  }
}
foreach name [lsort [dict keys $rules]] {
  set parts {}
  foreach layer_rule [[dict get $rules $name] getLayerRules] {
    set layer [[$layer_rule getLayer] getName]
    if {$layer ni {met3 met4}} continue
    lappend parts "$layer width [um [$layer_rule getWidth]] spacing [um [$layer_rule getSpacing]]"
  }
  emit "Rule $name: [join $parts {, }] um"
}
emit ""

# BRANCH POINT
set pins_x {}
set pins_y {}
foreach name $gates {
  set box [[[$block findInst $name] findITerm CLK] getBBox]
  lappend pins_x [$box xMin] [$box xMax]
  lappend pins_y [$box yMin] [$box yMax]
}
set wire_box [[$branch_net getWire] getBBox]
emit "The gates stand at level $level from the pclk port, the gate included."
emit "Branch point: net [$branch_net getName] spans x [um [$wire_box xMin]] to [um [$wire_box xMax]]," \
  " y [um [$wire_box yMin]] to [um [$wire_box yMax]]."
emit "The gates' clock pins lie in" \
  " x [um [tcl::mathfunc::min {*}$pins_x]] to [um [tcl::mathfunc::max {*}$pins_x]]," \
  " y [um [tcl::mathfunc::min {*}$pins_y]] to [um [tcl::mathfunc::max {*}$pins_y]]"
emit ""

# GATES, ENABLES AND REGIONS
set regions {config engine_0 engine_1 engine_2 free packer window}
set region_gates {}
foreach name $gates {
  dict set region_gates [regsub {^.*u_gate_([a-z0-9_]+)\.u_cell$} $name {\1}] $name
}
if {[lsort [dict keys $region_gates]] ne $regions} {
  fail "the gates feed the regions {[lsort [dict keys $region_gates]]}, the plan has {$regions}"
}

set port_box [[lindex [[$block findBTerm pclk] getBPins] 0] getBBox]
set port_x [expr {([$port_box xMin] + [$port_box xMax]) / 2}]
set port_y [expr {([$port_box yMin] + [$port_box yMax]) / 2}]
set gate_rows {}
set region_rows {}
set sram_branch {}
foreach region $regions {
  set name [dict get $region_gates $region]
  set gate [$block findInst $name]
  lassign [$gate getLocation] x y

  # Enable source
  set enable [[$gate findITerm GATE] getNet]
  if {$enable eq "NULL" || [$enable getFirstOutput] eq "NULL"} {
    fail "the enable of $name has no driver"
  }
  set source_pin [$enable getFirstOutput]
  set source [$source_pin getInst]
  lassign [$source getLocation] source_x source_y
  set distance [expr {abs($source_x - $x) + abs($source_y - $y)}]
  set source_clock [$source findITerm CLK]
  if {$source_clock ne "NULL" && [$source_clock getNet] ne "NULL"} {
    set clocked_by [regsub {^.*u_gate_([a-z0-9_]+)\.u_cell$} [clock_source [$source_clock getNet]] {\1}]
  } else {
    set clocked_by "-"
  }
  if {$region eq "free"} {
    if {[[$source_pin getMTerm] getName] ne "HI"} {
      fail "the enable of $name is not tied high"
    }
  } elseif {![[$source getMaster] isSequential] || $clocked_by ne "free"} {
    fail "the enable of $name comes from [$source getName], not a register on the ungated branch"
  }

  # Cells in series below the gate, up to the first fan-out
  set series {}
  set net [output_net $gate]
  while 1 {
    set loads [loads_of $net]
    if {[llength $loads] != 1 || ![is_repeater [lindex $loads 0]]} break
    lappend series [string map {sky130_fd_sc_hd__ ""} [[[lindex $loads 0] getMaster] getName]]
    set net [output_net [lindex $loads 0]]
  }

  set sinks [sinks_below [output_net $gate]]
  if {![llength $sinks]} {
    fail "$name drives no sinks"
  }
  set depth [tcl::mathfunc::max {*}[lmap sink $sinks { lindex $sink 2 }]]
  set flops [llength [lsearch -all -index 1 $sinks flop]]
  set sram_sinks [lsearch -all -inline -index 1 $sinks sram]
  foreach sink $sram_sinks {
    dict set sram_branch [lindex $sink 0] $region
  }
  set xs [lmap sink $sinks { lindex $sink 3 }]
  set ys [lmap sink $sinks { lindex $sink 4 }]
  set farthest [tcl::mathfunc::max {*}[lmap sink $sinks {
    expr {abs([lindex $sink 3] - $port_x) + abs([lindex $sink 4] - $port_y)}
  }]]

  lappend gate_rows [format "%-9s %9s %9s %-3s  %-44s %-9s %9s %9s %6s  %-6s  %s" $region [um $x] [um $y] \
    [$gate getOrient] [$source getName] [string map {sky130_fd_sc_hd__ ""} [[$source getMaster] getName]] \
    [um $source_x] [um $source_y] [um $distance] $clocked_by [join $series ", "]]
  lappend region_rows [format "%-9s %6d %5d %5d %9s %9s  %-20s %-20s %8s" $region $flops [llength $sram_sinks] \
    $depth [um [mean $xs]] [um [mean $ys]] [span $xs] [span $ys] [um $farthest]]
}

emit "Regional gates: location and orientation; enable source, its cell, location, distance from the"
emit "gate (um, Manhattan) and the branch that clocks it; cells in series below the gate before the"
emit "subtree fans out"
emit [format "%-9s %9s %9s %-3s  %-44s %-9s %9s %9s %6s  %-6s  %s" region x y ori enable cell x y apart clock \
  "cells below"]
emit [join $gate_rows \n]
emit ""
emit "Regions: sinks below each gate, depth below the gate, centre of the sinks, the spans that hold"
emit "the middle 90% of them in x and y, and the farthest sink from the pclk port (um, Manhattan)"
emit [format "%-9s %6s %5s %5s %9s %9s  %-20s %-20s %8s" region flops srams depth centre_x centre_y "x span" \
  "y span" farthest]
emit [join $region_rows \n]
emit ""

# SRAM CLOCK PINS
# The pipeline writes on sclk. The window branch takes the pipeline reads and the derandomizer
# writes, and the ungated branch the derandomizer reads.
set sram_plan {
  u_pipe_ram_*/clk0 sclk
  u_pipe_ram_*/clk1 window
  u_derand_ram_*/clk0 window
  u_derand_ram_*/clk1 free
}
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    dict set srams [$inst getName] $inst
  }
}
if {[dict size $srams] != 10} {
  fail "found [dict size $srams] SRAMs, expected ten"
}
set sram_rows {}
foreach name [lsort -dictionary [dict keys $srams]] {
  set inst [dict get $srams $name]
  lassign [$inst getLocation] x y
  foreach pin {clk0 clk1} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      fail "$name/$pin is not connected"
    }
    set source [clock_source [$iterm getNet]]
    if {[string match port* $source]} {
      set branch [lindex $source 1]
    } elseif {[dict exists $sram_branch $name/$pin]} {
      set branch [dict get $sram_branch $name/$pin]
    } else {
      fail "$name/$pin hangs on $source but was not found below it"
    }
    set planned ""
    foreach {pattern expected} $sram_plan {
      if {[string match $pattern $name/$pin]} {
        set planned $expected
      }
    }
    if {$branch ne $planned} {
      fail "$name/$pin is clocked from $branch, the plan has [expr {$planned eq "" ? "no place for it" : $planned}]"
    }
    set box [$iterm getBBox]
    lappend sram_rows [format "%-28s %9s %9s %-3s %9s %9s  %s" $name/$pin [um $x] [um $y] [$inst getOrient] \
      [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]] $branch]
  }
}
emit "SRAM clock pins: the SRAM's origin and orientation, the pin's centre, and the clock port or pclk"
emit "branch that feeds it"
emit [format "%-28s %9s %9s %-3s %9s %9s  %s" pin sram_x sram_y ori pin_x pin_y branch]
emit [join $sram_rows \n]
emit ""

# SCLK AND LCLK ROOTS
emit "sclk and lclk roots: the nets from the port to the first fan-out, as for the pclk trunk"
emit [format $net_format net driver cell x y rule vias load layers]
set tree_rows {}
foreach clock {sclk lclk} {
  foreach net [nets_from_port $clock] {
    emit [net_row $net]
  }
  set sinks [sinks_below [[$block findBTerm $clock] getNet]]
  if {![llength $sinks]} {
    fail "$clock reaches no sinks"
  }
  lappend tree_rows [format "%-6s %6d %5d %5d" $clock [llength [lsearch -all -index 1 $sinks flop]] \
    [llength [lsearch -all -index 1 $sinks sram]] [tcl::mathfunc::max {*}[lmap sink $sinks { lindex $sink 2 }]]]
}
emit ""
emit "sclk and lclk trees: sinks and depth from the port"
emit [format "%-6s %6s %5s %5s" clock flops srams depth]
emit [join $tree_rows \n]

# LOCAL GATES
# Gates outside the clock control unit, each with the branch or port above it, the feed buffer that
# drives it, its registers and SRAM pins, the cells between it and them, and its enable's source.
set local_rows {}
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
  if {![is_gate $inst] || [string match u_clock_control.* [$inst getName]]} continue
  set source [clock_source [input_net $inst]]
  set feed "-"
  set net [input_net $inst]
  while {![llength [$net getBTerms]]} {
    set driver [[$net getFirstOutput] getInst]
    if {[string match feed_* [$driver getName]]} {
      set feed [regsub {_[0-9]+$} [regsub {^feed_([a-z]+)_.*$} [$driver getName] {\1}] ""]
      break
    }
    if {[is_gate $driver] || ![is_repeater $driver]} break
    set net [input_net $driver]
  }
  set sinks [sinks_below [output_net $inst]]
  if {![llength $sinks]} {
    fail "[$inst getName] drives no sinks"
  }
  set enable [[$inst findITerm GATE] getNet]
  if {$enable eq "NULL" || [$enable getFirstOutput] eq "NULL"} {
    fail "the enable of [$inst getName] has no driver"
  }
  set enable_source [[$enable getFirstOutput] getInst]
  lassign [$inst getLocation] x y
  lassign [$enable_source getLocation] source_x source_y
  lappend local_rows [format "%-52s %-28s %-6s %9s %9s %5d %5d %5d  %-40s %7s" \
    [regsub {\.u_cell$} [$inst getName] ""] [regsub {\.u_cell$} [regsub {^u_clock_control\.} $source ""] ""] $feed \
    [um $x] [um $y] [llength [lsearch -all -index 1 $sinks flop]] [llength [lsearch -all -index 1 $sinks sram]] \
    [tcl::mathfunc::max {*}[lmap sink $sinks { lindex $sink 2 }]] [$enable_source getName] \
    [um [expr {abs($source_x - $x) + abs($source_y - $y)}]]]
}
if {[llength $local_rows]} {
  emit ""
  emit "Local gates: the gate or port above, the feed that drives it, location, registers and SRAM pins"
  emit "behind it with the cells on the way, and the source of its enable with its distance (um, Manhattan)"
  emit [format "%-52s %-28s %-6s %9s %9s %5s %5s %5s  %-40s %7s" gate above feed x y flops srams depth enable apart]
  emit [join $local_rows \n]
}

# REPORT
set out [open $::env(REPORT) w]
puts $out [join $out_lines \n]
close $out
puts [join $out_lines \n]

set insertion_target 3.5
set skew_target 0.6
set share_target 0.85
# One trunk buffer at the port, then the gates at the first branches (specification, Clocks and
# regional gating).
set gate_level 2
set free_gate u_clock_control.u_gate_free.u_cell

proc fail {message} {
  puts stderr "clock report: $message"
  if {[info exists ::env(REPORT)]} {
    set out [open $::env(REPORT) w]
    puts $out "Clock report could not be made: $message"
    puts $out "FAIL"
    close $out
  }
  exit 1
}

foreach name {DEF_FILE SPEF_FILE SDC REPORT SRAM_LEF SRAM_LIB PLATFORM_DIR PDK_ROOT} {
  if {![info exists ::env($name)]} {
    fail "$name is not set"
  }
}
foreach name {DEF_FILE SPEF_FILE SDC SRAM_LEF SRAM_LIB} {
  if {![file readable $::env($name)]} {
    fail "cannot read $::env($name)"
  }
}

# DESIGN AND PARASITICS
set corner sky130_fd_sc_hd__ss_100C_1v60
if {[catch {
  read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/$corner.lib
  read_liberty $::env(SRAM_LIB)
  read_lef $::env(PLATFORM_DIR)/lef/sky130_fd_sc_hd.tlef
  read_lef $::env(PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef
  read_lef $::env(SRAM_LEF)
  read_def $::env(DEF_FILE)
  set ::clock_tree_built 1
  read_sdc $::env(SDC)
  set_propagated_clock [all_clocks]
  read_spef $::env(SPEF_FILE)
} message]} {
  fail "reading the design: $message"
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# CLOCK NETWORK
# A clock runs through buffers and inverters (one input, one output) and through the regional
# gates, CLK to GCLK, down to the register and SRAM clock pins.
proc is_repeater {inst} {
  set master [$inst getMaster]
  if {[$master isBlock]} {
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

# An antenna diode that the router put on a clock net is no sink.
proc has_output {inst} {
  foreach mterm [[$inst getMaster] getMTerms] {
    if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "OUTPUT"} {
      return 1
    }
  }
  return 0
}

proc is_gate {inst} {
  return [expr {[[$inst getMaster] getName] eq "sky130_fd_sc_hd__sdlclkp_4"}]
}

# Returns {pin kind levels} for each sink below the net, kind being flop or sram, and levels the
# buffers passed on the way.
proc sinks_below {net {levels 0}} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    if {[is_repeater $inst] || ([is_gate $inst] && $pin eq "CLK")} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend sinks {*}[sinks_below [$output getNet] [expr {$levels + 1}]]
        }
      }
    } elseif {[[$inst getMaster] isBlock]} {
      lappend sinks [list "[$inst getName]/$pin" sram $levels]
    } elseif {![is_gate $inst] && [has_output $inst]} {
      lappend sinks [list "[$inst getName]/$pin" flop $levels]
    }
  }
  return $sinks
}

proc arrivals {sinks} {
  set times {}
  foreach sink $sinks {
    set pin [get_pins [lindex $sink 0]]
    if {$pin eq ""} {
      fail "no pin [lindex $sink 0] in the timing graph"
    }
    set time [get_property $pin arrival_max_rise]
    if {$time eq "" || ![string is double $time]} {
      fail "no arrival at [lindex $sink 0]"
    }
    lappend times $time
  }
  return [list [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
}

proc count_kind {sinks kind} {
  set count 0
  foreach sink $sinks {
    if {[lindex $sink 1] eq $kind} { incr count }
  }
  return $count
}

proc mark {ok} {
  return [expr {$ok ? "met" : "MISSED"}]
}

set failures {}

# REGIONAL GATES
set gate_rows {}
set place_rows {}
set gated_flops 0
set gates {}
foreach inst [$block getInsts] {
  if {[is_gate $inst] && [string match u_clock_control.*u_gate_* [$inst getName]]} {
    lappend gates [$inst getName]
  }
}
set gates [lsort -dictionary $gates]
if {![llength $gates]} {
  fail "no regional clock gate (u_clock_control.*u_gate_*) found"
}
if {[lsearch -exact $gates $free_gate] < 0} {
  fail "the always-enabled gate $free_gate is missing"
}
foreach name $gates {
  set gate [$block findInst $name]

  # Branch level: the cells from the pclk port to the gate, the gate included.
  set level 1
  set net [[$gate findITerm CLK] getNet]
  while {[llength [$net getBTerms]] == 0} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![is_repeater [$driver getInst]]} {
      fail "$name is not fed from a port through buffers"
    }
    incr level
    foreach iterm [[$driver getInst] getITerms] {
      if {[$iterm isInputSignal]} {
        set net [$iterm getNet]
      }
    }
  }
  set port [[lindex [$net getBTerms] 0] getName]
  if {$port ne "pclk"} {
    fail "$name is clocked from $port, not pclk"
  }

  set sinks [sinks_below [[$gate findITerm GCLK] getNet]]
  if {![llength $sinks]} {
    fail "$name drives no sinks"
  }
  lassign [arrivals $sinks] early late
  set depth [tcl::mathfunc::max {*}[lmap sink $sinks { lindex $sink 2 }]]
  set flops [count_kind $sinks flop]
  if {$name ne $free_gate} {
    incr gated_flops $flops
  }
  set skew [expr {$late - $early}]
  set ok [expr {$level == $gate_level && $late <= $insertion_target && $skew <= $skew_target}]
  if {$level != $gate_level} {
    lappend failures "$name at level $level"
  } elseif {!$ok} {
    lappend failures "$name branch"
  }
  lappend gate_rows [format "%-52s %5d %6d %6d %5d %8.3f %8.3f %8.3f  %s" $name $level $depth $flops \
    [count_kind $sinks sram] $early $late $skew [mark $ok]]

  # Where the gate stands and what drives its enable
  lassign [$gate getLocation] x y
  set enable [[$gate findITerm GATE] getNet]
  set source "none"
  if {$enable ne "NULL" && [$enable getFirstOutput] ne "NULL"} {
    set source [[[$enable getFirstOutput] getInst] getName]
  } elseif {$enable ne "NULL" && [llength [$enable getBTerms]]} {
    set source "port [[lindex [$enable getBTerms] 0] getName]"
  } elseif {$enable ne "NULL"} {
    set source "tie"
  }
  set clock_arrival [get_property [get_pins $name/CLK] arrival_max_rise]
  lappend place_rows [format "%-52s %9.2f %9.2f %8.3f  %s" $name [expr {$x / double($dbu)}] \
    [expr {$y / double($dbu)}] $clock_arrival $source]
}

# LOCAL GATES
# Gates outside the clock control unit, below a regional gate or on sclk, each by its group of
# registers or its SRAM clock pin. Level counts the cells from the clock port, the gate included.
set local_rows {}
set local_flops 0
set local_gates {}
foreach inst [$block getInsts] {
  if {[is_gate $inst] && ![string match u_clock_control.* [$inst getName]]} {
    lappend local_gates [$inst getName]
  }
}
foreach name [lsort -dictionary $local_gates] {
  set gate [$block findInst $name]
  set level 1
  set parent "-"
  set net [[$gate findITerm CLK] getNet]
  if {$net eq "NULL"} {
    fail "$name has no clock"
  }
  while {[llength [$net getBTerms]] == 0} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      fail "$name is not fed from a clock port"
    }
    set inst [$driver getInst]
    if {[is_gate $inst]} {
      if {$parent eq "-"} {
        set parent [regsub {\.u_cell$} [$inst getName] ""]
      }
      set input CLK
    } elseif {[is_repeater $inst]} {
      set input ""
    } else {
      fail "$name is fed through [$inst getName], neither a buffer nor a gate"
    }
    incr level
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && ($input eq "" || [[$iterm getMTerm] getName] eq $input)} {
        set net [$iterm getNet]
      }
    }
    if {$level > 64} {
      fail "$name: no clock port within 64 cells"
    }
  }
  set port [[lindex [$net getBTerms] 0] getName]
  set sinks [sinks_below [[$gate findITerm GCLK] getNet]]
  if {![llength $sinks]} {
    fail "$name drives no sinks"
  }
  lassign [arrivals $sinks] early late
  set depth [tcl::mathfunc::max {*}[lmap sink $sinks { lindex $sink 2 }]]
  set flops [count_kind $sinks flop]
  if {$port eq "pclk"} {
    incr local_flops $flops
  }
  set skew [expr {$late - $early}]
  set ok [expr {$late <= $insertion_target && $skew <= $skew_target}]
  if {!$ok} {
    lappend failures "$name branch"
  }
  set clock_arrival [get_property [get_pins $name/CLK] arrival_max_rise]
  lappend local_rows [format "%-52s %-5s %-28s %5d %5d %5d %4d %8.3f %8.3f %8.3f %8.3f  %s" \
    [regsub {\.u_cell$} $name ""] $port $parent $level $depth $flops [count_kind $sinks sram] $clock_arrival $early \
    $late $skew [mark $ok]]
}

# DOMAINS
set domain_rows {}
set pclk_flops 0
foreach clock {sclk pclk lclk} {
  set port [$block findBTerm $clock]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    fail "no clock port $clock"
  }
  set sinks [sinks_below [$port getNet]]
  if {![llength $sinks]} {
    fail "$clock reaches no sinks"
  }
  lassign [arrivals $sinks] early late
  set skew [expr {$late - $early}]
  set ok [expr {$late <= $insertion_target && $skew <= $skew_target}]
  if {!$ok} {
    lappend failures "$clock insertion or skew"
  }
  if {$clock eq "pclk"} {
    set pclk_flops [count_kind $sinks flop]
  }
  set depth [tcl::mathfunc::max {*}[lmap sink $sinks { lindex $sink 2 }]]
  lappend domain_rows [format "%-6s %6d %5d %5d %8.3f %8.3f %8.3f %8.3f %8.3f  %s" $clock \
    [count_kind $sinks flop] [count_kind $sinks sram] $depth $early $late $insertion_target $skew $skew_target [mark $ok]]
}

# TRUNK
# The repeaters from the pclk port down to the first gate, with the rule of each net they drive.
set trunk_rows {}
set net [[$block findBTerm pclk] getNet]
while 1 {
  set next ""
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [is_repeater [$iterm getInst]]} {
      set next [$iterm getInst]
    }
  }
  if {$next eq ""} break
  set output ""
  foreach iterm [$next getITerms] {
    if {[$iterm isOutputSignal]} {
      set output [$iterm getNet]
    }
  }
  set rule [expr {[$output getNonDefaultRule] eq "NULL" ? "default" : [[$output getNonDefaultRule] getName]}]
  lassign [$next getLocation] x y
  set loads [llength [$output getITerms]]
  lappend trunk_rows [format "%-24s %-28s %9.2f %9.2f %8.3f  %-12s %d" [$next getName] [[$next getMaster] getName] \
    [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] \
    [get_property [get_pins [$next getName]/X] arrival_max_rise] $rule [expr {$loads - 1}]]
  set net $output
}
if {![llength $trunk_rows]} {
  fail "no trunk buffer found below the pclk port"
}

# GATED SHARE
if {$pclk_flops == 0} {
  fail "no pclk flops found"
}
set share [expr {double($gated_flops) / $pclk_flops}]
set share_ok [expr {$share >= $share_target}]
if {!$share_ok} {
  lappend failures "gated share"
}

# REPORT
if {![llength $gate_rows] || ![llength $domain_rows]} {
  fail "a section of the report is empty"
}
set out [open $::env(REPORT) w]
puts $out "Clock report of conon_fex at $corner"
puts $out "Layout [file tail $::env(DEF_FILE)], parasitics [file tail $::env(SPEF_FILE)], constraints [file tail $::env(SDC)]"
puts $out "Times are late rising arrivals at the clock pins, in ns from the clock port, with the"
puts $out "constraints' derates. Skew is the spread of those arrivals. Level counts the cells from the"
puts $out "pclk port to the gate, the gate included, and depth the buffers below it."
puts $out ""
puts $out "Regional gates (targets: insertion $insertion_target ns, skew $skew_target ns)"
puts $out [format "%-52s %5s %6s %6s %5s %8s %8s %8s  %s" gate level depth flops srams min max skew result]
puts $out [join $gate_rows \n]
puts $out ""
puts $out "pclk trunk from the port: cell, location (um), output arrival (ns), rule and loads of the net it drives"
puts $out [format "%-24s %-28s %9s %9s %8s  %-12s %s" instance cell x y arrival rule loads]
puts $out [join $trunk_rows \n]
puts $out ""
puts $out "Gate locations (um from the die origin), clock arrival at the gate (ns) and enable source (required level $gate_level)"
puts $out [format "%-52s %9s %9s %8s  %s" gate x y clock enable]
puts $out [join $place_rows \n]
puts $out ""
if {[llength $local_rows]} {
  puts $out "Local gates below the regional gates and on sclk (targets as above; clock is the gate's own"
  puts $out "clock pin, min and max its sinks)"
  puts $out [format "%-52s %-5s %-28s %5s %5s %5s %4s %8s %8s %8s %8s  %s" gate port parent level depth flops srams \
    clock min max skew result]
  puts $out [join $local_rows \n]
  puts $out ""
}
puts $out "Domains, SRAM clock pins included"
puts $out [format "%-6s %6s %5s %5s %8s %8s %8s %8s %8s  %s" clock flops srams depth min max target skew target result]
puts $out [join $domain_rows \n]
puts $out ""
puts $out "Gated share of pclk flops"
puts $out [format "%d of %d pclk flops behind a regional gate other than %s: %.1f%% (target %.0f%%)  %s" \
  $gated_flops $pclk_flops $free_gate [expr {100 * $share}] [expr {100 * $share_target}] [mark $share_ok]]
if {[llength $local_rows]} {
  puts $out [format "%d of %d pclk flops behind a local gate: %.1f%%" $local_flops $pclk_flops \
    [expr {100.0 * $local_flops / $pclk_flops}]]
}
puts $out ""
if {[llength $failures]} {
  puts $out "FAIL: [join $failures {, }]"
} else {
  puts $out "PASS"
}
close $out

set out [open $::env(REPORT)]
puts [read $out]
close $out
exit [expr {[llength $failures] ? 1 : 0}]

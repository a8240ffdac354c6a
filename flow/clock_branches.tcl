# BRANCH SINKS
# A branch runs through buffers and inverters, the cells with one input and one output, down to
# the register and SRAM clock pins.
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

# A local gate stands below a regional gate, by a group of registers or an SRAM clock pin. It is
# any clock gate outside the clock control unit, and a branch runs on through its clock pin.
proc is_local_gate {iterm} {
  set inst [$iterm getInst]
  return [expr {[[$inst getMaster] getName] eq "sky130_fd_sc_hd__sdlclkp_4"
                && ![string match u_clock_control.* [$inst getName]]
                && [[$iterm getMTerm] getName] eq "CLK"}]
}

proc branch_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[is_repeater $inst] || [is_local_gate $iterm]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend sinks {*}[branch_sinks [$output getNet]]
        }
      }
    } else {
      lappend sinks "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
  return $sinks
}

proc branch_latest {pins} {
  return [tcl::mathfunc::max {*}[lmap pin $pins { get_property $pin arrival_max_rise }]]
}

# Regional gates and the sinks of each branch, by gate name.
proc regional_gates {block} {
  set gates {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "sky130_fd_sc_hd__sdlclkp_4"
        && [string match u_clock_control.*u_gate_* [$inst getName]]} {
      dict set gates [$inst getName] [get_pins [branch_sinks [[$inst findITerm GCLK] getNet]]]
    }
  }
  if {[dict size $gates] < 6} {
    utl::error FLW 951 "Found [dict size $gates] regional clock gates, expected at least six."
  }
  return $gates
}

# The latest sink of the regional branches. The ungated branch is left out: it reaches control
# flops all over the centre column and the derandomizer read clocks, and its long wires made its
# estimate before routing 0.2 to 0.4 ns later than the routed figure.
proc regional_latest {gates} {
  set latest 0
  dict for {name sinks} $gates {
    if {![string match *u_gate_free* $name]} {
      set latest [expr {max($latest, [branch_latest $sinks])}]
    }
  }
  return $latest
}

# Delay cells with rough delays at the slow corner, replaced by what each insertion measures.
set ::delay_cells {
  sky130_fd_sc_hd__clkdlybuf4s50_2 0.90
  sky130_fd_sc_hd__clkdlybuf4s25_2 0.55
  sky130_fd_sc_hd__clkdlybuf4s18_2 0.45
  sky130_fd_sc_hd__clkdlybuf4s15_2 0.35
  sky130_fd_sc_hd__clkbuf_2 0.20
  sky130_fd_sc_hd__clkbuf_1 0.15
}

# The longest delay cell that fits a shortfall, or none.
proc delay_cell {shortfall tolerance} {
  global delay_cells
  foreach {cell delay} [lsort -real -decreasing -stride 2 -index 1 $delay_cells] {
    if {$delay <= $shortfall + $tolerance / 2} {
      return $cell
    }
  }
  return ""
}

# A delay cell between a gate and its subtree. It stands beside the loads of the gate's net (the
# subtree's root), so that it drives a short wire and its delay stays close to the table's, and the
# gate drives the wire across.
proc insert_below_gate {block gate cell} {
  set dbu [$block getDbUnitsPerMicron]
  set net [[$gate findITerm GCLK] getNet]
  set x 0
  set y 0
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [[$iterm getInst] getLocation] load_x load_y
      set x [expr {$x + $load_x}]
      set y [expr {$y + $load_y}]
      incr loads
    }
  }
  if {!$loads} {
    utl::error FLW 955 "[$gate getName] drives no loads."
  }
  set inserted [insert_buffer -net [$net getName] -buffer_cell $cell \
    -location [list [expr {$x / $loads / double($dbu)}] [expr {$y / $loads / double($dbu) + 2.72}]] \
    -buffer_name pclk_balance -net_name pclk_balance]
  set_dont_touch $inserted
  return $inserted
}

# LOCAL GATES AND FEEDS
# The output net of a gate or buffer of the clock tree.
proc clock_output {inst} {
  foreach name {GCLK X Y} {
    set iterm [$inst findITerm $name]
    if {$iterm ne "NULL"} {
      return [$iterm getNet]
    }
  }
  utl::error FLW 956 "[$inst getName] has no clock output."
}

# The local gates that a net reaches through buffers and inverters.
proc gates_below {net} {
  set gates {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[is_local_gate $iterm]} {
      lappend gates [$inst getName]
    } elseif {[is_repeater $inst]} {
      lappend gates {*}[gates_below [clock_output $inst]]
    }
  }
  return $gates
}

# A delay cell right before the clock input of a local gate or feed buffer, beside it, so that it
# drives one short wire and its delay stays close to the table's. Placed among the driver's loads,
# a delay cell drove their spread and came out up to 1 ns later than the table.
proc insert_ahead {block driver cell} {
  set dbu [$block getDbUnitsPerMicron]
  set input [expr {[$driver findITerm CLK] ne "NULL" ? "CLK" : "A"}]
  lassign [$driver getLocation] x y
  # The feed buffers are held against the repair, and a held cell takes no buffer before it.
  set held [$driver isDoNotTouch]
  $driver setDoNotTouch 0
  set inserted [insert_buffer -load_pins [get_pins [$driver getName]/$input] -buffer_cell $cell \
    -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu) + 2.72}]] \
    -buffer_name local_balance -net_name local_balance]
  $driver setDoNotTouch $held
  set_dont_touch $inserted
  return $inserted
}

# Takes a delay cell out again and joins its loads to its input net.
proc remove_delay_cell {block inst} {
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm X] getNet]
  foreach iterm [$output getITerms] {
    set load [$iterm getInst]
    if {$load eq $inst} continue
    set held [$load isDoNotTouch]
    $load setDoNotTouch 0
    $iterm disconnect
    $iterm connect $input
    $load setDoNotTouch $held
  }
  $inst setDoNotTouch 0
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
}

# Where FEX_BALANCE_UNDO is set, a delay cell that puts its branch more than the margin past the
# target is taken out again, and its measured delay keeps it from being chosen there again. Left
# in, such a cell raised the latest sink that every other branch is padded to: a clkbuf_1 taken
# for 0.15 ns gave 0.26 ns below a regional gate.
proc undo_overshoot {block inst name arrival target margin} {
  if {![info exists ::env(FEX_BALANCE_UNDO)] || $::env(FEX_BALANCE_UNDO) ne "1"
      || $arrival <= $target + $margin} {
    return 0
  }
  utl::info FLW 947 [format "%s past the target by %.3f ns: %s taken out." $name [expr {$arrival - $target}] \
    [[$inst getMaster] getName]]
  remove_delay_cell $block $inst
  return 1
}

# Delay cells ahead of each driver of a group until its latest sink lies within the tolerance of the
# group's latest, or of the latest of the given other pins where that is later. Returns the number of
# cells inserted.
proc even_out {block names tolerance label {others {}}} {
  set sinks {}
  foreach name $names {
    dict set sinks $name [get_pins [branch_sinks [clock_output [$block findInst $name]]]]
  }
  estimate_parasitics -placement
  set target [expr {[llength $others] ? [branch_latest $others] : 0}]
  dict for {name pins} $sinks {
    set target [expr {max($target, [branch_latest $pins])}]
  }
  set inserted 0
  for {set round 1} {$round <= 10} {incr round} {
    set changes {}
    dict for {name pins} $sinks {
      set arrival [branch_latest $pins]
      set cell [delay_cell [expr {$target - $arrival}] $tolerance]
      if {$cell eq ""} continue
      set added [insert_ahead $block [$block findInst $name] $cell]
      lappend changes [list $cell $name $arrival [$block findInst [get_full_name $added]]]
      incr inserted
    }
    if {![llength $changes]} break
    estimate_parasitics -placement
    set undone 0
    foreach change $changes {
      lassign $change cell name before added
      set after [branch_latest [dict get $sinks $name]]
      dict set ::delay_cells $cell [expr {$after - $before}]
      if {[undo_overshoot $block $added $name $after $target [expr {$tolerance / 2}]]} {
        incr inserted -1
        incr undone
      }
    }
    if {$undone} {
      estimate_parasitics -placement
    }
  }
  utl::info FLW 958 [format "%s: %d drivers evened out to %.3f ns with %d delay cells." $label \
    [llength $names] $target $inserted]
  return $inserted
}

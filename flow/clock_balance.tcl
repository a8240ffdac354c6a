set block [ord::get_db_block]

set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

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

proc branch_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[is_repeater $inst]} {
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

# The middle of the earliest and latest late arrivals at the sinks.
proc branch_middle {pins} {
  set times [lmap pin $pins { get_property $pin arrival_max_rise }]
  return [expr {([tcl::mathfunc::min {*}$times] + [tcl::mathfunc::max {*}$times]) / 2}]
}

# REGIONAL GATES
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

# BRANCH BALANCE
# Each branch gets delay cells ahead of its gate, the longest that fits its shortfall, until the
# middles of all branches lie within FEX_BALANCE_TOLERANCE ns of the latest. Middles rather than
# ends are matched, because the branches with SRAM clock pins spread wider than the others.
# The delays start as rough figures for the slow corner and are replaced by what each insertion
# measured.
set delay_cells {
  sky130_fd_sc_hd__clkdlybuf4s50_2 0.90
  sky130_fd_sc_hd__clkdlybuf4s25_2 0.55
  sky130_fd_sc_hd__clkdlybuf4s18_2 0.45
  sky130_fd_sc_hd__clkdlybuf4s15_2 0.35
  sky130_fd_sc_hd__clkbuf_2 0.20
  sky130_fd_sc_hd__clkbuf_1 0.15
}
set tolerance $::env(FEX_BALANCE_TOLERANCE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set inserted 0
for {set round 1} {$round <= 10} {incr round} {
  set middles {}
  dict for {name sinks} $gates {
    dict set middles $name [branch_middle $sinks]
  }
  set target [tcl::mathfunc::max {*}[dict values $middles]]
  set changes {}
  dict for {name middle} $middles {
    set shortfall [expr {$target - $middle}]
    utl::info FLW 952 [format "Round %d: %s centred at %.3f ns, %.3f ns early" $round $name $middle $shortfall]
    if {$shortfall <= $tolerance} continue
    set chosen ""
    foreach {cell delay} [lsort -real -decreasing -stride 2 -index 1 $delay_cells] {
      if {$delay <= $shortfall + $tolerance / 2} {
        set chosen $cell
        break
      }
    }
    if {$chosen eq ""} continue
    set gate [$block findInst $name]
    set clock_pin [get_pins $name/CLK]
    set before [get_property $clock_pin arrival_max_rise]
    lassign [$gate getLocation] x y
    set dbu [$block getDbUnitsPerMicron]
    # The trunk nets are kept from repair, so the one that feeds the gate is freed for the insertion.
    set trunk_net [get_nets -of_objects $clock_pin]
    unset_dont_touch $trunk_net
    set cell [insert_buffer -load_pins [list $clock_pin] -buffer_cell $chosen \
      -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu) + 2.72}]] \
      -buffer_name pclk_balance -net_name pclk_balance]
    set_dont_touch $trunk_net
    lappend changes [list $chosen $clock_pin $before]
    set_dont_touch $cell
    incr inserted
  }
  if {![llength $changes]} break
  estimate_parasitics -placement
  foreach change $changes {
    lassign $change cell clock_pin before
    dict set delay_cells $cell [expr {[get_property $clock_pin arrival_max_rise] - $before}]
  }
}
utl::info FLW 953 "Inserted $inserted delay cells ahead of the regional gates."

# SCLK ROOT
# The far sclk sinks lie about 3.6 mm from the port, so the first two levels of its tree get the
# trunk's double width and spacing as well. Deeper levels keep the default rule.
set nets [list [[$block findBTerm sclk] getNet]]
for {set level 0} {$level < 2} {incr level} {
  set next {}
  foreach net $nets {
    assign_ndr -ndr clock_trunk -net [$net getName]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [is_repeater $inst]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend next [$output getNet]
          }
        }
      }
    }
  }
  set nets $next
}

# TIMING REPAIR
# The port budgets follow the tree, so the constraints are read again now that it stands.
set ::clock_tree_built 1
source $::env(FEX_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose

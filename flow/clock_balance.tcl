set block [ord::get_db_block]

set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

source [file join [file dirname [info script]] clock_branches.tcl]
set gates [regional_gates $block]

# LOCAL GATES AND FEEDS
# Where local gates hang from a regional gate or the sclk port beside other sinks, each kind has a
# feed buffer. The gates behind each feed are evened out first, ahead of their clock inputs, and
# then the feeds against each other. The tree builder built these nets without regard to the time
# behind the gates, since its own balancing through them had padded whole branches by up to 1 ns.
set tolerance $::env(FEX_BALANCE_TOLERANCE)
set_propagated_clock [all_clocks]
set feeds {}
foreach inst [$block getInsts] {
  if {[regexp {^feed_(gates|srams|sinks)_(.*)_[0-9]+$} [$inst getName] -> side stem]} {
    dict lappend feeds $stem [$inst getName]
  }
}
foreach stem [lsort [dict keys $feeds]] {
  set names [lsort [dict get $feeds $stem]]
  foreach name $names {
    set local_group [gates_below [clock_output [$block findInst $name]]]
    if {[llength $local_group] > 1} {
      even_out $block $local_group $tolerance "local gates behind $name"
    }
  }
  if {[llength $names] < 2} {
    utl::error FLW 959 "$stem has a single feed."
  }
  even_out $block $names $tolerance "feeds of $stem"
}

# BRANCH BALANCE
# Each regional branch gets delay cells between its gate and its subtree, the longest that fits
# its shortfall, until its latest sink lies within FEX_BALANCE_TOLERANCE ns of the latest regional
# branch before balancing. The gates thus stay on the trunk, and the balancing adds nothing to the
# insertion delay. The routed layout is trimmed once more from extracted wires (clock_trim.tcl).
set tolerance $::env(FEX_BALANCE_TOLERANCE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set target [regional_latest $gates]
utl::info FLW 954 [format "Regional branches balanced to %.3f ns." $target]

# Where FEX_BALANCE_FEEDS is set, a branch with feeds is brought up to the target ahead of each
# feed, where a delay cell drives one short wire, rather than below its gate, where it drives the
# feeds' spread and came out up to 0.45 ns longer than measured elsewhere.
if {[info exists ::env(FEX_BALANCE_FEEDS)] && $::env(FEX_BALANCE_FEEDS) eq "1"} {
  set latest_pins {}
  set latest_time 0
  dict for {name sinks} $gates {
    if {![string match *u_gate_free* $name] && [branch_latest $sinks] >= $latest_time} {
      set latest_time [branch_latest $sinks]
      set latest_pins $sinks
    }
  }
  foreach stem [lsort [dict keys $feeds]] {
    if {![string match u_clock_control_* $stem]} continue
    even_out $block [lsort [dict get $feeds $stem]] $tolerance "feeds of $stem to the regional target" \
      $latest_pins
  }
}

set inserted 0
for {set round 1} {$round <= 10} {incr round} {
  set changes {}
  dict for {name sinks} $gates {
    set arrival [branch_latest $sinks]
    set shortfall [expr {$target - $arrival}]
    utl::info FLW 952 [format "Round %d: %s latest at %.3f ns, %.3f ns early" $round $name $arrival $shortfall]
    set cell [delay_cell $shortfall $tolerance]
    if {$cell eq ""} continue
    set added [insert_below_gate $block [$block findInst $name] $cell]
    lappend changes [list $cell $name $arrival [$block findInst [get_full_name $added]]]
    incr inserted
  }
  if {![llength $changes]} break
  estimate_parasitics -placement
  set undone 0
  foreach change $changes {
    lassign $change cell name before added
    set after [branch_latest [dict get $gates $name]]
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
utl::info FLW 953 "Inserted $inserted delay cells below the regional gates."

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

# PORT BUFFERS
# The repair can take out the only buffer between a port and its logic, which sign-off wants kept.
# Where FEX_KEEP_PORT_BUFFERS is set, the buffers on the signal ports' nets are held from here on.
if {[info exists ::env(FEX_KEEP_PORT_BUFFERS)] && $::env(FEX_KEEP_PORT_BUFFERS)} {
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
  set port_buffers {}
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getName] in $clock_ports || $net eq "NULL" || [$bterm getSigType] ne "SIGNAL"} continue
    foreach iterm [$net getITerms] {
      if {[is_repeater [$iterm getInst]]} {
        lappend port_buffers [[$iterm getInst] getName]
      }
    }
  }
  set_dont_touch [get_cells $port_buffers]
  utl::info FLW 955 "Held [llength $port_buffers] port buffers through the repair."
}
repair_timing_helper
detailed_placement
check_placement -verbose

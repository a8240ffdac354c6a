foreach name {ODB_FILE OUT_FILE SPEF_FILE SDC CELL_LIB SRAM_LIB RCX_RULES FEX_BALANCE_TOLERANCE} {
  if {![info exists ::env($name)]} {
    utl::error FLW 960 "$name is not set."
  }
}
read_liberty $::env(CELL_LIB)
read_liberty $::env(SRAM_LIB)
read_db $::env(ODB_FILE)
set block [ord::get_db_block]
source [file join [file dirname [info script]] clock_branches.tcl]

# EXTRACTED ARRIVALS
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# The extracted wires reach the timer through a SPEF file.
proc extract {} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(SPEF_FILE)
  read_spef $::env(SPEF_FILE)
}
extract
set gates [regional_gates $block]
set tolerance $::env(FEX_BALANCE_TOLERANCE)
# On extracted wires the ungated branch is timed as well as the rest, so every branch is aimed
# at the latest of all seven. Where the ungated branch is latest it already sets the insertion
# delay, and aiming the regional branches at it bounds the skew between them.
set target [tcl::mathfunc::max {*}[lmap sinks [dict values $gates] { branch_latest $sinks }]]
utl::info FLW 961 [format "Routed branches end by %.3f ns." $target]

# TRIM
# The balance before routing works from estimated wires and leaves branches up to 0.5 ns apart.
# Each branch that ends early gets delay cells below its gate, measured on the extracted wires of
# the rest, which stay as they are: only the nets beside the gates change.
source [file join [file dirname [info script]] routing_layers.tcl]
set touched {}
set added {}
set started 0
for {set round 1} {$round <= 3} {incr round} {
  set changes {}
  dict for {name sinks} $gates {
    set arrival [branch_latest $sinks]
    set shortfall [expr {$target - $arrival}]
    utl::info FLW 962 [format "Round %d: %s latest at %.3f ns, %.3f ns early" $round $name $arrival $shortfall]
    set cell [delay_cell $shortfall $tolerance]
    if {$cell eq ""} continue
    if {!$started} {
      remove_fillers
      global_route -start_incremental
      set started 1
    }
    set gate [$block findInst $name]
    lappend touched [[[$gate findITerm GCLK] getNet] getName]
    set inserted [$block findInst [get_full_name [insert_below_gate $block $gate $cell]]]
    lappend added $inserted
    lappend touched [[[$inserted findITerm X] getNet] getName]
    lappend changes [list $cell $name $arrival $inserted]
    utl::info FLW 963 "$cell below $name"
  }
  if {![llength $changes]} break
  foreach change $changes {
    lassign $change cell name before inserted
    set after [branch_latest [dict get $gates $name]]
    dict set ::delay_cells $cell [expr {$after - $before}]
    # Routing the new cell's net adds up to 0.07 ns more, so no cell may end past the target.
    if {[undo_overshoot $block $inserted $name $after $target 0.0]} {
      set added [lsearch -all -inline -exact -not $added $inserted]
    }
  }
}

if {$started} {
  # Only the new cells may move.
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $added $inst] < 0} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }

  foreach name $touched {
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental
  detailed_route -droute_end_iter 64 -verbose 0
  filler_placement {sky130_fd_sc_hd__fill_1 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_8}
  global_connect
  check_placement -verbose

  extract
  dict for {name sinks} $gates {
    utl::info FLW 964 [format "%s latest at %.3f ns after the trim" $name [branch_latest $sinks]]
  }
}
write_db $::env(OUT_FILE)

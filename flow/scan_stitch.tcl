set block [ord::get_db_block]
set db [ord::get_db]

# CLOCK DOMAINS
# A flop's domain is the clock port behind its clock pin, through the regional gates and any
# buffer or inverter in between.
proc clock_port {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set input [expr {[[$inst getMaster] getName] eq "sky130_fd_sc_hd__sdlclkp_4" ? "CLK" : "A"}]
    set iterm [$inst findITerm $input]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      return ""
    }
    set net [$iterm getNet]
  }
  return ""
}

set flops {sclk {} pclk {} lclk {}}
# Spare flops stay out of the chains until a fix puts them to use.
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] eq "NULL" || [string match spare_* [$inst getName]]} continue
  set clock [$inst findITerm CLK]
  set port [expr {$clock eq "NULL" || [$clock getNet] eq "NULL" ? "" : [clock_port [$clock getNet]]}]
  if {![dict exists $flops $port]} {
    utl::error FLW 931 "[$inst getName] has no clock port behind its clock pin."
  }
  lassign [$inst getLocation] x y
  dict lappend flops $port [list $inst $x $y]
}

# ORDER BY LOCATION
# Each chain takes an even share of its domain's flops, cut by x, and runs through them in
# bands of 60 um, up one band and down the next.
proc serpentine {flops} {
  set band [expr {round(60.0 * [[ord::get_db_block] getDbUnitsPerMicron])}]
  set keyed {}
  foreach flop $flops {
    lassign $flop inst x y
    set column [expr {$x / $band}]
    lappend keyed [list $column [expr {$column % 2 ? -$y : $y}] $inst]
  }
  return [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $entry 2 }]
}

proc split_chains {flops count} {
  set sorted [lsort -integer -index 1 $flops]
  set size [expr {([llength $sorted] + $count - 1) / $count}]
  set chains {}
  for {set first 0} {$first < [llength $sorted]} {incr first $size} {
    lappend chains [serpentine [lrange $sorted $first [expr {$first + $size - 1}]]]
  }
  return $chains
}

# A chain must not end on a synchronizer's first stage, whose output may be metastable when
# the chain is unloaded, so such a flop changes place with the nearest plain one before it.
proc safe_end {chain} {
  for {set index [expr {[llength $chain] - 1}]} {$index >= 0} {incr index -1} {
    if {![string match *stage1* [[lindex $chain $index] getName]]} break
  }
  set last [expr {[llength $chain] - 1}]
  if {$index < $last} {
    set plain [lindex $chain $index]
    set chain [lreplace $chain $index $index]
    lappend chain $plain
  }
  return $chain
}

set chains [list {*}[split_chains [dict get $flops sclk] 1] {*}[split_chains [dict get $flops lclk] 1] \
  {*}[split_chains [dict get $flops pclk] 6]]
if {[llength $chains] != 8} {
  utl::error FLW 932 "Made [llength $chains] scan chains, expected eight."
}

# STITCH
proc output_net {inst} {
  set q [$inst findITerm Q]
  if {[$q getNet] eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_q"]
    $q connect $net
  }
  return [$q getNet]
}

# Removes a cell whose outputs drive nothing any more, and so on back along its inputs.
proc remove_unloaded {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [llength [[$iterm getNet] getITerms]] > 1} {
      return
    }
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [llength [[$iterm getNet] getBTerms]] > 0} {
      return
    }
  }
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend inputs [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  foreach net $inputs {
    set driver [$net getFirstOutput]
    if {$driver ne "NULL"} {
      remove_unloaded [$driver getInst]
    }
  }
}

set buffer_master [$db findMaster sky130_fd_sc_hd__buf_2]
set tie_drivers {}
for {set index 0} {$index < 8} {incr index} {
  set chain [safe_end [lindex $chains $index]]
  set in_port [$block findBTerm "scan_in\[$index\]"]
  set previous [$in_port getNet]

  # Port buffering ran before the chains existed, when the scan inputs drove nothing, so where
  # FEX_SCAN_IN_BUFFERS is set each one gets its buffer here, beside its pin.
  if {[info exists ::env(FEX_SCAN_IN_BUFFERS)] && $::env(FEX_SCAN_IN_BUFFERS)} {
    set buffer [odb::dbInst_create $block $buffer_master "scan_in_buffer_$index"]
    set buffered [odb::dbNet_create $block "scan_in_$index"]
    [$buffer findITerm A] connect $previous
    [$buffer findITerm X] connect $buffered
    set pin [$in_port getBBox]
    $buffer setLocation [$pin xMin] [expr {max([$pin yMin], [[$block getCoreArea] yMin])}]
    $buffer setPlacementStatus PLACED
    set previous $buffered
  }
  foreach flop $chain {
    set scan_input [$flop findITerm SCD]
    set tie_net [$scan_input getNet]
    if {$tie_net ne "NULL" && [$tie_net getFirstOutput] ne "NULL"} {
      dict set tie_drivers [[[$tie_net getFirstOutput] getInst] getName] 1
    }
    $scan_input disconnect
    $scan_input connect $previous
    set previous [output_net $flop]
  }

  # The port was tied low in the RTL: its driver goes, and a buffer drives it from the last flop.
  set out_port [$block findBTerm "scan_out\[$index\]"]
  set out_net [$out_port getNet]
  if {[llength [$out_net getBTerms]] > 1} {
    set out_net [odb::dbNet_create $block "scan_out_$index"]
    $out_port connect $out_net
  }
  foreach iterm [$out_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
      $iterm disconnect
      remove_unloaded $driver
    }
  }
  set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$index"]
  [$buffer findITerm A] connect $previous
  [$buffer findITerm X] connect $out_net
  $buffer setLocation {*}[[lindex $chain end] getLocation]
  $buffer setPlacementStatus PLACED
  utl::info FLW 933 "Scan chain $index: [llength $chain] flops, last [[lindex $chain end] getName]"
}

# The tie-low cell of the unstitched scan inputs, and any buffers that placement put after it,
# no longer drive anything.
foreach name [dict keys $tie_drivers] {
  set inst [$block findInst $name]
  if {$inst ne "NULL"} {
    remove_unloaded $inst
  }
}
foreach net [$block getNets] {
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0 && ![$net isSpecial]} {
    odb::dbNet_destroy $net
  }
}

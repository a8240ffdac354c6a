foreach name {FEX_HOME START_ODB OUT_ODB SDC SLOW_LIB FAST_LIB SRAM_LIB RCX_RULES STITCH_LOG ECO_STITCH_LOG REPORT_DIR} {
  if {![info exists ::env($name)]} {
    utl::error FLW 970 "$name is not set."
  }
}

# INPUTS
define_corners slow fast
read_liberty -corner slow $::env(SLOW_LIB)
read_liberty -corner slow $::env(SRAM_LIB)
read_liberty -corner fast $::env(FAST_LIB)
read_liberty -corner fast $::env(SRAM_LIB)
read_db $::env(START_ODB)
set db [ord::get_db]
set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
file mkdir $::env(REPORT_DIR)

# Routing changes are tracked from here on, for the incremental global route.
source $::env(FEX_HOME)/flow/routing_layers.tcl
global_route -start_incremental

set start_cells [dict create]
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] [concat [$inst getLocation] [$inst getOrient]]
}

# No start cell may move. Fillers are refilled and not counted.
proc moved_start_cells {stage} {
  set moved {}
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {![dict exists $::start_cells $name] || [[$inst getMaster] getType] eq "CORE_SPACER"} continue
    if {[dict get $::start_cells $name] ne [concat [$inst getLocation] [$inst getOrient]]} {
      lappend moved $name
    }
  }
  utl::info FLW 983 "[llength $moved] start cells moved after $stage[expr {[llength $moved] ? ", first [lindex $moved 0]" : ""}]."
  return [llength $moved]
}

# REGISTERS BY NAME
# Registers keep their RTL names from synthesis, with the cell kind appended and brackets escaped.
set registers [dict create]
foreach inst [$block getInsts] {
  set name [string map {\\ ""} [$inst getName]]
  if {[regexp {^(.*)\$_[A-Z0-9]+_[A-Z0-9]*_?$} $name -> register]} {
    dict set registers $register $inst
  }
}

proc register {name} {
  if {![dict exists $::registers $name]} {
    utl::error FLW 971 "No register $name in the start database."
  }
  return [dict get $::registers $name]
}

proc register_q {name} {
  return [[[register $name] findITerm Q] getNet]
}

# NEW CELLS AND NETS
set eco_cells {}
set eco_nets {}
set touched_nets [dict create]

proc add_net {name} {
  set net [odb::dbNet_create $::block $name]
  lappend ::eco_nets $net
  return $net
}

proc add_cell {name master pins} {
  set inst [odb::dbInst_create $::block [$::db findMaster sky130_fd_sc_hd__$master] $name]
  if {$inst eq "NULL"} {
    utl::error FLW 972 "Could not create $name."
  }
  foreach {pin net} $pins {
    [$inst findITerm $pin] connect $net
    dict set ::touched_nets [$net getName] 1
  }
  lappend ::eco_cells $inst
  return $inst
}

# Each gate drives a new net of its own name. Netlist readers want cell and net names apart.
proc gate {name master inputs {output X}} {
  set net [add_net eco1_$name]
  add_cell eco1_${name}_gate $master [concat $inputs [list $output $net]]
  return $net
}

# SIGNALS
for {set bit 0} {$bit < 8} {incr bit} {
  set address($bit) [register_q "u_config.popped_address\[$bit\]"]
}
set popped_valid [register_q u_config.popped_valid]
set popped_write [register_q u_config.popped_write]
set window_start [register_q u_derandomizer.window_start]
set commit_slot [register_q u_packer.commit_slot]
set result_slot [register_q u_packer.result_slot]
set emit_slot [register_q u_packer.emit_slot]
set trailer_state [register_q "u_packer.state\[2\]"]

# COEFFICIENT WRITES
# THRESHOLD (0x04), pedestals and energy weights with shape norms (0x10 to 0x2F), time weights and
# pulse shapes (0x30 to 0x4F) other than entry 7 of each gain.
set high_zero [gate high_zero nor2_1 [list A $address(7) B $address(6)] Y]
set group_step [gate group_step xor2_1 [list A $address(5) B $address(4)]]
set table_address [gate table_address and2_1 [list A $high_zero B $group_step]]
set group_middle [gate group_middle xor2_1 [list A $address(6) B $address(5)]]
set group_same [gate group_same xnor2_1 [list A $address(5) B $address(4)] Y]
set entry_used [gate entry_used nand3_1 [list A $address(2) B $address(1) C $address(0)] Y]
set weight_address [gate weight_address and4b_1 [list A_N $address(7) B $group_middle C $group_same D $entry_used]]
set low_zero [gate low_zero nor4_1 [list A $address(5) B $address(4) C $address(3) D $address(1)] Y]
set threshold_address [gate threshold_address and4b_1 [list A_N $address(0) B $high_zero C $low_zero D $address(2)]]
set coefficient_address [gate coefficient_address or3_1 [list A $table_address B $weight_address C $threshold_address]]
set coefficient_write [gate coefficient_write and3_1 [list A $popped_valid B $popped_write C $coefficient_address]]

# LAST RESULT
# Channel 7 is the last result of a window.
set engine_results {}
foreach engine {u_engine_0 u_engine_1 g_engine_2.u_engine_2} index {0 1 2} {
  lappend engine_results [gate last_result_$index and4_1 [list \
    A [register_q $engine.valid_out] \
    B [register_q "$engine.channel_out\[0\]"] \
    C [register_q "$engine.channel_out\[1\]"] \
    D [register_q "$engine.channel_out\[2\]"]]]
}
set last_result [gate last_result or3_1 [list A [lindex $engine_results 0] B [lindex $engine_results 1] C [lindex $engine_results 2]]]

# SLOT FLAGS
# Slot s counts writes from its window_start up to, but not including, the cycle of its last result.
set reset [[[register u_packer.commit_slot] findITerm RESET_B] getNet]
set new_flops {}
for {set slot 0} {$slot < 2} {incr slot} {
  set open($slot) [add_net [format {u_packer.slot_open\[%d\]} $slot]]
  set written($slot) [add_net [format {u_packer.slot_written\[%d\]} $slot]]
}
set start_low(0) [gate start_low_0 or2b_1 [list A $commit_slot B_N $window_start]]
set start_low(1) [gate start_low_1 nand2_1 [list A $commit_slot B $window_start] Y]
set close_low(0) [gate close_low_0 or2b_1 [list A $result_slot B_N $last_result]]
set close_low(1) [gate close_low_1 nand2_1 [list A $result_slot B $last_result] Y]
for {set slot 0} {$slot < 2} {incr slot} {
  set staying [gate staying_$slot nand2_1 [list A $open($slot) B $close_low($slot)] Y]
  set counting [gate counting_$slot nand2_1 [list A $start_low($slot) B $staying] Y]
  set written_next [gate written_next_$slot a22o_1 [list A1 $written($slot) A2 $start_low($slot) \
    B1 $counting B2 $coefficient_write]]
  lappend new_flops [add_cell [format {u_packer.slot_open\[%d\]$_DFF_PP0_} $slot] sdfrtp_1 \
    [list D $counting RESET_B $reset Q $open($slot)]]
  lappend new_flops [add_cell [format {u_packer.slot_written\[%d\]$_DFF_PP0_} $slot] sdfrtp_1 \
    [list D $written_next RESET_B $reset Q $written($slot)]]
}

# TRAILER BIT
# Bit 24 of the word into the fragment FIFO was 0 in the trailer state (state 4 and the unused
# 5 to 7), so the flag is ORed in where state[2] is 1. The new gate goes ahead of the buffer or
# inverter that drives the sixteen storage flops of bit 24.
set storage_d [[[register "u_fragment_fifo.storage\[0\]\[24\]"] findITerm D] getNet]
set storage_driver [[$storage_d getFirstOutput] getInst]
set driver_master [[$storage_driver getMaster] getName]
set driver_input [$storage_driver findITerm A]
if {$driver_input eq "NULL" || ![regexp {^sky130_fd_sc_hd__(buf|inv)_} $driver_master -> driver_kind]} {
  utl::error FLW 973 "Bit 24 of the fragment FIFO is driven by $driver_master, not a buffer or inverter."
}
set word_bit [$driver_input getNet]
dict set touched_nets [$word_bit getName] 1
$driver_input disconnect
set emit_written [gate emit_written mux2_1 [list A0 $written(0) A1 $written(1) S $emit_slot]]
if {$driver_kind eq "buf"} {
  set flagged_bit [gate trailer_bit a21o_1 [list A1 $trailer_state A2 $emit_written B1 $word_bit]]
} else {
  set flagged_bit [gate trailer_bit a21boi_1 [list A1 $trailer_state A2 $emit_written B1_N $word_bit] Y]
}
$driver_input connect $flagged_bit

global_connect
utl::info FLW 974 "[llength $eco_cells] cells and [llength $eco_nets] nets added."

# PLACEMENT TARGETS
# Each new cell goes to the mean of what it joins: the drivers of its inputs and the loads of its
# output among the start cells, and the other new cells, refined a few times.
proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set eco_set [dict create]
foreach inst $eco_cells {
  dict set eco_set [$inst getName] 1
}
foreach inst $eco_cells {
  set fixed {}
  set movable {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [[$iterm getMTerm] getName] eq "RESET_B"} continue
    foreach other [$net getITerms] {
      if {[$other getInst] eq $inst} continue
      if {[$iterm isOutputSignal] == [$other isOutputSignal]} continue
      set neighbour [$other getInst]
      if {[dict exists $eco_set [$neighbour getName]]} {
        lappend movable $neighbour
      } else {
        lappend fixed [centre $neighbour]
      }
    }
  }
  dict set anchors $inst [list $fixed $movable]
  set xs [lmap point $fixed { lindex $point 0 }]
  set ys [lmap point $fixed { lindex $point 1 }]
  if {[llength $fixed]} {
    set target($inst) [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
  }
}
# The flag flops belong with the packer's slot registers, and the gates between settle round them.
set home_points [lmap name {u_packer.commit_slot u_packer.result_slot u_packer.emit_slot \
  "u_packer.slot_valid\[0\]" "u_packer.slot_valid\[1\]"} { centre [register $name] }]
set home [list \
  [expr {[tcl::mathop::+ {*}[lmap point $home_points { lindex $point 0 }]] / [llength $home_points]}] \
  [expr {[tcl::mathop::+ {*}[lmap point $home_points { lindex $point 1 }]] / [llength $home_points]}]]
foreach flop $new_flops {
  set target($flop) $home
}
for {set round 0} {$round < 20} {incr round} {
  foreach inst $eco_cells {
    if {[lsearch -exact $new_flops $inst] >= 0} continue
    lassign [dict get $anchors $inst] fixed movable
    set points $fixed
    foreach neighbour $movable {
      if {[info exists target($neighbour)]} {
        lappend points $target($neighbour)
      }
    }
    if {![llength $points]} continue
    set target($inst) [list \
      [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 0 }]] / [llength $points]}] \
      [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 1 }]] / [llength $points]}]]
  }
}

# FREE SITES
# Fillers mark the free sites. Each row keeps its free spans, and a new cell takes the span
# nearest to its target that holds it, so no start cell moves. The fillers under it are taken
# out, and what is left of their sites is filled again after routing.
set rows [dict create]
foreach row [$block getRows] {
  set origin [$row getOrigin]
  dict set rows [lindex $origin 1] $row
}
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set row_ys [lsort -integer [dict keys $rows]]

set filler_cells [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "CORE_SPACER"} continue
  set box [$inst getBBox]
  dict lappend filler_cells [$box yMin] [list [$box xMin] [$box xMax] $inst]
}
set free_spans [dict create]
dict for {y cells} $filler_cells {
  set spans {}
  foreach cell [lsort -integer -index 0 $cells] {
    lassign $cell x0 x1
    if {[llength $spans] && [lindex $spans end 1] == $x0} {
      lset spans end 1 $x1
    } else {
      lappend spans [list $x0 $x1]
    }
  }
  dict set free_spans $y $spans
}

set removed_fillers 0
proc place_in_free_sites {inst x y} {
  set width [[$inst getMaster] getWidth]
  set best ""
  foreach row_y $::row_ys {
    set dy [expr {abs($row_y + $::row_height / 2 - $y)}]
    if {$best ne "" && $dy >= $best_cost} continue
    if {![dict exists $::free_spans $row_y]} continue
    foreach span [dict get $::free_spans $row_y] {
      lassign $span x0 x1
      if {$x1 - $x0 < $width} continue
      set left [expr {min(max($x - $width / 2, $x0), $x1 - $width)}]
      set left [expr {$x0 + (($left - $x0) / $::site_width) * $::site_width}]
      set cost [expr {abs($left + $width / 2 - $x) + $dy}]
      if {$best eq "" || $cost < $best_cost} {
        set best [list $row_y $left]
        set best_cost $cost
      }
    }
  }
  if {$best eq ""} {
    utl::error FLW 975 "No free sites for [$inst getName]."
  }
  lassign $best row_y left
  set right [expr {$left + $width}]
  set spans {}
  foreach span [dict get $::free_spans $row_y] {
    lassign $span x0 x1
    if {$x1 <= $left || $x0 >= $right} {
      lappend spans $span
      continue
    }
    if {$x0 < $left} {
      lappend spans [list $x0 $left]
    }
    if {$x1 > $right} {
      lappend spans [list $right $x1]
    }
  }
  dict set ::free_spans $row_y $spans
  set kept {}
  foreach cell [dict get $::filler_cells $row_y] {
    lassign $cell x0 x1 filler
    if {$x1 > $left && $x0 < $right} {
      odb::dbInst_destroy $filler
      incr ::removed_fillers
    } else {
      lappend kept $cell
    }
  }
  dict set ::filler_cells $row_y $kept
  $inst setOrient [[dict get $::rows $row_y] getOrient]
  $inst setLocation $left $row_y
  $inst setPlacementStatus PLACED
  return [expr {$best_cost / 1000.0}]
}

# Repair may resize a new cell, so its sites go back to the free spans before it is placed again.
proc release_sites {inst} {
  set box [$inst getBBox]
  set row_y [$box yMin]
  set spans [lsort -integer -index 0 [concat [dict get $::free_spans $row_y] [list [list [$box xMin] [$box xMax]]]]]
  set merged {}
  foreach span $spans {
    if {[llength $merged] && [lindex $merged end 1] >= [lindex $span 0]} {
      lset merged end 1 [expr {max([lindex $merged end 1], [lindex $span 1])}]
    } else {
      lappend merged $span
    }
  }
  dict set ::free_spans $row_y $merged
}

# The legalizer then only checks the new cells, with every start cell held in place.
proc lock_start_cells {} {
  set ::locked {}
  foreach inst [$::block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $::start_cells [$inst getName]]} {
      $inst setPlacementStatus LOCKED
      lappend ::locked $inst
    }
  }
}

proc unlock_start_cells {} {
  foreach inst $::locked {
    $inst setPlacementStatus PLACED
  }
  set ::locked {}
}

proc legalize_new_cells {} {
  lock_start_cells
  detailed_placement
  unlock_start_cells
}

# NEAREST COPIES
# A signal that is buffered on its way is taken from the copy nearest to the new cell.
proc buffered_copies {net {depth 0}} {
  set copies [list $net]
  if {$depth >= 4} {
    return $copies
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set master [[[$iterm getInst] getMaster] getName]
    if {![regexp {^sky130_fd_sc_hd__(buf|clkbuf)_} $master]} continue
    set next [[[$iterm getInst] findITerm X] getNet]
    if {$next ne "NULL"} {
      lappend copies {*}[buffered_copies $next [expr {$depth + 1}]]
    }
  }
  return $copies
}

set retapped 0
foreach inst $eco_cells {
  lassign $target($inst) x y
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isInputSignal] || $net eq "NULL" || [lsearch -exact $eco_nets $net] >= 0} continue
    if {[$net getSigType] ne "SIGNAL"} continue
    set best $net
    set best_distance ""
    foreach copy [buffered_copies $net] {
      lassign [centre [[$copy getFirstOutput] getInst]] cx cy
      set distance [expr {abs($cx - $x) + abs($cy - $y)}]
      if {$best_distance eq "" || $distance < $best_distance} {
        set best $copy
        set best_distance $distance
      }
    }
    if {$best ne $net} {
      $iterm disconnect
      $iterm connect $best
      dict set touched_nets [$best getName] 1
      incr retapped
    }
  }
}
utl::info FLW 980 "$retapped inputs taken from a nearer buffered copy."

# TAP BUFFERS
# A start net whose new loads lie far from its own pins gets a buffer beside its nearest pin, and
# the buffer drives the new loads. The start net then gains only a short stub, so its slew and
# timing stay as released, and the repair below works on new nets alone.
set taps [dict create]
foreach inst $eco_cells {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isInputSignal] || $net eq "NULL" || [lsearch -exact $eco_nets $net] >= 0} continue
    if {[$net getSigType] ne "SIGNAL"} continue
    dict lappend taps [$net getName] $iterm
  }
}
set tap_count 0
dict for {name loads} $taps {
  set net [$block findNet $name]
  set xs [lmap iterm $loads { lindex $target([$iterm getInst]) 0 }]
  set ys [lmap iterm $loads { lindex $target([$iterm getInst]) 1 }]
  set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
  set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
  set nearest ""
  foreach iterm [$net getITerms] {
    if {[lsearch -exact $loads $iterm] >= 0} continue
    lassign [centre [$iterm getInst]] px py
    set distance [expr {abs($px - $x) + abs($py - $y)}]
    if {$nearest eq "" || $distance < $nearest_distance} {
      set nearest [list $px $py]
      set nearest_distance $distance
    }
  }
  if {$nearest_distance < 30000} continue
  set tap_net [add_net eco1_tap_$tap_count]
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $tap_net
  }
  set tap [add_cell eco1_tap_${tap_count}_gate buf_2 [list A $net X $tap_net]]
  set target($tap) $nearest
  incr tap_count
}
utl::info FLW 985 "$tap_count start nets tapped through a buffer beside their nearest pin."

foreach inst $eco_cells {
  lassign $target($inst) x y
  set moved [place_in_free_sites $inst $x $y]
  if {$moved > 20} {
    utl::warn FLW 981 [format "%s placed %.1f um from its target." [$inst getName] $moved]
  }
}
utl::info FLW 982 "$removed_fillers fillers taken out under the new cells."
legalize_new_cells
moved_start_cells "the first legalization"

# CLOCK
# Each new flop joins the packer branch's leaf net that passes nearest, judged by the net's
# buffer and sinks, so the leaf gains a short stub. The gates, the trunk and the balance cells
# stay as they are.
set leaf_nets [dict create]
dict for {name inst} $registers {
  if {![string match u_packer.* $name]} continue
  set clock [$inst findITerm CLK]
  if {$clock eq "NULL"} continue
  set net [$clock getNet]
  if {![dict exists $leaf_nets [$net getName]]} {
    dict set leaf_nets [$net getName] [lmap iterm [$net getITerms] { centre [$iterm getInst] }]
  }
}
foreach flop $new_flops {
  lassign [centre $flop] x y
  set best ""
  dict for {name points} $leaf_nets {
    foreach point $points {
      set distance [expr {abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $name
        set best_distance $distance
      }
    }
  }
  [$flop findITerm CLK] connect [$block findNet $best]
  dict set touched_nets $best 1
  utl::info FLW 976 [format "%s on %s, %.0f um from its nearest pin" [$flop getName] $best [expr {$best_distance / 1000.0}]]
}

# SCAN
# The new flops go into the pclk chain at the packer scan flop nearest to them, in order of
# distance, so the chain stays in one clock domain and no lockup is needed.
# The chain may pass through buffers, inverter pairs or a lockup latch on its way to the next SCD.
proc pass_output {inst} {
  if {![regexp {^sky130_fd_sc_hd__(buf|clkbuf|inv|clkinv|dlygate|dlymetal|clkdlybuf|dlx)} [[$inst getMaster] getName]]} {
    return ""
  }
  foreach pin {X Y Q} {
    set iterm [$inst findITerm $pin]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return ""
}

proc scan_successor {net {depth 0}} {
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "SCD"} {
      return [list iterm $iterm]
    }
  }
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
      return [list bterm $bterm]
    }
  }
  if {$depth >= 12} {
    return ""
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] ni {A D}} continue
    set next [pass_output [$iterm getInst]]
    if {$next ne "" && [scan_successor $next [expr {$depth + 1}]] ne ""} {
      return [list iterm $iterm]
    }
  }
  return ""
}

lassign {0 0} sum_x sum_y
foreach flop $new_flops {
  lassign [centre $flop] x y
  set sum_x [expr {$sum_x + $x}]
  set sum_y [expr {$sum_y + $y}]
}
set middle [list [expr {$sum_x / 4}] [expr {$sum_y / 4}]]
set previous ""
dict for {name inst} $registers {
  if {![string match u_packer.* $name] || [$inst findITerm SCD] eq "NULL"} continue
  set q [[$inst findITerm Q] getNet]
  if {[scan_successor $q] eq ""} continue
  lassign [centre $inst] x y
  set distance [expr {abs($x - [lindex $middle 0]) + abs($y - [lindex $middle 1])}]
  if {$previous eq "" || $distance < $previous_distance} {
    set previous $inst
    set previous_distance $distance
  }
}
set previous_q [[$previous findITerm Q] getNet]
lassign [scan_successor $previous_q] kind link
set scan_enable [[$previous findITerm SCE] getNet]

# Walk the chain from here to its output, to learn which chain it is.
set net $previous_q
set chain ""
for {set step 0} {$step < 20000 && $chain eq ""} {incr step} {
  lassign [scan_successor $net] next_kind next
  if {$next_kind eq "bterm"} {
    regexp {scan_out\[([0-9]+)\]} [$next getName] -> chain
  } elseif {$next_kind eq "iterm"} {
    set inst [$next getInst]
    set net [expr {[[$next getMTerm] getName] eq "SCD" ? [[$inst findITerm Q] getNet] : [pass_output $inst]}]
  } else {
    break
  }
}
if {$chain eq ""} {
  utl::error FLW 977 "The chain after [$previous getName] does not reach a scan output."
}

set order {}
set remaining $new_flops
set from [centre $previous]
while {[llength $remaining]} {
  set best ""
  foreach flop $remaining {
    lassign [centre $flop] x y
    set distance [expr {abs($x - [lindex $from 0]) + abs($y - [lindex $from 1])}]
    if {$best eq "" || $distance < $best_distance} {
      set best $flop
      set best_distance $distance
    }
  }
  lappend order $best
  set remaining [lsearch -all -inline -not -exact $remaining $best]
  set from [centre $best]
}

if {$kind eq "iterm"} {
  $link disconnect
} else {
  utl::error FLW 978 "[$previous getName] ends its chain; the new flops are not stitched at a chain end."
}
set feed $previous_q
foreach flop $order {
  [$flop findITerm SCD] connect $feed
  [$flop findITerm SCE] connect $scan_enable
  dict set touched_nets [$feed getName] 1
  set feed [[$flop findITerm Q] getNet]
}
$link connect $feed
dict set touched_nets [$scan_enable getName] 1
utl::info FLW 979 "Scan chain $chain takes the new flops after [$previous getName]."

set log_in [open $::env(STITCH_LOG)]
set log_out [open $::env(ECO_STITCH_LOG) w]
foreach line [split [read $log_in] "\n"] {
  if {[regexp {Scan chain ([0-9]+): ([0-9]+) flops} $line -> number length]} {
    if {$number == $chain} {
      incr length [llength $new_flops]
    }
    puts $log_out "Scan chain $number: $length flops"
  }
}
close $log_in
close $log_out

# TIMING REPAIR
# Only the ECO's cells and nets may change: everything else, the start nets that gained a pin
# included, is held by dont_touch.
global_connect
foreach inst [$block getInsts] {
  if {[dict exists $start_cells [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}
foreach net [$block getNets] {
  if {[lsearch -exact $eco_nets $net] < 0} {
    $net setDoNotTouch 1
  }
}
# The repair legalizes its buffers as it goes, so the start cells are locked for it too.
lock_start_cells
# The margins cover the difference between estimated and extracted wires, which took a new net
# 18 ps over the slew limit in the first sign-off run.
estimate_parasitics -placement
repair_design -slew_margin 20 -cap_margin 20
moved_start_cells "repair_design"
repair_timing -setup -hold -hold_margin 0.1
moved_start_cells "repair_timing"
unlock_start_cells
foreach inst [$block getInsts] {
  $inst setDoNotTouch 0
}
foreach net [$block getNets] {
  $net setDoNotTouch 0
}
set repaired {}
foreach inst [$block getInsts] {
  if {![dict exists $start_cells [$inst getName]]} {
    lappend repaired $inst
    if {[lsearch -exact $eco_cells $inst] >= 0} {
      release_sites $inst
    }
  }
}
foreach inst $repaired {
  lassign [centre $inst] x y
  place_in_free_sites $inst $x $y
}
legalize_new_cells
moved_start_cells "the second legalization"

# ROUTING
set new_cells {}
foreach inst [$block getInsts] {
  if {![dict exists $start_cells [$inst getName]]} {
    lappend new_cells $inst
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
        dict set touched_nets [$net getName] 1
      }
    }
  }
}
foreach name [dict keys $touched_nets] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
moved_start_cells "global_route"
detailed_route -droute_end_iter 64 -verbose 0 -output_drc $::env(REPORT_DIR)/eco_route_drc.rpt
if {[check_antennas -report_file $::env(REPORT_DIR)/eco_antennas.log]} {
  repair_antennas -ratio_margin 30
  detailed_route -droute_end_iter 64 -verbose 0 -output_drc $::env(REPORT_DIR)/eco_route_drc.rpt
  check_antennas -report_file $::env(REPORT_DIR)/eco_antennas.log
}

moved_start_cells "detailed_route"

# FILL
filler_placement {sky130_fd_sc_hd__fill_1 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_8}
global_connect
check_placement -verbose

# SUMMARY
set added 0
foreach inst [$block getInsts] {
  if {![dict exists $start_cells [$inst getName]] && [[$inst getMaster] getType] ne "CORE_SPACER"} {
    incr added
  }
}
set summary [open $::env(REPORT_DIR)/eco_summary.txt w]
puts $summary "cells added, fill aside: $added"
puts $summary "logic cells written by the ECO: [llength $eco_cells]"
puts $summary "fillers taken out: $removed_fillers"
puts $summary "nets whose wires were redone: [llength [dict keys $touched_nets]]"
puts $summary "scan chain $chain, after [$previous getName]"
close $summary

# TIMING OF THE CHANGE
# Extracted wires at both corners; the sign-off run times the whole block.
extract_parasitics -ext_model_file $::env(RCX_RULES)
set eco_pins {}
foreach inst $new_cells {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend eco_pins [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == output"]
    }
  }
}
set report [open $::env(REPORT_DIR)/eco_timing.rpt w]
puts $report "Paths through the ECO's cells, extracted wires (max rules), both corners"
close $report
report_checks -through [lsort -unique $eco_pins] -path_delay max -group_path_count 5 -format end >> $::env(REPORT_DIR)/eco_timing.rpt
report_checks -through [lsort -unique $eco_pins] -path_delay min -group_path_count 5 -format end >> $::env(REPORT_DIR)/eco_timing.rpt
report_checks -through [lsort -unique $eco_pins] -path_delay max -fields {slew cap fanout} >> $::env(REPORT_DIR)/eco_timing.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $::env(REPORT_DIR)/eco_timing.rpt

if {[moved_start_cells "the fill"]} {
  utl::error FLW 984 "Start cells moved."
}
write_db $::env(OUT_ODB)

foreach name {FEX_HOME START_ODB OUT_ODB SDC SLOW_LIB FAST_LIB SRAM_LIB RCX_RULES STITCH_LOG ECO_STITCH_LOG REPORT_DIR ECO_ROUTE_TCL} {
  if {![info exists ::env($name)]} {
    utl::error FLW 950 "$name is not set."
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
set dbu [$block getDbUnitsPerMicron]
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
file mkdir $::env(REPORT_DIR)

# Routing changes are tracked from here on, for the incremental global route.
source $::env(FEX_HOME)/flow/routing_layers.tcl
global_route -start_incremental

# BASE LAYERS
# Every cell, fill included, keeps its master, place and orientation, and none is added or removed.
set start_cells [dict create]
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] [concat [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

proc base_changes {stage} {
  set changed {}
  set seen 0
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {![dict exists $::start_cells $name]} {
      lappend changed "$name added"
      continue
    }
    incr seen
    if {[dict get $::start_cells $name] ne [concat [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
      lappend changed "$name changed"
    }
  }
  if {$seen != [dict size $::start_cells]} {
    lappend changed "[expr {[dict size $::start_cells] - $seen}] cells removed"
  }
  utl::info FLW 951 "[llength $changed] base-layer changes after $stage[expr {[llength $changed] ? ", first [lindex $changed 0]" : ""}]."
  return [llength $changed]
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
    utl::error FLW 952 "No register $name in the start database."
  }
  return [dict get $::registers $name]
}

proc register_q {name} {
  return [[[register $name] findITerm Q] getNet]
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# FREE SPARES
# A spare is free while its inputs sit on a tie net of its cluster and its outputs are open.
proc tie_net {net} {
  if {$net eq "NULL"} {
    return 0
  }
  set driver [$net getFirstOutput]
  return [expr {$driver ne "NULL" && [string match spare_*_tie_* [[$driver getInst] getName]]}]
}

set free_spares [dict create]
foreach inst [$block getInsts] {
  if {![string match spare_* [$inst getName]] || [string match spare_*_tie_* [$inst getName]]} continue
  set free 1
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} continue
    if {[$iterm isOutputSignal] ? [$iterm getNet] ne "NULL" : ![tie_net [$iterm getNet]]} {
      set free 0
    }
  }
  if {$free} {
    dict lappend free_spares [string map {sky130_fd_sc_hd__ ""} [[$inst getMaster] getName]] $inst
  }
}
dict for {kind insts} $free_spares {
  utl::info FLW 953 "[llength $insts] free spares of $kind."
}

# NEW NETS
set eco_nets {}
set used_spares {}
set touched_nets [dict create]

proc add_net {name} {
  set net [odb::dbNet_create $::block $name]
  if {$net eq "NULL"} {
    utl::error FLW 954 "Could not create the net $name."
  }
  lappend ::eco_nets $net
  return $net
}

# The nearest free spare of the given kinds to a point is lifted off its tie net.
proc nearest_spare {kinds point} {
  set best ""
  foreach kind $kinds {
    if {![dict exists $::free_spares $kind]} continue
    foreach inst [dict get $::free_spares $kind] {
      set cost [distance [centre $inst] $point]
      if {$best eq "" || $cost < [lindex $best 1]} {
        set best [list $inst $cost $kind]
      }
    }
  }
  return $best
}

proc take_spare {kinds point} {
  set best [nearest_spare $kinds $point]
  if {$best eq ""} {
    utl::error FLW 955 "No free spare of $kinds is left."
  }
  lassign $best best cost kind
  dict set ::free_spares $kind [lsearch -all -inline -not -exact [dict get $::free_spares $kind] $best]
  $best setDoNotTouch 0
  foreach iterm [$best getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
      $net setDoNotTouch 0
      dict set ::touched_nets [$net getName] 1
      $iterm disconnect
    }
  }
  lappend ::used_spares $best
  return $best
}

proc wire {inst pins} {
  foreach {pin net} $pins {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
      utl::error FLW 956 "[$inst getName] has no pin $pin."
    }
    $iterm connect $net
    dict set ::touched_nets [$net getName] 1
  }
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

# The flag flops' outputs carry the registers' RTL names.
for {set slot 0} {$slot < 2} {incr slot} {
  set open($slot) [add_net [format {u_packer.slot_open\[%d\]} $slot]]
  set written($slot) [add_net [format {u_packer.slot_written\[%d\]} $slot]]
}

# Bit 24 of the word into the fragment FIFO was 0 in the trailer state (state 4 and the unused 5 to
# 7), so the flag is ORed in where state[2] is 1. The flagged bit takes over every load of the net
# that feeds the sixteen storage flops of bit 24, which must reach nothing else, through buffers
# at most.
set storage_d [[[register "u_fragment_fifo.storage\[0\]\[24\]"] findITerm D] getNet]
proc storage_tree {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set name [string map {\\ ""} [$inst getName]]
    if {[[$iterm getMTerm] getName] eq "D" && [string match {u_fragment_fifo.storage\[*\]\[24\]$*} $name]} continue
    if {[regexp {^sky130_fd_sc_hd__(buf|clkbuf)_} [[$inst getMaster] getName]]} {
      if {[storage_tree [[$inst findITerm X] getNet]]} continue
    }
    return 0
  }
  return 1
}
if {![storage_tree $storage_d]} {
  utl::error FLW 957 "The net into bit 24 of the fragment FIFO reaches more than the storage flops."
}
set word_bit $storage_d
set word_loads [lmap iterm [$storage_d getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]

# THE CHANGE AS SPARE GATES
# Each entry: name, kind, input pins with their sources, output pin. A source is a start net or
# the output of an earlier entry. The kinds are those of the spare clusters.
set gates {}
proc gate {name kind inputs output} {
  lappend ::gates [list $name $kind $inputs $output]
}

# Coefficient writes: THRESHOLD (0x04), pedestals and energy weights with shape norms (0x10 to
# 0x2F), time weights and pulse shapes (0x30 to 0x4F) other than entry 7 of each gain.
gate high_zero nor2_1 [list A $address(7) B $address(6)] Y
gate group_step xor2_1 [list A $address(5) B $address(4)] X
gate table_low nand2_1 {A high_zero B group_step} Y
gate group_middle xor2_1 [list A $address(6) B $address(5)] X
gate group_middle_low inv_1 {A group_middle} Y
gate entry_pair_low nand2_1 [list A $address(2) B $address(1)] Y
gate address0_low inv_1 [list A $address(0)] Y
gate entry_all nor2_1 {A entry_pair_low B address0_low} Y
gate weight_high nor2_1 [list A $address(7) B group_middle_low] Y
gate weight_low nor2_1 {A group_step B entry_all} Y
gate weight_address_low nand2_1 {A weight_high B weight_low} Y
gate low_pair_high nor2_1 [list A $address(5) B $address(4)] Y
gate low_pair_low nor2_1 [list A $address(3) B $address(1)] Y
gate low_zero_low nand2_1 {A low_pair_high B low_pair_low} Y
gate threshold_entry_low nand2_1 [list A $address(2) B address0_low] Y
gate threshold_term nor2_1 {A low_zero_low B threshold_entry_low} Y
gate table_or_weight nand2_1 {A table_low B weight_address_low} Y
gate coefficient_address_low a21oi_1 {A1 threshold_term A2 high_zero B1 table_or_weight} Y
gate request_low nand2_1 [list A $popped_valid B $popped_write] Y
gate coefficient_write nor2_1 {A request_low B coefficient_address_low} Y

# Last result: channel 7 leaves one of the engines.
foreach engine {u_engine_0 u_engine_1 g_engine_2.u_engine_2} index {0 1 2} {
  gate valid_low_$index nand2_1 [list A [register_q $engine.valid_out] B [register_q "$engine.channel_out\[0\]"]] Y
  gate channel_low_$index nand2_1 [list A [register_q "$engine.channel_out\[1\]"] B [register_q "$engine.channel_out\[2\]"]] Y
  gate last_result_$index nor2_1 [list A valid_low_$index B channel_low_$index] Y
}
gate last_pair_low nor2_1 {A last_result_0 B last_result_1} Y
gate last_result_2_low inv_1 {A last_result_2} Y
gate last_result nand2_1 {A last_pair_low B last_result_2_low} Y

# Slot flags: slot s counts writes from its window_start up to, but not including, the cycle of
# its last result.
gate commit_slot_low inv_1 [list A $commit_slot] Y
gate start_low_0 nand2_1 [list A commit_slot_low B $window_start] Y
gate start_low_1 nand2_1 [list A $commit_slot B $window_start] Y
gate result_slot_low inv_1 [list A $result_slot] Y
gate close_low_0 nand2_1 {A result_slot_low B last_result} Y
gate close_low_1 nand2_1 [list A $result_slot B last_result] Y
for {set slot 0} {$slot < 2} {incr slot} {
  gate staying_$slot nand2_1 [list A $open($slot) B close_low_$slot] Y
  gate counting_$slot nand2_1 [list A start_low_$slot B staying_$slot] Y
  gate held_low_$slot nand2_1 [list A $written($slot) B start_low_$slot] Y
  gate write_low_$slot nand2_1 [list A counting_$slot B coefficient_write] Y
  gate written_next_$slot nand2_1 [list A held_low_$slot B write_low_$slot] Y
}

# Trailer bit
gate emit_written mux2_1 [list A0 $written(0) A1 $written(1) S $emit_slot] X
gate trailer_low a21oi_1 [list A1 $trailer_state A2 emit_written B1 $word_bit] Y
gate trailer_bit inv_1 {A trailer_low} Y

# Output nets of the gates
set gate_net [dict create]
foreach entry $gates {
  dict set gate_net [lindex $entry 0] [add_net eco1_[lindex $entry 0]]
}
proc source_net {source} {
  if {[dict exists $::gate_net $source]} {
    return [dict get $::gate_net $source]
  }
  return $source
}

# TARGETS
# Each gate's target is the mean of what it joins: the drivers of its start nets, the loads that
# its output reaches in the start design, and the targets of the gates it joins, refined a few
# times. The flag flops belong with the packer's slot registers.
set home_points [lmap name {u_packer.commit_slot u_packer.result_slot u_packer.emit_slot \
  "u_packer.slot_valid\[0\]" "u_packer.slot_valid\[1\]"} { centre [register $name] }]
set home [list \
  [expr {[tcl::mathop::+ {*}[lmap point $home_points { lindex $point 0 }]] / [llength $home_points]}] \
  [expr {[tcl::mathop::+ {*}[lmap point $home_points { lindex $point 1 }]] / [llength $home_points]}]]

foreach entry $gates {
  lassign $entry name kind inputs output
  set fixed {}
  set joined {}
  foreach {pin source} $inputs {
    if {[dict exists $gate_net $source]} {
      lappend joined $source
    } elseif {[lsearch -exact [concat [array get open] [array get written]] $source] >= 0} {
      lappend fixed $home
    } else {
      lappend fixed [centre [[$source getFirstOutput] getInst]]
    }
  }
  dict set anchors $name [list $fixed $joined]
}
foreach entry $gates {
  lassign $entry name kind inputs output
  foreach {pin source} $inputs {
    if {[dict exists $gate_net $source]} {
      lassign [dict get $anchors $source] fixed joined
      dict set anchors $source [list $fixed [concat $joined [list $name]]]
    }
  }
}
# The flagged trailer bit drives the storage tree, and the written flags feed the flops at home.
dict set anchors trailer_bit [list [concat [lindex [dict get $anchors trailer_bit] 0] \
  [lmap iterm $word_loads { centre [$iterm getInst] }]] [lindex [dict get $anchors trailer_bit] 1]]
foreach name {counting_0 counting_1 written_next_0 written_next_1} {
  dict set anchors $name [list [concat [lindex [dict get $anchors $name] 0] [list $home]] [lindex [dict get $anchors $name] 1]]
}
foreach entry $gates {
  set target([lindex $entry 0]) $home
}
for {set round 0} {$round < 30} {incr round} {
  foreach entry $gates {
    set name [lindex $entry 0]
    lassign [dict get $anchors $name] fixed joined
    set points [concat $fixed [lmap other $joined { set target($other) }]]
    set target($name) [list \
      [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 0 }]] / [llength $points]}] \
      [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 1 }]] / [llength $points]}]]
  }
}

# SPARES FOR THE GATES
# The gates take their spares in the order of their distance from home, nearest first, so the
# packer's logic gets the packer's clusters.
set order [lsort -integer -index 1 [lmap entry $gates { list $entry [distance $target([lindex $entry 0]) $home] }]]
set gate_spare [dict create]
foreach item $order {
  lassign [lindex $item 0] name kind inputs output
  set inst [take_spare $kind $target($name)]
  dict set gate_spare $name $inst
  set pins [list $output [dict get $gate_net $name]]
  foreach {pin source} $inputs {
    lappend pins $pin [source_net $source]
  }
  wire $inst $pins
  utl::info FLW 958 [format "%s: %s, %.0f um from its target" $name [$inst getName] \
    [expr {[distance [centre $inst] $target($name)] / double($dbu)}]]
}
foreach iterm $word_loads {
  $iterm disconnect
  $iterm connect [dict get $gate_net trailer_bit]
}
dict set touched_nets [$word_bit getName] 1

# FLAG FLOPS
set reset [[[register u_packer.commit_slot] findITerm RESET_B] getNet]
set new_flops {}
for {set slot 0} {$slot < 2} {incr slot} {
  foreach {flag data} [list open [dict get $gate_net counting_$slot] written [dict get $gate_net written_next_$slot]] {
    set flop [take_spare sdfrtp_1 $home]
    wire $flop [list D $data RESET_B $reset Q [set ${flag}($slot)]]
    lappend new_flops $flop
    utl::info FLW 959 [format "u_packer.slot_%s\[%d\]: %s" $flag $slot [$flop getName]]
  }
}

# CLOCK
# Each flag flop joins the packer branch's leaf net that passes nearest. The gates, the trunk and
# the balance cells stay as they are.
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
  set point [centre $flop]
  set best ""
  dict for {name points} $leaf_nets {
    foreach other $points {
      if {$best eq "" || [distance $other $point] < $best_distance} {
        set best $name
        set best_distance [distance $other $point]
      }
    }
  }
  wire $flop [list CLK [$block findNet $best]]
  utl::info FLW 960 [format "%s on %s, %.0f um from its nearest pin" [$flop getName] $best [expr {$best_distance / double($dbu)}]]
}

# SCAN
# The flag flops go into the pclk chain at the packer scan flop nearest to them, in order of
# distance, so the chain stays in one clock domain. The chain may pass through buffers,
# inverter pairs or a lockup latch on its way to the next SCD.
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
  if {$depth >= 6} {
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
set middle [list [expr {$sum_x / [llength $new_flops]}] [expr {$sum_y / [llength $new_flops]}]]
set previous ""
dict for {name inst} $registers {
  if {![string match u_packer.* $name] || [$inst findITerm SCD] eq "NULL"} continue
  set q [[$inst findITerm Q] getNet]
  if {[scan_successor $q] eq ""} continue
  set cost [distance [centre $inst] $middle]
  if {$previous eq "" || $cost < $previous_distance} {
    set previous $inst
    set previous_distance $cost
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
if {$chain eq "" || $kind ne "iterm"} {
  utl::error FLW 961 "The chain after [$previous getName] does not reach a scan output through a cell."
}

set order {}
set remaining $new_flops
set from [centre $previous]
while {[llength $remaining]} {
  set best ""
  foreach flop $remaining {
    if {$best eq "" || [distance [centre $flop] $from] < $best_distance} {
      set best $flop
      set best_distance [distance [centre $flop] $from]
    }
  }
  lappend order $best
  set remaining [lsearch -all -inline -not -exact $remaining $best]
  set from [centre $best]
}
$link disconnect
set feed $previous_q
foreach flop $order {
  wire $flop [list SCD $feed SCE $scan_enable]
  set feed [[$flop findITerm Q] getNet]
}
$link connect $feed
dict set touched_nets [$feed getName] 1
utl::info FLW 962 "Scan chain $chain takes the flag flops after [$previous getName]."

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

# NEAREST COPIES
# A signal that is buffered on its way is taken from the copy nearest to the spare that reads it.
proc buffered_copies {net {depth 0}} {
  set copies [list $net]
  if {$depth >= 4} {
    return $copies
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    if {![regexp {^sky130_fd_sc_hd__(buf|clkbuf)_} [[[$iterm getInst] getMaster] getName]]} continue
    set next [[[$iterm getInst] findITerm X] getNet]
    if {$next ne "NULL"} {
      lappend copies {*}[buffered_copies $next [expr {$depth + 1}]]
    }
  }
  return $copies
}

set eco_cells [dict values $gate_spare]
set retapped 0
foreach inst $eco_cells {
  set point [centre $inst]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isInputSignal] || $net eq "NULL" || [lsearch -exact $eco_nets $net] >= 0} continue
    if {[$net getSigType] ne "SIGNAL"} continue
    set best $net
    set best_distance ""
    foreach copy [buffered_copies $net] {
      set cost [distance [centre [[$copy getFirstOutput] getInst]] $point]
      if {$best_distance eq "" || $cost < $best_distance} {
        set best $copy
        set best_distance $cost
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
utl::info FLW 967 "$retapped inputs taken from a nearer buffered copy."

# REPEATERS
# No cell may be added, so long nets are driven through spare buffers. A new net longer than a
# gate drives well gets the spare buffer nearest its driver. A start net whose new loads lie far
# from it gets the spare buffer nearest its nearest pin as a tap, where one lies within 80 um of
# that pin or within three quarters of the distance to the loads, so the start net gains a
# shorter stub.
proc pins_of {net} {
  set points {}
  foreach iterm [$net getITerms] {
    lappend points [list $iterm [centre [$iterm getInst]]]
  }
  return $points
}

proc span {points} {
  set xs [lmap point $points { lindex $point 0 }]
  set ys [lmap point $points { lindex $point 1 }]
  return [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) + ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])}]
}

proc mean_point {points} {
  return [list [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 0 }]] / [llength $points]}] \
    [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 1 }]] / [llength $points]}]]
}

# Drives the given loads of a net from the nearest free spare buffer to the point.
proc repeat {net loads kinds point name} {
  set buffer [take_spare $kinds $point]
  set out [add_net eco1_$name]
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $out
  }
  wire $buffer [list A $net X $out]
  return $buffer
}

set repeaters 0
foreach net $eco_nets {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || [regexp {__(buf|dlygate)} [[[$driver getInst] getMaster] getName]]} continue
  set points [lmap pin [pins_of $net] { lindex $pin 1 }]
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  # A spare gate also takes a buffer where it would drive eight loads or more: the inverter that
  # drove the sixteen storage flops of bit 24 alone gave them 0.82 ns of slew against 0.75.
  if {[llength $points] < 2 || [span $points] < 200 * $dbu && [llength $loads] < 8} continue
  set kinds {buf_2 buf_8}
  if {([span $points] > 400 * $dbu || [llength $loads] >= 8)
      && [nearest_spare buf_8 [centre [$driver getInst]]] ne ""} {
    set kinds buf_8
  }
  repeat $net $loads $kinds [centre [$driver getInst]] repeat_$repeaters
  incr repeaters
}
utl::info FLW 964 "$repeaters long new nets driven through a spare buffer."

set taps 0
set start_nets [dict create]
foreach inst [concat $eco_cells $new_flops] {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isInputSignal] || $net eq "NULL" || [lsearch -exact $eco_nets $net] >= 0} continue
    if {[$net getSigType] ne "SIGNAL" || [[$iterm getMTerm] getName] in {CLK RESET_B SCE SCD}} continue
    dict lappend start_nets [$net getName] $iterm
  }
}
set far_nets {}
dict for {name loads} $start_nets {
  set net [$block findNet $name]
  set load_point [mean_point [lmap iterm $loads { centre [$iterm getInst] }]]
  # A register's output is weak, so its tap stands by the register itself.
  set driver [$net getFirstOutput]
  set nearest ""
  foreach pin [pins_of $net] {
    lassign $pin iterm point
    if {[lsearch -exact $loads $iterm] >= 0} continue
    if {$driver ne "NULL" && [[[$driver getInst] getMaster] isSequential] && $iterm ne $driver} continue
    if {$nearest eq "" || [distance $point $load_point] < $nearest_distance} {
      set nearest $point
      set nearest_distance [distance $point $load_point]
    }
  }
  if {$nearest_distance >= 100 * $dbu} {
    lappend far_nets [list $name $loads $nearest $nearest_distance]
  }
}
# The farthest loads choose first. A tap must cut the stub by a quarter at least.
foreach item [lsort -integer -decreasing -index 3 $far_nets] {
  lassign $item name loads nearest nearest_distance
  set net [$block findNet $name]
  set buffer [nearest_spare {buf_2 buf_8} $nearest]
  if {$buffer eq "" || [lindex $buffer 1] > max(80 * $dbu, $nearest_distance * 3 / 4)} {
    utl::info FLW 968 [format "%s takes its new loads %.0f um away without a tap." $name \
      [expr {$nearest_distance / double($dbu)}]]
    continue
  }
  repeat $net $loads [lindex $buffer 2] $nearest tap_$taps
  incr taps
}
utl::info FLW 963 "$taps start nets tapped through a spare buffer."
global_connect

# HOLD
# Paths into the flag flops and the FIFO's bit 24 are timed at the fast corner on estimated
# wires; an end short of 0.05 ns gets the spare delay cell nearest to it.
estimate_parasitics -placement
set hold_fixed 0
set hold_ends {}
foreach flop $new_flops {
  lappend hold_ends [$flop getName]/D [$flop getName]/SCD
}
dict for {name inst} $registers {
  if {[string match {u_fragment_fifo.storage\[*\]\[24\]} $name]} {
    lappend hold_ends "[$inst getName]/D"
  }
}
foreach pin_name $hold_ends {
  set pin [get_pins $pin_name]
  set slack [get_property $pin slack_min]
  if {$slack eq "" || $slack eq "INF" || $slack >= 0.05} continue
  set iterm [$block findITerm $pin_name]
  set net [$iterm getNet]
  repeat $net [list $iterm] dlygate4sd3_1 [centre [$iterm getInst]] hold_$hold_fixed
  utl::info FLW 965 [format "%s had %.3f ns of hold slack; a spare delay cell now drives it." $pin_name $slack]
  incr hold_fixed
}
global_connect

# ROUTING
# Only the nets whose pins changed lose their wires: the new nets, the start nets that gained a
# load, the clock leaf, the scan links and the tie nets that gave up a spare.
foreach name [dict keys $touched_nets] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
base_changes "global_route"
# The router's own antenna cure adds cells, so its detailed routing comes from the tool include
# without it, and the spare diodes below take its place.
source $::env(ECO_ROUTE_TCL)
eco_detailed_route -droute_end_iter 64 -verbose 0 -output_drc $::env(REPORT_DIR)/eco_route_drc.rpt

# ANTENNAS
# A new or rerouted net that breaks the antenna rule takes the spare diode nearest its sink.
set diodes 0
for {set round 0} {$round < 3} {incr round} {
  set broken {}
  foreach name [dict keys $touched_nets] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && [check_antennas -net $name]} {
      lappend broken $net
    }
  }
  if {![llength $broken]} break
  global_route -start_incremental
  foreach net $broken {
    set sink ""
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        set sink [centre [$iterm getInst]]
        break
      }
    }
    set diode [take_spare diode_2 $sink]
    wire $diode [list DIODE $net]
    odb::dbWire_destroy [$net getWire]
    incr diodes
  }
  global_route -end_incremental
  eco_detailed_route -droute_end_iter 64 -verbose 0 -output_drc $::env(REPORT_DIR)/eco_route_drc.rpt
}
check_antennas -report_file $::env(REPORT_DIR)/eco_antennas.log
global_connect
check_placement -verbose

# SUMMARY
set summary [open $::env(REPORT_DIR)/eco_summary.txt w]
puts $summary "spare cells used: [llength $used_spares]"
set kinds [dict create]
foreach inst $used_spares {
  dict incr kinds [string map {sky130_fd_sc_hd__ ""} [[$inst getMaster] getName]]
}
dict for {kind count} $kinds {
  puts $summary "  $kind: $count"
}
puts $summary "taps: $taps, repeaters: $repeaters, hold delay cells: $hold_fixed, antenna diodes: $diodes"
puts $summary "nets added: [llength $eco_nets]"
puts $summary "nets whose wires were redone: [llength [dict keys $touched_nets]]"
puts $summary "scan chain $chain, after [$previous getName]"
close $summary
# Each used spare, what it stands for and the farthest pin it joins, clock, reset and scan
# enable aside.
set used_file [open $::env(REPORT_DIR)/eco_spares.txt w]
set role [dict create]
dict for {name inst} $gate_spare {
  dict set role [$inst getName] $name
}
foreach inst $used_spares {
  set farthest 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [[$iterm getMTerm] getName] in {CLK RESET_B SCE}} continue
    foreach other [$net getITerms] {
      set farthest [expr {max($farthest, [distance [centre $inst] [centre [$other getInst]]])}]
    }
  }
  set output_net ""
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ni {SIGNAL CLOCK}} continue
    if {[$iterm isOutputSignal] || $output_net eq ""} {
      set output_net [[$iterm getNet] getName]
    }
  }
  set what [expr {[dict exists $role [$inst getName]] ? [dict get $role [$inst getName]] : $output_net}]
  puts $used_file [format "%-34s %-24s %8.0f" [$inst getName] $what [expr {$farthest / double($dbu)}]]
}
close $used_file

# TIMING OF THE CHANGE
# Extracted wires at both corners; the sign-off run times the whole block.
extract_parasitics -ext_model_file $::env(RCX_RULES)
set eco_pins {}
foreach inst $used_spares {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend eco_pins [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == output"]
    }
  }
}
set report [open $::env(REPORT_DIR)/eco_timing.rpt w]
puts $report "Paths through the used spares, extracted wires (max rules), both corners"
close $report
report_checks -through [lsort -unique $eco_pins] -path_delay max -group_path_count 5 -format end >> $::env(REPORT_DIR)/eco_timing.rpt
report_checks -through [lsort -unique $eco_pins] -path_delay min -group_path_count 5 -format end >> $::env(REPORT_DIR)/eco_timing.rpt
report_checks -through [lsort -unique $eco_pins] -path_delay max -fields {slew cap fanout} >> $::env(REPORT_DIR)/eco_timing.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $::env(REPORT_DIR)/eco_timing.rpt

if {[base_changes "the routing"]} {
  utl::error FLW 966 "The base layers changed."
}
write_db $::env(OUT_ODB)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
source [file join [file dirname [info script]] clock_branches.tcl]

# REGIONAL GATES
set gates {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "sky130_fd_sc_hd__sdlclkp_4"
      && [string match u_clock_control.*u_gate_* [$inst getName]]} {
    lappend gates $inst
  }
}
if {[llength $gates] < 6} {
  utl::error FLW 941 "Found [llength $gates] regional clock gates, expected at least six."
}

set pclk_port [$block findBTerm pclk]
set pclk_net [$pclk_port getNet]
foreach gate $gates {
  if {[[$gate findITerm CLK] getNet] ne $pclk_net} {
    utl::error FLW 942 "[$gate getName] is not clocked straight from the pclk port."
  }
}
set branch_top 0
foreach gate $gates {
  set branch_top [expr {max($branch_top, [[$gate getBBox] yMax])}]
}

# PCLK TRUNK
# A clkbuf_16 at the port, and more down the column if a segment would exceed FEX_TRUNK_SEGMENT um.
# Every new buffer goes right after the port, so the chain is built from the branch point upward.
set port_box [$pclk_port getBBox]
set trunk_x [expr {([$port_box xMin] + [$port_box xMax]) / 2 / double($dbu)}]
set port_y [expr {[$die yMax] / double($dbu) - 15.0}]
set branch_y [expr {$branch_top / double($dbu)}]
set segments [expr {int(ceil(($port_y - $branch_y) / $::env(FEX_TRUNK_SEGMENT)))}]
set trunk_cells {}
set trunk_nets [list [$pclk_net getName]]
for {set index [expr {$segments - 1}]} {$index >= 0} {incr index -1} {
  set y [expr {$port_y - ($port_y - $branch_y) * $index / $segments}]
  set buffer [insert_buffer -net [$pclk_net getName] -buffer_cell sky130_fd_sc_hd__clkbuf_16 \
    -location [list $trunk_x $y] -buffer_name pclk_trunk_$index -net_name pclk_trunk_$index]
  lappend trunk_cells [get_full_name $buffer]
}
foreach cell $trunk_cells {
  lappend trunk_nets [get_full_name [get_nets -of_objects [get_pins $cell/X]]]
}
utl::info FLW 943 "pclk trunk: [llength $trunk_cells] buffers from $port_y um down to the branch point at $branch_y um"

# Double width and spacing on met3 and met4, where the trunk is routed.
create_ndr -name clock_trunk -width {met3:met4 *2} -spacing {met3:met4 *2}
foreach net $trunk_nets {
  assign_ndr -ndr clock_trunk -net $net
}
set_dont_touch [concat $trunk_cells $trunk_nets]

# TREE BUILDER
# Trees go only below the gates and from the sclk and lclk ports. The pclk trunk is left out of
# the list, or the tree builder would buffer it again.
set tree_nets {}
foreach gate [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $gates] {
  lappend tree_nets [[[$gate findITerm GCLK] getNet] getName]
}
foreach port {sclk lclk} {
  lappend tree_nets [[[$block findBTerm $port] getNet] getName]
}

# LOCAL GATES
# The placer leaves a local gate where its enable and clock pull it, up to 1.9 mm from an SRAM's
# clock pin and 300 um from the middle of its registers, and the gate then drives that wire at
# 0.8 to 1.0 ns. Each gate moves to the middle of its loads' pins before its subtree is built.
set local_gates {}
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
  if {[[$inst getMaster] getName] eq "sky130_fd_sc_hd__sdlclkp_4"
      && ![string match u_clock_control.* [$inst getName]]
      && [[$inst findITerm GCLK] getNet] ne "NULL"} {
    lappend local_gates $inst
  }
}
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set core [$block getCoreArea]
foreach gate $local_gates {
  set sum_x 0
  set sum_y 0
  set loads 0
  foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
    if {![$iterm isInputSignal]} continue
    set box [$iterm getBBox]
    incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
    incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
    incr loads
  }
  if {!$loads} continue
  set x [expr {[$core xMin] + (($sum_x / $loads - [$core xMin]) / $site_width) * $site_width}]
  set y [expr {[$core yMin] + (($sum_y / $loads - [$core yMin]) / $row_height) * $row_height}]
  $gate setLocation $x $y
  $gate setPlacementStatus PLACED
}
if {[llength $local_gates]} {
  detailed_placement
  utl::info FLW 945 "[llength $local_gates] local clock gates moved to the middle of their loads."
}

# LOCAL SUBTREES
# Below each local gate its registers are split in halves along the longer side until no part holds
# more than 16 or spans more than 400 um (x and y together), and each part gets a clkbuf_8 at its
# middle, or a clkbuf_16 where the part spans more than 80 um: clkbuf_8 leaves over up to 300 um
# gave 0.26 ns slews at the typical corner, against sign-off's 0.15 ns, and splitting every part
# over 200 um added a level to the tree and 0.4 ns to the insertion. Where more than six leaves hang
# from one gate, they are grouped the same way under clkbuf_16 cells. The gate stands in the middle
# of the top level, behind a clkbuf_16 of its own where that level spans more than 150 um, since
# the gate took 0.7 ns to drive such a spread. The tree builder's own subtrees below the gates took
# 0.6 to 1.6 ns, from roots that drove up to 0.5 pF.
proc bisect {pins limit {span_limit 1e9}} {
  set xs [lmap pin $pins { lindex $pin 1 }]
  set ys [lmap pin $pins { lindex $pin 2 }]
  set span_x [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set span_y [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $pins] <= 1 || [llength $pins] <= $limit && $span_x + $span_y <= $span_limit} {
    return [list $pins]
  }
  set sorted [lsort -real -index [expr {$span_x >= $span_y ? 1 : 2}] $pins]
  set half [expr {[llength $sorted] / 2}]
  return [concat [bisect [lrange $sorted 0 [expr {$half - 1}]] $limit $span_limit] \
    [bisect [lrange $sorted $half end] $limit $span_limit]]
}

# One buffer at the middle of each part, driving the part; returns {input_pin x y} for each. A part
# that spans more than wide_span um gets the wide cell.
proc buffer_parts {parts cell name {wide_cell ""} {wide_span 1e9}} {
  set nodes {}
  foreach part $parts {
    set xs [lmap pin $part { lindex $pin 1 }]
    set ys [lmap pin $part { lindex $pin 2 }]
    set part_cell $cell
    if {$wide_cell ne "" && [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
        + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] > $wide_span} {
      set part_cell $wide_cell
    }
    set x [expr {[::tcl::mathop::+ {*}[lmap pin $part { lindex $pin 1 }]] / double([llength $part])}]
    set y [expr {[::tcl::mathop::+ {*}[lmap pin $part { lindex $pin 2 }]] / double([llength $part])}]
    set buffer [insert_buffer -buffer_cell $part_cell -load_pins [get_pins [lmap pin $part { lindex $pin 0 }]] \
      -location [list $x $y] -buffer_name $name -net_name $name]
    lappend ::local_tree [get_full_name $buffer]
    lappend nodes [list [get_full_name $buffer]/A $x $y]
  }
  return $nodes
}

set local_tree {}
foreach gate $local_gates {
  set net [[$gate findITerm GCLK] getNet]
  set pins {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set box [$iterm getBBox]
    lappend pins [list "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" \
      [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
  }
  if {[llength $pins] <= 1} continue
  set nodes [buffer_parts [bisect $pins 16 400] sky130_fd_sc_hd__clkbuf_8 local_leaf sky130_fd_sc_hd__clkbuf_16 80]
  while {[llength $nodes] > 6} {
    set nodes [buffer_parts [bisect $nodes 6] sky130_fd_sc_hd__clkbuf_16 local_branch]
  }
  set xs [lmap node $nodes { lindex $node 1 }]
  set ys [lmap node $nodes { lindex $node 2 }]
  if {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys]
      - [tcl::mathfunc::min {*}$ys] > 150} {
    set nodes [buffer_parts [list $nodes] sky130_fd_sc_hd__clkbuf_16 local_root]
  }
  set x [expr {[::tcl::mathop::+ {*}[lmap node $nodes { lindex $node 1 }]] / double([llength $nodes])}]
  set y [expr {[::tcl::mathop::+ {*}[lmap node $nodes { lindex $node 2 }]] / double([llength $nodes])}]
  $gate setLocation [expr {[$core xMin] + int(($x * $dbu - [$core xMin]) / $site_width) * $site_width}] \
    [expr {[$core yMin] + int(($y * $dbu - [$core yMin]) / $row_height) * $row_height}]
}
if {[llength $local_tree]} {
  set_dont_touch [get_cells $local_tree]
  detailed_placement
  utl::info FLW 944 "[llength $local_tree] buffers below [llength $local_gates] local clock gates."
}

# FEEDS
# Where a regional gate or the sclk port drives local gates beside other sinks, buffers beside it
# feed the register gates, the SRAM gates and the other sinks on nets of their own, and the tree
# builder builds each net. The SRAM gates lie far out and add little, the register gates lie near
# and add up to 1.3 ns, so a tree of both reached the near gates as late as the far ones. Built as one tree, the local gates came at the depth of the registers,
# and the tree was then padded to the latest of them, up to 4.1 ns. With one side alone behind a
# buffer, that buffer came at the depth of the other side's registers. The two sides are evened
# out after the trees stand (clock_balance.tcl).
proc is_local_gate_clock {iterm} {
  set inst [$iterm getInst]
  return [expr {[[$inst getMaster] getName] eq "sky130_fd_sc_hd__sdlclkp_4"
                && ![string match u_clock_control.* [$inst getName]]
                && [[$iterm getMTerm] getName] eq "CLK"}]
}

set built_nets {}
foreach net_name $tree_nets {
  set net [$block findNet $net_name]
  set gate_pins {}
  set sram_pins {}
  set other_pins {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    if {![is_local_gate_clock $iterm]} {
      lappend other_pins $pin
      continue
    }
    set sram 0
    foreach load [[[[$iterm getInst] findITerm GCLK] getNet] getITerms] {
      if {[[[$load getInst] getMaster] isBlock]} {
        set sram 1
      }
    }
    set box [$iterm getBBox]
    set located [list $pin [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
      [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
    if {$sram} {
      lappend sram_pins $located
    } else {
      lappend gate_pins $located
    }
  }
  if {![llength $gate_pins] && ![llength $sram_pins] || ![llength $other_pins]} {
    lappend built_nets $net_name
    continue
  }
  set driver [$net getFirstOutput]
  if {$driver ne "NULL"} {
    set box [[$driver getInst] getBBox]
    set name [regsub -all {[^A-Za-z0-9]+} [regsub {\.u_cell$} [[$driver getInst] getName] ""] _]
  } else {
    set box [[lindex [[lindex [$net getBTerms] 0] getBPins] 0] getBBox]
    set name $net_name
  }
  # Where FEX_FEED_SPAN and FEX_FEED_GATES are set, the gates of one kind are split into groups no
  # wider than the span (x and y together) and no larger than the count, each with a feed of its
  # own. One tree over the packer's 37 gates, spread over 740 um some 1,200 um from its regional
  # gate, went out past the western group and back and reached it through six inverters where a
  # tree to one group needs four.
  set span [expr {[info exists ::env(FEX_FEED_SPAN)] ? $::env(FEX_FEED_SPAN) : 1e9}]
  set count [expr {[info exists ::env(FEX_FEED_GATES)] ? $::env(FEX_FEED_GATES) : 1000000}]
  set groups {}
  foreach side {gates srams} pins [list $gate_pins $sram_pins] {
    if {![llength $pins]} continue
    foreach part [bisect $pins $count $span] {
      lappend groups $side [lmap pin $part { lindex $pin 0 }]
    }
  }
  if {[llength $other_pins]} {
    lappend groups sinks $other_pins
  }
  set x [expr {[$box xMax] / double($dbu) + 5.0}]
  set y [expr {[$box yMin] / double($dbu)}]
  foreach {side pins} $groups {
    set feed [insert_buffer -buffer_cell sky130_fd_sc_hd__clkbuf_8 -load_pins [get_pins $pins] \
      -location [list $x $y] -buffer_name feed_${side}_${name}_ -net_name feed_${side}_${name}_]
    set_dont_touch $feed
    lappend built_nets [get_full_name [get_nets -of_objects [get_pins [get_full_name $feed]/X]]]
    set y [expr {$y + 2.72}]
  }
  utl::info FLW 946 [format "%s: %d register gates, %d SRAM gates and %d other sinks fed apart on %d feeds." \
    $net_name [llength $gate_pins] [llength $sram_pins] [llength $other_pins] [expr {[llength $groups] / 2}]]
}
set ::env(CTS_ARGS) [list -clk_nets $built_nets -sink_clustering_enable -repair_clock_nets \
  {*}$::env(FEX_TREE_ARGS)]
if {[llength $built_nets] > [llength $tree_nets]} {
  lappend ::env(CTS_ARGS) -no_insertion_delay
}

# The repair after the tree would size a lightly loaded local gate down, away from the wrapper's
# cell, so the local gates are held from here on.
foreach gate $local_gates {
  $gate setDoNotTouch 1
}

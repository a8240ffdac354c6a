set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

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
set ::env(CTS_ARGS) [list -clk_nets $tree_nets -sink_clustering_enable -repair_clock_nets \
  {*}$::env(FEX_TREE_ARGS)]

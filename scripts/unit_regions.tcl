foreach name {ODB_FILE REPORT} {
  if {![info exists ::env($name)]} {
    puts stderr "unit regions: $name is not set"
    exit 1
  }
}
read_db $::env(ODB_FILE)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# REGISTERS BY UNIT
# The flat netlist names only registers by unit, so a unit's place is that of its registers,
# in core coordinates.
set units {
  u_capture u_decoder u_accept_fifo u_config_fifo u_window_reader u_gain_select u_derandomizer
  u_engine_0 u_engine_1 g_engine_2.u_engine_2 u_packer u_config u_fragment_fifo u_link_out
  u_clock_control
}
set places {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isSequential]} continue
  if {![$inst isPlaced]} {
    puts stderr "unit regions: [$inst getName] is not placed"
    exit 1
  }
  foreach unit $units {
    if {[string match $unit.* [$inst getName]]} {
      lassign [$inst getLocation] x y
      dict lappend places $unit [list [expr {($x - [$core xMin]) / double($dbu)}] \
        [expr {($y - [$core yMin]) / double($dbu)}]]
      break
    }
  }
}

proc share {values part} {
  set values [lsort -real $values]
  return [lindex $values [expr {int($part * ([llength $values] - 1))}]]
}

set rows {}
foreach unit $units {
  if {![dict exists $places $unit]} {
    puts stderr "unit regions: no register of $unit"
    exit 1
  }
  set points [dict get $places $unit]
  set xs [lmap point $points { lindex $point 0 }]
  set ys [lmap point $points { lindex $point 1 }]
  lappend rows [format "%-24s %5d  %6.0f %6.0f %6.0f  %6.0f %6.0f %6.0f" $unit [llength $points] \
    [share $xs 0.05] [share $xs 0.5] [share $xs 0.95] [share $ys 0.05] [share $ys 0.5] [share $ys 0.95]]
}

set out [open $::env(REPORT) w]
puts $out "Register places by unit, um in the core: 5th percentile, median and 95th percentile"
puts $out [format "%-24s %5s  %6s %6s %6s  %6s %6s %6s" unit flops x5 x50 x95 y5 y50 y95]
puts $out [join $rows \n]
close $out
set out [open $::env(REPORT)]
puts [read $out]
close $out

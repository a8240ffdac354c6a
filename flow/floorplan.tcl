source [file join [file dirname [info script]] sram_grid.tcl]
set column_gap 60.0
set row_gap 100.0

# PIPELINE ARRAY
# Two columns by three rows west of the centre column. The middle row is mirrored, so the
# channel below it carries the read buses (pclk) and the one above it the write buses (sclk).
# Both arrays stay far enough from the core edge that every row piece beside them is longer
# than the tap distance, so none has to move flush with the edge.
set pipe_columns [list [column_x 120.0]]
lappend pipe_columns [column_x [expr {[lindex $pipe_columns 0] - $core_x + $sram_width + $column_gap}]]
set pipe_rows {}
set pipe_y 60.0
foreach orientation {R0 MX R0} {
  set y [sram_row_y $pipe_y]
  lappend pipe_rows [list $y $orientation]
  set pipe_y [expr {$y - $core_y + $sram_height + $row_gap}]
}
for {set index 0} {$index < 6} {incr index} {
  lassign [lindex $pipe_rows [expr {$index / 2}]] y orientation
  place_sram [sram_inst pipe $index] [lindex $pipe_columns [expr {$index % 2}]] $y $orientation
}

# DERANDOMIZER ARRAY
# Two by two east of the centre column, write pins (din0) facing the channel between the rows.
set derand_columns [list [column_x 2290.0]]
lappend derand_columns [column_x [expr {[lindex $derand_columns 0] - $core_x + $sram_width + $column_gap}]]
set derand_bottom [sram_row_y 490.0]
set derand_top [sram_row_y [expr {$derand_bottom - $core_y + $sram_height + $row_gap}]]
set derand_rows [list [list $derand_bottom MX] [list $derand_top R0]]
for {set index 0} {$index < 4} {incr index} {
  lassign [lindex $derand_rows [expr {$index / 2}]] y orientation
  place_sram [sram_inst derand $index] [lindex $derand_columns [expr {$index % 2}]] $y $orientation
}

# CHANNEL BLOCKAGES
foreach columns [list $pipe_columns $derand_columns] rows [list $pipe_rows $derand_rows] {
  channel_blockages $columns $rows
}

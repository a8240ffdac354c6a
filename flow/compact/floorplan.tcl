source [file join [file dirname [info script]] .. sram_grid.tcl]
set column_gap 60.0

# PIPELINE ARRAY
# Two columns by three rows, 60 um in from the west core edge. Rows run from the south in the
# orientations of FEX_PIPE_ROWS. The two upper rows are mirrored, so the read pins of the lower
# rows face the first channel and those of the top row the second. No read bus then runs over
# the array's north side and down the centre column past the engines.
set pipe_columns [list [column_x 60.0]]
lappend pipe_columns [column_x [expr {[lindex $pipe_columns 0] - $core_x + $sram_width + $column_gap}]]
set pipe_rows {}
set pipe_y 60.0
foreach orientation $::env(FEX_PIPE_ROWS) row_gap [concat $::env(FEX_ROW_GAPS) 0] {
  set y [sram_row_y $pipe_y]
  lappend pipe_rows [list $y $orientation]
  set pipe_y [expr {$y - $core_y + $sram_height + $row_gap}]
}
for {set index 0} {$index < 6} {incr index} {
  lassign [lindex $pipe_rows [expr {$index / 2}]] y orientation
  place_sram [sram_inst pipe $index] [lindex $pipe_columns [expr {$index % 2}]] $y $orientation
}

# DERANDOMIZER ARRAY
# Two by two in the south-east, its east side 57 um from the core edge, and its rows level with
# the two lower pipeline rows. The write pins of both rows face the channel between them, at the
# height of the pipeline read channel, so the window data cross the centre column in one band.
# The logic above the array gets one band of about 700 um.
set derand_east [expr {[$core xMax] / double($dbu) - $core_x - 57.0}]
set derand_columns [list [column_x [expr {$derand_east - 2 * $sram_width - $column_gap}]]]
lappend derand_columns [column_x [expr {[lindex $derand_columns 0] - $core_x + $sram_width + $column_gap}]]
set derand_rows {}
foreach y [lrange $pipe_rows 0 1] orientation $::env(FEX_DERAND_ROWS) {
  lappend derand_rows [list [lindex $y 0] $orientation]
}
for {set index 0} {$index < 4} {incr index} {
  lassign [lindex $derand_rows [expr {$index / 2}]] y orientation
  place_sram [sram_inst derand $index] [lindex $derand_columns [expr {$index % 2}]] $y $orientation
}

# CHANNEL BLOCKAGES
foreach columns [list $pipe_columns $derand_columns] rows [list $pipe_rows $derand_rows] {
  channel_blockages $columns $rows
}

# The flow sources this inside a procedure, so what the procedures below share is global.
global block dbu core_x core_y site_width row_height sram_width sram_height sram_insts
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x [expr {[$core xMin] / double($dbu)}]
set core_y [expr {[$core yMin] / double($dbu)}]
set site [[lindex [$block getRows] 0] getSite]
set site_width [expr {[$site getWidth] / double($dbu)}]
set row_height [expr {[$site getHeight] / double($dbu)}]

set sram_master sky130_sram_2kbyte_1rw1r_32x512_8
set sram [[ord::get_db] findMaster $sram_master]
set sram_width [expr {[$sram getWidth] / double($dbu)}]
set sram_height [expr {[$sram getHeight] / double($dbu)}]

# SRAM INSTANCES
set sram_insts {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $sram_master} {
    dict set sram_insts [$inst getName] $inst
  }
}

proc sram_inst {kind index} {
  global sram_insts
  set names [dict keys $sram_insts "u_${kind}_ram_${index}*"]
  if {[llength $names] != 1} {
    utl::error FLW 901 "Expected one SRAM for u_${kind}_ram_${index}, found [llength $names]."
  }
  return [dict get $sram_insts [lindex $names 0]]
}

# Columns start on the site grid and keep at least the planned gap.
proc column_x {x_core} {
  global core_x site_width
  return [expr {$core_x + ceil($x_core / $site_width - 1e-6) * $site_width}]
}

# The router reached the pins of stacked SRAMs where each top edge lay 0.8 to 1.5 um above a
# multiple of 6.9 um, and overflowed at 2.5 and 3.6. Each SRAM row therefore takes the placement
# row nearest its planned place whose top edge falls in that window.
proc sram_row_y {y_core} {
  global core_y row_height sram_height
  for {set shift 0} {$shift < 40} {incr shift} {
    foreach step [list $shift [expr {-$shift}]] {
      set y [expr {$core_y + (round($y_core / $row_height) + $step) * $row_height}]
      set above [expr {fmod($y + $sram_height, 6.9)}]
      if {$above >= 0.8 - 1e-6 && $above <= 1.5 + 1e-6} {
        return $y
      }
    }
  }
  utl::error FLW 902 "No placement row near $y_core um suits an SRAM top edge."
}

proc place_sram {inst x y orientation} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
  utl::info FLW 903 "[$inst getName] at $x $y $orientation"
}

# CHANNEL BLOCKAGES
# Global placement would fill the channels between the SRAMs with logic, and global routing
# then overflows at their mouths. Soft blockages keep the channels to the buffers that drive the
# SRAM pins.
proc soft_blockage {x1 y1 x2 y2} {
  global block dbu
  set blockage [odb::dbBlockage_create $block \
    [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] \
    [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}]]
  $blockage setSoft
}

# Blockages over the column gap and the row gaps of one array of two columns.
proc channel_blockages {columns rows} {
  global sram_width sram_height
  set left [lindex $columns 0]
  set right [expr {[lindex $columns 1] + $sram_width}]
  set bottom [lindex $rows 0 0]
  set top [expr {[lindex $rows end 0] + $sram_height}]
  soft_blockage [expr {$left + $sram_width}] $bottom [lindex $columns 1] $top
  for {set row 1} {$row < [llength $rows]} {incr row} {
    soft_blockage $left [expr {[lindex $rows [expr {$row - 1}] 0] + $sram_height}] $right [lindex $rows $row 0]
  }
}

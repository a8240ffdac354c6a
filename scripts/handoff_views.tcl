foreach name {ODB_FILE OUT_DIR} {
  if {![info exists ::env($name)]} {
    error "$name is not set"
  }
}
set out $::env(OUT_DIR)
read_db $::env(ODB_FILE)
set block [ord::get_db_block]

# OBSTRUCTIONS WITHOUT THE PINS
proc free_rects {rect cuts} {
  lassign $rect x0 y0 x1 y1
  set xs [list $x0 $x1]
  foreach cut $cuts {
    foreach x [list [lindex $cut 0] [lindex $cut 2]] {
      if {$x > $x0 && $x < $x1} {
        lappend xs $x
      }
    }
  }
  set xs [lsort -integer -unique $xs]

  # Each slab between two breakpoints keeps the spans of y that no cut crosses. Neighbouring
  # slabs with the same spans are joined.
  set rects {}
  set open {}
  foreach left [lrange $xs 0 end-1] right [lrange $xs 1 end] {
    set taken {}
    foreach cut $cuts {
      lassign $cut cx0 cy0 cx1 cy1
      if {$cx0 < $right && $cx1 > $left && $cy0 < $y1 && $cy1 > $y0} {
        lappend taken [list [expr {max($cy0, $y0)}] [expr {min($cy1, $y1)}]]
      }
    }
    set spans {}
    set y $y0
    foreach span [lsort -integer -index 0 $taken] {
      lassign $span bottom top
      if {$bottom > $y} {
        lappend spans [list $y $bottom]
      }
      set y [expr {max($y, $top)}]
    }
    if {$y < $y1} {
      lappend spans [list $y $y1]
    }
    if {[llength $open] && [lindex $open 1] eq $spans} {
      lset open 2 $right
    } else {
      if {[llength $open]} {
        lappend rects $open
      }
      set open [list $left $spans $right]
    }
  }
  lappend rects $open

  set result {}
  foreach slab $rects {
    lassign $slab left spans right
    foreach span $spans {
      lappend result [list $left [lindex $span 0] $right [lindex $span 1]]
    }
  }
  return $result
}

# ABSTRACT AND NETLIST
# Without a corner the session writes the views that hold for all of them.
if {![info exists ::env(CORNER)]} {
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set die_rect [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]

  # Every pin shape is kept out of the obstructions by the spacing of its layer. The supply
  # straps are kept out along the whole width of the die, because the top-level straps continue
  # them from the edge.
  set cuts {}
  foreach bterm [$block getBTerms] {
    set supply [expr {[$bterm getSigType] in {POWER GROUND}}]
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set layer [$box getTechLayer]
        set space [$layer getSpacing]
        set cut [list [expr {[$box xMin] - $space}] [expr {[$box yMin] - $space}] \
          [expr {[$box xMax] + $space}] [expr {[$box yMax] + $space}]]
        if {$supply} {
          if {[$box getDX] >= [$box getDY]} {
            lset cut 0 [lindex $die_rect 0]
            lset cut 2 [lindex $die_rect 2]
          } else {
            lset cut 1 [lindex $die_rect 1]
            lset cut 3 [lindex $die_rect 3]
          }
        }
        dict lappend cuts [$layer getName] $cut
      }
    }
  }

  # The abstract blocks every layer in use over the whole die, its pins included, so the
  # obstructions are written again without the pins. met5 holds only the supply straps, which
  # are pins, and the top level may route over the block on met5 between them, so it gets no
  # obstruction.
  set abstract $out/conon_fex.lef
  write_abstract_lef -bloat_occupied_layers $abstract.bloated
  set in [open $abstract.bloated]
  set lef [open $abstract.new w]
  set in_obstruction 0
  set layer ""
  while {[gets $in line] >= 0} {
    if {[regexp {^  OBS\s*$} $line]} {
      set in_obstruction 1
    } elseif {$in_obstruction && [regexp {^  END\s*$} $line]} {
      set in_obstruction 0
    } elseif {$in_obstruction && [regexp {^\s+LAYER (\S+) ;} $line -> layer]} {
      if {$layer eq "met5"} {
        continue
      }
    } elseif {$in_obstruction && $layer eq "met5"} {
      continue
    } elseif {$in_obstruction && [dict exists $cuts $layer]} {
      if {![regexp {^\s+RECT\s+(\S+) (\S+) (\S+) (\S+) ;} $line -> x0 y0 x1 y1]} {
        error "unexpected obstruction line in the abstract: $line"
      }
      set rect [lmap value [list $x0 $y0 $x1 $y1] { expr {round($value * $dbu)} }]
      foreach free [free_rects $rect [dict get $cuts $layer]] {
        puts $lef "     RECT  [join [lmap value $free { format %.3f [expr {$value / double($dbu)}] }]] ;"
      }
      continue
    }
    puts $lef $line
  }
  close $in
  close $lef
  file rename -force $abstract.new $abstract
  file delete $abstract.bloated

  # Taps, fill and decaps carry no logic, and the slow Liberty has no tap cell, so the netlist
  # leaves them out.
  set physical {}
  foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
      if {[regexp {^sky130_(fd|ef)_sc_hd__(tapvpwrvgnd|fill|decap)_} [$master getName]]} {
        lappend physical [$master getName]
      }
    }
  }
  write_verilog -remove_cells $physical $out/conon_fex.v
  exit
}

# ONE CORNER
foreach name {CELL_LIB SRAM_LIB} {
  if {![info exists ::env($name)]} {
    error "$name is not set"
  }
}
set corner $::env(CORNER)
read_liberty $::env(CELL_LIB)
read_liberty $::env(SRAM_LIB)

# PARASITICS
# Without a mode the session extracts the corner's parasitics, which the views of both modes
# then read.
if {![info exists ::env(MODE)]} {
  if {![info exists ::env(RCX_RULES)]} {
    error "RCX_RULES is not set"
  }
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $out/conon_fex_$corner.spef
  exit
}
if {![info exists ::env(SDC)]} {
  error "SDC is not set"
}
set mode $::env(MODE)
read_spef $out/conon_fex_$corner.spef

# CONSTRAINTS
# The port budgets in the SDC take the reference register from the built tree. The functional
# SDC holds scan_en at 0 only under SIGNOFF_MODE, as sign-off reads it.
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) $mode
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

set scan_enable [sta::pin_case_logic_value [sta::get_port_pin_error port [get_ports scan_en]]]
if {$scan_enable ne [dict get {func 0 shift 1} $mode]} {
  error "scan_en is '$scan_enable' in mode $mode"
}

# TIMING MODEL
write_timing_model -library_name conon_fex_${mode}_$corner -cell_name conon_fex \
  $out/conon_fex_${mode}_$corner.lib

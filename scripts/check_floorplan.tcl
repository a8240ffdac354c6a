set failures 0

proc fail {message} {
  global failures
  puts "FAIL: $message"
  incr failures
}

proc pass {message} {
  puts "ok: $message"
}

proc microns {value} {
  global dbu
  return [expr {$value / double($dbu)}]
}

# Reads the flow's settings as make would see the plain assignments of its config, and of the
# configs that it includes from beside itself.
proc read_config {path} {
  set settings {}
  set file [open $path]
  foreach line [split [read $file] "\n"] {
    if {[regexp {^\s*include\s+\$\(dir \$\(DESIGN_CONFIG\)\)/*(.*?)\s*$} $line -> included]} {
      set settings [dict merge $settings [read_config [file join [file dirname $path] $included]]]
    } elseif {[regexp {^\s*include\s} $line]} {
      error "$path: an include the check cannot follow: $line"
    } elseif {[regexp {^\s*(?:export\s+)?([A-Z_0-9]+)\s*[:?]?=\s*(.*?)\s*$} $line -> name value]} {
      dict set settings $name $value
    }
  }
  close $file
  return $settings
}

proc setting {name} {
  global config
  if {![dict exists $config $name]} {
    error "the flow settings do not set $name"
  }
  return [dict get $config $name]
}

# SRAM row orientations from the south, as the flow's settings give them, else those of release 1.0.
proc planned_rows {name default} {
  global config
  if {[dict exists $config $name]} {
    return [dict get $config $name]
  }
  return $default
}

proc near {a b} {
  return [expr {abs($a - $b) < 1e-3}]
}

# UTILIZATION
# Cells and SRAMs over the core. The outline is sized from synthesis for a starting utilization
# (FEX_START_UTILIZATION, 44 % for release 1.0). Taps, scan, buffering and the tree add up to
# about 16 points, and a result more than 4 points below the start means the netlist lost logic.
proc check_utilization {} {
  global block config
  set start 44.0
  if {[dict exists $config FEX_START_UTILIZATION]} {
    set start [dict get $config FEX_START_UTILIZATION]
  }
  set low [expr {$start - 4.0}]
  set high [expr {$start + 16.0}]
  set core [$block getCoreArea]
  set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
  set used 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_SPACER"} continue
    set used [expr {$used + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  }
  set utilization [expr {100.0 * $used / $core_area}]
  set text [format "utilization %.1f %% of the core" $utilization]
  if {$utilization < $low || $utilization > $high} {
    fail "$text, outside $low to $high %"
  } else {
    pass $text
  }
}

# SRAMS
proc srams {kind} {
  global block
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "sky130_sram_2kbyte_1rw1r_32x512_8"
        && [regexp "^u_${kind}_ram_(\\d+)\\." [$inst getName] -> index]} {
      dict set found $index $inst
    }
  }
  return $found
}

# Every SRAM row of an array in order from the south, with its orientation as planned.
proc check_array {kind count orientations} {
  global block site_width row_height core_x core_y failures
  set before $failures
  set insts [srams $kind]
  if {[dict size $insts] != $count} {
    fail "$count u_${kind}_ram SRAMs expected, [dict size $insts] found"
    return {}
  }
  set rows {}
  dict for {index inst} $insts {
    dict lappend rows [lindex [$inst getLocation] 1] $inst
  }
  set ys [lsort -integer [dict keys $rows]]
  if {[llength $ys] != [llength $orientations]} {
    fail "u_${kind}_ram: [llength $ys] rows, [llength $orientations] planned"
    return {}
  }
  set core [$block getCoreArea]
  foreach y $ys orientation $orientations {
    foreach inst [dict get $rows $y] {
      set name [$inst getName]
      set box [$inst getBBox]
      if {[$inst getOrient] ne $orientation} {
        fail "$name is [$inst getOrient], planned $orientation"
      }
      if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        fail "$name leaves the core"
      }
      set sites [expr {([microns [$box xMin]] - $core_x) / $site_width}]
      set rows_up [expr {([microns [$box yMin]] - $core_y) / $row_height}]
      if {![near $sites [expr {round($sites)}]] || ![near $rows_up [expr {round($rows_up)}]]} {
        fail "$name is off the site grid"
      }
      if {[$inst getPlacementStatus] ne "FIRM"} {
        fail "$name is not fixed"
      }
    }
  }
  if {$failures == $before} {
    pass "u_${kind}_ram: $count SRAMs in rows [join $orientations {, }], inside the core, on the site grid"
  }
  return $insts
}

# KEEP-OUTS
# No cell may stand within the halo of an SRAM, and every channel between two neighbouring
# SRAMs of an array is covered by a soft placement blockage. SRAMs of different arrays face
# each other across the logic, which is no channel.
proc check_keepouts {macros} {
  global block dbu
  lassign [setting MACRO_PLACE_HALO] halo_x halo_y
  set halo_x [expr {round($halo_x * $dbu)}]
  set halo_y [expr {round($halo_y * $dbu)}]

  set intruders 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
    set cell [$inst getBBox]
    foreach macro $macros {
      set box [$macro getBBox]
      if {[$cell xMax] > [$box xMin] - $halo_x && [$cell xMin] < [$box xMax] + $halo_x
          && [$cell yMax] > [$box yMin] - $halo_y && [$cell yMin] < [$box yMax] + $halo_y} {
        incr intruders
        if {$intruders <= 5} {
          fail "[$inst getName] stands within the halo of [$macro getName]"
        }
      }
    }
  }
  if {$intruders == 0} {
    pass "no cell within the SRAM halos ([setting MACRO_PLACE_HALO] um)"
  }

  set soft {}
  foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} {
      lappend soft [$blockage getBBox]
    }
  }
  set channels 0
  foreach first $macros {
    foreach second $macros {
      regexp {^u_([a-z]+)_ram} [$first getName] -> first_array
      regexp {^u_([a-z]+)_ram} [$second getName] -> second_array
      if {$first_array ne $second_array} continue
      set a [$first getBBox]
      set b [$second getBBox]
      if {[$a xMax] <= [$b xMin] && [$a yMin] == [$b yMin]} {
        set channel [list [$a xMax] [$a yMin] [$b xMin] [$a yMax]]
      } elseif {[$a yMax] <= [$b yMin] && [$a xMin] == [$b xMin]} {
        set channel [list [$a xMin] [$a yMax] [$a xMax] [$b yMin]]
      } else {
        continue
      }
      lassign $channel x1 y1 x2 y2
      set next 1
      foreach macro $macros {
        set box [$macro getBBox]
        if {$macro ne $first && $macro ne $second && [$box xMin] < $x2 && [$box xMax] > $x1 && [$box yMin] < $y2 && [$box yMax] > $y1} {
          set next 0
        }
      }
      if {!$next} continue
      incr channels
      set covered 0
      foreach box $soft {
        if {[$box xMin] <= $x1 && [$box yMin] <= $y1 && [$box xMax] >= $x2 && [$box yMax] >= $y2} {
          set covered 1
        }
      }
      if {!$covered} {
        fail "no soft blockage over the channel between [$first getName] and [$second getName]"
      }
    }
  }
  pass "$channels SRAM channels checked for soft blockages"
}

# PINS
proc pin_side {bterm} {
  global block
  set die [$block getDieArea]
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set layer [[[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer] getName]
  if {[$box xMin] == [$die xMin]} { return [list west $layer [$box yMin]] }
  if {[$box xMax] == [$die xMax]} { return [list east $layer [$box yMin]] }
  if {[$box yMax] == [$die yMax]} { return [list north $layer [$box xMin]] }
  if {[$box yMin] == [$die yMin]} { return [list south $layer [$box xMin]] }
  return [list inside $layer 0]
}

proc check_pins {} {
  global block
  set die [$block getDieArea]
  set rules {
    {smp_* west met3} {cmd_* west met3} {busy west met3} {frg_* east met3}
    {sclk north met2} {pclk north met2} {lclk north met2} {*_rst_n north met2} {scan_* south met2}
  }
  set placed 0
  set sample_y {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    if {[llength [$bterm getBPins]] == 0} {
      fail "port $name has no pin"
      continue
    }
    lassign [pin_side $bterm] side layer position
    set rule ""
    foreach candidate $rules {
      if {[string match [lindex $candidate 0] $name]} {
        set rule $candidate
        break
      }
    }
    if {$rule eq ""} {
      fail "port $name has no planned edge"
      continue
    }
    lassign $rule pattern want_side want_layer
    if {$side ne $want_side || $layer ne $want_layer} {
      fail "port $name on the $side edge in $layer, planned $want_side in $want_layer"
      continue
    }
    if {$want_side eq "north"} {
      set middle [expr {([$die xMin] + [$die xMax]) / 2}]
      if {abs($position - $middle) > 0.1 * [$die dx]} {
        fail "port $name is [microns [expr {abs($position - $middle)}]] um from the middle of the north edge"
      }
    }
    if {[regexp {^smp_data\[(\d+)\]$} $name -> bit]} {
      lappend sample_y [list $bit $position]
    }
    incr placed
  }
  set previous -1
  foreach entry [lsort -integer -index 0 $sample_y] {
    if {[lindex $entry 1] <= $previous} {
      fail "smp_data\[[lindex $entry 0]\] is out of bit order along the west edge"
    }
    set previous [lindex $entry 1]
  }
  if {[llength $sample_y] != 192} {
    fail "[llength $sample_y] smp_data pins found, 192 planned"
  }
  pass "$placed signal pins checked for edge and layer, samples in bit order"
}

# LAYERS AND SUPPLY
# Signals stay on met1 to met4. The supply pins are the met5 straps on the top level's grid:
# one net at 13.6 + 27.2k um from the die origin, the other halfway between.
proc strap_residues {net} {
  global dbu
  set residues {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "met5"} continue
      set centre [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
      set steps [expr {$centre / 13.6}]
      lappend residues [expr {[near $steps [expr {round($steps)}]] ? round($steps) % 2 : "off"}]
    }
  }
  return $residues
}

proc check_layers {} {
  global block dbu
  if {[setting MIN_ROUTING_LAYER] ne "met1" || [setting MAX_ROUTING_LAYER] ne "met4"} {
    fail "routing layers [setting MIN_ROUTING_LAYER] to [setting MAX_ROUTING_LAYER], planned met1 to met4"
  } else {
    pass "signal routing on met1 to met4"
  }
  set grid {}
  foreach name {VDD VSS} {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      fail "no supply net $name"
      continue
    }
    set pin_layers {}
    foreach bterm [$net getBTerms] {
      foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
          lappend pin_layers [[$box getTechLayer] getName]
        }
      }
    }
    if {[llength $pin_layers] == 0 || [lsort -unique $pin_layers] ne "met5"} {
      fail "$name pins on [lsort -unique $pin_layers], planned met5 only"
    }
    set residues [lsort -unique [strap_residues $net]]
    if {[llength $residues] == 0} {
      fail "$name has no met5 straps"
    } elseif {[llength $residues] != 1 || $residues eq "off"} {
      fail "met5 straps of $name are off the 27.2 um grid"
    } else {
      dict set grid $name $residues
      pass "$name: met5 straps at [expr {$residues ? "13.6 + 27.2k" : "27.2k"}] um, pins on met5"
    }
  }
  if {[dict size $grid] == 2 && [dict get $grid VDD] == [dict get $grid VSS]} {
    fail "VDD and VSS straps share one grid"
  }
  # Routed layouts: every wire segment of a signal net, read with the wire decoder.
  set high 0
  set top_level [[[$block getTech] findLayer met4] getRoutingLevel]
  set decoder [odb::dbWireDecoder]
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    $decoder begin $wire
    while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
      if {$opcode in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT]
          && [[$decoder getLayer] getRoutingLevel] > $top_level} {
        incr high
      }
    }
  }
  if {$high} {
    fail "$high signal wire shapes above met4"
  }
}

# SCAN CHAINS
# Eight chains from scan_in[i] to scan_out[i]: chain 0 on sclk, 1 on lclk, 2 to 7 on pclk. Every
# scan flop sits in exactly one chain, and no chain ends on a synchronizer's first stage.
proc clock_port {net} {
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set input [$inst findITerm [expr {[$inst findITerm GATE] ne "NULL" ? "CLK" : "A"}]]
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

# Buffers and inverters that repair put into a chain's nets are looked through.
proc is_buffer {inst} {
  return [regexp {__(buf|inv|clkbuf|clkinv|clkdlybuf|dlygate|dlymetal)} [[$inst getMaster] getName]]
}

# The scan flop and the output ports that a net reaches through buffers: {flop ports}.
proc scan_loads {net} {
  set flop ""
  set ports {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend ports [$bterm getName]
      }
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SCD"} {
        set flop $inst
      } elseif {[is_buffer $inst]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      }
    }
  }
  return [list $flop $ports]
}

proc check_chains {} {
  global block
  set scan_flops 0
  set idle_spares 0
  foreach inst [$block getInsts] {
    if {[$inst findITerm SCD] eq "NULL"} continue
    # A spare flop that no fix has used has its clock on a tie cell and stays out of the chains.
    set clock [[$inst findITerm CLK] getNet]
    set driver [expr {$clock eq "NULL" ? "NULL" : [$clock getFirstOutput]}]
    if {[string match spare_* [$inst getName]] && $driver ne "NULL"
        && [[[$driver getInst] getMaster] getName] eq "sky130_fd_sc_hd__conb_1"} {
      incr idle_spares
      continue
    }
    incr scan_flops
  }
  set clocks {sclk lclk pclk pclk pclk pclk pclk pclk}
  set seen {}
  set linked 0
  for {set index 0} {$index < 8} {incr index} {
    set net [[$block findBTerm "scan_in\[$index\]"] getNet]
    set length 0
    set last ""
    set ports {}
    set domains {}
    while {$net ne "NULL"} {
      lassign [scan_loads $net] next ports
      if {$next eq ""} break
      if {[dict exists $seen [$next getName]]} {
        fail "chain $index runs into [$next getName] a second time"
        break
      }
      dict set seen [$next getName] $index
      dict set domains [clock_port [[$next findITerm CLK] getNet]] 1
      incr length
      set last $next
      set net [[$next findITerm Q] getNet]
    }
    if {"scan_out\[$index\]" ni $ports} {
      fail "chain $index does not end at scan_out\[$index\]"
    }
    if {[dict keys $domains] ne [list [lindex $clocks $index]]} {
      fail "chain $index is clocked by [dict keys $domains], planned [lindex $clocks $index]"
    }
    if {$last ne "" && [string match *stage1* [$last getName]]} {
      fail "chain $index ends on the synchronizer stage [$last getName]"
    }
    incr linked $length
  }
  if {$linked != $scan_flops} {
    fail "$linked of $scan_flops scan flops are in a chain"
  } else {
    pass "8 scan chains hold all $scan_flops scan flops, one clock each[expr {$idle_spares ? ", and $idle_spares idle spare flops stay out" : ""}]"
  }
}

if {[catch {
  set config [read_config $::env(CONFIG)]
  read_lef $::env(PLATFORM_DIR)/lef/sky130_fd_sc_hd.tlef
  read_lef $::env(PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef
  read_lef $::env(SRAM_LEF)
  read_def $::env(DEF_FILE)
  set block [ord::get_db_block]
  if {$block eq "NULL"} {
    error "no design in $::env(DEF_FILE)"
  }
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set core_x [microns [$core xMin]]
  set core_y [microns [$core yMin]]
  set site [[lindex [$block getRows] 0] getSite]
  set site_width [microns [$site getWidth]]
  set row_height [microns [$site getHeight]]

  check_utilization
  set pipeline [check_array pipe 6 [planned_rows FEX_PIPE_ROWS {R0 MX R0}]]
  set derandomizer [check_array derand 4 [planned_rows FEX_DERAND_ROWS {MX R0}]]
  check_keepouts [concat [dict values $pipeline] [dict values $derandomizer]]
  check_pins
  check_layers
  check_chains
} message]} {
  puts "FAIL: the check could not run: $message"
  exit 2
}

if {$failures} {
  puts "check_floorplan: $failures failures"
  exit 1
}
puts "check_floorplan: all passed"
exit 0

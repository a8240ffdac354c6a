# INPUTS
proc need {names} {
  foreach name $names {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
      error "$name is not set"
    }
  }
}
# STAGE placed reads a placed database with ideal clocks, STAGE routed a DEF and its SPEF.
need {STAGE SDC MODE SRAM_LIB PLATFORM_DIR REPORT}
set stage $::env(STAGE)
set slow_lib $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
proc readable {files} {
  foreach file $files {
    if {![file isfile $file] || ![file readable $file]} {
      error "missing input file $file"
    }
  }
}
readable [list $slow_lib $::env(SDC) $::env(SRAM_LIB)]

# SLOW CORNER
read_liberty $slow_lib
read_liberty $::env(SRAM_LIB)
set ::env(SIGNOFF_MODE) $::env(MODE)
if {$stage eq "placed"} {
  need ODB_FILE
  readable [list $::env(ODB_FILE)]
  read_db $::env(ODB_FILE)
  read_sdc $::env(SDC)
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement
  set clocks "ideal clocks, wires estimated from placement"
} elseif {$stage eq "routed"} {
  need {DEF_FILE SPEF_FILE SRAM_LEF}
  set tech_lef $::env(PLATFORM_DIR)/lef/sky130_fd_sc_hd.tlef
  set cell_lef $::env(PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef
  readable [list $tech_lef $cell_lef $::env(SRAM_LEF) $::env(DEF_FILE) $::env(SPEF_FILE)]
  read_lef $tech_lef
  read_lef $cell_lef
  read_lef $::env(SRAM_LEF)
  read_def $::env(DEF_FILE)
  read_spef $::env(SPEF_FILE)
  set ::clock_tree_built 1
  read_sdc $::env(SDC)
  set_propagated_clock [all_clocks]
  set clocks "propagated clocks, extracted wires"
} else {
  error "STAGE is $stage, not placed or routed"
}
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

set report [open $::env(REPORT) w]
puts $report "Setup timing, $::env(MODE) mode, ss_100C_1v60, $clocks"
puts $report "Slacks, totals and delays in ns. A unit is the first level of the hierarchy of the endpoint."
set every 1000000

proc name_of {object} {
  expr {$object in {"" NULL} ? "" : [get_full_name $object]}
}

# The unit of a register or pin: engine 2 sits one level down in its generate block.
proc unit_of {name} {
  set name [string map {\\ ""} $name]
  if {[regexp {^g_engine_2\.(u_engine_2)\.} $name -> unit]} {
    return $unit
  }
  if {[regexp {^(u_[A-Za-z0-9_]+)\.} $name -> unit]} {
    return $unit
  }
  return "(port)"
}

# GROUPS
set groups {sclk pclk lclk {path delay} asynchronous}
puts $report "\nPath groups"
puts $report [format "%-14s %9s %11s %8s" group wns tns failing]
foreach group $groups {
  set ends [find_timing_paths -path_delay max -path_group [list $group] -group_path_count $every \
    -endpoint_path_count 1]
  if {[llength $ends] == 0} {
    error "no path in group $group"
  }
  set wns [get_property [lindex $ends 0] slack]
  set tns 0.0
  set failing 0
  foreach end $ends {
    set slack [get_property $end slack]
    if {$slack < $wns} { set wns $slack }
    if {$slack < 0} {
      set tns [expr {$tns + $slack}]
      incr failing
    }
  }
  puts $report [format "%-14s %9.3f %11.3f %8d" $group $wns $tns $failing]
}

# UNITS
# Every register and port endpoint of every group, by the unit of its endpoint.
set all_ends [find_timing_paths -path_delay max -group_path_count $every -endpoint_path_count 1]
if {[llength $all_ends] == 0} {
  error "no timing path"
}
set units [dict create]
foreach end $all_ends {
  set unit [unit_of [name_of [get_property $end endpoint]]]
  set slack [get_property $end slack]
  if {![dict exists $units $unit]} {
    dict set units $unit [list $slack 0.0 0 0]
  }
  lassign [dict get $units $unit] wns tns failing count
  if {$slack < $wns} { set wns $slack }
  if {$slack < 0} {
    set tns [expr {$tns + $slack}]
    incr failing
  }
  dict set units $unit [list $wns $tns $failing [incr count]]
}
puts $report "\nUnits, by endpoint (every group)"
puts $report [format "%-20s %9s %11s %8s %9s" unit wns tns failing endpoints]
foreach unit [lsort [dict keys $units]] {
  lassign [dict get $units $unit] wns tns failing count
  puts $report [format "%-20s %9.3f %11.3f %8d %9d" $unit $wns $tns $failing $count]
}

# STAGES OF A PATH
# The path's points start at the launching pin (a register's output or an SRAM's read data), whose
# arrival holds the clock's arrival and the clock to output. The rest splits into logic and wire:
# an arc into a cell's output pin is the cell's, an arc into an input pin the wire's.
proc stages {end} {
  set points [get_property $end points]
  set first [get_property [lindex $points 0] pin]
  set launch [get_property [lindex $points 0] arrival]
  set sram 0.0
  set register 0.0
  if {![get_property $first is_port] && [string match *sram* [get_property [get_cells -of_objects $first] ref_name]]} {
    set sram $launch
  } else {
    set register $launch
  }
  set logic 0.0
  set wire 0.0
  set cells 0
  set previous $launch
  foreach point [lrange $points 1 end] {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    set delay [expr {$arrival - $previous}]
    if {[get_property $pin direction] eq "output" && ![get_property $pin is_port]} {
      set logic [expr {$logic + $delay}]
      incr cells
    } else {
      set wire [expr {$wire + $delay}]
    }
    set previous $arrival
  }
  list $register $sram $logic $wire $cells
}

proc path_row {end} {
  lassign [stages $end] register sram logic wire cells
  format "%8.3f %7.3f %7.3f %7.3f %7.3f %5d  %s -> %s" [get_property $end slack] $register $sram $logic $wire \
    $cells [name_of [get_property $end startpoint]] [name_of [get_property $end endpoint]]
}
set path_header [format "%8s %7s %7s %7s %7s %5s  %s" slack launch sram logic wire cells "startpoint -> endpoint"]

# WORST DISTINCT PATHS
# The worst path of each endpoint, kept once for each startpoint and endpoint pair, over the
# register groups (the crossing bounds and the reset checks have their own rows above).
set candidates {}
foreach group {pclk sclk lclk} {
  lappend candidates {*}[find_timing_paths -path_delay max -path_group $group -group_path_count 400 \
    -endpoint_path_count 1]
}
set candidates [lsort -real -command {apply {{a b} {
  expr {[get_property $a slack] < [get_property $b slack] ? -1 : 1}}}} $candidates]
set seen [dict create]
set worst {}
foreach end $candidates {
  set key "[name_of [get_property $end startpoint]] [name_of [get_property $end endpoint]]"
  if {[dict exists $seen $key]} continue
  dict set seen $key 1
  lappend worst $end
  if {[llength $worst] == 20} break
}
puts $report "\nTwenty worst distinct paths of the clock groups. launch: arrival at a register's output (clock"
puts $report "arrival and clock to output); sram: the same at an SRAM's read data; logic and wire: the rest of the"
puts $report "data path; cells: cells after the launching one."
puts $report $path_header
foreach end $worst {
  puts $report [path_row $end]
}

# UNITS OF THE PLAN
# Each: a label, and a pattern of endpoint pins or of startpoints.
proc worst_to {pins} {
  set ends [find_timing_paths -path_delay max -to $pins -group_path_count 1 -endpoint_path_count 1]
  if {[llength $ends] == 0} {
    error "no path to [llength $pins] pins"
  }
  lindex $ends 0
}
proc worst_from {pins} {
  set ends [find_timing_paths -path_delay max -from $pins -group_path_count 1 -endpoint_path_count 1]
  if {[llength $ends] == 0} {
    error "no path from [llength $pins] pins"
  }
  lindex $ends 0
}
proc data_pins {pattern} {
  set pins {}
  foreach cell [get_cells -quiet $pattern] {
    if {![get_property $cell is_sequential]} continue
    foreach pin [get_pins -quiet -of_objects $cell -filter "direction == input"] {
      set name [get_property $pin lib_pin_name]
      if {$name in {D DE SCD SCE}} {
        lappend pins $pin
      }
    }
  }
  if {[llength $pins] == 0} {
    error "no register data pin in $pattern"
  }
  return $pins
}

puts $report "\nWorst path into each unit of the plan"
puts $report [format "%-34s %s" unit $path_header]
set sections [list \
  "engine 0" [data_pins u_engine_0.*] \
  "engine 1" [data_pins u_engine_1.*] \
  "engine 2" [data_pins g_engine_2.u_engine_2.*] \
  "window reader and staging" [data_pins u_window_reader.*] \
  "gain select" [data_pins u_gain_select.*] \
  "derandomizer" [data_pins u_derandomizer.*] \
  "packer" [data_pins u_packer.*] \
  "fragment FIFO, write side" [data_pins u_fragment_fifo.storage*] \
  "configuration registers" [data_pins u_config.*] \
  "clock control" [data_pins u_clock_control.*] \
]
foreach {label pins} $sections {
  puts $report [format "%-34s %s" $label [path_row [worst_to $pins]]]
}

# SRAM READ PATHS
# From each SRAM's read data, with its typical view derated by 10%.
puts $report "\nWorst path from the read data of each SRAM (typical-only view, derated 10%)"
set srams [lsort [lmap cell [get_cells -hierarchical *u_macro] {get_full_name $cell}]]
if {[llength $srams] != 10} {
  error "found [llength $srams] SRAMs, not 10"
}
foreach sram $srams {
  set pins [get_pins -quiet $sram/dout1*]
  if {[llength $pins] == 0} {
    error "no read data pin on $sram"
  }
  puts $report [format "%-34s %s" $sram [path_row [worst_from $pins]]]
}

# REGIONAL GATES
# The clock-gating setup of each gate: its enable against the gate's own clock.
puts $report "\nClock-gating setup of each regional gate (enable register to the gate's GATE pin)"
set gates [get_cells -quiet u_clock_control.*u_cell]
if {[llength $gates] != 7} {
  error "found [llength $gates] regional gates, not 7"
}
foreach gate $gates {
  set pin [get_pins [get_full_name $gate]/GATE]
  set ends [find_timing_paths -path_delay max -to $pin -group_path_count 1 -endpoint_path_count 1]
  if {[llength $ends] == 0} {
    # The free-running branch's gate has its enable tied high, and only that gate may.
    set driver [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]]
    if {![string match *u_gate_free* [get_full_name $gate]] || ![string match *conb* [get_property $driver ref_name]]} {
      error "no enable path to [get_full_name $pin]"
    }
    puts $report [format "%-50s %s" [get_full_name $gate] "enable tied high by [get_full_name $driver]"]
  } else {
    puts $report [format "%-50s %s" [get_full_name $gate] [path_row [lindex $ends 0]]]
  }
}
# SYNCHRONIZERS
# The slack from each first stage on pclk to its second stage is the time that a metastable first
# stage has to settle beyond what the second stage needs.
puts $report "\nSettling slack of the pclk synchronizers (first stage to second stage)"
set firsts {}
foreach cell [get_cells -hierarchical *stage1*] {
  if {![get_property $cell is_sequential]} continue
  foreach pin [get_pins -of_objects $cell] {
    if {[get_property $pin lib_pin_name] ne "CLK"} continue
    set clocks [lmap clock [get_property $pin clocks] {get_name $clock}]
    if {"pclk" in $clocks} {
      lappend firsts $cell
    }
  }
}
if {[llength $firsts] == 0} {
  error "no pclk synchronizer first stage"
}
set seconds {}
foreach cell [get_cells -hierarchical *stage2*] {
  foreach pin [get_pins -of_objects $cell] {
    if {[get_property $pin lib_pin_name] eq "D"} {
      lappend seconds $pin
    }
  }
}
set worst_settle ""
foreach cell $firsts {
  set ends [find_timing_paths -path_delay max -from $cell -to $seconds -group_path_count 1 -endpoint_path_count 1]
  if {[llength $ends] == 0} {
    error "no path from [get_full_name $cell] to a second stage"
  }
  foreach end $ends {
    if {$worst_settle eq "" || [get_property $end slack] < [get_property $worst_settle slack]} {
      set worst_settle $end
    }
  }
}
puts $report [format "%d first stages, worst %s" [llength $firsts] [path_row $worst_settle]]
close $report
puts "timing_units: wrote $::env(REPORT)"

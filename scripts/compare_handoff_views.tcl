proc stop {message} {
  puts "compare: FAIL, $message"
  exit 1
}

foreach name {STEP MODE CORNER SDC FIGURES} {
  if {![info exists ::env($name)]} {
    stop "$name is not set"
  }
}
set mode $::env(MODE)
set corner $::env(CORNER)
set tolerance 0.010

# SAMPLED ARCS
# Inputs with the clock of their registers, outputs with the clock that launches them.
set inputs {
  smp_data[0] sclk  smp_valid sclk
  cmd_byte[0] sclk  cmd_strobe sclk  cmd_accept sclk
  frg_ready lclk
  scan_in[0] sclk  scan_in[2] pclk
}
set outputs {
  busy sclk
  frg_data[0] lclk  frg_valid lclk
  scan_out[0] sclk  scan_out[2] pclk
}

# FIGURES
# A check arc of an input is given as write_timing_model defines it, relative to the clock port.
# Setup is the data path delay from the input to the register, minus the clock insertion delay
# to the register, plus the register's setup time. Hold is the clock insertion delay minus the
# data path delay plus the hold time. Delays carry the block's derates (late data and early
# clock for setup, the other way round for hold), and each figure is the worst over the
# registers that the input reaches on that clock. Within the view both delays are zero and the
# figure is the library setup or hold time of the arc.
proc check_figures {port clock} {
  set figures {}
  foreach {check side} {setup max hold min} {
    foreach edge {rise fall} {
      set worst ""
      set ends [find_timing_paths -${edge}_from [get_ports $port] -path_delay $side \
        -group_path_count 100000 -endpoint_path_count 1]
      foreach end $ends {
        if {![$end is_check] || [get_name [$end target_clk]] ne $clock} {
          continue
        }
        set points [get_property $end points]
        set data [expr {[get_property [lindex $points end] arrival] - [get_property [lindex $points 0] arrival]}]
        set insertion [sta::time_sta_ui [$end target_clk_delay]]
        set margin [sta::time_sta_ui [$end margin]]
        if {$check eq "setup"} {
          set figure [expr {$data - $insertion + $margin}]
        } else {
          set figure [expr {$insertion - $data + $margin}]
        }
        if {$worst eq "" || $figure > $worst} {
          set worst $figure
        }
      }
      if {$worst ne ""} {
        dict set figures [list $port $clock $check $edge] $worst
      }
    }
  }
  return $figures
}

# An output arc is the arrival at the port after the launching clock edge, late and early.
proc output_figures {port clock} {
  set figures {}
  with_output_to_variable text {report_arrival -digits 6 [get_ports $port]}
  if {[regexp "\\($clock \\^\\) r (\\S+):(\\S+) f (\\S+):(\\S+)" $text -> rise_early rise_late fall_early fall_late]} {
    foreach check {late early} {
      foreach edge {rise fall} {
        set value [set ${edge}_$check]
        if {[string is double -strict $value]} {
          dict set figures [list $port $clock $check $edge] $value
        }
      }
    }
  }
  return $figures
}

proc sampled_figures {} {
  set figures {}
  foreach {port clock} $::inputs {
    set figures [dict merge $figures [check_figures $port $clock]]
  }
  foreach {port clock} $::outputs {
    set figures [dict merge $figures [output_figures $port $clock]]
  }
  return $figures
}

# THE ROUTED BLOCK
# The same design, parasitics and SDC copy as the view was written from.
if {$::env(STEP) eq "block"} {
  foreach name {ODB_FILE CELL_LIB SRAM_LIB SPEF} {
    if {![info exists ::env($name)]} {
      stop "$name is not set"
    }
  }
  read_db $::env(ODB_FILE)
  read_liberty $::env(CELL_LIB)
  read_liberty $::env(SRAM_LIB)
  read_spef $::env(SPEF)
  set ::clock_tree_built 1
  set ::env(SIGNOFF_MODE) $mode
  read_sdc $::env(SDC)
  set_propagated_clock [all_clocks]

  set out [open $::env(FIGURES) w]
  dict for {arc value} [sampled_figures] {
    puts $out [list $arc $value]
  }
  close $out
  exit
}

# THE VIEW
# The view is read as the top level reads it, as the one cell of a wrapper, with no input slew
# and the SDC's port load. Its clocks are propagated, from the clock ports with no delay. Ideal
# clocks would not serve, because the timer then takes them as arriving at the registers inside
# and moves the clock pins earlier by the view's insertion delay. The SDC's global derates are
# applied because the view's delay arcs carry none, while its checks already hold them.
foreach name {VIEW LEF TECH_LEF PORTS REPORT} {
  if {![info exists ::env($name)]} {
    stop "$name is not set"
  }
}

# FIGURES OF THE BLOCK
if {![file readable $::env(FIGURES)]} {
  stop "no figures of the routed block in $::env(FIGURES)"
}
set timer [dict create]
set file [open $::env(FIGURES)]
while {[gets $file line] >= 0} {
  dict set timer {*}$line
}
close $file

# WRAPPER
set wrapper [file rootname $::env(REPORT)].v
set out [open $wrapper w]
set ports {}
set declarations {}
set port_file [open $::env(PORTS)]
while {[gets $port_file line] >= 0} {
  if {[regexp {^(input|output) \[(\d+):(\d+)\] (\S+)$} $line -> direction msb lsb name]} {
    lappend ports $name
    if {$msb == 0 && $lsb == 0} {
      lappend declarations "  $direction $name;"
    } else {
      lappend declarations "  $direction \[$msb:$lsb\] $name;"
    }
  }
}
close $port_file
if {![llength $ports]} {
  stop "no ports read from $::env(PORTS)"
}
puts $out "module conon_fex_wrapper ([join $ports {, }]);"
puts $out [join $declarations \n]
puts $out "  conon_fex u_block ([join [lmap port $ports { string cat .$port ($port) }] {, }]);"
puts $out "endmodule"
close $out

read_lef $::env(TECH_LEF)
read_lef $::env(LEF)
read_liberty $::env(VIEW)
read_verilog $wrapper
link_design conon_fex_wrapper

# CLOCKS, LOAD AND DERATES
set sdc [open $::env(SDC)]
while {[gets $sdc line] >= 0} {
  if {[regexp {^(create_clock|set_load) } $line] ||
      [regexp {^set_timing_derate -(early|late) [0-9.]+\s*$} $line]} {
    eval $line
  }
}
close $sdc
set_propagated_clock [all_clocks]
foreach {port clock} $inputs {
  set_input_delay 0 -clock $clock [get_ports $port]
}

# TABLE
set view [sampled_figures]
set rows {}
set misses 0
set largest 0.0000
set largest_arc ""
foreach {port clock} [concat $inputs $outputs] {
  set checks [expr {[lsearch -exact $inputs $port] >= 0 ? {setup hold} : {late early}}]
  foreach check $checks {
    foreach edge {rise fall} {
      set arc [list $port $clock $check $edge]
      set block_figure none
      set view_figure none
      if {[dict exists $timer $arc]} {
        set block_figure [format %.4f [dict get $timer $arc]]
      }
      if {[dict exists $view $arc]} {
        set view_figure [format %.4f [dict get $view $arc]]
      }
      if {$block_figure eq "none" && $view_figure eq "none"} {
        set difference "-"
        set verdict "no path in the timer"
        incr misses
      } elseif {$view_figure eq "none"} {
        set difference "-"
        set verdict "missing from the view"
        incr misses
      } elseif {$block_figure eq "none"} {
        set difference "-"
        set verdict "not in the timer"
        incr misses
      } else {
        set difference [format %.4f [expr {abs($view_figure - $block_figure)}]]
        if {$difference > $largest} {
          set largest $difference
          set largest_arc "$port $check $edge"
        }
        if {$difference > $tolerance} {
          set verdict "over $tolerance"
          incr misses
        } else {
          set verdict ok
        }
      }
      lappend rows [list $port $clock $check $edge $block_figure $view_figure $difference $verdict]
    }
  }
}

set lines {}
lappend lines "[file tail $::env(VIEW)]: $mode mode at $corner, timer against view (ns)"
lappend lines [format "%-12s %-5s %-6s %-5s %9s %9s %7s  %s" port clock arc edge timer view diff verdict]
foreach row $rows {
  lappend lines [format "%-12s %-5s %-6s %-5s %9s %9s %7s  %s" {*}$row]
}
set verdict [expr {$misses ? "FAIL, $misses of [llength $rows] arcs" : "pass"}]
lappend lines "summary $mode $corner: [llength $rows] arcs, largest difference $largest ns ($largest_arc), $verdict"
foreach line $lines {
  puts "compare: $line"
}

# The report stands only for a view that matched, so that make tries a failed one again.
if {$misses} {
  exit 1
}
set out [open $::env(REPORT) w]
puts $out [join $lines \n]
close $out

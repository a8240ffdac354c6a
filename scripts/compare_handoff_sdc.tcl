set tolerance 0.010
set checks {setup max hold min}
set port_groups {
  smp_* {smp_*} in
  cmd_* {cmd_*} in
  busy {busy} out
  frg_data/frg_valid {frg_data[*] frg_valid} out
  frg_ready {frg_ready} in
  scan_in {scan_in[*]} in
  scan_out {scan_out[*]} out
  resets {sclk_rst_n pclk_rst_n lclk_rst_n} in
}

proc stop {message} {
  puts "sdc read-back: FAIL, $message"
  exit 1
}

# TABLE
# With DIR set, the session reads the slack files of every mode and check, and compares them.
if {[info exists ::env(DIR)]} {
  foreach name {MODES TABLE} {
    if {![info exists ::env($name)]} {
      stop "$name is not set"
    }
  }
  proc slacks {path} {
    if {![file readable $path]} {
      stop "[file tail $path] is missing"
    }
    set file [open $path]
    set rows {}
    set complete 0
    while {[gets $file line] >= 0} {
      if {$line eq "end"} {
        set complete 1
        break
      }
      if {[llength $line] != 2 || ([lindex $line 1] ne "none" && ![string is double [lindex $line 1]])} {
        close $file
        stop "[file tail $path] has an unreadable line: $line"
      }
      dict set rows {*}$line
    }
    close $file
    if {!$complete || ![dict size $rows]} {
      stop "[file tail $path] is incomplete"
    }
    return $rows
  }

  set misses 0
  set table [list [format "%-6s %-6s %-24s %10s %10s %8s" mode check row sign-off hand-off diff]]
  foreach mode $::env(MODES) {
    foreach check [dict keys $checks] {
      set signoff [slacks $::env(DIR)/${mode}_${check}_signoff.txt]
      set handoff [slacks $::env(DIR)/${mode}_${check}_handoff.txt]
      set order [dict keys $signoff]
      foreach row [dict keys $handoff] {
        if {$row ni $order} {
          lappend order $row
        }
      }
      foreach row $order {
        set a [expr {[dict exists $signoff $row] ? [dict get $signoff $row] : "absent"}]
        set b [expr {[dict exists $handoff $row] ? [dict get $handoff $row] : "absent"}]
        if {[string is double $a] && [string is double $b]} {
          set diff [format %.3f [expr {abs($b - $a) < 0.0005 ? 0 : $b - $a}]]
          set miss [expr {abs($b - $a) > $tolerance}]
        } else {
          set diff -
          set miss [expr {$a ne $b}]
        }
        foreach value {a b} {
          if {[string is double [set $value]]} {
            set $value [format %.3f [set $value]]
          }
        }
        set line [format "%-6s %-6s %-24s %10s %10s %8s" $mode $check $row $a $b $diff]
        if {$miss} {
          append line "  MISS"
          incr misses
        }
        lappend table $line
      }
    }
  }
  set out [open $::env(TABLE) w]
  puts $out [join $table \n]
  close $out
  puts [join $table \n]
  if {$misses} {
    stop "$misses rows differ by more than $tolerance ns or have a path in one only"
  }
  puts "sdc read-back: pass, every row within $tolerance ns"
  exit
}

# ONE SESSION
# One set of constraints at one corner: the worst slack of each path group, of the paths
# between registers and macros for each clock, and of the paths through each port group.
foreach name {DEF_FILE TECH_LEF CELL_LEF SRAM_LEF CELL_LIB SRAM_LIB SPEF SDC MODE CHECK RESULT} {
  if {![info exists ::env($name)]} {
    stop "$name is not set"
  }
}
if {![dict exists $checks $::env(CHECK)]} {
  stop "CHECK is $::env(CHECK), not one of [dict keys $checks]"
}
set delay [dict get $checks $::env(CHECK)]
file delete $::env(RESULT)

if {[catch {
  read_liberty $::env(CELL_LIB)
  read_liberty $::env(SRAM_LIB)
  read_lef $::env(TECH_LEF)
  read_lef $::env(CELL_LEF)
  read_lef $::env(SRAM_LEF)
  read_def $::env(DEF_FILE)
  read_spef $::env(SPEF)
} message]} {
  stop "reading the layout: $message"
}

# The sign-off constraints take their sign-off branch and their reference registers from the
# built tree. The hand-off SDC needs neither, and any warning while it is read is a failure.
set ::env(SIGNOFF_MODE) $::env(MODE)
set ::clock_tree_built 1
utl::teeStringBegin
set failed [catch {read_sdc $::env(SDC)} message]
set log [utl::teeStringEnd]
if {$failed} {
  stop "reading $::env(SDC): $message"
}
if {[regexp -line {^\[(WARNING|ERROR).*$} $log line]} {
  stop "reading $::env(SDC): $line"
}
set_propagated_clock [all_clocks]

proc worst {args} {
  set ends [find_timing_paths -path_delay $::delay -group_path_count 1 -endpoint_path_count 1 {*}$args]
  if {![llength $ends]} {
    return none
  }
  tcl::mathfunc::min {*}[lmap end $ends { get_property $end slack }]
}

set rows {}
foreach group [sta::path_group_names] {
  if {$group eq "unconstrained"} continue
  dict set rows "group $group" [worst -path_group [list $group]]
}

set sequential [all_registers]
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend sequential [get_cells [$inst getName]]
  }
}
foreach clock [all_clocks] {
  set name [get_name $clock]
  dict set rows "internal $name" [worst -path_group $name -from $sequential -to $sequential]
}

foreach {row patterns direction} $port_groups {
  set ports [get_ports -quiet $patterns]
  if {![llength $ports]} {
    stop "no ports for $row"
  }
  dict set rows $row [worst [expr {$direction eq "in" ? "-from" : "-to"}] $ports]
}

set out [open $::env(RESULT) w]
dict for {row slack} $rows {
  puts $out [list $row [expr {$slack eq "none" ? $slack : [format %.4f $slack]}]]
}
puts $out end
close $out
puts "sdc read-back: [dict size $rows] rows of $::env(MODE) $::env(CHECK) written to $::env(RESULT)"

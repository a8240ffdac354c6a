proc fail {message} {
  puts stderr "power report: $message"
  if {[info exists ::env(REPORT)]} {
    file mkdir [file dirname $::env(REPORT)]
    set out [open $::env(REPORT) w]
    puts $out "Power report could not be made: $message"
    puts $out "FAIL"
    close $out
  }
  exit 1
}

# INPUTS
foreach name {DEF_FILE SDC ACTIVITY_FILE ACTIVITY_SCOPE SPEF_FILE RCX_RULES REPORT SRAM_LEF SRAM_LIB PLATFORM_DIR
              PDK_ROOT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
set corner tt_025C_1v80
set cell_lib $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib
set tech_lef $::env(PLATFORM_DIR)/lef/sky130_fd_sc_hd.tlef
set cell_lef $::env(PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef
foreach file [list $cell_lib $::env(SRAM_LIB) $tech_lef $cell_lef $::env(SRAM_LEF) $::env(DEF_FILE) $::env(SDC) \
                $::env(ACTIVITY_FILE) $::env(RCX_RULES)] {
  if {![file isfile $file] || ![file readable $file]} {
    fail "cannot read $file"
  }
}
set minimum_share 0.90

# ACTIVITY WINDOW
# The dump starts at time 0 and its last time mark is the end of the bench's run, so the window
# is read from the header and the tail of the file alone.
set dump [open $::env(ACTIVITY_FILE) r]
set header [read $dump 65536]
if {![regexp {\$timescale\s+(\d+)\s*(fs|ps|ns|us)\s+\$end} $header -> scale_number scale_unit]} {
  fail "no timescale in the header of $::env(ACTIVITY_FILE)"
}
set tail_size [expr {min([file size $::env(ACTIVITY_FILE)], 4194304)}]
seek $dump -$tail_size end
set tail [read $dump]
close $dump
set marks [regexp -all -inline -line {^#(\d+)$} $tail]
if {[llength $marks] == 0} {
  fail "no time mark in the last [expr {$tail_size / 1024}] kB of $::env(ACTIVITY_FILE)"
}
set unit_ns [dict get {fs 1e-6 ps 1e-3 ns 1.0 us 1e3} $scale_unit]
set window_ns [expr {[lindex $marks end] * $scale_number * $unit_ns}]
if {$window_ns <= 0} {
  fail "the activity window of $::env(ACTIVITY_FILE) is empty"
}

# DESIGN
if {[catch {
  read_liberty $cell_lib
  read_liberty $::env(SRAM_LIB)
  read_lef $tech_lef
  read_lef $cell_lef
  read_lef $::env(SRAM_LEF)
  read_def $::env(DEF_FILE)
} message]} {
  fail "reading the design: $message"
}

# PARASITICS
# Typical rules, to match the typical Liberty. The extraction reaches the timer through a SPEF
# file, which stays beside the report.
if {[catch {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(SPEF_FILE)
  read_spef $::env(SPEF_FILE)
} message]} {
  fail "extracting parasitics: $message"
}

# CONSTRAINTS
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
if {[catch {
  read_sdc $::env(SDC)
  set_propagated_clock [all_clocks]
} message]} {
  fail "reading $::env(SDC): $message"
}
set clock_periods {}
foreach clock [all_clocks] {
  lappend clock_periods [format "%s %.3f ns" [get_full_name $clock] [get_property $clock period]]
}

# ACTIVITY
# The dump holds the nets of the flat netlist, so each net's value is given to every pin on it.
if {[catch {
  read_vcd -nets -scope $::env(ACTIVITY_SCOPE) $::env(ACTIVITY_FILE)
} message]} {
  fail "reading $::env(ACTIVITY_FILE): $message"
}
sta::with_output_to_variable annotation_text {report_activity_annotation}
set annotated 0
set unannotated 0
foreach line [split $annotation_text \n] {
  if {[regexp {^\s*(\S+)\s+(\d+)\s*$} $line -> source count]} {
    if {$source eq "unannotated"} {
      incr unannotated $count
    } else {
      incr annotated $count
    }
  }
}
set pins [expr {$annotated + $unannotated}]
if {$pins == 0} {
  fail "the activity annotation counted no pins"
}
set share [expr {double($annotated) / $pins}]
if {$share < $minimum_share} {
  fail [format "only %d of %d pins (%.1f%%) have activity from %s under scope %s, fewer than %.0f%%" \
          $annotated $pins [expr {100.0 * $share}] $::env(ACTIVITY_FILE) $::env(ACTIVITY_SCOPE) \
          [expr {100.0 * $minimum_share}]]
}

# POWER
set json_file [file rootname $::env(REPORT)].json
report_power -digits 6 -format json > $json_file
set json [open $json_file r]
set json_text [read $json]
close $json
set power {}
foreach {-> group body} [regexp -all -inline {"(\w+)":\s*\{([^\}]*)\}} $json_text] {
  foreach {-> kind value} [regexp -all -inline {"(\w+)":\s*([-+0-9.eE]+)} $body] {
    dict set power $group $kind $value
  }
}
foreach group {Clock Sequential Combinational Macro Pad Total} {
  if {![dict exists $power $group total]} {
    fail "no $group group in $json_file"
  }
}

set out [open $::env(REPORT) w]
puts $out "Power of [[ord::get_db_block] getName] at $corner"
puts $out ""
puts $out [format "%-14s %s" "Layout" $::env(DEF_FILE)]
puts $out [format "%-14s %s, SIGNOFF_MODE func, propagated clocks" "Constraints" $::env(SDC)]
puts $out [format "%-14s %s" "Clocks" [join $clock_periods ", "]]
puts $out [format "%-14s %s" "Parasitics" [file tail $::env(RCX_RULES)]]
puts $out [format "%-14s %s, scope %s" "Activity" $::env(ACTIVITY_FILE) $::env(ACTIVITY_SCOPE)]
puts $out [format "%-14s 0 to %.3f ns" "Window" $window_ns]
puts $out [format "%-14s %d of %d pins (%.2f%%)" "Annotated" $annotated $pins [expr {100.0 * $share}]]
puts $out ""
puts $out [format "%-15s %10s %10s %10s %10s" "Group (mW)" Internal Switching Leakage Total]
foreach {label group} {Clock Clock Sequential Sequential Combinational Combinational "Macro (SRAM)" Macro
                       Pad Pad Total Total} {
  set row [dict get $power $group]
  set values {}
  foreach kind {internal switching leakage total} {
    lappend values [expr {1e3 * [dict get $row $kind]}]
  }
  puts $out [format "%-15s %10.3f %10.3f %10.3f %10.3f" $label {*}$values]
}

# SRAM ALLOWANCE
# The limits give a flat figure for each SRAM at full activity, which sign-off adds to the macro
# group and the total. It is kept apart from the table above, which is the Liberty's alone.
if {[info exists ::env(SRAM_ALLOWANCE_MW)] && $::env(SRAM_ALLOWANCE_MW) ne ""} {
  set srams 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      incr srams
    }
  }
  set allowance [expr {$srams * $::env(SRAM_ALLOWANCE_MW)}]
  puts $out ""
  puts $out [format "%-30s %d x %.3f = %.3f mW" "SRAM allowance" $srams $::env(SRAM_ALLOWANCE_MW) $allowance]
  puts $out [format "%-30s %.3f mW" "Macro (SRAM) with allowance" \
               [expr {1e3 * [dict get $power Macro total] + $allowance}]]
  puts $out [format "%-30s %.3f mW" "Total with allowance" [expr {1e3 * [dict get $power Total total] + $allowance}]]
}
close $out
utl::report "Power report written to $::env(REPORT)"

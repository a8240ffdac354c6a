# INPUTS
set slow_lib $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
foreach name {DEF_FILE SPEF_FILE SDC SRAM_LIB SRAM_LEF PLATFORM_DIR MODE REPORT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "$name is not set"
  }
}
set tech_lef $::env(PLATFORM_DIR)/lef/sky130_fd_sc_hd.tlef
set cell_lef $::env(PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef
foreach file [list $slow_lib $tech_lef $cell_lef $::env(SRAM_LEF) $::env(DEF_FILE) $::env(SPEF_FILE) $::env(SDC) \
                $::env(SRAM_LIB)] {
  if {![file isfile $file] || ![file readable $file]} {
    error "missing input file $file"
  }
}
set mode $::env(MODE)
if {$mode ni {func shift}} {
  error "MODE is $mode, not func or shift"
}

# SLOW CORNER
# The layout is read from its DEF by the timer that the sign-off command runs. The router's timer
# counts an output delay with a reference pin from the pin's early arrival and credits the clock
# path it shares with the launch, so it read the output ports up to 0.25 ns below the sign-off
# items, which take the late arrival with no credit.
read_liberty $slow_lib
read_liberty $::env(SRAM_LIB)
read_lef $tech_lef
read_lef $cell_lef
read_lef $::env(SRAM_LEF)
read_def $::env(DEF_FILE)
read_spef $::env(SPEF_FILE)

# SIGN-OFF CONSTRAINTS
set ::env(SIGNOFF_MODE) $mode
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

# GROUPS
set every 10000000
set expected_empty [expr {$mode eq "shift" ? {removal} : {}}]

proc name_of {object} {
  expr {$object in {"" NULL} ? "" : [get_full_name $object]}
}

proc row {label ends} {
  set worst ""
  set endpoints {}
  foreach end $ends {
    dict set endpoints [name_of [get_property $end endpoint]] 1
    if {$worst eq "" || [get_property $end slack] < [get_property $worst slack]} {
      set worst $end
    }
  }
  if {$worst eq ""} {
    if {$label in $::expected_empty} {
      return [list $label none 0 - -]
    }
    error "no $label path in $::env(MODE) mode"
  }
  list $label [format %.3f [get_property $worst slack]] [dict size $endpoints] \
    [name_of [get_property $worst startpoint]] [name_of [get_property $worst endpoint]]
}

proc with_role {role ends} {
  lmap end $ends { if {[$end check_role] ne $role} continue; set end }
}

set rows {}

# register paths
foreach clock {pclk sclk lclk} {
  set registers [all_registers -clock $clock]
  set ends [find_timing_paths -path_delay max -path_group $clock -from $registers \
    -group_path_count $every -endpoint_path_count 1]
  lappend rows [row "$clock registers" [with_role setup $ends]]
}

# ports
set ends [find_timing_paths -path_delay max -from [all_inputs -no_clocks] \
  -group_path_count $every -endpoint_path_count 1]
lappend rows [row "input ports" [with_role setup $ends]]
set ends [find_timing_paths -path_delay max -to [all_outputs] \
  -group_path_count $every -endpoint_path_count 1]
lappend rows [row "output ports" [with_role "output setup" $ends]]

# crossing bounds
set ends {}
foreach end [find_timing_paths -path_delay max -path_group [list {path delay}] \
               -group_path_count $every -endpoint_path_count 1] {
  set launch [name_of [get_property $end startpoint_clock]]
  set capture [name_of [get_property $end endpoint_clock]]
  if {$launch ne "" && $capture ne "" && $launch ne $capture} {
    lappend ends $end
  }
}
lappend rows [row "crossing bounds" [with_role setup $ends]]

# asynchronous
# Reset ports are bounded by set_max_delay, so their recovery checks fall in the path delay group,
# and every group is searched.
set ends [find_timing_paths -path_delay max -group_path_count $every -endpoint_path_count 1]
lappend rows [row recovery [with_role recovery $ends]]
set ends [find_timing_paths -path_delay min -group_path_count $every -endpoint_path_count 1]
lappend rows [row removal [with_role removal $ends]]

# TABLE
set lines [list "Worst slack by path group, $mode mode, ss_100C_1v60, [file tail $::env(SPEF_FILE)]" ""]
set layout "%-16s %9s %9s  %-52s %s"
lappend lines [format $layout group slack_ns endpoints startpoint endpoint]
foreach entry $rows {
  lappend lines [format $layout {*}$entry]
}
set report [open $::env(REPORT) w]
puts $report [join $lines \n]
close $report
puts [join $lines \n]

set kit $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd

# SLOW CORNER
read_liberty $kit/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
read_liberty $::env(SRAM_LIB)
read_db $::env(ODB_FILE)
read_sdc $::env(SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# REPORT
# One path group per clock, then the crossing bounds (path delay) and the reset recovery checks.
set groups {sclk pclk lclk {path delay} asynchronous}
set report [open $::env(REPORT) w]
puts $report "Placed timing, $::env(MODE) mode, ss_100C_1v60, ideal clocks, estimated wires\n"
puts $report [format "%-14s %s" group worst_setup_slack_ns]
foreach group $groups {
  set paths [find_timing_paths -path_delay max -path_group [list $group] -group_path_count 1]
  set slack [expr {[llength $paths] ? [format %.3f [get_property [lindex $paths 0] slack]] : "none"}]
  puts $report [format "%-14s %s" $group $slack]
}
puts $report ""
close $report

foreach group $groups {
  report_checks -path_delay max -path_group [list $group] -group_path_count 3 -endpoint_path_count 1 \
    -fields {slew cap fanout} -digits 3 >> $::env(REPORT)
}
report_tns -digits 3 >> $::env(REPORT)
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $::env(REPORT)

lassign $argv stitch_log netlist

# PLANNED LENGTHS
# The stitch step reports each chain as it is built, and these lengths are what the shift
# simulation must measure on any later netlist.
set lengths {}
set file [open $stitch_log]
foreach line [split [read $file] "\n"] {
  if {[regexp {Scan chain ([0-9]+): ([0-9]+) flops} $line -> chain length]} {
    dict set lengths $chain $length
  }
}
close $file

set total 0
for {set chain 0} {$chain < 8} {incr chain} {
  if {![dict exists $lengths $chain]} {
    puts stderr "$stitch_log reports no length for scan chain $chain"
    exit 1
  }
  incr total [dict get $lengths $chain]
}

# SCAN FLOPS IN THE NETLIST
# Every scan flop must sit in one of the chains, but for the spare flops that no fix has used,
# whose clock is still on their tie net.
set file [open $netlist]
set text [read $file]
close $file
set flops [regexp -all -line {^\s*sky130_fd_sc_hd__se?df\S+\s} $text]
foreach {match name pins} [regexp -all -inline {sky130_fd_sc_hd__se?df\S+\s+(spare_\S+)\s+\(([^;]*)\);} $text] {
  if {[regexp {\.CLK\(spare_\S+_low_[0-9]+\)} $pins]} {
    incr flops -1
  }
}
if {$flops != $total} {
  puts stderr "$netlist has $flops scan flops, the chains hold $total"
  exit 1
}

puts [join [lmap chain [lsort -integer [dict keys $lengths]] { string cat "+length$chain=" [dict get $lengths $chain] }]]

read_db $::env(ODB_FILE)
set block [ord::get_db_block]

# PHYSICAL CELLS
# Taps, fill and decaps carry no logic, and the slow Liberty has no tap cell, so they are left out
# of both netlists.
set removed 0
foreach inst [$block getInsts] {
  if {[regexp {^sky130_(fd|ef)_sc_hd__(tapvpwrvgnd|fill|decap)_} [[$inst getMaster] getName]]} {
    odb::dbInst_destroy $inst
    incr removed
  }
}
utl::report "Left out $removed tap, fill and decap cells."

# FULL NETLIST
write_verilog $::env(NETLIST)

# WITHOUT SCAN OUTPUTS
# The RTL ties scan_out low until the chains are stitched, so the equivalence proof takes these
# ports off both sides.
set ports 0
foreach bterm [$block getBTerms] {
  if {[string match {scan_out*} [$bterm getName]]} {
    odb::dbBTerm_destroy $bterm
    incr ports
  }
}
if {$ports != 8} {
  error "found $ports scan_out ports, expected 8"
}
write_verilog $::env(NETLIST_NO_SCAN)

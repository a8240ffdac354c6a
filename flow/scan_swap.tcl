# The flow sources this inside a procedure, so what the procedures below share is global.
global db
set block [ord::get_db_block]
set db [ord::get_db]

# SCAN TWINS
# Every flop of the kit has a twin with a scan input: dfxtp to sdfxtp, edfxtp to sedfxtp and so on.
proc scan_twin {name} {
  global db
  if {![regexp {^sky130_fd_sc_hd__(e?)(df[a-z]+_[0-9]+)$} $name -> enable rest]} {
    return NULL
  }
  return [$db findMaster "sky130_fd_sc_hd__s${enable}${rest}"]
}

# SCAN NETS
# Scan enable comes from its port. Scan inputs share one tie-low cell until the chains are
# stitched after global placement.
set scan_enable [[$block findBTerm scan_en] getNet]
set tie [odb::dbInst_create $block [$db findMaster sky130_fd_sc_hd__conb_1] scan_tie]
set scan_data [odb::dbNet_create $block scan_tie_low]
[$tie findITerm LO] connect $scan_data

# SWAP
set swapped 0
foreach inst [$block getInsts] {
  set twin [scan_twin [[$inst getMaster] getName]]
  if {$twin eq "NULL"} continue

  set name [$inst getName]
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} continue
    if {[$iterm getNet] ne "NULL"} {
      dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst

  set scan_flop [odb::dbInst_create $block $twin $name]
  dict for {pin net} $nets {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SCE] connect $scan_enable
  [$scan_flop findITerm SCD] connect $scan_data
  incr swapped
}
utl::info FLW 921 "Swapped $swapped flops for their scan twins."

# The swap made the flops anew, and the timer dropped the exceptions that named the old ones.
read_sdc $::env(FEX_SDC_FILE)

foreach name {ODB_FILE OUT_DIR} {
  if {![info exists ::env($name)]} {
    error "$name is not set"
  }
}
set out $::env(OUT_DIR)
read_db $::env(ODB_FILE)

# ABSTRACT AND NETLIST
# Without a corner the session writes the views that hold for all of them.
if {![info exists ::env(CORNER)]} {
  write_abstract_lef -bloat_occupied_layers $out/conon_fex.lef

  # Taps, fill and decaps carry no logic, and the slow Liberty has no tap cell, so the netlist
  # leaves them out.
  set physical {}
  foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
      if {[regexp {^sky130_(fd|ef)_sc_hd__(tapvpwrvgnd|fill|decap)_} [$master getName]]} {
        lappend physical [$master getName]
      }
    }
  }
  write_verilog -remove_cells $physical $out/conon_fex.v
  exit
}

# ONE CORNER
foreach name {CORNER CELL_LIB SRAM_LIB RCX_RULES SDC} {
  if {![info exists ::env($name)]} {
    error "$name is not set"
  }
}
set corner $::env(CORNER)
read_liberty $::env(CELL_LIB)
read_liberty $::env(SRAM_LIB)

# PARASITICS
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $out/conon_fex_$corner.spef
read_spef $out/conon_fex_$corner.spef

# CONSTRAINTS
# The port budgets in the SDC take the reference register from the built tree.
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# TIMING MODEL
write_timing_model -library_name conon_fex_$corner -cell_name conon_fex $out/conon_fex_$corner.lib

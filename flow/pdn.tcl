set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x [expr {[$core xMin] / double($dbu)}]
set core_y [expr {[$core yMin] / double($dbu)}]
set sram_master sky130_sram_2kbyte_1rw1r_32x512_8

# SUPPLY NETS
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VPWR$} -power
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VPB$}
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^vccd1$}
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VGND$} -ground
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VNB$}
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^vssd1$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# The straps follow the top level's grid: one supply at 13.6 + 27.2k um from the die origin and
# the other half a pitch on. pdngen counts the offset from the core edge, not from the die.
set pitch 27.2
set strap_x [expr {fmod(13.6 - $core_x + 10 * $pitch, $pitch)}]
set strap_y [expr {fmod(13.6 - $core_y + 10 * $pitch, $pitch)}]
define_pdn_grid -name core -voltage_domains CORE -pins met5
add_pdn_stripe -grid core -layer met1 -width 0.48 -followpins
add_pdn_stripe -grid core -layer met4 -width 1.6 -pitch $pitch -offset $strap_x
add_pdn_stripe -grid core -layer met5 -width 1.6 -pitch $pitch -offset $strap_y
add_pdn_connect -grid core -layers {met1 met4}
add_pdn_connect -grid core -layers {met4 met5}

# SRAM RINGS
# Each SRAM's met4 ring bars take via4 from every met5 strap that crosses them.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells $sram_master -halo {2.0 2.0 2.0 2.0} -grid_over_boundary
add_pdn_connect -grid sram -layers {met4 met5}

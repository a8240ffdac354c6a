#!/bin/sh
set -e
out=$1
kit=$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros
name=sky130_sram_2kbyte_1rw1r_32x512_8
mkdir -p "$out"

# The 0.04 ns slew limit on the address and mask pins is beyond any cell and stops repair, so
# the copy drops it and the SDC sets the limit instead.
sed '/max_transition *: *0\.04 *;/d' "$kit/lib/${name}_TT_1p8V_25C.lib" > "$out/${name}_TT_1p8V_25C.lib"

# The LEF has no antenna values, so nets into the macro could break the rule in the GDS while
# the router's check passes. Each input gets the gate area on its net in the macro's SPICE
# netlist in the kit, as scripts/sram_gate_area.py sums it: 0.222 um2 on clk0 and clk1, which
# drive one small inverter, and 0.6 um2 on every other input, which drives one flop's D input.
awk '
  /^ *PIN / { pin = $2; sub(/\[[0-9]+\]$/, "", pin) }
  { print }
  /DIRECTION INPUT ;/ {
    if (pin ~ /^clk[01]$/)
      area = "0.222"
    else if (pin ~ /^(csb0|csb1|web0|wmask0|addr0|addr1|din0)$/)
      area = "0.6"
    else {
      print "sram_views.sh: no gate area for input " pin > "/dev/stderr"
      exit 1
    }
    print "      ANTENNAGATEAREA " area " ;"
  }
' "$kit/lef/$name.lef" > "$out/$name.gates.lef"

# The macro's own wiring on each input's net counts against the rule too: it takes 226 of the
# 400 allowed on clk0's met3. The antenna checks read no partial metal areas of a macro, so
# scripts/sram_antenna.py measures that wiring in the macro's GDS, checks the gate areas above
# against the GDS, and states as each input's gate area what is left for the top's wires, with
# a tenth of the rule kept back: 0.0744 um2 on clk0. Its table of each pin's figures is written
# beside the copy.
${PYTHON_EXE:-python3} scripts/sram_antenna.py "${PLATFORM_DIR:-$FLOW_HOME/platforms/sky130hd}/lef/sky130_fd_sc_hd.tlef" \
  "$kit/gds/$name.gds" "$out/$name.gates.lef" "$out/$name.lef.new" --report "$out/$name.antenna.txt"
rm "$out/$name.gates.lef"
mv "$out/$name.lef.new" "$out/$name.lef"

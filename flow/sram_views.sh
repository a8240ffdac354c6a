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
# the router's check passes. Every input pin gets a gate area.
sed '/DIRECTION INPUT ;/a\      ANTENNAGATEAREA 0.06 ;' "$kit/lef/$name.lef" > "$out/$name.lef"

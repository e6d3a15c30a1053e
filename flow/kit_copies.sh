#!/bin/sh
# Run-time copies of the SRAM views in the build folder
set -eu

out=$1
kit=$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros
mkdir -p "$out"

for macro in sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_8x1024_8 sky130_sram_1kbyte_1rw1r_32x256_8; do
  # The views limit address and mask slews to 0.04 ns, which no cell in the kit can drive,
  # so repair_design stops at the slow corner. We drop that limit here and hold the pins
  # to the constraints' own max transition instead.
  sed -e '/max_transition *: *0\.04 *;/d' "$kit/lib/${macro}_TT_1p8V_25C.lib" > "$out/$macro.lib"

  # The fast corner reads the same typical view under its own library name, because a
  # library read twice under one name is kept for the first corner only.
  sed -e 's/^\( *library *( *[A-Za-z0-9_]*\) *)/\1_fast)/' "$out/$macro.lib" > "$out/${macro}_fast.lib"

  # The LEF has no antenna values, so nets into the macro could break the antenna rule
  # unseen. Every input pin gets a gate area for the router's antenna repair.
  awk '
    /^ *PIN / { in_pin = 1; input = 0 }
    in_pin && /DIRECTION INPUT/ { input = 1 }
    in_pin && input && /^ *PORT/ { print "      ANTENNAGATEAREA 0.06 ;"; input = 0 }
    /^ *END / && in_pin && $2 != "" && $2 !~ /^(UNITS|PORT)$/ { in_pin = 0 }
    { print }
  ' "$kit/lef/$macro.lef" > "$out/$macro.lef"
done

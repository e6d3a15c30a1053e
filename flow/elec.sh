#!/bin/bash
# Electrical repair rounds on the routed database, each on parasitics extracted afresh
# usage: elec.sh [clock]   (clock: the first round also trims the clock tree)
set -euo pipefail
cd "$(dirname "$0")/.."

openroad="openroad -no_init -no_splash -exit -threads $NUM_CORES"
cp "$BUILD_DIR/route.odb" "$BUILD_DIR/elec.odb"
# two rounds of repair, and a third that only counts
for round in 1 2 3; do
  for corner in max min; do
    EXTRACT_CORNER=$corner EXTRACT_DB=$BUILD_DIR/elec.odb EXTRACT_SPEF=$BUILD_DIR/elec_$corner.spef \
      $openroad flow/extract.tcl
  done
  ELEC_ROUND=$round ELEC_LAST=3 ELEC_CLOCK=${1:-} $openroad flow/elec.tcl
  if [ "$(cat "$BUILD_DIR/elec_misses.txt")" = 0 ]; then
    break
  fi
done
rm -f "$BUILD_DIR"/elec_{max,min}.spef

#!/bin/sh
# srp GDS from the final DEF, with the kit's cell and SRAM layouts merged in
set -eu

build=$1
platform=$FLOW_HOME/platforms/sky130hd
kit=$PDK_ROOT/sky130A/libs.ref

# The technology file names its LEFs by absolute path, so the DEF may lie anywhere.
"$PYTHON_EXE" "$FLOW_HOME/util/generate_klayout_tech.py" \
  --template "$platform/sky130hd.lyt" \
  --output "$build/klayout.lyt" \
  --lef-files "$platform/lef/sky130_fd_sc_hd.tlef" "$platform/lef/sky130_fd_sc_hd_merged.lef" "$build"/kit/*.lef \
  --reference-dir "$build"

klayout -zz \
  -rd design_name=srp \
  -rd in_def="$build/6_final.def" \
  -rd in_files="$kit/sky130_fd_sc_hd/gds/sky130_fd_sc_hd.gds $(ls "$kit"/sky130_sram_macros/gds/sky130_sram_*kbyte*.gds | tr '\n' ' ')" \
  -rd seal_file= \
  -rd out_file="$build/6_final.gds" \
  -rd tech_file="$build/klayout.lyt" \
  -rd layer_map= \
  -r "$FLOW_HOME/util/def2stream.py"

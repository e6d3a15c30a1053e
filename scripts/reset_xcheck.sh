#!/usr/bin/env bash
# Four-state reset simulation of srp in Icarus
# usage: scripts/reset_xcheck.sh [RTL_DIR] [OUT_DIR]   (defaults rtl and build/xcheck)
set -euo pipefail
root=$(cd "$(dirname "$0")/.." && pwd)
rtl_dir=$(realpath -m "${1:-$root/rtl}")
out=$(realpath -m "${2:-$root/build/xcheck}")
cd "$root"

mkdir -p "$out"
rm -f "$out/elaborate.ys" "$out/yosys.log" "$out/srp_netlist.v" "$out/sim.vvp" \
    "$out/compile.log" "$out/sim.log"

fail() {
    echo "RESET XCHECK FAIL ($1)"
    exit 1
}
trap 'echo "RESET XCHECK FAIL (script error at line $LINENO)"' ERR

files=""
for file in $(python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))"); do
    files="$files $rtl_dir/$(basename "$file")"
done

# Icarus 13 cannot elaborate the RTL (srp_lane), so Yosys flattens it to plain Verilog first.
# Its multiplexers turn an unknown if or ?: select into X, which is stricter than the RTL.
cat > "$out/elaborate.ys" <<EOF
read_verilog -lib tests/models/sky130_fd_sc_hd__sdlclkp_1.v tests/models/sky130_sram_macros.v
read_slang --ignore-assertions --no-proc --top srp $files
proc -norom -noopt
bwmuxmap
check -assert
write_verilog -noattr $out/srp_netlist.v
EOF
if ! yosys -s "$out/elaborate.ys" > "$out/yosys.log" 2>&1; then
    grep -iE "error|not found" "$out/yosys.log" | head -20 || true
    fail "elaboration"
fi

# An initial value in the netlist would hide the power-up X that this check is about.
initial_value='^\s*initial\b|^\s*reg\b[^;]*='
if grep -qE "$initial_value" "$out/srp_netlist.v"; then
    grep -nE "$initial_value" "$out/srp_netlist.v" | head -5 || true
    fail "initial values in the netlist"
fi

if ! iverilog -g2012 -gno-assertions -o "$out/sim.vvp" -s srp_reset_tb \
        tests/models/sky130_fd_sc_hd__sdlclkp_1.v tests/models/sky130_sram_macros.v \
        "$out/srp_netlist.v" tb/srp_reset_tb.sv > "$out/compile.log" 2>&1; then
    tail -20 "$out/compile.log"
    fail "compile"
fi

status=0
timeout 300 vvp -n "$out/sim.vvp" > "$out/sim.log" 2>&1 || status=$?
grep -E "^(UNKNOWN|MISMATCH|RESET XCHECK|FATAL)|clk_core cycles" "$out/sim.log" || true
if [ "$status" -ne 0 ]; then
    fail "simulation exit status $status"
fi
grep -q "^RESET XCHECK PASS" "$out/sim.log" || fail "no PASS line"

#!/usr/bin/env bash
# Scan shift simulation of a gate-level netlist through every chain
# usage: scripts/scan_shift.sh [NETLIST] [OUTPUT_FOLDER]
set -uo pipefail
cd "$(dirname "$0")/.."

netlist=${1:-build/flow/6_final.v}
out=${2:-build/scan_shift}

fail() {
    echo "SCAN SHIFT FAIL: $*"
    exit 1
}

# tools and inputs
for tool in python3 iverilog vvp timeout; do
    command -v "$tool" >/dev/null || fail "missing tool $tool"
done
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
cells=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog
macros=$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/verilog
for file in "$netlist" "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v" \
        "$macros"/sky130_sram_{2kbyte_1rw1r_32x512_8,1kbyte_1rw1r_8x1024_8,1kbyte_1rw1r_32x256_8}.v; do
    [ -f "$file" ] || fail "missing $file"
done
mkdir -p "$out"
rm -f "$out"/{chains.args,chains.txt,sram_stubs.v,sim.vvp,trace.log,build.log,sim.log}

# chains
python3 scripts/scan_chains.py "$netlist" "$out" --cells "$cells/sky130_fd_sc_hd.v" \
    --macros "$macros"/sky130_sram_{2kbyte_1rw1r_32x512_8,1kbyte_1rw1r_8x1024_8,1kbyte_1rw1r_32x256_8}.v \
    2>&1 | tee "$out/trace.log"
trace=${PIPESTATUS[0]}
[ -s "$out/chains.args" ] || fail "the netlist trace did not finish"

# The kit's models need FUNCTIONAL. UNIT_DELAY gives every flop 1 ns from clock to Q, so
# that zero-delay clock buffers cannot race the data.
iverilog -g2012 -DFUNCTIONAL -DUNIT_DELAY=#1 -s srp_scan_tb -o "$out/sim.vvp" \
    "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v" "$out/sram_stubs.v" \
    "$netlist" tb/srp_scan_tb.sv > "$out/build.log" 2>&1
build=$?
if [ $build -ne 0 ] || grep -qi "port.*expects\|padding\|implicit definition" "$out/build.log"; then
    tail -20 "$out/build.log"
    fail "Icarus build of $netlist, see $out/build.log"
fi

# shift
mapfile -t plusargs < "$out/chains.args"
timeout 1800 vvp -n "$out/sim.vvp" "${plusargs[@]}" 2>&1 | tee "$out/sim.log"
simulation=${PIPESTATUS[0]}
[ "$simulation" -eq 0 ] || fail "simulation exit code $simulation"

passed=$(grep -c "^chain [0-9] length [0-9]* PASS" "$out/sim.log")
flops=$(grep -o "^chained flops: [0-9]*" "$out/trace.log" | grep -o "[0-9]*$")
if [ "$trace" -ne 0 ]; then
    fail "netlist trace, $passed of 8 chains shift correctly"
fi
grep -q "^simulation PASS" "$out/sim.log" && [ "$passed" -eq 8 ] || fail "$passed of 8 chains shift correctly"
echo "SCAN SHIFT PASS: 8 chains, ${flops:-0} flops, $netlist"

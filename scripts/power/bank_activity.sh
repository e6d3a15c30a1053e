#!/usr/bin/env bash
# Register bank loads and unit waits over the workload case
# usage: scripts/power/bank_activity.sh [OUT_DIR]   (LANES=N, CASE=name, CPUS=taskset list of at most 4)
set -euo pipefail
root=$(cd "$(dirname "$0")/../.." && pwd)
out=$(realpath -m "${1:-$root/build/power/activity}")
lanes=${LANES:-3}
cpus=${CPUS:-0-3}
case_name=${CASE:-workload}
cd "$root"

fail() {
    echo "BANK ACTIVITY FAIL ($1)"
    exit 1
}
trap 'echo "BANK ACTIVITY FAIL (script error at line $LINENO)"' ERR

# tools and inputs
for tool in verilator python3 taskset; do
    command -v "$tool" > /dev/null || fail "$tool not found"
done
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT not set"
models=("$PDK_ROOT"/sky130A/libs.ref/sky130_sram_macros/verilog/sky130_sram_*.v)
[ -f "${models[0]}" ] || fail "no SRAM models under $PDK_ROOT"
[ -d "tests/cases/$case_name" ] || fail "no case tests/cases/$case_name"
count=$(taskset -c "$cpus" nproc)
[ "$count" -le 4 ] || fail "CPUS $cpus gives $count processors, at most 4 are allowed"

rm -rf "$out/models" "$out/tree" "$out/obj"
rm -f "$out"/{banks.json,srp_activity.sv,counts.txt,tree.log,build.log,run.log,bank_activity.txt}
mkdir -p "$out/models" "$out/tree"
start=$(date +%s)

# macro models without their access printouts
for model in "${models[@]}"; do
    sed 's/parameter VERBOSE = 1/parameter VERBOSE = 0/' "$model" > "$out/models/$(basename "$model")"
done
files=$(python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")

# bank list from the elaborated RTL
taskset -c "$cpus" verilator --json-only -Wno-fatal -Wno-lint -Wno-style --top-module srp \
    -GLANES="$lanes" -Mdir "$out/tree" tests/models/sky130_fd_sc_hd__sdlclkp_1.v \
    "$out"/models/*.v $files > "$out/tree.log" 2>&1 \
    || { tail -20 "$out/tree.log"; fail "elaboration"; }
python3 scripts/power/bank_activity.py generate --tree "$out/tree/Vsrp.tree.json" \
    --meta "$out/tree/Vsrp.tree.meta.json" --lanes "$lanes" --out "$out"

# simulation model with the case harness inside
taskset -c "$cpus" verilator --binary --timing -j 4 --build-jobs 4 -Wno-fatal -Wno-lint -Wno-style \
    --top-module srp_activity -GLANES="$lanes" -Mdir "$out/obj" \
    tests/models/sky130_fd_sc_hd__sdlclkp_1.v "$out"/models/*.v $files \
    tests/harness/srp_case_tb.sv "$out/srp_activity.sv" > "$out/build.log" 2>&1 \
    || { tail -30 "$out/build.log"; fail "build"; }
built=$(date +%s)

# run
status=0
taskset -c "$cpus" "$out/obj/Vsrp_activity" "+case=tests/cases/$case_name" "+counts=$out/counts.txt" \
    > "$out/run.log" 2>&1 || status=$?
ran=$(date +%s)
grep -E "^LANES (PASS|FAIL|MISMATCH)" "$out/run.log" || true
[ "$status" -eq 0 ] || fail "simulation exit status $status"
grep -q "^LANES PASS" "$out/run.log" || fail "the case did not pass"
[ -f "$out/counts.txt" ] || fail "no counts written"

seconds="build $((built - start)) s, simulation $((ran - built)) s"
python3 scripts/power/bank_activity.py report --manifest "$out/banks.json" --counts "$out/counts.txt" \
    --case "$case_name" --seconds "$seconds" --out "$out/bank_activity.txt"
echo "BANK ACTIVITY PASS $out/bank_activity.txt ($seconds)"

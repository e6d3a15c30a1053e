#!/usr/bin/env bash
# Compare the working tree's RTL with the RTL of a reference commit, every output in every cycle
# usage: scripts/lockstep.sh REFERENCE_COMMIT [NAME]   (LANES=N sets both copies, default 3)
set -euo pipefail
cd "$(dirname "$0")/.."

reference=${1:?reference commit}
name=${2:-$(git rev-parse --short "$reference")}
out=build/lockstep/$name
rm -rf "$out"
mkdir -p "$out/ref" "$out/models"

# reference RTL, modules renamed
git show "$reference:design.json" > "$out/ref/design.json"
for file in $(python3 -c "import json,sys; print(' '.join(json.load(open(sys.argv[1]))['files']))" "$out/ref/design.json"); do
    git show "$reference:$file" | perl -pe 's/\b(srp\w*)\b/ref_$1/g' > "$out/ref/$(basename "$file")"
done

# macro models without their access printouts
for model in "$PDK_ROOT"/sky130A/libs.ref/sky130_sram_macros/verilog/sky130_sram_*.v; do
    sed 's/parameter VERBOSE = 1/parameter VERBOSE = 0/' "$model" > "$out/models/$(basename "$model")"
done

current=$(python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
verilator --binary --timing -j 4 --build-jobs 4 -Wno-fatal -Wno-lint -Wno-style \
    --top-module srp_case_tb -DLOCKSTEP -GLANES="${LANES:-3}" -Mdir "$out/obj" \
    tests/models/sky130_fd_sc_hd__sdlclkp_1.v "$out"/models/*.v \
    $current "$out"/ref/*.sv tests/harness/srp_case_tb.sv > "$out/build.log" 2>&1 \
    || { tail -30 "$out/build.log"; echo "LOCKSTEP FAIL build"; exit 1; }

"$out/obj/Vsrp_case_tb" "+case=tests/cases/workload" | tee "$out/run.log"
grep -q "^LOCKSTEP PASS" "$out/run.log"

#!/usr/bin/env bash
# Build the RTL at LANES 3, 5 and 6 and run test-grid cases against the model
# usage: scripts/lanes_check.sh [LANES ...]
set -euo pipefail
cd "$(dirname "$0")/.."

settings=${*:-3 5 6}
files=$(python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
status=0
for lanes in $settings; do
    out=build/lanes/$lanes
    rm -rf "$out"
    mkdir -p "$out/models"
    for model in "$PDK_ROOT"/sky130A/libs.ref/sky130_sram_macros/verilog/sky130_sram_*.v; do
        sed 's/parameter VERBOSE = 1/parameter VERBOSE = 0/' "$model" > "$out/models/$(basename "$model")"
    done
    if ! verilator --binary --timing -j 4 --build-jobs 4 -Wno-fatal -Wno-lint -Wno-style \
            --top-module srp_case_tb -GLANES="$lanes" -Mdir "$out/obj" \
            tests/models/sky130_fd_sc_hd__sdlclkp_1.v "$out"/models/*.v $files \
            tests/harness/srp_case_tb.sv > "$out/build.log" 2>&1; then
        tail -20 "$out/build.log"
        echo "LANES $lanes FAIL build"
        status=1
        continue
    fi
    for case in talkers2 talkers4 fills; do
        "$out/obj/Vsrp_case_tb" "+case=tests/cases/$case" > "$out/$case.log" 2>&1 || true
        if grep -q "^LANES PASS" "$out/$case.log"; then
            echo "LANES $lanes $case PASS $(grep '^LANES PASS' "$out/$case.log" | cut -d' ' -f3-)"
        else
            echo "LANES $lanes $case FAIL"
            grep -m5 "LANES" "$out/$case.log" || tail -5 "$out/$case.log"
            status=1
        fi
    done
done
exit $status

#!/usr/bin/env bash
# Power of a stage database on the workload run, with the activity of its own netlist
# usage: scripts/power/estimate.sh STAGE_ODB OUT_DIR [SPEF]
set -euo pipefail

fail() {
    echo "POWER FAIL $*" >&2
    exit 1
}

[ $# -eq 2 ] || [ $# -eq 3 ] || fail "usage: scripts/power/estimate.sh STAGE_ODB OUT_DIR [SPEF]"
odb=$(realpath -e -- "$1" 2>/dev/null) || fail "database $1 not found"
mkdir -p -- "$2" || fail "cannot make $2"
out=$(realpath -e -- "$2")
spef=""
if [ $# -eq 3 ]; then
    spef=$(realpath -e -- "$3" 2>/dev/null) || fail "parasitics $3 not found"
fi
cd "$(dirname "$0")/../.."

# tools and kit
for tool in openroad yosys verilator python3 make c++ stdbuf; do
    command -v "$tool" > /dev/null || fail "$tool not found"
done
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
[ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME is not set"
cell_lib=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib
sram_models=$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/verilog
kit=$(dirname "$odb")/kit
[ -f "$cell_lib" ] || fail "cell Liberty $cell_lib not found"

# bench, macros and SRAM allowance as the sign-off configuration gives them
bench_top=$(python3 -c 'import json; print(json.load(open("design.json"))["bench"]["top"])') \
    || fail "no bench top in design.json"
bench_files=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))') \
    || fail "no bench files in design.json"
timescale=$(python3 -c 'import json; print(json.load(open("design.json"))["bench"]["timescale"])') \
    || fail "no bench timescale in design.json"
plusargs=$(python3 -c 'import json; print(next(run for run in json.load(open("design.json"))["bench"]["plusargs"] if run.split()[0] == "+test=workload"))') \
    || fail "no workload run among the bench runs of design.json"
macros=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["macros"]))') \
    || fail "no macros in design.json"
macro_mw=$(python3 -c 'import tomllib; power = tomllib.load(open("signoff/srp.limits.toml", "rb"))["power"]; print(" ".join("%s %s" % item for item in power["macro_mw"].items()))') \
    || fail "no macro_mw in signoff/srp.limits.toml"
for macro in $macros; do
    [ -f "$kit/$macro.lib" ] || fail "SRAM Liberty $kit/$macro.lib not found (the flow's kit copies beside the database)"
    [ -f "$sram_models/$macro.v" ] || fail "SRAM model $sram_models/$macro.v not found"
    case " $macro_mw " in
        *" $macro "*) ;;
        *) fail "no macro_mw for $macro in signoff/srp.limits.toml" ;;
    esac
done
for file in $bench_files constraints/srp_func.sdc flow/setup.tcl tests/models/sky130_fd_sc_hd__sdlclkp_1.v \
    tests/models/sky130_fd_sc_hd__clock_gates.v; do
    [ -f "$file" ] || fail "$file not found"
done
ls tests/cases/workload/*.hex > /dev/null 2>&1 || fail "no workload case in tests/cases/workload"

step_start=$SECONDS
step_done() {
    echo "estimate: $1 done in $((SECONDS - step_start)) s"
    step_start=$SECONDS
}

# netlist
POWER_DB=$odb POWER_NETLIST=$out/netlist.v \
    openroad -no_init -no_splash -exit -threads 4 scripts/power/netlist.tcl > "$out/netlist.log" 2>&1 \
    || fail "netlist not written, see $out/netlist.log"
grep -q '^module srp' "$out/netlist.v" || fail "no module srp in $out/netlist.v"
step_done netlist

# cell and SRAM models
# read_liberty leaves out the clock gates, whose models come from tests/models.
mkdir -p "$out/models"
yosys -q -p "read_liberty -ignore_miss_func $cell_lib; write_verilog -noattr $out/models/cells.v" \
    > "$out/models.log" 2>&1 || fail "cell models not written, see $out/models.log"

# The SRAM arrays stay out of the trace, where they would cost time and match no pin.
for macro in $macros; do
    sed -e 's/parameter VERBOSE = 1/parameter VERBOSE = 0/' \
        -e 's|^\(reg \[DATA_WIDTH-1:0\] *mem \[.*\];\)$|/* verilator tracing_off */\n\1\n/* verilator tracing_on */|' \
        "$sram_models/$macro.v" > "$out/models/$macro.v"
    [ "$(grep -c 'verilator tracing_off' "$out/models/$macro.v")" -eq 1 ] \
        || fail "array of $macro not found in its model"
done

# The trace takes the cell and macro ports only. The bench's variables and the netlist's
# declarations stay out, and the bench's variables are made public: otherwise Verilator stops
# with an internal error (V3Localize) on a bench variable traced through the ports of the
# cells that it drives. The lines of the dut instance stay in, because a tracing_off over
# them drops the whole design below the bench.
cells_from=$(grep -n -m1 '^ sky130_' "$out/netlist.v" | cut -d: -f1)
[ -n "$cells_from" ] || fail "no cell instances in $out/netlist.v"
dut_found=0
{
    echo '`verilator_config'
    for file in $bench_files; do
        read -r dut_first dut_last length < <(awk '
            /^[[:space:]]*srp[[:space:]]+dut[[:space:]]*\(/ { first = NR }
            first && !last && /\);/ { last = NR }
            END { print first + 0, last + 0, NR }' "$file")
        if [ "$dut_first" -gt 1 ] && [ "$dut_last" -ge "$dut_first" ]; then
            echo "tracing_off -file \"*$file\" -lines 1-$((dut_first - 1))"
            echo "tracing_off -file \"*$file\" -lines $((dut_last + 1))-$length"
            dut_found=1
        else
            echo "tracing_off -file \"*$file\""
        fi
    done
    echo "tracing_off -file \"*/netlist.v\" -lines 1-$((cells_from - 1))"
    echo "public_flat_rd -module \"$bench_top\" -var \"*\""
} > "$out/trace.vlt"
[ "$dut_found" -eq 1 ] || fail "no 'srp dut' instance found in $bench_files"

# build
# X values are left to run time as in the sign-off's simulation, which starts them at zero.
# Most of the run goes into the SAIF writer, which looks every toggle up in a hash table, so
# the model is built at -O2 and without the writer's assertion, which repeats that lookup.
# This halves the run time against Verilator's default -Os.
rm -rf "$out/obj"
verilator --cc --exe --build --timing --timescale "$timescale" --trace-saif \
    --threads 1 -j 4 --build-jobs 4 --prefix Vbench --top-module "$bench_top" -o bench \
    -CFLAGS -DNDEBUG -MAKEFLAGS "OPT_FAST=-O2 OPT_GLOBAL=-O2" \
    --Mdir "$out/obj" --x-assign unique --x-initial unique -Wno-fatal -Wno-lint -Wno-style \
    "$out/trace.vlt" scripts/power/saif_main.cpp \
    "$out/models/cells.v" tests/models/sky130_fd_sc_hd__sdlclkp_1.v tests/models/sky130_fd_sc_hd__clock_gates.v \
    "$out"/models/sky130_sram_*.v "$out/netlist.v" $bench_files > "$out/build.log" 2>&1 \
    || { tail -20 "$out/build.log"; fail "Verilator build failed, see $out/build.log"; }
step_done build

# workload run
rm -f "$out/workload.saif"
# shellcheck disable=SC2086
stdbuf -oL "$out/obj/bench" $plusargs +verilator+seed+1 +saif="$out/workload.saif" \
    +saif_scope="$bench_top.dut" > "$out/simulation.log" 2>&1 \
    || { tail -20 "$out/simulation.log"; fail "simulation failed, see $out/simulation.log"; }
grep -q '^BENCH PASS' "$out/simulation.log" \
    || { tail -20 "$out/simulation.log"; fail "the bench did not print BENCH PASS, see $out/simulation.log"; }
grep -q '^saif_main: .* written' "$out/simulation.log" || fail "no SAIF written, see $out/simulation.log"
duration_ps=$(sed -n 's/^(DURATION \([0-9]*\))$/\1/p' "$out/workload.saif" | head -1)
grep -q '^(TIMESCALE 1ps)$' "$out/workload.saif" && [ -n "$duration_ps" ] \
    || fail "SAIF header without a 1 ps timescale and a duration in $out/workload.saif"
step_done "workload run ($plusargs)"

# power
# The timer's activity walk never enters the clock network, so behind the SRAMs'
# clock-to-output arcs the read data and the logic that only it drives would keep no
# activity. The power session reads copies of the views without those arcs.
mkdir -p "$out/views"
for macro in $macros; do
    python3 scripts/power/sram_power_view.py "$kit/$macro.lib" "$out/views/$macro.lib" > /dev/null \
        || fail "no power view of $macro"
done
POWER_DB=$odb POWER_SPEF=$spef POWER_SAIF=$out/workload.saif POWER_SCOPE="TOP/$bench_top/dut" \
    POWER_VIEWS=$out/views POWER_OUT=$out POWER_MACRO_MW=$macro_mw \
    openroad -no_init -no_splash -exit -threads 4 scripts/power/power.tcl > "$out/power.log" 2>&1 \
    || { grep -E 'POWER FAIL|Error' "$out/power.log" | head -5; fail "power analysis failed, see $out/power.log"; }
grep -q '^POWER DONE' "$out/power.log" || fail "power analysis did not finish, see $out/power.log"
step_done power

cat "$out/figures.txt"
printf 'workload_ns %.3f\n' "$(python3 -c "print($duration_ps / 1000)")" | tee -a "$out/figures.txt"
grep '^annotated' "$out/power.log"
echo "estimate: $(grep -c . "$out/instances.tsv") lines in $out/instances.tsv"

#!/bin/bash
# Runs a flow stage unless the content of its inputs is unchanged since its last run.
# usage: run_stage.sh NAME "INPUTS" COMMAND...
set -euo pipefail

name=$1
inputs=$2
shift 2
stamp=$BUILD_DIR/$name.inputs

# The digest covers each input's content and the command line with its thread count.
# An upstream stage enters as its own stamp, so a change anywhere above reruns this one.
digest=$(
  for file in $inputs; do
    printf '%s ' "$file"
    sha256sum < "$file"
  done | cat - <(printf '%s\n' "$*") | sha256sum | cut -d' ' -f1
)
if [ -f "$stamp" ] && [ "$(cat "$stamp")" = "$digest" ]; then
  echo "$name: inputs unchanged, stage kept"
  exit 0
fi

rm -f "$stamp"
mkdir -p "$BUILD_DIR/logs" "$BUILD_DIR/reports"
start=$(date +%s)
"$@" 2>&1 | tee "$BUILD_DIR/logs/$name.log"
echo "$name: $(( $(date +%s) - start )) s" | tee -a "$BUILD_DIR/logs/times.log"
echo "$digest" > "$stamp"

#!/bin/sh
# Counters taken past 255 at the engine (every counter) and at the cluster
# (COUNT_ACCEPTED and COUNT_RESULTS), in runs of the sign-off testbenches that
# the sign-off command does not run because of their length.
set -e
cd "$(dirname "$0")/.."
threads=${THREADS:-4}
status=0

for level in engine cluster; do
  out=build/counter_wrap/$level
  mkdir -p "$out"
  files=$(python3 -c "import json; d = json.load(open('designs/$level.json')); print(' '.join(d['files'] + d['bench']['files']))")
  verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -j "$threads" \
    --top-module ldpc_${level}_tb -Mdir "$out/obj" -o sim rtl/models/*.v $files \
    > "$out/build.log" 2>&1 || { echo "$level: build failed, see $out/build.log"; exit 1; }
  "$out/obj/sim" +test=counter_wrap "$@" > "$out/run.log" 2>&1 || true
  verdict=$(grep "^BENCH" "$out/run.log" | tail -n 1)
  echo "$level counter wrap: ${verdict:-BENCH FAIL (no verdict)}"
  [ "$verdict" = "BENCH PASS" ] || status=1
done

exit $status

#!/bin/sh
# Builds the engine unit testbench in Verilator and runs it on the case sets.
set -e
root=$(cd "$(dirname "$0")/../../.." && pwd)
build=${BUILD_DIR:-$root/build/engine/unit}
cases=${CASES_DIR:-$root/tests/cases}
threads=${THREADS:-4}
status=0

if [ ! -f "$cases/workload.meta.hex" ]; then
  echo "no case files in $cases"
  exit 1
fi

mkdir -p "$build"
verilator --binary --timing --timescale 1ns/1ps -Wall -Wno-fatal -Wno-DECLFILENAME -Wno-UNUSEDSIGNAL \
  -Wno-INITIALDLY -j "$threads" --top-module ldpc_engine_unit_tb -Mdir "$build/obj" -o sim \
  "$root"/rtl/models/*.v "$root"/rtl/common/*.sv "$root"/rtl/engine/*.sv \
  "$root/tests/unit/engine/ldpc_engine_unit_tb.sv" > "$build/build.log" 2>&1 \
  || { echo "build failed, see $build/build.log"; exit 1; }

run_set() {
  name=$1
  shift
  "$build/obj/sim" +cases="$cases" +limit=3000000 "$@" > "$build/$name.log" 2>&1 || true
  printf '%-14s %s %s\n' "$name" "$(grep FIGURE "$build/$name.log" | tr '\n' ' ' || true)" "$(grep '^BENCH' "$build/$name.log" || echo 'BENCH FAIL (no verdict)')"
  grep -q "BENCH PASS" "$build/$name.log" || status=1
}

run_set workload +set=workload
run_set clean +set=clean
run_set fa_converge +set=fa_converge
run_set fa_fail +set=fa_fail
run_set tlast_early +set=tlast_early
run_set tlast_missing +set=tlast_missing
run_set mixed +set=mixed
run_set mixed_stall +set=mixed +ready=20 +gap=10
run_set config +set=config +passes=2 +threshold=4 +iterations=4
# zero-pass codewords spread over the finite-alphabet decodes; this seed makes a result wait
run_set fa_follow +set=fa_converge +follow=clean +follow_each=8 +gap=96 +verilator+seed+7

exit $status

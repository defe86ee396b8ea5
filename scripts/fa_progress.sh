#!/bin/sh
# Time of the finite-alphabet stage while zero-pass codewords arrive back to back
# at its engine, against the bound of 7,168 cycles an iteration. The release does
# not meet it, so this runs outside make ci.
set -e
cd "$(dirname "$0")/.."
threads=${THREADS:-4}
out=build/fa_progress
mkdir -p "$out"

verilator --binary --timing --timescale 1ns/1ps -Wall -Wno-fatal -Wno-DECLFILENAME -Wno-UNUSEDSIGNAL \
  -Wno-INITIALDLY -j "$threads" --top-module ldpc_engine_unit_tb -Mdir "$out/obj" -o sim \
  rtl/models/*.v rtl/common/*.sv rtl/engine/*.sv tests/unit/engine/ldpc_engine_unit_tb.sv \
  > "$out/build.log" 2>&1 || { echo "build failed, see $out/build.log"; exit 1; }

"$out/obj/sim" +cases=tests/cases +set=fa_converge +stream=clean +limit=4000000 +fa_iteration_bound=7168 "$@" \
  > "$out/run.log" 2>&1 || true
grep '^FIGURE fa_stage_worst\|^stage busy' "$out/run.log" || true
verdict=$(grep '^BENCH' "$out/run.log" || echo 'BENCH FAIL (no verdict)')
echo "fa progress: $verdict"
[ "$verdict" = "BENCH PASS" ]

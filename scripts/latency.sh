#!/bin/sh
set -e
cd "$(dirname "$0")/.."
threads=${THREADS:-4}
status=0

for level in engine cluster; do
  out=build/latency/$level
  mkdir -p "$out"
  rtl=$(python3 -c "import json; print(' '.join(json.load(open('designs/$level.json'))['files']))")
  verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j "$threads" --top-module ldpc_${level}_latency_tb \
    -Mdir "$out/obj" -o sim rtl/models/*.v $rtl tb/ldpc_tb_pins.sv tb/ldpc_tb_pkg.sv tb/ldpc_bound_checks.sv tb/ldpc_${level}_env.sv \
    tb/${level}_latency_tb.sv > "$out/build.log" 2>&1 || { echo "$level: build failed, see $out/build.log"; exit 1; }
  "$out/obj/sim" > "$out/run.log" 2>&1 || true
  verdict=$(grep "^BENCH" "$out/run.log" | tail -n 1)
  echo "$level latency: $verdict"
  [ "$verdict" = "BENCH PASS" ] || status=1
done

exit $status

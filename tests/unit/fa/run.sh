#!/bin/sh
# Builds and runs the finite-alphabet stage testbench in Verilator, on the layer table as
# generated and on a copy with each layer's order reversed, which loads the scoreboard.
set -e
root=$(cd "$(dirname "$0")/../../.." && pwd)
build=${BUILD_DIR:-$root/build/fa/unit}
threads=${THREADS:-4}
cases=${FA_CASES:-$root/tests/cases/unit_fa}
here="$root/tests/unit/fa"
status=0

mkdir -p "$build/reversed"
python3 "$here/reorder_table.py" "$root/rtl/engine/ldpc_layer_rom.sv" "$build/reversed/ldpc_layer_rom.sv"
sed "s#^\.\./\.\./\.\./rtl/engine/ldpc_layer_rom.sv#$build/reversed/ldpc_layer_rom.sv#" "$here/files.f" \
  | sed "s#^\.\./\.\./\.\./#$root/#; s#^ldpc_fa_stage_tb.sv#$here/ldpc_fa_stage_tb.sv#" > "$build/reversed/files.f"

build_bench() {
  name=$1
  shift
  mkdir -p "$build/$name"
  verilator --binary --timing -Wall -Wno-fatal -Wno-DECLFILENAME -Wno-UNUSEDSIGNAL -Wno-PINCONNECTEMPTY \
    -Wno-TIMESCALEMOD -Wno-INITIALDLY -j "$threads" --top-module ldpc_fa_stage_tb -Mdir "$build/$name" -o sim \
    "$@" > "$build/$name/build.log" 2>&1 \
    || { echo "$name: build failed, see $build/$name/build.log"; exit 1; }
}

run_bench() {
  bench=$1
  label=$2
  shift 2
  log="$build/$bench/$label.log"
  "$build/$bench/sim" +cases="$cases" "$@" > "$log" 2>&1 || true
  result=$(grep -E "^BENCH (PASS|FAIL)" "$log" || echo "BENCH FAIL (no verdict)")
  figures=$(grep "^FIGURE" "$log" | sed 's/^FIGURE //' | tr '\n' ' ')
  echo "$bench $label: $result $figures"
  case "$result" in "BENCH PASS") ;; *) status=1 ;; esac
}

build_bench table -F "$here/files.f"
build_bench reversed -f "$build/reversed/files.f"

run_bench table free +no_stall=1 +verilator+seed+1
run_bench table denied +deny=20 +burst=12 +verilator+seed+2
run_bench table heavy +deny=50 +burst=30 +verilator+seed+3
run_bench table alternate +alternate=1 +verilator+seed+4
run_bench table reverse_stall +rev_deny=5 +rev_burst=150 +verilator+seed+5
run_bench table reset +deny=10 +reset_case=3 +verilator+seed+6
run_bench table unknown +unknown=1 +verilator+seed+9
run_bench reversed free +verilator+seed+7
run_bench reversed denied +deny=20 +burst=12 +verilator+seed+8

exit $status

#!/bin/sh
# Wait of a finished finite-alphabet result behind flip-stage results, at the
# engine and at the cluster, against the specification's bounds up to the copy
# and up to the result port.
set -e
cd "$(dirname "$0")/.."
threads=${THREADS:-3}
status=0

verdict() {
  log=$1
  name=$2
  printf '%-24s %s %s\n' "$name" "$(grep '^FIGURE' "$log" | sed 's/^FIGURE //' | tr '\n' ' ')" \
    "$(grep '^BENCH' "$log" || echo 'BENCH FAIL (no verdict)')"
  grep -q '^BENCH PASS' "$log" || status=1
}

# engine unit bench
out=build/holdback/engine
mkdir -p "$out"
verilator --binary --timing --timescale 1ns/1ps -Wall -Wno-fatal -Wno-DECLFILENAME -Wno-UNUSEDSIGNAL \
  -Wno-INITIALDLY -j "$threads" --top-module ldpc_engine_unit_tb -Mdir "$out/obj" -o sim \
  rtl/models/*.v rtl/common/*.sv rtl/engine/*.sv tests/unit/engine/ldpc_engine_unit_tb.sv \
  > "$out/build.log" 2>&1 || { echo "engine: build failed, see $out/build.log"; exit 1; }

engine_run() {
  name=$1
  shift
  "$out/obj/sim" +cases=tests/cases +set=fa_converge +stream=clean +limit=4000000 +fa_leave_bound=956 "$@" \
    > "$out/$name.log" 2>&1 || true
  verdict "$out/$name.log" "engine $name"
}

# zero-pass codewords back to back behind every finite-alphabet codeword, res_tready high
engine_run fa_stream
# the engine filled ahead of the result: res_tready low up to the stage's done, a three-pass codeword second in the stream
engine_run fa_stream_full +stream_flip=workload +stall_to_done
# the same stream under random back-pressure, where the bound does not apply
engine_run fa_stream_ready50 +ready=50

# cluster
out=build/holdback/cluster
mkdir -p "$out"
rtl=$(python3 -c "import json; print(' '.join(json.load(open('designs/cluster.json'))['files']))")
verilator --binary --timing --timescale 1ns/1ps -Wall -Wno-fatal -Wno-DECLFILENAME -Wno-UNUSEDSIGNAL \
  -Wno-INITIALDLY -j "$threads" --top-module ldpc_cluster_holdback_tb -Mdir "$out/obj" -o sim \
  rtl/models/*.v $rtl tests/unit/cluster/ldpc_cluster_holdback_tb.sv \
  > "$out/build.log" 2>&1 || { echo "cluster: build failed, see $out/build.log"; exit 1; }
"$out/obj/sim" "$@" > "$out/run.log" 2>&1 || true
verdict "$out/run.log" "cluster"
grep '^worst wait' "$out/run.log" || true

exit $status

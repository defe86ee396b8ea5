#!/bin/bash
# Usage: tools/fourstate.sh DESIGN [PLUSARG ...]
# Runs scripts/xcheck_tb.sv on the RTL of designs/DESIGN.json in poppy, in four
# states from an unknown start. Only a run that ends on the pass line passes.
# cluster_rev2, the second layout of the top, runs cluster_eco1's RTL into a
# folder of its own.
set -uo pipefail
level=$1
shift
out=build/ownchecks/xcheck_$level
mkdir -p "$out"

design=$level
case $level in
    engine|engine_eco1) define="" ;;
    cluster|cluster_eco1) define="+define+XCHECK_CLUSTER" ;;
    cluster_rev2) define="+define+XCHECK_CLUSTER"; design=cluster_eco1 ;;
    *) echo "fourstate: unknown level $level"; exit 2 ;;
esac

python3 -c "import json; print('\n'.join(json.load(open('designs/$design.json'))['files']))" > "$out/files.f" || exit 1
ls rtl/models/*.v >> "$out/files.f"
echo scripts/xcheck_tb.sv >> "$out/files.f"

poppy sim -f "$out/files.f" $define --top ldpc_xcheck_tb --threads 4 --build-threads 4 \
    --cache "$out/cache" --seed 1 "$@" > "$out/run.log" 2>&1
status=$?
grep "^XCHECK" "$out/run.log"
verdict=$(grep -E "^XCHECK (PASS|FAIL)" "$out/run.log" | tail -n 1)
if [ $status -ne 0 ] || [ "${verdict%% *}" != XCHECK ] || [ "$verdict" != "XCHECK PASS ${design%_eco1}" ]; then
    echo "four-state check of $level failed (poppy exit $status), see $out/run.log"
    exit 1
fi

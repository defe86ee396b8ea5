#!/bin/bash
# Usage: tools/fourstate.sh DESIGN [PLUSARG ...]
#        tools/fourstate.sh --netlist NAME engine|cluster NETLIST [ENGINE_NETLIST] [PLUSARG ...]
# Runs scripts/xcheck_tb.sv in poppy, in four states from an unknown start, on
# the RTL of designs/DESIGN.json or on a netlist with the kit's cell models.
# Only a run that ends on the pass line passes.
# cluster_rev2, the second layout of the top, runs cluster_eco1's RTL into a
# folder of its own.
set -uo pipefail

netlist=""
if [ "${1:-}" = --netlist ]; then
    name=$2
    level=$3
    netlist=$4
    shift 4
    engine_netlist=""
    if [ "$level" = cluster ]; then
        engine_netlist=$1
        shift
    fi
    out=build/ownchecks/xcheck_netlist_$name
    design=$level
    case $level in
        engine) define="" ;;
        cluster) define="+define+XCHECK_CLUSTER" ;;
        *) echo "fourstate: unknown level $level"; exit 2 ;;
    esac
else
    level=$1
    shift
    out=build/ownchecks/xcheck_$level
    design=$level
    case $level in
        engine|engine_eco1|engine_eco2) define="" ;;
        cluster|cluster_eco1|cluster_eco2) define="+define+XCHECK_CLUSTER" ;;
        cluster_rev2) define="+define+XCHECK_CLUSTER"; design=cluster_eco1 ;;
        *) echo "fourstate: unknown level $level"; exit 2 ;;
    esac
fi
mkdir -p "$out"

if [ -n "$netlist" ]; then
    for file in "$netlist" $engine_netlist; do
        [ -f "$file" ] || { echo "four-state check of $name failed: no netlist $file"; exit 1; }
    done
    cells=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
    python3 scripts/cell_models.py "$cells" "$out/cells.v" rtl/models > "$out/cells.log" 2>&1 || {
        echo "four-state check of $name failed: the cell models cannot be prepared"; cat "$out/cells.log"; exit 1; }
    {
        echo "$out/cells.v"
        ls rtl/models/*.v
        [ -n "$engine_netlist" ] && echo "$engine_netlist"
        echo "$netlist"
        echo scripts/xcheck_tb.sv
    } > "$out/files.f"
    sha256sum "$netlist" $engine_netlist
    options="-nospecify +define+XCHECK_NETLIST"
    label=$name
else
    python3 -c "import json; print('\n'.join(json.load(open('designs/$design.json'))['files']))" > "$out/files.f" || exit 1
    ls rtl/models/*.v >> "$out/files.f"
    echo scripts/xcheck_tb.sv >> "$out/files.f"
    options=""
    label=$level
fi

poppy sim $options -f "$out/files.f" $define --top ldpc_xcheck_tb --threads 4 --build-threads 4 \
    --cache "$out/cache" --seed 1 "$@" > "$out/run.log" 2>&1
status=$?
grep "^XCHECK" "$out/run.log"
verdict=$(grep -E "^XCHECK (PASS|FAIL)" "$out/run.log" | tail -n 1)
design=${design%_eco1}
design=${design%_eco2}
if [ $status -ne 0 ] || [ "$verdict" != "XCHECK PASS $design" ]; then
    echo "four-state check of $label failed (poppy exit $status), see $out/run.log"
    exit 1
fi

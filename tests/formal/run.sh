#!/bin/sh
# Runs the unit proofs of tests/formal and their bad inputs. Every proof task
# must pass and every fault task must fail.
set -e
root=$(cd "$(dirname "$0")/../.." && pwd)
build=$(mkdir -p "$root/build/formal" && cd "$root/build/formal" && pwd -P)
here="$root/tests/formal"
status=0

# the mutant under proof, and bad inputs that each proof must reject
mkdir -p "$build/fault"
sed -e "s/^module ldpc_vnode (/module ldpc_vnode_mutant (/" \
    -e "s/ || extrinsic <= -6'sd3) ? 2'd2/ || 1'b0) ? 2'd2/" \
    "$root/rtl/engine/ldpc_vnode.sv" > "$build/ldpc_vnode_mutant.sv"
sed -e "s/^module ldpc_vnode (/module ldpc_vnode_mutant (/" \
    -e "s/ || extrinsic <= -6'sd5) ? 2'd3/ || 1'b0) ? 2'd3/" \
    "$root/rtl/engine/ldpc_vnode.sv" > "$build/fault/ldpc_vnode_mutant.sv"
sed -e "s/assign keep = write_half & ~check\[5\];/assign keep = ~check[5];/" \
    "$root/rtl/engine/ldpc_fa_stage.sv" > "$build/fault/ldpc_fa_stage.sv"
for file in ldpc_vnode_mutant.sv fault/ldpc_vnode_mutant.sv fault/ldpc_fa_stage.sv; do
  original=$root/rtl/engine/$(basename "$file" | sed 's/_mutant//')
  if cmp -s "$original" "$build/$file" || [ "$(diff "$original" "$build/$file" | grep -c '^>')" -lt 1 ]; then
    echo "$file: the edit did not apply"
    exit 1
  fi
done

cd "$here"
for proof in ${PROOFS:-vnode_level check_reply fa_merge}; do
  for task in proof fault; do
    log="$build/$proof.$task.log"
    sby -f -d "$build/$proof.$task" "$proof.sby" "$task" > "$log" 2>&1 || true
    result=$(grep -o "DONE ([A-Z]*" "$log" | tail -n 1 | sed 's/DONE (//')
    if grep -q "did not match any object" "$log"; then
      result=UNMATCHED
    fi
    case "$task:$result" in
      proof:PASS | fault:FAIL) verdict=ok ;;
      *) verdict=wrong; status=1 ;;
    esac
    seconds=$(grep "Elapsed clock time" "$log" | tail -n 1 | sed 's/.*(\([0-9]*\))$/\1/')
    echo "$proof $task: ${result:-no result} ($verdict) in ${seconds:-?} s"
  done
done

exit $status

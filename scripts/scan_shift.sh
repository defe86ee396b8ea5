#!/bin/bash
# Usage: scripts/scan_shift.sh [--level engine|cluster] [--netlist FILE] [--chains REPORT]
#            [--block FILE] [--block-chains REPORT] [--out DIR] [--break-chain N]
#            [--simulator COMMAND] [--time-limit SECONDS]
# At the cluster, --block and --block-chains give the engine's netlist and
# chain report for every u_engineN instance. --break-chain N ties the scan
# input of chain N's first flip-flop to 0 (engine), or the engine scan input
# that chain N passes last (cluster), in a copy of the netlist, on which the
# check must fail. --simulator gives the command that compiles and runs a
# file list (make passes the project's simulator).
set -uo pipefail
level=engine
netlist=""
chains=""
block=build/engine/6_final.v
block_chains=build/engine/reports/scan_chains.txt
out=""
broken=""
simulator=""
limit=3600
while [ $# -gt 0 ]; do
    case $1 in
        --level) level=$2; shift 2 ;;
        --netlist) netlist=$2; shift 2 ;;
        --chains) chains=$2; shift 2 ;;
        --block) block=$2; shift 2 ;;
        --block-chains) block_chains=$2; shift 2 ;;
        --out) out=$2; shift 2 ;;
        --break-chain) broken=$2; shift 2 ;;
        --simulator) simulator=$2; shift 2 ;;
        --time-limit) limit=$2; shift 2 ;;
        *) echo "scan shift: unknown option $1"; exit 2 ;;
    esac
done
fail() {
    echo "SCAN SHIFT FAIL: $*"
    exit 1
}
case $level in
    engine)
        netlist=${netlist:-build/engine/3_3_detail_place.v}
        chains=${chains:-build/engine/reports/scan_chains.txt}
        out=${out:-build/ownchecks/scan}
        top=ldpc_engine
        inputs=("$netlist" "$chains")
        ;;
    cluster)
        netlist=${netlist:-build/cluster/3_3_detail_place.v}
        chains=${chains:-build/cluster/reports/scan_chains.txt}
        out=${out:-build/ownchecks/scan_cluster}
        top=ldpc_cluster
        inputs=("$netlist" "$chains" "$block" "$block_chains")
        ;;
    *) fail "unknown level $level" ;;
esac
cells=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
for file in "${inputs[@]}"; do
    [ -r "$file" ] || fail "$file is missing"
done
mkdir -p "$out"

# chain lengths from the stitching reports, every line accounted for
blocks=()
[ "$level" = engine ] || blocks=("$block" "$block_chains")
python3 - "$out/chains.svh" "$out/lengths.txt" "$netlist" "$chains" "${blocks[@]}" 2> "$out/error.log" <<'PY' \
    || fail "the chain reports cannot be read: $(tail -n 1 "$out/error.log")"
import re, sys
header, summary, netlist, report = sys.argv[1:5]
block_netlist, block_report = sys.argv[5:7] if len(sys.argv) > 5 else (None, None)
line_format = re.compile(r"chain (\d+): (\d+) flip-flops, (\d+) lockup latches, scan_in\[(\d+)\] "
                         r"((?:\S+ chain \d+, )*(?:\S+ chain \d+)?) \S+ \.\.\. \S+ scan_out\[(\d+)\]")

def read(path, segments_allowed):
    found = {}
    for number, line in enumerate(open(path), 1):
        if not line.strip():
            continue
        match = line_format.fullmatch(line.rstrip("\n"))
        if not match or len({match.group(1), match.group(4), match.group(6)}) != 1:
            sys.exit(f"line {number} of {path} is not understood: {line.strip()[:80]}")
        segments = [(name, int(chain)) for name, chain in re.findall(r"(\S+) chain (\d+)", match.group(5))]
        if segments and not segments_allowed:
            sys.exit(f"line {number} of {path} names a block chain where none can be: {line.strip()[:80]}")
        found[int(match.group(1))] = (int(match.group(2)), int(match.group(3)), segments)
    if not found or sorted(found) != list(range(len(found))):
        sys.exit(f"chains {sorted(found)} of {path} are not numbered from 0")
    return found

def check_ports(path, found, report_path):
    width = re.search(r"^\s*input\s*\[(\d+):0\]\s*scan_in\s*;", open(path).read(), re.M)
    if not width or int(width.group(1)) + 1 != len(found):
        sys.exit(f"{report_path} lists {len(found)} chains where {path} has "
                 f"{int(width.group(1)) + 1 if width else 'no'} scan inputs")

# a lockup latch is open while the clock is low, so it adds no clock to a chain
chains = read(report, block_report is not None)
check_ports(netlist, chains, report)
lengths = {}
lines = []
if block_report:
    block = read(block_report, False)
    check_ports(block_netlist, block, block_report)
    instances = set(re.findall(r"^\s*ldpc_engine\s+(u_engine\d+)\s*\(", open(netlist).read(), re.M))
    if not instances:
        sys.exit(f"{netlist} holds no engine instance")
    unused = {(name, chain) for name in instances for chain in block}
    for number, (flops, latches, segments) in sorted(chains.items()):
        parts = [f"{flops} top flip-flops", f"{latches} top lockup latches"]
        length = flops
        for name, chain in segments:
            if (name, chain) not in unused:
                sys.exit(f"chain {number} passes {name} chain {chain}, which is unknown or passed twice")
            unused.discard((name, chain))
            length += block[chain][0]
            parts.append(f"{name} chain {chain} ({block[chain][0]} flip-flops, {block[chain][1]} lockup latches)")
        lengths[number] = length
        lines.append(f"chain {number}: {length} clocks = " + " + ".join(parts))
    if unused:
        name, chain = min(unused)
        sys.exit(f"{len(unused)} engine chains are on no chain of {report}, {name} chain {chain} among them")
else:
    for number, (flops, latches, segments) in sorted(chains.items()):
        lengths[number] = flops
        lines.append(f"chain {number}: {flops} clocks = {flops} flip-flops + {latches} lockup latches")
with open(summary, "w") as output:
    output.write("\n".join(lines) + "\n")
with open(header, "w") as output:
    output.write(f"localparam int Chains = {len(lengths)};\n")
    output.write(f"localparam int Longest = {max(lengths.values())};\n")
    output.write("function automatic int chain_length(int chain);\n  case (chain)\n")
    for chain, length in sorted(lengths.items()):
        output.write(f"    {chain}: return {length};\n")
    output.write("    default: return 0;\n  endcase\nendfunction\n")
PY

# the kit's cell models for every threshold flavour, without the cells the
# project models itself
python3 - "$cells" "$out/cells.v" rtl/models 2> "$out/error.log" <<'PY' \
    || fail "the cell models cannot be prepared: $(tail -n 1 "$out/error.log")"
import glob, os, re, sys
source, target, own = sys.argv[1:]
skip = {os.path.splitext(os.path.basename(path))[0] for path in glob.glob(own + "/*.v")}
files = sorted(glob.glob(source + "/asap7sc7p5t_*_RVT_TT_*.v"))
if len(files) != 5:
    sys.exit(f"expected five model files in {source}, found {len(files)}")
text = "".join(open(path).read() for path in files)
primitives = {}
for body in re.findall(r"(?ms)^primitive .*?^endprimitive", text):
    primitives.setdefault(re.match(r"primitive (\w+)", body).group(1), body)
with open(target, "w") as output:
    output.write("`timescale 1ns/10ps\n")
    output.write("\n".join(primitives.values()) + "\n")
    for flavour in ("R", "L", "SL"):
        for body in re.findall(r"(?ms)^module \w+_ASAP7_75t_R\b.*?^endmodule", text):
            name = re.match(r"module (\w+)_ASAP7_75t_R", body).group(1) + "_ASAP7_75t_" + flavour
            if name in skip:
                continue
            output.write(re.sub(r"^module \w+_ASAP7_75t_R\b", "module " + name, body) + "\n")
PY

design=$netlist
if [ -n "$broken" ] && [ "$level" = engine ]; then
    design=$out/broken_chain.v
    sed "s/\.SI(scan_in\[$broken\]))/.SI(1'b0))/" "$netlist" > "$design"
    cmp -s "$netlist" "$design" && fail "no flip-flop takes scan_in[$broken] directly"
elif [ -n "$broken" ]; then
    design=$out/broken_chain.v
    python3 - "$netlist" "$design" "$out/lengths.txt" "$broken" 2> "$out/error.log" <<'PY' \
    || fail "chain $broken cannot be broken: $(tail -n 1 "$out/error.log")"
import re, sys
source, target, summary, chain = sys.argv[1:]
passed = re.findall(r"(u_engine\d+) chain (\d+)", next((line for line in open(summary)
                                                          if line.startswith(f"chain {chain}:")), ""))
if not passed:
    sys.exit(f"chain {chain} passes no engine")
name, pin = passed[-1][0], int(passed[-1][1])
text = open(source).read()
instance = re.search(rf"^\s*ldpc_engine\s+{name}\s*\(", text, re.M)
bus = instance and re.compile(r"\.scan_in\(\{([^}]*)\}\)").search(text, instance.end())
nets = [net.strip() for net in bus.group(1).split(",")] if bus else []
if len(nets) <= pin:
    sys.exit(f"{source} has no scan_in[{pin}] at {name}")
nets[len(nets) - 1 - pin] = "1'b0"
open(target, "w").write(text[:bus.start(1)] + ",\n    ".join(nets) + text[bus.end(1):])
print(f"scan shift: {name} scan_in[{pin}] tied to 0 in {target}")
PY
fi

# file list
{
    echo "+incdir+$out"
    echo "+define+SCAN_TOP=$top"
    echo "$out/cells.v"
    ls rtl/models/*.v
    [ "$level" = cluster ] && echo "$block"
    echo "$design"
    echo scripts/scan_shift_tb.sv
} > "$out/files.f"

start=$SECONDS
[ -n "$simulator" ] || fail "no simulator given"
timeout "$limit" $simulator -f "$out/files.f" --top ldpc_scan_shift_tb > "$out/run.log" 2>&1
status=$?
grep "^SCAN" "$out/run.log"
echo "scan shift: $level, built and simulated in $((SECONDS - start)) s"
[ $status -ne 124 ] || fail "the simulation ran past $limit s, see $out/run.log"
[ $status -eq 0 ] || fail "the simulation ended with status $status, see $out/run.log"
grep -q "^SCAN SHIFT PASS" "$out/run.log" || exit 1

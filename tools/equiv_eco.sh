#!/bin/bash
# Usage: tools/equiv_eco.sh ECO LEVEL NETLIST
# The job of tools/equiv.sh for a netlist changed by an ECO: the reference is
# built from the patched sources in build/ECO/LEVEL, the hints are that
# build's synthesis stages, and the job runs in build/ECO/LEVEL/eco/equiv, so
# that build/LEVEL/equiv is left as it is. NETLIST comes without scan outputs.
set -euo pipefail
eco=$1
level=$2
netlist=$3
root=$(pwd -P)
release=$(realpath "build/$level")
build=$(realpath "build/$eco/$level")
work=$build/eco/equiv
case $level in
    engine) top=ldpc_engine ;;
    cluster) top=ldpc_cluster ;;
esac

rm -rf "$work"
mkdir -p "$work/ref" "$work/net"
cp "$netlist" "$work/net/netlist.v"
cp -r "$build/synth/stages" "$work/stages"

libs=$(tclsh <(echo "source $release/tech.tcl; puts [join [concat \$tech(libs,slow) \$tech(macro_libs)] { }]"))
lib_flags=$(for lib in $libs; do printf -- '--lib %s ' "$lib"; done)
sources=$(sed "s|^|$root/|" "$build/sources.f" | tr '\n' ' ')

cd "$work"
gatesyn ref --top "$top" $lib_flags --remove-port scan_out -o ref/ref.v $sources > ref.log 2>&1

liberty=$(for lib in $libs; do printf "'%s', " "$lib"; done)
cat > job.yaml <<JOB
input_paths:
  - ['ref/ref.v', 'ref/ref.v.boxes']
  - ['net/netlist.v', 'ref/ref.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [${liberty%, }]
mode: replace
golden_x: free
coarse_cells: true
clock: ['clk', 'ring_clk']
control_rule: off
constants: {scan_en: 0}
hints: ['stages']
report_json: 'report.json'
log_file: 'equiv.log'
threads: 8
budget_wall_s: 1800
JOB
eqcheck --config job.yaml

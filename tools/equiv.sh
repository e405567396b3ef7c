#!/usr/bin/env bash
# Proves a level's latest flow netlist equal to its RTL with eqcheck, scan held off.
# Usage: tools/equiv.sh LEVEL TOP NETLIST FILE_LIST "LIBS" [BLACKBOX]
set -euo pipefail
level=$1
top=$2
netlist=$3
file_list=$4
libs=$5
blackbox=${6:-}
project=$(pwd -P)

# eqcheck refuses paths through a link and inputs in its working folder, so it runs in the real build
# folder with its inputs one folder below.
work=$(readlink -f build)/$level/equiv
rm -rf "$work"
mkdir -p "$work/in"

box_args=()
if [ -n "$blackbox" ]; then
  box_args=(--blackbox "$blackbox")
fi
# The checker runs in its own folder, so every library path is made absolute.
absolute_libs=""
for lib in $libs; do
  absolute_libs="$absolute_libs $(readlink -f "$lib")"
done
libs=$absolute_libs
lib_args=()
for lib in $libs; do
  lib_args+=(--lib "$lib")
done
gatesyn ref --top "$top" "${lib_args[@]}" "${box_args[@]}" --remove-port scan_out \
  --findings "$work/in/ref.findings" -o "$work/in/ref.v" -f "$file_list" > "$work/ref.log" 2>&1

# The scan outputs carry only the chains, which the RTL ties off; the copy of the netlist loses them too.
python3 "$project/scripts/drop_port.py" "$netlist" "$top" scan_out > "$work/in/net.v"

lib_list=$(printf "'%s', " $libs)
clock_list="['clk']"
extra=""
if [ "$top" = join_engine ]; then
  clock_list="['clk', 'hclk', 'tck']"
  extra="control_rule: off"
fi
cat > "$work/job.yaml" <<JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: $top
verilog_design2_top: $top
liberty_files: [${lib_list%, }]
mode: replace
golden_x: free
coarse_cells: true
clock: $clock_list
constants: {scan_en: 0}
ignored_cells: ['TAPCELL*', 'FILLER*', 'DECAP*']
hints: ['$(readlink -f build)/$top/synth/stages']
budget_wall_s: 1500
threads: 8
report_json: report.json
$extra
JOB
cd "$work"
set +e
eqcheck --config job.yaml > eqcheck.log 2>&1
status=$?
set -e
tail -15 eqcheck.log
echo "equivalence of $level: exit $status"
exit $status

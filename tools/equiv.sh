#!/usr/bin/env bash
set -euo pipefail

if [ $# -lt 2 ] || [ $# -gt 3 ] || { [ $# -eq 3 ] && [ "$3" != --scan ]; }; then
  echo "usage: tools/equiv.sh NETLIST NAME [--scan]" >&2
  exit 2
fi
netlist=$(readlink -f "$1")
name=$2
scan=${3:-}
threads=${EQUIV_THREADS:-4}
wall=${EQUIV_WALL:-3600}

# The checker refuses a path through a symbolic link, and build/ is one.
root=$(pwd -P)
build=$(readlink -f build)
design=$(readlink -f "${EQUIV_DESIGN:-design.json}")
hints=$(readlink -f "${EQUIV_HINTS:-build/synth/hints}")
mkdir -p "${EQUIV_WORK:-build/checks/equiv}"
work=$(readlink -f "${EQUIV_WORK:-build/checks/equiv}")/$name
[ -f "$netlist" ] || { echo "equiv: no netlist $netlist" >&2; exit 1; }
[ -f "$design" ] || { echo "equiv: no design description $design" >&2; exit 1; }
[ -d "$hints" ] || { echo "equiv: no synthesis hints in $hints" >&2; exit 1; }

rm -rf "$work"
mkdir -p "$work/in"
cd "$work"

# LIBRARIES
# Cells first and macros last, as in synthesis.
libs=()
for lib in "$build"/tech/lib/SS/asap7sc7p5t_*.lib "$build"/tech/lib/SS/fake*.lib; do
  [ -f "$lib" ] || { echo "equiv: no Liberty in $build/tech/lib/SS" >&2; exit 1; }
  libs+=("$lib")
done

mapfile -t rtl < <(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' "$design")
top=$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["top"])' "$design")
mapfile -t clocks < <(python3 -c 'import json, sys; print("\n".join(c["port"] for c in json.load(open(sys.argv[1]))["clocks"]))' "$design")

# REFERENCE
remove=()
[ "$scan" = --scan ] && remove=(--remove-port scan_out)
lib_args=()
for lib in "${libs[@]}"; do
  lib_args+=(--lib "$lib")
done
(cd "$root" && gatesyn ref --top "$top" "${lib_args[@]}" "${remove[@]}" --threads "$threads" \
  --findings "$work/in/ref.findings" -o "$work/in/ref.v" "${rtl[@]}") > ref.log 2>&1 || {
  tail -n 20 ref.log >&2
  echo "equiv: the reference was not written, see $work/ref.log" >&2
  exit 1
}

# NETLIST
# Physical-only cells go. With scan, the chains' outputs leave the ports, as they left the reference.
python3 "$root/tools/equiv_netlist.py" "$netlist" "$work/in/net.v" $scan
cp -r "$hints" "$work/in/hints"

# JOB
clock_list=$(printf "'%s', " "${clocks[@]}")
lib_list=$(printf "'%s', " "${libs[@]}")
cat > job.yaml <<EOF
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [${lib_list%, }]
mode: replace
golden_x: free
coarse_cells: true
clock_gates: as_enables
clock: [${clock_list%, }]
control_rule: off
constants: {scan_en: 0}
hints: ['in/hints']
threads: $threads
budget_wall_s: $wall
report_json: report.json
log_file: equiv.log
EOF

# RUN
start=$(date +%s)
status=0
eqcheck --config job.yaml > run.log 2>&1 || status=$?
seconds=$(( $(date +%s) - start ))
tail -n 15 run.log
echo "equiv: $name exit $status after $seconds s" | tee result.txt
exit $status

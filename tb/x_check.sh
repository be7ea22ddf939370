#!/bin/sh
set -u
cd "$(dirname "$0")/.."

top=${ARLB_TB_OUT:-build/tb}
mkdir -p "$top"
log=$top/x_check.log
period=$(sh tb/core_period.sh) || { echo "FAIL  x_check: no core period"; exit 1; }

# RTL FILE LIST
rtl_list=$top/x_check_rtl.f
if [ -n "${ARLB_RTL_F:-}" ]; then
  cp "$ARLB_RTL_F" "$rtl_list" || { echo "FAIL  x_check: cannot read $ARLB_RTL_F"; exit 1; }
else
  {
    echo rtl/arlb_pkg.sv
    ls rtl/*.sv | grep -v '^rtl/arlb_pkg.sv$'
    ls tb/models/*.sv
  } > "$rtl_list"
fi

# FOUR-STATE RUN
tools/sim.sh -f "$rtl_list" -f tb/bench.f --seed 1 +test=xcheck +period_ns=$period > "$log" 2>&1
rc=$?

# VERDICT
# The run must end in the pass line and report a nonzero count of checked edges on both clocks.
last=$(grep -v '^\s*$' "$log" | tail -n 1)
counts=$(sed -n 's/^xcheck: control outputs known at \([0-9]*\) core and \([0-9]*\) link edges$/\1 \2/p' "$log")
set -- $counts
if [ $rc -ne 0 ] || [ "$last" != "BENCH PASS" ] || grep -q 'BENCH FAIL\|MISMATCH\|%Error\|^ERROR' "$log" \
    || [ $# -ne 2 ] || [ "$1" -lt 1000 ] || [ "$2" -lt 1000 ]; then
  echo "FAIL  x_check: exit $rc, see $log"
  grep -m3 'MISMATCH\|Error\|ERROR' "$log"
  exit 1
fi
echo "PASS  x_check: control outputs known at $1 core and $2 link edges at a core period of $period ns"

#!/bin/sh
set -u
cd "$(dirname "$0")/.."

out=${ARLB_TB_OUT:-build/tb}/sim_runs
mkdir -p "$out"
period=$(sh tb/core_period.sh) || { echo "0 passed, 1 failed"; exit 1; }

# RTL FILE LIST
rtl_list=$out/rtl.f
{
  echo rtl/arlb_pkg.sv
  ls rtl/*.sv | grep -v '^rtl/arlb_pkg.sv$'
  ls tb/models/*.sv
} > "$rtl_list"

# RUNS
# Every entry of the run list, in the four-state simulator.
passed=0
failed=0
while read -r plusargs; do
  [ -n "$plusargs" ] || continue
  name=$(echo "$plusargs" | tr -d '+' | tr ' =' ',=')
  log=$out/$(echo "$name" | tr ',=' '__').log
  # shellcheck disable=SC2086
  tools/sim.sh -f "$rtl_list" -f tb/bench.f --seed 1 $plusargs +period_ns=$period > "$log" 2>&1
  rc=$?
  last=$(grep -v '^\s*$' "$log" | tail -n 1)
  if [ $rc -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL\|MISMATCH\|%Error\|^ERROR' "$log"; then
    echo "PASS  $name"
    passed=$((passed + 1))
  else
    echo "FAIL  $name (exit $rc), see $log"
    failed=$((failed + 1))
  fi
done < tests/cases/bench_runs.txt

echo "$passed passed, $failed failed at a core period of $period ns"
[ $failed -eq 0 ] && [ $passed -gt 0 ]

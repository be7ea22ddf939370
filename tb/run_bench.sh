#!/bin/sh
set -u
cd "$(dirname "$0")/.."

period=$(sh tb/core_period.sh) || { echo "0 passed, 1 failed"; exit 1; }
top=${ARLB_TB_OUT:-build/tb}
out=$top/verilator
mkdir -p "$out"

# RTL FILE LIST
rtl_list=$top/rtl.f
if [ -n "${ARLB_RTL_F:-}" ]; then
  cp "$ARLB_RTL_F" "$rtl_list"
else
  {
    echo rtl/arlb_pkg.sv
    ls rtl/*.sv | grep -v '^rtl/arlb_pkg.sv$'
    ls tb/models/*.sv 2>/dev/null
  } > "$rtl_list"
fi

# BUILD
# ARLB_TB_BIN names the folder of a bench already built from this tree, for runs at another period.
bench=$out/Varlb_tb
if [ -n "${ARLB_TB_BIN:-}" ]; then
  bench=$ARLB_TB_BIN/Varlb_tb
  [ -x "$bench" ] || { echo "no bench at $bench"; echo "0 passed, 1 failed"; exit 1; }
elif ! verilator --binary --timing -Wno-fatal -j 4 --top-module arlb_tb -Mdir "$out" \
    -f "$rtl_list" -f tb/bench.f > "$out/build.log" 2>&1; then
  echo "build failed, see $out/build.log"
  echo "0 passed, 1 failed"
  exit 1
fi

# RUNS
passed=0
failed=0
check_log() {
  log=$1
  last=$(grep -v '^- ' "$log" | grep -v '^\s*$' | tail -n 1)
  if [ "$2" -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL\|%Error\|^ERROR' "$log"; then
    return 0
  fi
  return 1
}

while read -r args; do
  [ -z "$args" ] && continue
  name=$(echo "$args" | sed 's/+//g; s/ /,/g')
  if [ $# -gt 0 ] && ! echo " $* " | grep -q " $(echo "$args" | sed 's/.*test=\([a-z_]*\).*/\1/') "; then
    continue
  fi
  log="$out/$name.log"
  start=$(date +%s.%N)
  timeout 300 "$bench" $args +period_ns=$period > "$log" 2>&1
  rc=$?
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  figure=$(grep '^FIGURE' "$log" | tr '\n' ' ')
  if check_log "$log" $rc; then
    passed=$((passed + 1))
    printf 'PASS  %-28s %6.2f s  %s\n' "$name" "$seconds" "$figure"
  else
    failed=$((failed + 1))
    printf 'FAIL  %-28s %6.2f s  %s\n' "$name" "$seconds" "$(grep -m1 'MISMATCH\|%Error' "$log" | cut -c1-160)"
  fi
done < tests/cases/bench_runs.txt

echo "$passed passed, $failed failed at a core period of $period ns"
[ $failed -eq 0 ]

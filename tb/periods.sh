#!/bin/sh
# Runs the bench of each tree at each core period of BENCH_PERIODS: the twelve runs in Verilator
# (tb/run_bench.sh) and in the four-state simulator (tb/sim_runs.sh), and the X check
# (tb/x_check.sh). Logs go to OUT/PERIOD/NAME. Fails when any run fails or any script cannot run.
#   tb/periods.sh OUT NAME=TREE...
set -u

[ $# -ge 2 ] || { echo "usage: tb/periods.sh OUT NAME=TREE..." >&2; exit 2; }
out=$(mkdir -p "$1" && cd "$1" && pwd) || exit 2
shift
periods=${BENCH_PERIODS:-0.952 0.909 0.870}

failed=0
summary=$out/summary.txt
: > "$summary"
for period in $periods; do
  for spec in "$@"; do
    name=${spec%%=*}
    tree=${spec#*=}
    dir=$out/$period/$name
    mkdir -p "$dir"
    # Verilator builds each tree's bench once, at the first period.
    bin=$out/$(echo $periods | cut -d' ' -f1)/$name/verilator
    [ "$dir/verilator" = "$bin" ] && bin=
    for script in run_bench sim_runs x_check; do
      ARLB_PERIOD_NS=$period ARLB_TB_OUT=$dir ARLB_TB_BIN=$bin sh "$tree/tb/$script.sh" > "$dir/$script.txt" 2>&1
      rc=$?
      line=$(tail -n 1 "$dir/$script.txt")
      [ $rc -eq 0 ] || failed=$((failed + 1))
      printf '%-6s %-4s %-9s exit %d  %s\n' "$period" "$name" "$script" $rc "$line" | tee -a "$summary"
    done
  done
done
echo "periods: $failed of $(( $(echo $periods | wc -w) * $# * 3 )) scripts failed" | tee -a "$summary"
[ $failed -eq 0 ]

#!/bin/sh
# Runs the bench of each tree at each core period of BENCH_PERIODS: the twelve runs in Verilator
# (tb/run_bench.sh) and in the four-state simulator (tb/sim_runs.sh), and the X check
# (tb/x_check.sh). The trees run side by side. Logs go to OUT/PERIOD/NAME. Fails when any run fails
# or any script cannot run.
#   tb/periods.sh OUT NAME=TREE...
set -u

[ $# -ge 2 ] || { echo "usage: tb/periods.sh OUT NAME=TREE..." >&2; exit 2; }
out=$(mkdir -p "$1" && cd "$1" && pwd) || exit 2
shift
periods=${BENCH_PERIODS:-0.952 0.909 0.870}
first=$(echo $periods | cut -d' ' -f1)

# ONE TREE
# Verilator builds the tree's bench once, at the first period, and the other periods reuse it.
one_tree() {
  name=$1
  tree=$2
  : > "$out/$name.summary"
  for period in $periods; do
    dir=$out/$period/$name
    mkdir -p "$dir"
    bin=$out/$first/$name/verilator
    [ "$period" = "$first" ] && bin=
    for script in run_bench sim_runs x_check; do
      ARLB_PERIOD_NS=$period ARLB_TB_OUT=$dir ARLB_TB_BIN=$bin sh "$tree/tb/$script.sh" > "$dir/$script.txt" 2>&1
      rc=$?
      printf '%-6s %-4s %-9s exit %d  %s\n' "$period" "$name" "$script" $rc "$(tail -n 1 "$dir/$script.txt")" \
        >> "$out/$name.summary"
    done
  done
}

for spec in "$@"; do
  one_tree "${spec%%=*}" "${spec#*=}" &
done
wait

# SUMMARY
# Every script of every tree and period must have a line, and every line must show exit 0.
summary=$out/summary.txt
for spec in "$@"; do cat "$out/${spec%%=*}.summary"; done | sort -s -k1,1r > "$summary"
expected=$(( $(echo $periods | wc -w) * $# * 3 ))
lines=$(wc -l < "$summary")
failed=$(grep -c -v ' exit 0 ' "$summary")
cat "$summary"
if [ "$lines" -ne "$expected" ]; then
  echo "periods: $lines of $expected scripts reported"
  exit 1
fi
echo "periods: $failed of $expected scripts failed" | tee -a "$summary"
[ "$failed" -eq 0 ]

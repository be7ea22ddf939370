#!/bin/sh
# Prints the core clock period in ns that the bench runs at: ARLB_PERIOD_NS for a trial, else the
# period of clk_core in design.json, as sign-off takes it. Fails when neither gives a number.
set -u
cd "$(dirname "$0")/.."

if [ -n "${ARLB_PERIOD_NS:-}" ]; then
  period=$ARLB_PERIOD_NS
else
  period=$(python3 -c '
import json
clocks = [c for c in json.load(open("design.json"))["clocks"] if c["port"] == "clk_core"]
print(clocks[0]["period_ns"] if len(clocks) == 1 else "")
') || period=
fi
case $period in
  ''|*[!0-9.]*|*.*.*|.) echo "core_period: no clk_core period (ARLB_PERIOD_NS or design.json)" >&2; exit 1 ;;
esac
echo "$period"

#!/usr/bin/env bash
set -euo pipefail

stamp=$1
log=$2
shift 2
inputs=()
outputs=()
list=none
while [ $# -gt 0 ] && [ "$1" != "--" ]; do
  case $1 in
    -i) list=inputs ;;
    -o) list=outputs ;;
    *)  if [ $list = inputs ]; then inputs+=("$1"); elif [ $list = outputs ]; then outputs+=("$1"); else
          echo "run_stage: $1 is neither an input nor an output" >&2; exit 2; fi ;;
  esac
  shift
done
[ $# -gt 1 ] || { echo "run_stage: no command" >&2; exit 2; }
shift

for file in "${inputs[@]}"; do
  [ -f "$file" ] || { echo "run_stage: input $file is missing" >&2; exit 1; }
done

# The signature covers the command line and the inputs' content. Dates are not used, because the build
# folder outlives checkouts.
signature=$(
  printf '%s\n' "$*"
  for file in "${inputs[@]}"; do
    printf '%s %s\n' "$file" "$(sha256sum < "$file" | cut -d' ' -f1)"
  done
)
signature=$(printf '%s' "$signature" | sha256sum | cut -d' ' -f1)

name=$(basename "$stamp" .stamp)
current=yes
[ -f "$stamp" ] && [ "$(cat "$stamp")" = "$signature" ] || current=no
for file in "${outputs[@]}"; do
  [ -f "$file" ] || current=no
done
if [ $current = yes ]; then
  echo "$name: up to date"
  exit 0
fi

rm -f "$stamp"
mkdir -p "$(dirname "$stamp")" "$(dirname "$log")"
echo "$name: running, log in $log"
start=$(date +%s)
if ! "$@" > "$log" 2>&1; then
  tail -n 20 "$log" >&2
  echo "$name: failed, see $log" >&2
  exit 1
fi
for file in "${outputs[@]}"; do
  [ -f "$file" ] || { echo "$name: $file was not written" >&2; exit 1; }
done
echo "$signature" > "$stamp"
echo "$name: done in $(( $(date +%s) - start )) s"

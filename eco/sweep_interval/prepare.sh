#!/usr/bin/env bash
set -euo pipefail

out=$1
eco=eco/sweep_interval

# COPY OF THE FROZEN TREE
# Every run starts from a fresh copy, so the patches are never applied twice.
rm -rf "$out.new"
mkdir -p "$out.new"
cp -r rtl tb tests constraints tools design.json "$out.new"/
for patch in "$eco/rtl.patch" "$eco/tb.patch"; do
  [ -s "$patch" ] || { echo "prepare: $patch is missing or empty" >&2; exit 1; }
  patch -d "$out.new" -p1 --forward --no-backup-if-mismatch --quiet < "$patch"
done

# DESIGN DESCRIPTION
# Sign-off and the make flow run from the repository's root, so the copy's files are named from there.
python3 - "$out" "$out.new/design.json" <<'PY'
import json, sys
root, path = sys.argv[1], sys.argv[2]
design = json.load(open(path))
design['files'] = [f'{root}/{name}' for name in design['files']]
design['bench']['files'] = [f'{root}/{name}' for name in design['bench']['files']]
design['model'] = f'{root}/{design["model"]}'
json.dump(design, open(path, 'w'), indent=2)
open(path, 'a').write('\n')
PY

rm -rf "$out"
mv "$out.new" "$out"
echo "prepare: patched copy in $out"

#!/usr/bin/env bash
set -euo pipefail

platform=${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7
out=${1:-build/tech}

# CELL AND MACRO VIEWS
flavours="RVT LVT"
groups="AO INVBUF OA SIMPLE SEQ"
macros="fakeram_256x64 fakeregfile_128x64"

declare -A stamp=([AO]=211120 [INVBUF]=220122 [OA]=211120 [SIMPLE]=211120 [SEQ]=220123)
declare -A tag=([RVT]=R [LVT]=L)

rm -rf "$out"
mkdir -p "$out/lef"

# LIBERTY BY CORNER
for corner in SS TT FF; do
  mkdir -p "$out/lib/$corner"
  for flavour in $flavours; do
    for group in $groups; do
      name=asap7sc7p5t_${group}_${flavour}_${corner}_nldm_${stamp[$group]}.lib
      if [ -f "$platform/lib/NLDM/$name.gz" ]; then
        gunzip -c "$platform/lib/NLDM/$name.gz" > "$out/lib/$corner/$name"
      elif [ -f "$platform/lib/NLDM/$name" ]; then
        cp "$platform/lib/NLDM/$name" "$out/lib/$corner/$name"
      else
        echo "setup_tech: missing $name" >&2
        exit 1
      fi
    done
  done

  # The macros ship one typical view, which stands in at every corner with its own derate.
  for macro in $macros; do
    cp "$platform/lib/NLDM/$macro.lib" "$out/lib/$corner/$macro.lib"
  done
done

# LEF
cp "$platform/lef/asap7_tech_1x_201209.lef" "$out/lef/"
for flavour in $flavours; do
  cp "$platform/lef/asap7sc7p5t_28_${tag[$flavour]}_1x_220121a.lef" "$out/lef/"
done
for macro in $macros; do
  cp "$platform/lef/$macro.lef" "$out/lef/"
done

# SLVT GUARD
# Only RVT and LVT views are copied, so no later step can choose an SLVT cell.
# The second grep reads to the end, because grep -q would break the pipe under pipefail.
slvt_cells=$(grep -h -E '^\s*cell\s*\(' "$out"/lib/*/*.lib | grep -c -E '_(SL|SRAM)\)' || true)
slvt_macros=$(grep -h '^MACRO' "$out"/lef/*.lef | grep -c -E '_(SL|SRAM)$' || true)
if [ "$slvt_cells" -ne 0 ] || [ "$slvt_macros" -ne 0 ]; then
  echo "setup_tech: $slvt_cells SLVT or SRAM-flavour cells and $slvt_macros LEF macros were copied" >&2
  exit 1
fi

# DONT-USE LIST
# The x1p and xp cells are the platform's congestion bar. DFFHQx4 and DFFLQx4 have no scan twin,
# and scan flops enter only through the scan swap.
dont_use="*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7* DFFLQx4_ASAP7* SDF*_ASAP7* ICGx*DC_ASAP7*"
printf '%s\n' $dont_use > "$out/dont_use.txt"

# TCL VIEW LIST
lib_list() {
  find "$out/lib/$1" -name '*.lib' | sort | while read -r file; do
    case $file in *fake*) ;; *) printf ' %s' "$(realpath "$file")" ;; esac
  done
  for macro in $macros; do printf ' %s' "$(realpath "$out/lib/$1/$macro.lib")"; done
}

{
  echo "set tech_lef $(realpath "$out/lef/asap7_tech_1x_201209.lef")"
  echo "set cell_lefs [list$(for f in R L; do printf ' %s' "$(realpath "$out/lef/asap7sc7p5t_28_${f}_1x_220121a.lef")"; done)]"
  echo "set macro_lefs [list$(for m in $macros; do printf ' %s' "$(realpath "$out/lef/$m.lef")"; done)]"
  echo "set macro_masters [list $macros]"
  for corner in SS TT FF; do
    echo "set lib_files($corner) [list$(lib_list $corner)]"
  done
  echo "set dont_use_cells [list $dont_use]"
  echo "set platform_dir $platform"
} > "$out/tech.tcl"

echo "setup_tech: $(ls "$out"/lib/SS | wc -l) Liberty files a corner, $(ls "$out"/lef | wc -l) LEF files in $out"

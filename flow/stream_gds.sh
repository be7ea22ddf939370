#!/usr/bin/env bash
set -euo pipefail

def=$1
gds=$2
work=$(dirname "$gds")/objects
platform=${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7
source_tech=build/tech/tech.tcl

# RUN-TIME TECHNOLOGY FILE
# KLayout finds the LEFs relative to the DEF's folder, or the GDS loses its vias with only a warning.
mkdir -p "$work"
lefs=$(tclsh <<TCL
source $source_tech
puts [join [concat \$tech_lef \$cell_lefs \$macro_lefs] " "]
TCL
)
python3 "$FLOW_HOME/util/generate_klayout_tech.py" --template "$platform/KLayout/asap7.lyt" \
  --output "$work/klayout.lyt" --lef-files $lefs --reference-dir "$(dirname "$def")"

# MERGE
# The SRAM views have no layout, so their cells stay empty in the GDS.
cells="$platform/gds/asap7sc7p5t_28_R_220121a.gds $platform/gds/asap7sc7p5t_28_L_220121a.gds"
GDS_ALLOW_EMPTY='fake.*' klayout -zz -rd design_name=arlb -rd in_def="$def" -rd in_files="$cells" \
  -rd seal_file= -rd out_file="$work/merged.gds" -rd tech_file="$work/klayout.lyt" -rd layer_map= \
  -r "$FLOW_HOME/util/def2stream.py"

# PIN SHAPES
# The DEF reader draws the block's pins on the pin datatype alone. They are copied to drawn metal, so that
# the wires of the level above and KLayout's DRC see them.
python3 flow/pin_metal.py "$work/merged.gds" "$gds"
rm -f "$work/merged.gds"
